# Usage: openroad -exit -no_splash scripts/handoff_views.tcl with CORNER, LIBS, ODB, SPEF, SDC and
# LIB set in the environment, and LEF for the session that writes the abstract.

# ONE CORNER
# Each view is written in a session of its own: with several corners loaded, the fast view would
# take the slow corner's clock-to-output.
set corner $::env(CORNER)
foreach file $::env(LIBS) {
  read_liberty $file
}
read_db $::env(ODB)
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# TIMING MODEL
# write_timing_model adds each clock's source latency to every arc, so it is held at zero.
set_clock_latency -source 0 [all_clocks]
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner $::env(LIB)

# ABSTRACT
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
