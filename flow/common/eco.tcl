# ECO ON THE ROUTED DATABASE
# A scripted stage after the flow's finish: the routed, filled database of the base variant is
# timed on its sign-off parasitics at both corners, the last slew, setup and hold misses are
# repaired, only the touched nets are routed again, and the result is written as the eco
# variant's 6_1_fill.odb, from which the flow's own final report and GDS steps go on.
#
# The make target copies the base variant's 6_final.odb and 6_final.sdc into the eco variant's
# results as 6_0_eco.odb and 6_0_eco.sdc before this script runs.
#
# Environment: ECO_SPEF_SLOW and ECO_SPEF_FAST (the base layout's extracted parasitics),
# ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ps) and ECO_SLEW_MARGIN (percent); optional
# ECO_CLOCK_SLEW (ps), the slew above which a clock buffer's input gets a repeater, and
# ECO_PORT_SKEW (ps), the lateness after the mean above which a port register gets its own leaf.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc
set_propagated_clock [all_clocks]
# The flow's cell policy holds here too: without it the top's hold repair of run s02 took 32
# HB4xp67 delay cells and the partition's slew repair one HB1xp67, which the flow bars.
set_dont_use $::env(DONT_USE_CELLS)

proc eco_report {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -digits 2
  report_check_types -max_slew -max_capacitance -violators
  puts "ECO $label setup_wns [sta::format_time [sta::worst_slack_cmd max] 2]"
  puts "ECO $label hold_wns [sta::format_time [sta::worst_slack_cmd min] 2]"
}

proc eco_slew_violators {} {
  sta::with_output_to_variable report {
    report_check_types -max_slew -violators
  }
  set pins {}
  foreach line [split $report "\n"] {
    if {[string match "*(VIOLATED)*" $line] && [lindex $line 0] ni $pins} {
      lappend pins [lindex $line 0]
    }
  }
  return $pins
}

# The next larger cell of the same function and threshold voltage, or "" for none.
proc eco_next_size {cell} {
  set lib_cell [get_lib_cells -of_objects $cell]
  if {![regexp {^([A-Z0-9]+x)[0-9]+f?(_ASAP7_75t_[A-Z]+)$} [get_name $lib_cell] -> stem flavor]} {
    return ""
  }
  set area [get_property $lib_cell area]
  set best ""
  set best_area 0
  foreach candidate [get_lib_cells */${stem}*${flavor}] {
    set name [get_name $candidate]
    if {![regexp "^${stem}\[0-9\]+f?${flavor}\$" $name]} continue
    if {[llength [lmap pattern $::env(DONT_USE_CELLS) {expr {[string match $pattern $name] ? 1 : [continue]}}]]} continue
    set size [get_property $candidate area]
    if {$size > $area && ($best eq "" || $size < $best_area)} {
      set best $name
      set best_area $size
    }
  }
  return $best
}

# PARASITICS
# The layout is timed on SPEF read from files, never extracted in this session: OpenRCX
# rewrites every signal net's wire as it extracts, and drops the router's patch shapes (23,217
# RECT patches in p08e's DEF, 213 after extraction). The router then reads those nets as
# routed wires that break the rules, and its first pass stood at 379,244 violations (p04c).
foreach corner {slow fast} name {ECO_SPEF_SLOW ECO_SPEF_FAST} {
  if {![env_var_exists_and_non_empty $name] || ![file readable $::env($name)]} {
    error "ECO: $name does not name a readable SPEF file of the base layout."
  }
  read_spef -corner $corner $::env($name)
}

# PORT BUDGETS ON THE LAYOUT
# The database's SDC was written by the flow, with each port budget counted from the register
# that lay nearest the mean clock arrival as the flow last saw it; sign-off chooses that
# register again on the extracted layout. Run s02's first round, on the written SDC, counted the
# header inputs from header_rank[1646] (543.6 ps at SS) where sign-off took header_rank[1710]
# (551.1 ps), read in_hdr[176] 7.5 ps better than sign-off and left it 0.5 ps short of setup.
# The flow's own SDC is read again here, with the tree built and on the sign-off parasitics.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
eco_report before

# Every instance and its master and place, to find what the repair touches; fill cells are
# removed first and placed again at the end.
remove_fillers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
global_route -start_incremental

# CLOCK BRANCHES
# ECO_CLOCK_SLEW (ps), where set: a clock net whose clock-buffer loads see a slew over it at the
# slow corner gets a BUFx24 repeater for those loads, half way between the driver and their
# centre. In run s02 the top's register tree fed its five northern leaf buffers from one branch
# driver 100 to 125 um south of them (clkbuf_2_3__f_clk_regs at y 99.6 um): 176 to 200 ps at
# their inputs, a 61 ps wire and a 59 ps leaf buffer put out_valid's clock 63.7 ps after the
# port registers' mean at SS, against 44.4 ps. The limit is set above the 60 ps clock limit so
# that the southern branches (61 to 92 ps at their leaf buffers), whose input registers already
# come early, are left as they are.
if {[env_var_exists_and_non_empty ECO_CLOCK_SLEW]} {
  set branches {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
    set slow {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
        lappend slow $iterm
      }
    }
    if {[llength $slow]} {
      lappend branches [list $net $slow]
    }
  }
  foreach branch $branches {
    lassign $branch net slow
    lassign [[$net getFirstOutput] getAvgXY] -> driver_x driver_y
    set x_sum 0
    set y_sum 0
    set pins {}
    foreach iterm $slow {
      lassign [$iterm getAvgXY] -> x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set x [expr {($driver_x + $x_sum / [llength $slow]) / 2.0 / $dbu}]
    set y [expr {($driver_y + $y_sum / [llength $slow]) / 2.0 / $dbu}]
    puts "ECO clock net [$net getName]: repeater at [format {%.2f %.2f} $x $y] um for\
      [llength $slow] loads: [lmap pin $pins {get_full_name $pin}]"
    insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
      -buffer_name eco_clock -net_name eco_clock
    [[lindex $slow 0] getNet] setSigType CLOCK
  }
}

# LATE PORT REGISTERS
# ECO_PORT_SKEW (ps), where set: a register at a clk port (fed from an input or feeding an output
# through logic alone) whose clock comes more than this after the mean register arrival at the
# slow corner gets a leaf buffer of its own beside it, fed from the net above its leaf buffer,
# so that it leaves the leaf buffer's delay and wire out. The mean is sign-off's own
# (mean_clock_arrival). Run t13: out_valid came 61.4 ps after the mean at SS, on the leaf
# clkbuf_leaf_7_clk_regs (45 ps, and 23 ps of wire before it), against 44.4 ps.
set eco_extra_nets {}
if {[env_var_exists_and_non_empty ECO_PORT_SKEW]} {
  # Data and scan chain ports: the clocks, resets, scan_en and scan_mode reach every register
  # (scan_en feeds every scan flop's SE) and have no port budget against the tree. A chain's
  # scan_in and scan_out ports reach its first and last flop only, and sign-off's port skew counts
  # those flops among the port registers: in run s08 the head of chain 1,
  # u_regs.range_low[220], came 61.3 ps after the mean at SS behind the first round's clock
  # repeater, and this stage had left the scan ports out.
  set data_ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name ni {clk pclk rst_n presetn scan_en scan_mode}} {
      lappend data_ports $port
    }
  }
  set port_registers {}
  foreach port $data_ports {
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    foreach cell $cells {
      dict set port_registers [get_full_name $cell] 1
    }
  }
  lassign [::clock_arrival::measure clk] clock_name arrivals means
  set mean [dict get $means slow]
  set limit [expr {$::env(ECO_PORT_SKEW) * 1e-12}]
  set leaf_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  set added 0
  dict for {pin corners} $arrivals {
    set register [get_full_name [$pin instance]]
    if {![dict exists $port_registers $register] || ![dict exists $corners slow]} continue
    set late [expr {[dict get $corners slow] - $mean}]
    if {$late <= $limit} continue
    # The timer's names escape the brackets of bus registers: go by the database's objects.
    set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [lindex [split [get_full_name $pin] /] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO: no clock pin in the database for [get_full_name $pin]"
    }
    set leaf_net [$iterm getNet]
    set leaf_driver [$leaf_net getFirstOutput]
    if {$leaf_driver eq "NULL"} continue
    set upper_net [[[$leaf_driver getInst] findITerm A] getNet]
    if {$upper_net eq "NULL"} continue
    set name "eco_port_leaf_$added"
    set buffer [odb::dbInst_create $block $leaf_master $name]
    lassign [[$iterm getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $upper_net
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $iterm disconnect
    $iterm connect $output
    # Global route takes a net that loses a pin as routed (run t14's first try: no guide for
    # clknet_leaf_5_clk_regs); one of its sinks is connected again, which it does take as a
    # change.
    set other [lindex [lmap sink [$leaf_net getITerms] {expr {[$sink isInputSignal] ? $sink : [continue]}}] 0]
    if {$other ne ""} {
      $other disconnect
      $other connect $leaf_net
    }
    lappend eco_extra_nets $leaf_net
    puts "ECO port register $register: [format %.1f [expr {$late * 1e12}]] ps after the mean at SS;\
      own leaf buffer $name from [$upper_net getName] (was on [$leaf_net getName])"
    incr added
  }
}

# PARTITION CROSSINGS
# ECO_CROSSING_SKEW (ps), where set (the top): each copy's key and hit crossings are balanced
# again on the layout, after the clock edits above (flow/daman_acl/crossing_balance.tcl).
if {[env_var_exists_and_non_empty ECO_CROSSING_SKEW]} {
  source $::env(PROJECT_ROOT)/flow/daman_acl/crossing_balance.tcl
}

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# DETOURED AND LONG NETS
# Design repair judges a net by its placement estimate, so it leaves a net that is over the
# slew limit only because its routed wire runs far beyond its box (p08e: net5807, 274 um of
# wire for a box of 70 x 33 um, 395 ps at wire8468/A). Where the far load lies more than
# 20 um from the driver in both directions, a buffer at the driver's x and the load's y takes
# that load, so the vertical leg runs beside the driver and the crossing is one straight run.
# The global route sent net5807 around the columns again when only its driver was sized up.
# Where the far load lies more than 40 um from the driver in one direction only, the wire
# itself sets the slew, and a larger driver barely moves it (p12: place5041 drives place5040
# and place5038 70 um to the west; from BUFx2 to BUFx4f their slew went from 513 to 412 ps,
# and BUFx8 in the next round left it over 320). A buffer half way takes that load and every
# other load over the limit on the same net within 20 um of it.
# Other such nets get their driver sized up one step. Either way the net loses
# its wires below and is routed again.
set leg_limit 20.0
set done_pins {}
foreach pin [eco_slew_violators] {
  if {$pin in $done_pins} continue
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} continue
  set cell [get_cells -of_objects $driver]
  lassign [[$block findInst [get_full_name $cell]] getLocation] driver_x driver_y
  lassign [[[$block findITerm $pin] getInst] getLocation] load_x load_y
  set dx [expr {abs($driver_x - $load_x)}]
  set dy [expr {abs($driver_y - $load_y)}]
  if {$dx > $leg_limit * $dbu && $dy > $leg_limit * $dbu} {
    set x [expr {double($driver_x) / $dbu}]
    set y [expr {double($load_y) / $dbu}]
    puts "ECO $pin: buffer at [format {%.2f %.2f} $x $y] um"
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins $pin] -location [list $x $y] \
      -buffer_name eco_slew -net_name eco_slew
    continue
  }
  if {[get_full_name $driver] ne $pin && max($dx, $dy) > 2 * $leg_limit * $dbu} {
    set loads [list $pin]
    foreach other [eco_slew_violators] {
      if {$other eq $pin || $other in $done_pins || [get_full_name [get_nets -of_objects [get_pins $other]]] ne [get_full_name $net]} {
        continue
      }
      lassign [[[$block findITerm $other] getInst] getLocation] other_x other_y
      if {abs($other_x - $load_x) + abs($other_y - $load_y) <= $leg_limit * $dbu} {
        lappend loads $other
      }
    }
    lappend done_pins {*}$loads
    set x [expr {($driver_x + $load_x) / 2.0 / $dbu}]
    set y [expr {($driver_y + $load_y) / 2.0 / $dbu}]
    puts "ECO $loads: [format %.1f [expr {max($dx, $dy) / double($dbu)}]] um from the driver; buffer half way at [format {%.2f %.2f} $x $y] um"
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins $loads] -location [list $x $y] \
      -buffer_name eco_slew -net_name eco_slew
    continue
  }
  set master [eco_next_size $cell]
  if {$master eq ""} {
    puts "ECO $pin: driver [get_full_name $cell] has no larger size."
    continue
  }
  puts "ECO $pin: driver [get_full_name $cell] [get_name [get_lib_cells -of_objects $cell]] -> $master"
  replace_cell $cell $master
}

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
# The leaf nets that lost a register to a buffer of its own keep a wire to its pin.
foreach net $eco_extra_nets {
  dict set touched [$net getName] $net
}
puts "ECO cells new, resized or moved: $changed; removed: $removed; nets to route again: [dict size $touched]"
puts "ECO nets to route again: [lsort [dict keys $touched]]"

# ROUTING
# The router keeps every net that still has its wires through its first three passes and
# routes only those without, along the guides of the incremental global route. Later passes
# may rip up kept nets next to a violation, so every net keeps its guides.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
if {[dict size $touched]} {
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {![llength [$net getGuides]]} {
      error "ECO: touched net $name has no guide after the incremental global route."
    }
  }
  set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  # The router can stop with DRT-1231 on a pin of a net that was not touched (run p12: the scan
  # enable pin of staging[44] beside the first round's buffers, a minute into the route). That
  # net then loses its wires too, keeping its guides, and the route runs again, at most
  # ECO_ACCESS_RETRIES times (default 8). Only after those does every signal net lose its wires
  # and get routed again along its guides, as p12's first round did (its slews at 412 ps after
  # that reroute are what the next round mends).
  set retries [expr {[env_var_exists_and_non_empty ECO_ACCESS_RETRIES] ? $::env(ECO_ACCESS_RETRIES) : 8}]
  set attempt 0
  set every_net 0
  while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin_name]} {
      error $message
    }
    incr attempt
    set split [string last / $pin_name]
    set iterm NULL
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
    }
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$attempt <= $retries && $net ne "NULL" && ![$net isSpecial]
        && [$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]]} {
      utl::warn FLW 9310 "ECO detailed route stopped on $pin_name without access point; its net\
        [$net getName] loses its wires too and the route runs again (attempt $attempt of $retries)."
      dict set touched [$net getName] $net
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      if {![llength [$net getGuides]]} {
        error "ECO: net [$net getName] at $pin_name has no guide."
      }
      continue
    }
    if {$attempt > $retries + 1} {
      error "ECO: detailed route stopped on $pin_name without access point after every signal net\
        was routed again."
    }
    utl::warn FLW 9311 "ECO detailed route stopped on $pin_name without access point again\
      (attempt $attempt); every signal net is routed again."
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    set attempt [expr {$retries + 1}]
    set every_net 1
  }
  puts "ECO nets routed again: [expr {$every_net ? {every signal net} : [dict size $touched]}]"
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

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_eco.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# The flow's final report extracts the written database again; this extraction only gives
# the stage's own figures, after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_eco.spef
read_spef $::env(RESULTS_DIR)/6_1_eco.spef
eco_report after
