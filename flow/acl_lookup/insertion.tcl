# CORNER LIBRARIES
set corner $::env(INSERTION_CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${corner}_nldm_*.lib*]] {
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
# The timing graph is built here: a pin property asked for before it crashed the timer.
report_worst_slack -max

# RANK 5 AND RANK 9 REGISTERS
# Rank 5 takes the key, configuration and valid pins; the hit registers of the best-way select
# are rank 9 and drive the hit pins. An arrival is the mean of the early and late rising edge,
# as flat timing reads it.
proc clock_pins {pattern} {
  set pins {}
  foreach inst [get_cells -hierarchical $pattern] {
    set pin [get_pins -quiet "[get_full_name $inst]/CLK"]
    if {$pin ne ""} { lappend pins $pin }
  }
  return $pins
}

set row [list $corner]
foreach {rank pattern} {5 *rank5* 9 *hit_*} {
  set pins [clock_pins $pattern]
  if {![llength $pins]} {
    error "No rank $rank registers match $pattern."
  }
  set arrivals {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      error "No clock arrival at [get_full_name $pin]."
    }
    lappend arrivals [expr {($early + $late) / 2.0}]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "%s rank %d: %d registers, clock %.1f to %.1f ps, mean %.1f ps" $corner $rank \
    [llength $pins] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
  lappend row [format %.1f $mean]
}

# One line a corner, appended to the table that the top's clock branches read.
set stream [open $::env(INSERTION_FILE) a]
puts $stream [join $row \t]
close $stream
