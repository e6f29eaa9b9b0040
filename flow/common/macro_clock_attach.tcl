# REGISTER TREE
# The buffered nets of the ungated tree between its first buffer and the leaves. The port's
# own net is left out, since a load there delays every register behind the port's driver.
# The walk passes buffers only, so it stops at clock gates and at the tree's open dummy loads.
set block [ord::get_db_block]
set root [$block findNet [lindex [dict values $::macro_clock_nets] 0]]
set ::macro_clock_taps {}
set pending [list $root]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![string match {BUF*} [[[$iterm getInst] getMaster] getName]]} continue
    set output [[[$iterm getInst] findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend pending $output
      foreach load [$output getITerms] {
        if {![$load isOutputSignal] && [string match {BUF*} [[[$load getInst] getMaster] getName]]} {
          lappend ::macro_clock_taps $output
          break
        }
      }
    }
  }
}

set ::macro_clock_masters [lsort -unique [lmap name [dict keys $::macro_clock_nets] {[[$block findInst $name] getMaster] getName}]]

proc macro_clock_register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set cell [[[$pin instance] cell] name]
    if {$cell in $::macro_clock_masters || [string match ICG* $cell]} continue
    # Spare flops have their clock tied off, so no arrival.
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival) > 1e6} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc macro_clock_arrival {macros} {
  estimate_parasitics -placement
  set arrivals {}
  foreach macro $macros {
    lappend arrivals [get_property [get_pins "[$macro getName]/clk"] arrival_max_rise]
  }
  return $arrivals
}

proc macro_clock_driver_location {net} {
  return [lrange [[$net getFirstOutput] getAvgXY] 1 2]
}

proc macro_clock_place {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc macro_clock_net {block name driver loads} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  $driver connect $net
  foreach load $loads {
    $load connect $net
  }
  return $net
}

# MACRO GROUPS
# Macros whose clock pins stand within 20 um in x form a group: the two way columns that
# face each other across the compare channel, and the column at the port strip.
set macros {}
foreach name [dict keys $::macro_clock_nets] {
  set macro [$block findInst $name]
  lassign [[$macro findITerm clk] getAvgXY] -> x y
  lappend macros [list $macro $x $y]
}
set macros [lsort -integer -index 1 $macros]
set groups {}
set group {}
foreach entry $macros {
  if {[llength $group] && [lindex $entry 1] - [lindex $group end 1] > [ord::microns_to_dbu 20.0]} {
    lappend groups $group
    set group {}
  }
  lappend group $entry
}
lappend groups $group

# BRANCH OF EACH GROUP
# Each group hangs on the register tree through three buffers: a launch buffer beside the
# tap driver, which keeps the long wire off the tree, a trunk buffer at the middle of the
# group's clock pins, and one buffer at each clock pin, which drives its 25 fF alone. The
# long wire crosses the macros on M5 and M6 unrepeated, so no repeater has to stand over them.
set db [ord::get_db]
set launch_master [$db findMaster BUFx16f_ASAP7_75t_L]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set pin_masters [lmap name {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} {$db findMaster $name}]

set target [macro_clock_register_mean]
utl::info FLW 9132 "Mean register clock arrival [format %.1f $target] ps before the macros join the tree."

set index 0
foreach group $groups {
  set group_macros [lmap entry $group {lindex $entry 0}]
  set x_sum 0
  set y_sum 0
  set pin_buffers {}
  foreach entry $group {
    lassign $entry macro pin_x pin_y
    incr x_sum $pin_x
    incr y_sum $pin_y
    set buffer [odb::dbInst_create $block [lindex $pin_masters 2] "macro_clkbuf_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]"]
    set box [$macro getBBox]
    set x [expr {2 * $pin_x < [$box xMin] + [$box xMax] ? [$box xMin] - [[lindex $pin_masters end] getWidth] : [$box xMax]}]
    macro_clock_place $buffer $x $pin_y
    set clock_pin [$macro findITerm clk]
    $clock_pin disconnect
    macro_clock_net $block "[$buffer getName]_net" [$buffer findITerm Y] [list $clock_pin]
    lappend pin_buffers $buffer
  }

  set trunk [odb::dbInst_create $block $trunk_master "macro_clkbuf_trunk_$index"]
  macro_clock_place $trunk [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
  macro_clock_net $block "[$trunk getName]_net" [$trunk findITerm Y] [lmap buffer $pin_buffers {$buffer findITerm A}]

  set launch [odb::dbInst_create $block $launch_master "macro_clkbuf_launch_$index"]
  macro_clock_net $block "[$launch getName]_net" [$launch findITerm Y] [list [$trunk findITerm A]]

  # TAP
  # The tap is the tree net that brings the group's mean arrival nearest the registers' mean.
  set best_tap ""
  set best_error -1
  foreach tap $::macro_clock_taps {
    set input [$launch findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $tap
    macro_clock_place $launch {*}[macro_clock_driver_location $tap]
    set arrivals [macro_clock_arrival $group_macros]
    set error [expr {abs([tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $target)}]
    if {$best_error < 0 || $error < $best_error} {
      set best_tap $tap
      set best_error $error
    }
  }
  set input [$launch findITerm A]
  $input disconnect
  $input connect $best_tap
  macro_clock_place $launch {*}[macro_clock_driver_location $best_tap]

  # PIN BUFFER SIZES
  # Each pin buffer takes the drive that brings its macro nearest the registers' mean.
  set target [macro_clock_register_mean]
  foreach buffer $pin_buffers macro $group_macros {
    set best_master ""
    set best_error -1
    foreach master $pin_masters {
      $buffer swapMaster $master
      set error [expr {abs([lindex [macro_clock_arrival [list $macro]] 0] - $target)}]
      if {$best_error < 0 || $error < $best_error} {
        set best_master $master
        set best_error $error
      }
    }
    $buffer swapMaster $best_master
    set arrival [lindex [macro_clock_arrival [list $macro]] 0]
    utl::info FLW 9131 "[$macro getName] clocked from [$best_tap getName] through [$best_master getName], [format %.1f $arrival] ps against [format %.1f $target] ps at the registers."
  }
  incr index
}
global_connect
