# ECN MARK: METAL-ONLY ECO ON THE RELEASED TOP
# The released top's final database (copied by eco/eco.mk as 6_0_ecn.odb with its SDC) gets
# the ECN mark of the interface specification (Action table, bit 21; Header processing) from
# four spare cells of one cluster. No cell is added, removed, moved or resized, and the clock
# tree is not touched: spare inputs leave their tie net for the new function, two register
# inputs move to the new gates, and only the nets that changed are routed again.
#
# The mark, with h0 and h1 the rank-11 header's ecn bits [110] and [111] (the nets on the
# output registers' D pins today), en the rank-11 CTRL.ENABLE and a21 the action entry's bit 21:
#   rewritten[110] = h0 | (en & a21 & h1)      (h0 ^ h1 with h0 = 0 leaves h1)
#   rewritten[111] = h1 | (en & a21 & h0)
# from the cells of one cluster:
#   inv0 (INVx4):  a21_n = !a21                       from u_action_table's rd_out[21]
#   nor0 (NOR2x2): mark  = !(en_n | a21_n)            en_n is enable_rank[11]'s QN
#   ao21 (AO21x2): out_hdr[110].D = (mark & h1) | h0
#   mux  (AO22x2): out_hdr[111].D = (mark & h0) | (h1 & h1)
#
# Environment: ECN_SPEF_SLOW and ECN_SPEF_FAST, the released layout's extracted parasitics, for
# the timing of the changed paths before the change; ECN_CLUSTER, optional, a cluster index
# to use instead of the nearest free one.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_ecn.odb 6_0_ecn.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ecn_iterm {inst_name term} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 9400 "ECN: no instance $inst_name in the released top."
  }
  set iterm [$inst findITerm $term]
  if {$iterm eq "NULL"} {
    utl::error FLW 9401 "ECN: no pin $term on $inst_name."
  }
  return $iterm
}

proc ecn_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# THE SIGNALS
set reg0 [ecn_iterm {out_hdr\[110\]$_DFFE_PP_} D]
set reg1 [ecn_iterm {out_hdr\[111\]$_DFFE_PP_} D]
set en_q [ecn_iterm {enable_rank\[11\]$_DFFE_PP_} QN]
set rd21 [ecn_iterm {u_action_table.u_macro} {rd_out[21]}]
set h0 [$reg0 getNet]
set h1 [$reg1 getNet]
set en_n [$en_q getNet]
foreach {name net} [list h0 $h0 h1 $h1 en_n $en_n] {
  if {$net eq "NULL"} {
    utl::error FLW 9402 "ECN: the released top has no net for $name."
  }
}
# rd_out[21] was reserved: its net, if any, has no load.
set a21 [$rd21 getNet]
if {$a21 eq "NULL"} {
  set a21 [odb::dbNet_create $block ecn_a21]
  $rd21 connect $a21
}
foreach iterm [$a21 getITerms] {
  if {$iterm ne $rd21} {
    utl::error FLW 9403 "ECN: rd_out\[21\]'s net [$a21 getName] already has a load."
  }
}
puts "ECN h0 [$h0 getName], h1 [$h1 getName], en_n [$en_n getName], a21 [$a21 getName]"

# THE TIMING BEFORE
# The released layout on its sign-off parasitics: the two register inputs whose paths change.
foreach corner {slow fast} name {ECN_SPEF_SLOW ECN_SPEF_FAST} {
  if {![env_var_exists_and_non_empty $name] || ![file readable $::env($name)]} {
    utl::error FLW 9404 "ECN: $name does not name a readable SPEF file of the released layout."
  }
  read_spef -corner $corner $::env($name)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set ecn_pins [list [get_pins {out_hdr\[110\]$_DFFE_PP_/D}] [get_pins {out_hdr\[111\]$_DFFE_PP_/D}]]
puts "ECN timing before"
report_checks -path_delay max -to $ecn_pins -corner slow -format full_clock_expanded -digits 1
report_checks -path_delay min -to $ecn_pins -corner fast -format full_clock_expanded -digits 1
foreach pin $ecn_pins {
  puts "ECN before [get_full_name $pin] setup_slack [format %.1f [get_property $pin slack_max]] ps\
    hold_slack [format %.1f [get_property $pin slack_min]] ps"
}

# THE CLUSTER
# Among the clusters whose four cells are unused (every input on the tie net), the one nearest
# to the pins it joins: the sum of the distances from each cell to its own pins.
proc ecn_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}
proc ecn_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [ecn_xy $iterm]
    }
  }
  return ""
}
proc ecn_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
set p_a21 [ecn_xy $rd21]
set p_en [ecn_xy $en_q]
set p_h0 [ecn_driver_xy $h0]
set p_h1 [ecn_driver_xy $h1]
set p_reg0 [ecn_xy $reg0]
set p_reg1 [ecn_xy $reg1]
set candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_inv0$} [$inst getName] -> index]} continue
  set cells [dict create]
  set usable 1
  foreach suffix {inv0 nor0 ao21 mux} {
    set cell [$block findInst spare_${index}_$suffix]
    if {$cell eq "NULL" || ![ecn_free $cell]} {
      set usable 0
      break
    }
    set box [$cell getBBox]
    dict set cells $suffix [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {!$usable} continue
  set cost [expr {[ecn_distance [dict get $cells inv0] $p_a21] + [ecn_distance [dict get $cells nor0] $p_en]
    + [ecn_distance [dict get $cells nor0] [dict get $cells inv0]]
    + [ecn_distance [dict get $cells ao21] $p_h0] + [ecn_distance [dict get $cells ao21] $p_h1]
    + [ecn_distance [dict get $cells ao21] $p_reg0] + [ecn_distance [dict get $cells ao21] [dict get $cells nor0]]
    + [ecn_distance [dict get $cells mux] $p_h0] + [ecn_distance [dict get $cells mux] $p_h1]
    + [ecn_distance [dict get $cells mux] $p_reg1] + [ecn_distance [dict get $cells mux] [dict get $cells nor0]]}]
  lappend candidates [list $index $cost [dict get $cells nor0]]
}
if {![llength $candidates]} {
  utl::error FLW 9405 "ECN: no spare cluster has a free INV, NOR2, AO21 and AO22."
}
set candidates [lsort -integer -index 1 $candidates]
foreach candidate [lrange $candidates 0 4] {
  lassign $candidate index cost xy
  puts "ECN cluster $index: [format %.1f [expr {double($cost) / $dbu}]] um of pin distances, at\
    [format {%.2f %.2f} [expr {double([lindex $xy 0]) / $dbu}] [expr {double([lindex $xy 1]) / $dbu}]] um"
}
set index [lindex $candidates 0 0]
if {[env_var_exists_and_non_empty ECN_CLUSTER]} {
  set index $::env(ECN_CLUSTER)
  if {[lsearch -integer -index 0 $candidates $index] < 0} {
    utl::error FLW 9406 "ECN: cluster $index is not free."
  }
}
puts "ECN uses cluster $index"
puts "ECN pins: rd_out\[21\] at [lmap v $p_a21 {format %.2f [expr {double($v) / $dbu}]}],\
  enable_rank\[11\] at [lmap v $p_en {format %.2f [expr {double($v) / $dbu}]}],\
  out_hdr\[110\] at [lmap v $p_reg0 {format %.2f [expr {double($v) / $dbu}]}],\
  out_hdr\[111\] at [lmap v $p_reg1 {format %.2f [expr {double($v) / $dbu}]}] um"

# THE CHANGE
# Every instance's master and place is kept, to show afterwards that none changed.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
}
set tie [$block findNet spare_${index}_low]
global_route -start_incremental
$tie setDoNotTouch 0
set touched [dict create]
foreach net [list $h0 $h1 $en_n $a21 $tie] {
  dict set touched [$net getName] $net
}
foreach name {ecn_a21_n ecn_mark ecn_hdr110 ecn_hdr111} {
  dict set touched $name [odb::dbNet_create $block $name]
}
set a21_n [dict get $touched ecn_a21_n]
set mark [dict get $touched ecn_mark]
set out0 [dict get $touched ecn_hdr110]
set out1 [dict get $touched ecn_hdr111]
proc ecn_wire {index suffix pins} {
  set inst [[ord::get_db_block] findInst spare_${index}_$suffix]
  $inst setDoNotTouch 0
  foreach {term net} $pins {
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL"} {
      utl::error FLW 9407 "ECN: no pin $term on [$inst getName]."
    }
    $iterm disconnect
    $iterm connect $net
  }
  puts "ECN [$inst getName] [[$inst getMaster] getName]: [lmap {term net} $pins {list $term [$net getName]}]"
}
ecn_wire $index inv0 [list A $a21 Y $a21_n]
ecn_wire $index nor0 [list A $en_n B $a21_n Y $mark]
ecn_wire $index ao21 [list A1 $mark A2 $h1 B $h0 Y $out0]
ecn_wire $index mux [list A1 $mark A2 $h0 B1 $h1 B2 $h1 Y $out1]
$reg0 disconnect
$reg0 connect $out0
$reg1 disconnect
$reg1 connect $out1
# The tie net lost pins only, which the incremental global route takes as no change (the
# top's ECO stage, run t14): one of its remaining sinks is connected again.
set sink [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
if {$sink ne ""} {
  set sink_inst [$sink getInst]
  $sink_inst setDoNotTouch 0
  $sink disconnect
  $sink connect $tie
  $sink_inst setDoNotTouch 1
}
foreach suffix {inv0 nor0 ao21 mux} {
  [$block findInst spare_${index}_$suffix] setDoNotTouch 1
}
$tie setDoNotTouch 1

# NOTHING ELSE MOVES
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 9408 "ECN: instance $name was added."
  }
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]} {
    utl::error FLW 9409 "ECN: instance $name changed master or place."
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  utl::error FLW 9410 "ECN: instances were removed."
}

# ROUTING
# The nets that gained or lost a pin, and the new ones, are routed again along the guides of
# the incremental global route; every other net keeps its wires.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/ecn_congestion.rpt
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {![llength [$net getGuides]]} {
    utl::error FLW 9411 "ECN: net $name has no guide after the incremental global route."
  }
}
puts "ECN nets routed again ([dict size $touched]): [lsort [dict keys $touched]]"
set route_args [list -output_drc $::env(REPORTS_DIR)/ecn_route_drc.rpt -verbose 1]
utl::teeStringBegin
set failed [catch {detailed_route {*}$route_args} message]
set output [utl::teeStringEnd]
if {$failed} {
  # A metal-only change reroutes no net that it did not touch; a pin without access is left to
  # the record, not routed around.
  regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> message
  utl::error FLW 9412 "ECN: detailed route stopped: $message"
}
if {![design_is_routed]} {
  utl::error FLW 9413 "ECN: the design has unrouted nets after detailed routing."
}
check_antennas -report_file $::env(REPORTS_DIR)/ecn_antennas.log

global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_ecn.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# THE TIMING AFTER
# Extracted in this session after the database is written, for the stage's own figures; the
# flow's final report and sign-off extract the written database again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_ecn.spef
read_spef $::env(RESULTS_DIR)/6_1_ecn.spef
puts "ECN timing after (one extraction for both corners)"
report_checks -path_delay max -to $ecn_pins -corner slow -format full_clock_expanded -digits 1
report_checks -path_delay min -to $ecn_pins -corner fast -format full_clock_expanded -digits 1
report_checks -path_delay max -through [get_pins u_action_table.u_macro/rd_out\[21\]] -corner slow -digits 1
foreach pin $ecn_pins {
  puts "ECN after [get_full_name $pin] setup_slack [format %.1f [get_property $pin slack_max]] ps\
    hold_slack [format %.1f [get_property $pin slack_min]] ps"
}
