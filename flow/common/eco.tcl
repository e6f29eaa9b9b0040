# ECO ON THE ROUTED DATABASE
# A scripted stage after the flow's finish: the routed, filled database of the base variant is
# timed on its own extracted parasitics at both corners, the last slew, setup and hold misses
# are repaired, only the touched nets are routed again, and the result is written as the eco
# variant's 6_1_fill.odb, from which the flow's own final report and GDS steps go on.
#
# The make target copies the base variant's 6_final.odb and 6_final.sdc into the eco variant's
# results as 6_0_eco.odb and 6_0_eco.sdc before this script runs.
#
# Environment: ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ps) and ECO_SLEW_MARGIN (percent).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc
set_propagated_clock [all_clocks]

proc eco_extract {} {
  # OpenRCX with the platform's rules, read for both corners, as the final report does.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_0_eco.spef
  read_spef $::env(RESULTS_DIR)/6_0_eco.spef
}

proc eco_report {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -digits 2
  report_check_types -max_slew -max_capacitance -violators
  puts "ECO $label setup_wns [sta::format_time [sta::worst_slack_cmd max] 2]"
  puts "ECO $label hold_wns [sta::format_time [sta::worst_slack_cmd min] 2]"
}

if {![env_var_exists_and_non_empty RCX_RULES]} {
  error "ECO: RCX_RULES is not set, so the routed database can't be extracted."
}
eco_extract
eco_report before

# Every instance and its master and place, to find what the repair touches; fill cells are
# removed first and placed again at the end.
remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Only new and resized cells move: the rest are locked around legalisation.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE AGAIN
# Every net on a new, resized or moved cell, and the count of removed cells.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "ECO cells new, resized or moved: $changed; removed: $removed; nets to route again: [dict size $touched]"

# ROUTING
# The router routes again every net that has guides, over any wires that it already has: with
# the touched nets' wires destroyed and all guides kept, its first pass stood at 379,244
# violations (run p04c), and with every wire destroyed it routed the whole block again and
# lost 98 ps of setup (run p04d). So the touched nets lose their wires and get new guides
# from the incremental global route, and every other net keeps its wires and loses its guides.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
if {[dict size $touched]} {
  set kept 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $touched [$net getName]]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      if {![llength [$net getGuides]]} {
        error "ECO: touched net [$net getName] has no guide after the incremental global route."
      }
    } else {
      $net clearGuides
      incr kept
    }
  }
  puts "ECO nets kept with their wires: $kept"
  set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route {*}$route_args
  if {![design_is_routed]} {
    error "ECO: the design has unrouted nets after detailed routing."
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
} else {
  puts "ECO no cell changed: the routing is kept as it is."
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

eco_extract
eco_report after
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_eco.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
