# A bad spare for the scan shift simulation: one spare flop's clock moved from its tie to clk, so
# it must be counted as a flop that shifts through no chain.
read_db $::env(ODB)
set block [ord::get_db_block]
set inst [$block findInst spare_0_flop]
$inst setDoNotTouch 0
set clock_pin [$inst findITerm CLK]
[$clock_pin getNet] setDoNotTouch 0
$clock_pin disconnect
$clock_pin connect [$block findNet clk]
puts "moved the clock of [$inst getName] to clk"
write_db $::env(BAD_ODB)
