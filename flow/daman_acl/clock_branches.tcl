# MACRO CLOCK BRANCHES
# Every SRAM and partition gets a branch of its own from the clk port: a launch buffer at the
# port, repeaters about every 40 um where no macro lies below, and a buffer at its clock pin.
# An SRAM's pin is timed against the mean clock arrival at the top's registers. A partition's
# pin comes earlier by the partition's own insertion delay, so that its rank 5 and rank 9
# registers are clocked with the top's key and hit registers across each spine crossing, less a
# trim for each copy that the routed branches call for. Where
# a branch cannot arrive that early, delay buffers go in front of the register tree.
set block [ord::get_db_block]
set db [ord::get_db]
set partition_insertion $::env(DAMAN_ACL_PARTITION_INSERTION)
# Each copy's pin comes that much later again (ps), from its routed branch: see config.mk.
set partition_trim $::env(DAMAN_ACL_PARTITION_TRIM)
set port_net [[$block findBTerm clk] getNet]
set repeater_master [$db findMaster BUFx12f_ASAP7_75t_L]
set delay_master [$db findMaster BUFx2_ASAP7_75t_L]
set pin_masters [lmap name {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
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

  set pin_buffer [lindex $pin_masters 2]
  set buffer_x [expr {2 * $pin_x < [$box xMin] + [$box xMax] ? [$box xMin] - [[lindex $pin_masters end] getWidth] : [$box xMax]}]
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

  set offset 0.0
  if {[[$macro getMaster] getName] eq "acl_lookup"} {
    if {![dict exists $partition_trim $name]} {
      utl::error FLW 9256 "No clock trim for partition $name in DAMAN_ACL_PARTITION_TRIM."
    }
    set offset [expr {[dict get $partition_trim $name] - $partition_insertion}]
  }
  lappend branches [list $name $offset $launch $pin_inst]
}

# REGISTER TREE DELAY
set mean [register_mean]
utl::info FLW 9252 "Mean register clock arrival [format %.1f $mean] ps with the branches built."
set latest 0.0
foreach branch $branches {
  lassign $branch name offset
  set latest [expr {max($latest, [pin_arrival $name] - $offset)}]
}
set delays 0
set register_net $port_net
while {$mean < $latest - 3.0 && $delays < 30} {
  set delay [insert_after $block $register_net $repeater_master "clk_register_delay_$delays" $port_x $port_y $launches]
  set register_net [[$delay findITerm Y] getNet]
  set mean [register_mean]
  incr delays
}
utl::info FLW 9253 "$delays delay buffers ahead of the register tree; mean register arrival [format %.1f $mean] ps against [format %.1f $latest] ps needed."

# BRANCH DELAY AND PIN BUFFER
# Delay buffers at the launch bring each branch within one buffer of its target, and the pin
# buffer's drive then trims it.
foreach branch $branches {
  lassign $branch name offset launch pin_inst
  set target [expr {$mean + $offset}]
  set added 0
  while {[pin_arrival $name] < $target - 8.0 && $added < 40} {
    insert_after $block [[$launch findITerm Y] getNet] $delay_master \
      "clkbranch_[regsub -all {[^A-Za-z0-9]+} $name _]_delay_$added" $port_x $port_y {}
    incr added
  }
  set best_master ""
  set best_error -1
  foreach master $pin_masters {
    $pin_inst swapMaster $master
    set error [expr {abs([pin_arrival $name] - $target)}]
    if {$best_error < 0 || $error < $best_error} {
      set best_master $master
      set best_error $error
    }
  }
  $pin_inst swapMaster $best_master
  utl::info FLW 9254 "$name clocked at [format %.1f [pin_arrival $name]] ps against [format %.1f $target] ps, $added delay buffers, pin buffer [$best_master getName]."
}
global_connect
