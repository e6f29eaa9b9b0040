# PORT REGISTER BALANCE
# The specification's port skew: every register at a clk data port is clocked within 44.4 ps
# of the mean clock arrival over all clk registers, at every corner. The tree builder balances
# each clock gate's tree and the ungated tree on their own, from the gate or the root, so the
# port registers land where the trees' shapes put them: in run s02, the header registers behind
# the in_valid clock gate came 17 to 43 ps early at SS and out_valid, on the ungated tree 107 um
# north of its branch driver, 63.7 ps late. This step balances the port registers against the
# register mean once the tree is built, on the placement's parasitics. On s02's tree these read
# the port registers' offsets from the mean within 2.8 ps (standard deviation) of those that
# sign-off read on the routed top of run t14; only out_valid's long branch read 23 ps short of
# s02's sign-off (run t15):
# - late port registers (more than DAMAN_ACL_PORT_BALANCE ps after the mean) of one leaf get a
#   leaf buffer of their own at their centre, fed from the net above their leaf buffer, or from
#   higher up until they come within the band; never from above the clock gate that gates them;
# - then early port registers (more than DAMAN_ACL_PORT_BALANCE ps before the mean) of one leaf
#   get a buffer between their leaf net and their clock pins, and a second where one is not
#   enough and the second keeps them within the band.
# It runs before the macro branches, which are then timed against the balanced mean.
set block [ord::get_db_block]
set band [expr {double($::env(DAMAN_ACL_PORT_BALANCE))}]
set own_leaf_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

namespace eval ::port_balance {
  variable block_masters {}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend ::port_balance::block_masters [[$inst getMaster] getName] }
}

# Mean slow-corner clock arrival (ps) over the clk registers: flops only, as sign-off counts
# them (clock gates and macros are no sinks).
proc ::port_balance::mean {} {
  estimate_parasitics -placement
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [[[$pin instance] cell] name]
    if {$cell in $::port_balance::block_masters || [string match ICG* $cell]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc ::port_balance::arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

# The clock pins (database objects) of the registers at clk data and scan chain ports: fed from
# an input or feeding an output through logic alone. Clocks, resets, scan_en and scan_mode reach
# every register and have no port budget against the tree. A chain's scan_in and scan_out reach
# its first and last flop, which sign-off's port skew counts among the port registers (run s08:
# 392 there against 388 here, and the head of chain 1 failed at 61.3 ps after an ECO round).
proc ::port_balance::registers {} {
  set clocked [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    dict set clocked [get_full_name [$pin instance]] 1
  }
  set found [dict create]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {clk pclk rst_n presetn scan_en scan_mode}} continue
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    foreach cell $cells {
      if {![dict exists $clocked [get_full_name $cell]]} continue
      set inst [sta::sta_to_db_inst $cell]
      if {[[$inst getMaster] isBlock]} continue
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
      dict set found [$inst getName] $clock_pin
    }
  }
  return [dict values $found]
}

# Offsets (ps) of the port registers from the mean, as {iterm offset} pairs.
proc ::port_balance::offsets {pins mean} {
  lmap pin $pins { list $pin [expr {[::port_balance::arrival $pin] - $mean}] }
}

proc ::port_balance::report {label pins} {
  set mean [::port_balance::mean]
  set offsets [lsort -real -index 1 [::port_balance::offsets $pins $mean]]
  lassign [lindex $offsets 0] early_pin early
  lassign [lindex $offsets end] late_pin late
  utl::info FLW 9260 "Port registers $label: [llength $pins] from [format %+.1f $early] ps\
    ([[$early_pin getInst] getName]) to [format %+.1f $late] ps ([[$late_pin getInst] getName]) of the\
    mean clock arrival ([format %.1f $mean] ps)."
  return $offsets
}

# The net that feeds the clock buffer driving a net, or "" where the driver is no buffer (a
# clock gate, a port) and the net is the top of what may be skipped.
proc ::port_balance::upper {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL"} { return "" }
  return $input
}

proc ::port_balance::centre {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] px py
    incr x $px
    incr y $py
  }
  list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
}

# A clock buffer at the pins' centre, fed from their net, that takes them over.
proc ::port_balance::interpose {block master name pins} {
  set net [[lindex $pins 0] getNet]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}[::port_balance::centre $pins]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach pin $pins {
    $pin disconnect
    $pin connect $output
  }
  return $buffer
}

set port_pins [::port_balance::registers]
set offsets [::port_balance::report "as built" $port_pins]
set mean [::port_balance::mean]

# Late port registers by leaf net.
set late [dict create]
foreach pair $offsets {
  lassign $pair pin offset
  if {$offset > $band} { dict lappend late [[$pin getNet] getName] $pin }
}

# LATE: a leaf of their own from the net above, or higher.
set added 0
dict for {name pins} $late {
  set leaf_net [[lindex $pins 0] getNet]
  set source [::port_balance::upper $leaf_net]
  if {$source eq ""} {
    utl::warn FLW 9261 "[llength $pins] late port registers on $name: its driver is no clock buffer; left as built."
    continue
  }
  set buffer_name "clkport_leaf_$added"
  set buffer [odb::dbInst_create $block $own_leaf_master $buffer_name]
  $buffer setLocation {*}[::port_balance::centre $pins]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${buffer_name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  foreach pin $pins {
    $pin disconnect
    $pin connect $output
  }
  # Climb until the group's latest register comes within the band after the mean; where that
  # leaves the group early, the early pass below delays it.
  set best_source ""
  set tried {}
  while {$source ne ""} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $source
    set mean [::port_balance::mean]
    set worst [tcl::mathfunc::max {*}[lmap pin $pins {expr {[::port_balance::arrival $pin] - $mean}}]]
    lappend tried "[$source getName] [format %+.1f $worst]"
    set best_source $source
    if {$worst < $band} break
    set source [::port_balance::upper $source]
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $best_source
  utl::info FLW 9262 "[llength $pins] late port registers of $name on $buffer_name from\
    [$best_source getName] (tried: [join $tried {, }])."
  incr added
}

# EARLY: a delay buffer between the leaf net and the group, a second where needed. Late
# registers whose own leaf had to come from so high up that they are now early join in here.
set mean [::port_balance::mean]
set early [dict create]
foreach pair [::port_balance::offsets $port_pins $mean] {
  lassign $pair pin offset
  if {$offset < -$band} { dict lappend early [[$pin getNet] getName] $pin }
}
set delayed 0
set stage_count 0
dict for {name pins} $early {
  set offsets [lmap pin $pins {expr {[::port_balance::arrival $pin] - $mean}}]
  set earliest [tcl::mathfunc::min {*}$offsets]
  set latest [tcl::mathfunc::max {*}$offsets]
  set stages 0
  while {$stages < 2} {
    ::port_balance::interpose $block $delay_master "clkport_delay_$stage_count" $pins
    incr stage_count
    incr stages
    set mean [::port_balance::mean]
    set offsets [lmap pin $pins {expr {[::port_balance::arrival $pin] - $mean}}]
    set step [expr {[tcl::mathfunc::min {*}$offsets] - $earliest}]
    set earliest [tcl::mathfunc::min {*}$offsets]
    set latest [tcl::mathfunc::max {*}$offsets]
    # A second stage adds about as much as the first: only where that keeps the latest in the band.
    if {$earliest >= -$band || $latest + $step > $band} break
  }
  utl::info FLW 9263 "[llength $pins] early port registers of $name behind $stages delay buffers:\
    [format %+.1f $earliest] to [format %+.1f $latest] ps."
  incr delayed
}

detailed_placement
global_connect
::port_balance::report "balanced ($added own leaves, $delayed delayed groups)" $port_pins
