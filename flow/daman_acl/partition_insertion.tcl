# SLOW CORNER LIBRARIES
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_SS_nldm_*.lib*]] {
  if {[string match *FAKE* $file] || [string match *SRAM* $file]} continue
  read_liberty $file
}
read_liberty $lib_dir/fakeram7_64x256.lib

# PARTITION WITH ITS TREE
read_db $::env(PARTITION_DB)
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
# The routed partition is timed from its extracted SPEF, the placed one from estimates.
if {[info exists ::env(PARTITION_SPEF)]} {
  read_spef $::env(PARTITION_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
report_worst_slack -max

# RANK 5 AND RANK 9 REGISTERS
# Rank 5 takes the key, configuration and valid pins; the hit registers of the best-way
# select are rank 9 and drive the hit pins.
proc clock_pins {pattern} {
  set pins {}
  foreach inst [get_cells -hierarchical $pattern] {
    set pin [get_pins -quiet "[get_full_name $inst]/CLK"]
    if {$pin ne ""} { lappend pins $pin }
  }
  return $pins
}

set sum 0.0
set count 0
foreach {rank pattern} {5 *rank5* 9 *hit_*} {
  set pins [clock_pins $pattern]
  if {![llength $pins]} {
    error "No rank $rank registers match $pattern."
  }
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  puts [format "rank %d: %d registers, clock %.1f to %.1f ps, mean %.1f ps" $rank [llength $pins] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  set sum [expr {$sum + [tcl::mathop::+ {*}$arrivals]}]
  incr count [llength $arrivals]
}
puts [format "insertion %.1f ps" [expr {$sum / $count}]]
