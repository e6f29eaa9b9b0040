# MACRO CLOCK BRANCHES
# Every SRAM and partition gets a branch of its own from the clk port: a launch buffer at the
# port, repeaters about every 40 um where no macro lies below, and a buffer at its clock pin.
# An SRAM's pin is timed against the mean clock arrival at the top's registers. A partition's
# pin is timed so that its rank 5 and rank 9 registers, which lie the partition's own
# insertion behind the pin, sit between the top's registers of its key and hit crossings at
# both corners. Where a branch cannot arrive that early, delay buffers go in front of the
# register tree.
set block [ord::get_db_block]
set db [ord::get_db]

# CORNERS
# The derates are off while the branches are built, so that a late arrival is the slow
# corner's and an early one the fast corner's, as flat timing reads them. The SDC that is read
# after the tree sets them again.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay

# PARTITION INSERTION
# The mean clock arrival at the partition's rank 5 and rank 9 registers behind its clk pin, at
# SS and FF, measured on the routed partition (make acl_lookup-abstract).
set insertion_file $::env(DAMAN_ACL_PARTITION_INSERTION)
if {![file readable $insertion_file]} {
  utl::error FLW 9271 "No partition insertion table $insertion_file."
}
set stream [open $insertion_file]
foreach line [lrange [split [string trim [read $stream]] \n] 1 end] {
  lassign [split $line \t] corner rank5 rank9
  if {$corner ni {SS FF} || ![string is double -strict $rank5] || ![string is double -strict $rank9]} {
    utl::error FLW 9272 "Unparsed line in $insertion_file: $line"
  }
  dict set ::insertion $corner [list $rank5 $rank9]
}
close $stream
if {![info exists ::insertion] || [dict size $::insertion] != 2} {
  utl::error FLW 9273 "$insertion_file lacks SS or FF."
}
utl::info FLW 9274 "Partition insertion: rank 5 / rank 9 [join [dict get $::insertion SS] { / }] ps at SS,\
  [join [dict get $::insertion FF] { / }] ps at FF."

set port_net [[$block findBTerm clk] getNet]
set repeater_master [$db findMaster BUFx12f_ASAP7_75t_L]
set delay_master [$db findMaster BUFx2_ASAP7_75t_L]
set ::pin_masters [lmap name {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} {$db findMaster $name}]

set ::block_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend ::block_masters [[$inst getMaster] getName] }
}
set ::block_masters [lsort -unique $::block_masters]

proc register_mean {} {
  estimate_parasitics -placement
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set cell [[[$pin instance] cell] name]
    if {$cell in $::block_masters || [string match ICG* $cell]} continue
    # Spare flops have their clock tied off, so no arrival.
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival) > 1e6} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc pin_arrival {name} {
  estimate_parasitics -placement
  get_property [get_pins "$name/clk"] arrival_max_rise
}

# Mean arrival at SS and FF over clock pins.
proc corner_means {pins} {
  set late 0.0
  set early 0.0
  foreach pin $pins {
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
  }
  list [expr {$late / [llength $pins]}] [expr {$early / [llength $pins]}]
}

# Clock pins of the top's registers that launch a copy's key crossing and capture its hit
# crossing.
proc crossing_clock_pins {name} {
  set key_pins [get_pins [list $name/key_valid $name/key_write $name/key_data*]]
  set hit_pins [get_pins $name/hit_*]
  set key_registers [get_fanin -to $key_pins -startpoints_only -only_cells]
  set hit_registers [get_fanout -from $hit_pins -endpoints_only -only_cells]
  if {![llength $key_registers] || ![llength $hit_registers]} {
    utl::error FLW 9275 "No top registers found across the key or hit pins of $name."
  }
  list [get_pins -of_objects $key_registers -filter "is_clock"] [get_pins -of_objects $hit_registers -filter "is_clock"]
}

# The top's key and hit register arrivals of a copy, {key_ss key_ff hit_ss hit_ff}.
proc crossing_arrivals {name} {
  estimate_parasitics -placement
  lassign [crossing_clock_pins $name] key_pins hit_pins
  concat [corner_means $key_pins] [corner_means $hit_pins]
}

# The pin arrival at SS that puts the rank 5 and rank 9 registers midway between the top's key
# and hit registers at SS.
proc partition_target {arrivals} {
  lassign $arrivals key_ss key_ff hit_ss hit_ff
  lassign [dict get $::insertion SS] rank5 rank9
  expr {($key_ss - $rank5 + $hit_ss - $rank9) / 2.0}
}

# Key and hit crossing skews, capture less launch, at SS and FF.
proc crossing_skews {name arrivals} {
  estimate_parasitics -placement
  set pin [get_pins "$name/clk"]
  set pin_ss [get_property $pin arrival_max_rise]
  set pin_ff [get_property $pin arrival_min_rise]
  lassign $arrivals key_ss key_ff hit_ss hit_ff
  lassign [dict get $::insertion SS] rank5_ss rank9_ss
  lassign [dict get $::insertion FF] rank5_ff rank9_ff
  list [expr {$pin_ss + $rank5_ss - $key_ss}] [expr {$hit_ss - $pin_ss - $rank9_ss}] \
    [expr {$pin_ff + $rank5_ff - $key_ff}] [expr {$hit_ff - $pin_ff - $rank9_ff}]
}

proc worst_skew {skews} {
  tcl::mathfunc::max {*}[lmap skew $skews {expr {abs($skew)}}]
}

# The pin buffer whose branch gives the smallest worst crossing skew.
proc best_pin_buffer {name pin_inst arrivals} {
  set best_master ""
  set best_worst -1
  foreach master $::pin_masters {
    $pin_inst swapMaster $master
    set worst [worst_skew [crossing_skews $name $arrivals]]
    if {$best_worst < 0 || $worst < $best_worst} {
      set best_master $master
      set best_worst $worst
    }
  }
  $pin_inst swapMaster $best_master
  return $best_worst
}

proc place_buffer {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {block name driver loads} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  $driver connect $net
  foreach load $loads {
    $load connect $net
  }
  return $net
}

# A buffer placed right after the driver of a net, taking over all its loads but those kept.
proc insert_after {block net master name x y keep} {
  set inst [place_buffer $block $master $name $x $y]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] getName] in $keep} continue
    lappend loads $iterm
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  [$inst findITerm A] connect $net
  clock_net $block "${name}_net" [$inst findITerm Y] $loads
  return $inst
}

# Takes out a buffer that insert_after put in.
proc remove_after {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

proc over_macro {block x y} {
  set halo [ord::microns_to_dbu 2.0]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      return 1
    }
  }
  return 0
}

# PORT
set port_box [[lindex [$port_net getBTerms] 0] getBBox]
set core [$block getCoreArea]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin])}]

# BRANCHES
# The wire runs north from the port along the spine's centre line, then east or west to the pin.
set launches {}
set branches {}
foreach name $::macro_clock_pins {
  set macro [$block findInst $name]
  set clock_pin [$macro findITerm clk]
  lassign [$clock_pin getAvgXY] -> pin_x pin_y
  set box [$macro getBBox]
  set base [regsub -all {[^A-Za-z0-9]+} $name _]

  set pin_buffer [lindex $::pin_masters 2]
  set buffer_x [expr {2 * $pin_x < [$box xMin] + [$box xMax] ? [$box xMin] - [[lindex $::pin_masters end] getWidth] : [$box xMax]}]
  set pin_inst [place_buffer $block $pin_buffer "clkbranch_${base}_pin" $buffer_x $pin_y]
  clock_net $block "clkbranch_${base}_pin_net" [$pin_inst findITerm Y] [list $clock_pin]

  set points {}
  set pitch [ord::microns_to_dbu 40.0]
  for {set y [expr {$port_y + $pitch}]} {abs($pin_y - $y) > $pitch / 2 && $y < $pin_y} {incr y $pitch} {
    lappend points [list $port_x $y]
  }
  set step [expr {$pin_x > $port_x ? $pitch : -$pitch}]
  for {set x [expr {$port_x + $step}]} {($pin_x - $x) * $step > $pitch * $pitch / 2} {incr x $step} {
    lappend points [list $x $pin_y]
  }
  set free {}
  foreach point $points {
    if {![over_macro $block {*}$point]} { lappend free $point }
  }

  set load [$pin_inst findITerm A]
  set index 0
  foreach point [lreverse $free] {
    set repeater [place_buffer $block $repeater_master "clkbranch_${base}_repeater_$index" {*}$point]
    clock_net $block "clkbranch_${base}_repeater_${index}_net" [$repeater findITerm Y] [list $load]
    set load [$repeater findITerm A]
    incr index
  }
  set launch [place_buffer $block $repeater_master "clkbranch_${base}_launch" $port_x $port_y]
  clock_net $block "clkbranch_${base}_launch_net" [$launch findITerm Y] [list $load]
  [$launch findITerm A] connect $port_net
  lappend launches [$launch getName]

  set kind [expr {[[$macro getMaster] getName] eq "acl_lookup" ? "partition" : "sram"}]
  lappend branches [list $name $kind $launch $pin_inst]
}

# REGISTER TREE DELAY
# A branch's target: the register mean for an SRAM, the partition target for a copy.
proc branch_target {name kind mean} {
  if {$kind eq "sram"} { return $mean }
  partition_target [crossing_arrivals $name]
}

set mean [register_mean]
utl::info FLW 9252 "Mean register clock arrival [format %.1f $mean] ps with the branches built."
proc latest_lead {branches mean} {
  set lead -1e9
  foreach branch $branches {
    lassign $branch name kind
    set lead [expr {max($lead, [pin_arrival $name] - [branch_target $name $kind $mean])}]
  }
  return $lead
}
set delays 0
set register_net $port_net
while {[latest_lead $branches $mean] > 3.0 && $delays < 30} {
  set delay [insert_after $block $register_net $repeater_master "clk_register_delay_$delays" $port_x $port_y $launches]
  set register_net [[$delay findITerm Y] getNet]
  set mean [register_mean]
  incr delays
}
utl::info FLW 9253 "$delays delay buffers ahead of the register tree; mean register arrival [format %.1f $mean] ps,\
  latest branch [format %+.1f [latest_lead $branches $mean]] ps from its target."

# BRANCH DELAY AND PIN BUFFER
# Delay buffers at the launch bring each branch within one buffer of its target at SS. An SRAM's
# pin buffer then trims it. For a copy, the pin buffer and one delay buffer more or less are
# chosen for the smallest worst crossing skew over both corners, because a branch's delay
# shrinks from SS to FF by another share than the register tree's.
set report [open $::env(REPORTS_DIR)/clock_branches.tsv w]
puts $report "# Written by the top's clock tree stage (clock_branches.tcl)."
puts $report "branch\ttarget_ss_ps\tpin_ss_ps\tpin_ff_ps\tdelay_buffers\tpin_buffer\tkey_ss_ps\thit_ss_ps\tkey_ff_ps\thit_ff_ps"
foreach branch $branches {
  lassign $branch name kind launch pin_inst
  set base [regsub -all {[^A-Za-z0-9]+} $name _]
  set target [branch_target $name $kind $mean]
  set added {}
  while {[pin_arrival $name] < $target - 8.0 && [llength $added] < 40} {
    lappend added [insert_after $block [[$launch findITerm Y] getNet] $delay_master \
      "clkbranch_${base}_delay_[llength $added]" $port_x $port_y {}]
  }

  if {$kind eq "sram"} {
    set best_master ""
    set best_error -1
    foreach master $::pin_masters {
      $pin_inst swapMaster $master
      set error [expr {abs([pin_arrival $name] - $target)}]
      if {$best_error < 0 || $error < $best_error} {
        set best_master $master
        set best_error $error
      }
    }
    $pin_inst swapMaster $best_master
    set skews {}
  } else {
    set arrivals [crossing_arrivals $name]
    set worst [best_pin_buffer $name $pin_inst $arrivals]
    set master [$pin_inst getMaster]
    set step 0
    set direction 1
    while {$step < 8} {
      incr step
      if {$direction > 0} {
        set trial [insert_after $block [[$launch findITerm Y] getNet] $delay_master \
          "clkbranch_${base}_delay_[llength $added]" $port_x $port_y {}]
        set trial_worst [best_pin_buffer $name $pin_inst $arrivals]
        if {$trial_worst < $worst - 0.5} {
          lappend added $trial
          set worst $trial_worst
          set master [$pin_inst getMaster]
          continue
        }
        remove_after $trial
        $pin_inst swapMaster $master
        if {$step > 1} break
        set direction -1
      }
      if {![llength $added]} break
      set last [lindex $added end]
      set last_name [$last getName]
      remove_after $last
      set trial_worst [best_pin_buffer $name $pin_inst $arrivals]
      if {$trial_worst < $worst - 0.5} {
        set added [lrange $added 0 end-1]
        set worst $trial_worst
        set master [$pin_inst getMaster]
        continue
      }
      lappend added [insert_after $block [[$launch findITerm Y] getNet] $delay_master \
        $last_name $port_x $port_y {}]
      set added [lreplace $added end-1 end-1]
      $pin_inst swapMaster $master
      break
    }
    set skews [crossing_skews $name $arrivals]
  }

  estimate_parasitics -placement
  set clock_pin [get_pins "$name/clk"]
  set pin_ss [get_property $clock_pin arrival_max_rise]
  set pin_ff [get_property $clock_pin arrival_min_rise]
  puts $report [join [concat [list $name [format %.1f $target] [format %.1f $pin_ss] [format %.1f $pin_ff] \
    [llength $added] [[$pin_inst getMaster] getName]] [lmap skew $skews {format %.1f $skew}]] \t]
  if {$kind eq "sram"} {
    utl::info FLW 9254 "$name clocked at [format %.1f $pin_ss] ps against [format %.1f $target] ps,\
      [llength $added] delay buffers, pin buffer [[$pin_inst getMaster] getName]."
  } else {
    utl::info FLW 9270 "$name clocked at [format %.1f $pin_ss] ps (SS target [format %.1f $target] ps),\
      [llength $added] delay buffers, pin buffer [[$pin_inst getMaster] getName]; key / hit skew\
      [format %.1f [lindex $skews 0]] / [format %.1f [lindex $skews 1]] ps at SS,\
      [format %.1f [lindex $skews 2]] / [format %.1f [lindex $skews 3]] ps at FF."
  }
}
close $report
global_connect
