# FAR LEAF SINKS
# The tree builder's clusters leave a few registers on a leaf buffer far from them: in run
# t05b, 64 clock pins lay over 40 um from their leaf driver, u_range.match_rank2[6] 86 um from
# clkbuf_leaf_10__09584_, and the eight pins over sign-off's 60 ps clock slew limit at TT
# (worst 79.8 ps) were all 80 um or more away. Each leaf's registers beyond
# DAMAN_ACL_LEAF_REACH um from its driver move to a leaf buffer of their own at their centre,
# one for each group of them within that reach of each other, driven from the same net as the
# leaf driver, so that they stay at the leaf's depth of the tree.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu $::env(DAMAN_ACL_LEAF_REACH)]
set leaf_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]

proc leaf_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set input_net [[[$driver getInst] findITerm A] getNet]
  if {$input_net eq "NULL"} continue
  lassign [$driver getAvgXY] -> driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    lassign [$iterm getAvgXY] -> x y
    if {[leaf_distance [list $x $y] [list $driver_x $driver_y]] > $reach} {
      lappend far [list $iterm $x $y]
    }
  }
  if {[llength $far]} {
    lappend leaves [list $net $input_net $far]
  }
}

set moved 0
set added 0
foreach leaf $leaves {
  lassign $leaf net input_net far
  # Groups: each far sink joins the first group whose first sink lies within the reach.
  set groups {}
  foreach sink $far {
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      set first [lindex $groups $i 0]
      if {[leaf_distance [lrange $sink 1 2] [lrange $first 1 2]] <= $reach} {
        lset groups $i [concat [lindex $groups $i] [list $sink]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $sink]
    }
  }
  foreach group $groups {
    set x_sum 0
    set y_sum 0
    foreach sink $group {
      incr x_sum [lindex $sink 1]
      incr y_sum [lindex $sink 2]
    }
    set name "clkleaf_far_$added"
    set buffer [odb::dbInst_create $block $leaf_master $name]
    $buffer setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $output
      incr moved
    }
    incr added
  }
}
detailed_placement
global_connect
utl::info FLW 9255 "$moved far clock sinks moved from [llength $leaves] leaves to $added leaf buffers of their own."
