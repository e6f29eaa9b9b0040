# Usage: openroad -exit -no_splash scripts/handoff_sdc.tcl with LIBS, ODB, SPEF, MODE_SDC and OUT
# set in the environment.

# SLOW CORNER
foreach file $::env(LIBS) {
  read_liberty $file
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# MODE CONSTRAINTS
# Read as sign-off reads them: after the tree, so that each port budget counts from the register
# nearest the mean clock arrival (a -reference_pin in the written SDC), then with every clock
# propagated. The database, not the netlist alone, is read because the arrival helper leaves out
# the block masters (SRAMs, partitions), which it finds only there; from the Verilog netlist it
# picked another reference register than sign-off did.
set ::clock_tree_built 1
source $::env(MODE_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

write_sdc -no_timestamp $::env(OUT)
