# A bad spare for the floorplan check: one spare cell placed but no longer fixed.
read_db $::env(ODB)
set block [ord::get_db_block]
set inst [$block findInst spare_0_nand0]
$inst setPlacementStatus PLACED
write_db $::env(BAD_ODB)
