# PARTITION CROSSINGS ON THE LAYOUT
# Sourced by the ECO rounds (flow/common/eco.tcl) where ECO_CROSSING_SKEW (ps) is set, on the
# routed top timed with sign-off's extraction of the round before.
#
# The tree stage derives each copy's branch from the top's key and hit register arrivals at the
# placement's estimate (clock_branches.tcl). On the routed layout those arrivals moved: in run
# s08 the top hit registers of u_lookup1 and u_lookup3, which hang behind one clock gate on a
# far leaf of their own, came 57 ps earlier than the tree stage's estimate (17 ps of it from the
# first round's clock repeater), and flat timing read their hit crossings at -71.9 and -63.0 ps
# at SS, against 44.4 ps. The tree stage cannot see that, so the crossings are balanced again
# here, on the routed layout, with the groups that the flat timing check reads: the partition's
# rank 5 and rank 9 registers lie its own insertion (the abstract's insertion table) behind its
# clk pin, and the top's key registers launch, and its hit registers capture, across its pins.
# The partition is its view here, not its netlist: on run s08's final layout flat timing read
# the copies' registers 12 to 16 ps later at SS than this reading, and 2 to 4 ps earlier at FF.
# Skews are capture less launch: key = partition rank 5 - top key, hit = top hit - partition
# rank 9, each at SS (late arrival) and FF (early arrival), with the derates off, as the flat
# run reads the mean of early and late at each corner.
#
# Where a copy's largest skew exceeds ECO_CROSSING_SKEW, two moves are open, one stage at a
# time, each taken only while it lowers the copy's largest skew at SS and FF together:
#   - a delay buffer of the copy's branch (clkbranch_<copy>_delay_<n>, the launch end first)
#     leaves the branch: the partition comes earlier by that stage's delay, which is measured
#     before the move;
#   - a delay buffer (BUFx4f) goes in front of the top hit registers of that copy, on each leaf
#     net that clocks them, except registers at a port (scan chain ends), which sign-off holds
#     to the port skew: the hit registers come later. Its delay is read after the move, with an
#     estimate of the new net's wire, and the move is taken back if it does not lower the
#     largest skew.
# A partition that comes too early (or hit registers that come too late) first loses an earlier
# round's delay buffers ahead of its hit registers, then gets a delay buffer at the launch end of
# its branch.
# Removed and new cells' nets are routed again by the round.

set crossing_limit [expr {$::env(ECO_CROSSING_SKEW)}]
set crossing_insertion_file $::env(DAMAN_ACL_PARTITION_INSERTION)
if {![file readable $crossing_insertion_file]} {
  error "ECO: no partition insertion table $crossing_insertion_file"
}
set ::crossing_insertion [dict create]
set stream [open $crossing_insertion_file]
foreach line [lrange [split [string trim [read $stream]] \n] 1 end] {
  lassign [split $line \t] corner rank5 rank9
  if {$corner ni {SS FF} || ![string is double -strict $rank5] || ![string is double -strict $rank9]} {
    error "ECO: unparsed line in $crossing_insertion_file: $line"
  }
  dict set ::crossing_insertion $corner [list $rank5 $rank9]
}
close $stream
if {[dict size $::crossing_insertion] != 2} {
  error "ECO: $crossing_insertion_file lacks SS or FF"
}

set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay

# Mean late (SS) and early (FF) rising arrival in ps over clock pins.
proc crossing_means {pins} {
  set late 0.0
  set early 0.0
  foreach pin $pins {
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {![string is double -strict $max] || ![string is double -strict $min] || abs($max) > 1e6} {
      error "ECO: no clock arrival at [get_full_name $pin]"
    }
    set late [expr {$late + $max}]
    set early [expr {$early + $min}]
  }
  list [expr {$late / [llength $pins]}] [expr {$early / [llength $pins]}]
}

proc crossing_register_clocks {copy} {
  set key_pins [get_pins [list $copy/key_valid $copy/key_write $copy/key_data*]]
  set hit_pins [get_pins $copy/hit_*]
  set key_registers [get_fanin -to $key_pins -startpoints_only -only_cells]
  set hit_registers [get_fanout -from $hit_pins -endpoints_only -only_cells]
  if {![llength $key_registers] || ![llength $hit_registers]} {
    error "ECO: no top registers across the key or hit pins of $copy"
  }
  list [get_pins -of_objects $key_registers -filter "is_clock"] \
    [get_pins -of_objects $hit_registers -filter "is_clock"]
}

# {key_ss hit_ss key_ff hit_ff} in ps.
proc crossing_skews {copy insertion} {
  lassign [crossing_register_clocks $copy] key_clocks hit_clocks
  lassign [crossing_means $key_clocks] key_ss key_ff
  lassign [crossing_means $hit_clocks] hit_ss hit_ff
  lassign [crossing_means [get_pins $copy/clk]] pin_ss pin_ff
  lassign [dict get $insertion SS] rank5_ss rank9_ss
  lassign [dict get $insertion FF] rank5_ff rank9_ff
  list [expr {$pin_ss + $rank5_ss - $key_ss}] [expr {$hit_ss - $pin_ss - $rank9_ss}] \
    [expr {$pin_ff + $rank5_ff - $key_ff}] [expr {$hit_ff - $pin_ff - $rank9_ff}]
}

proc crossing_worst {skews} {
  tcl::mathfunc::max {*}[lmap skew $skews {expr {abs($skew)}}]
}

proc crossing_format {skews} {
  lassign $skews key_ss hit_ss key_ff hit_ff
  format "key / hit %.1f / %.1f ps at SS, %.1f / %.1f ps at FF" $key_ss $hit_ss $key_ff $hit_ff
}

# The branch's delay buffers of a copy, the launch end first.
proc crossing_delay_stages {block copy} {
  set stages {}
  foreach inst [$block getInsts] {
    if {[regexp "^clkbranch_${copy}_delay_(\[0-9\]+)\$" [$inst getName] -> index]} {
      lappend stages [list $index $inst]
    }
  }
  lmap entry [lsort -integer -decreasing -index 0 $stages] {lindex $entry 1}
}

proc crossing_stage_delay {inst} {
  set input [get_pins [$inst getName]/A]
  set output [get_pins [$inst getName]/Y]
  list [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}] \
    [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
}

# The loads of a buffer's output move to its input net, and the buffer and its output net go.
proc crossing_bypass {block inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  return $input_net
}

set ::crossing_delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set ::crossing_added 0
set ::crossing_removed 0
set ::crossing_name_index 0
set ::crossing_hit_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set crossing_copies {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "acl_lookup"} {
    lappend crossing_copies [$inst getName]
  }
}
if {[llength $crossing_copies] != 4} {
  error "ECO: [llength $crossing_copies] partition copies found, expected 4"
}

# A cell and net name that no round has taken: stem_<n> and stem_<n>_net. A name that this round
# freed stays taken, since the round knows its cells by name (eco.tcl's "before"): in run s09's
# second round a new eco_hit_delay_4, named after the first round's cell that the round had
# just removed, was taken as that cell unmoved, locked where it was placed, and detailed
# placement stopped on its overlap (DPL-0033).
proc crossing_free_name {block stem} {
  while {1} {
    set name "${stem}_$::crossing_name_index"
    incr ::crossing_name_index
    if {[$block findInst $name] eq "NULL" && [$block findNet "${name}_net"] eq "NULL"
        && !([info exists ::before] && [dict exists $::before $name])} {
      return $name
    }
  }
}

# A new net has no extracted parasitics, so the timer would see its pins alone. Its wire is
# given as a capacitance: the half perimeter of its pins' box, a quarter more for the tree, at
# the platform's clock wire figure (0.1445 fF/um). In run s09's first round, without it, the
# BUFx2 ahead of 8 and 16 hit registers read about 20 ps a stage where the extraction of the
# routed round gave 41.7 and 47.9 ps at SS.
proc crossing_wire_load {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] -> x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} return
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set hpwl [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  set_load [expr {1.25 * $hpwl * 0.1445}] [get_nets [$net getName]]
}

# Each move returns 1 where it was taken, 0 where it would not lower the copy's largest skew.
proc crossing_remove_stage {block copy skews worst} {
  set stages [crossing_delay_stages $block $copy]
  if {![llength $stages]} { return 0 }
  lassign $skews key_ss hit_ss key_ff hit_ff
  set stage [lindex $stages 0]
  lassign [crossing_stage_delay $stage] delay_ss delay_ff
  set predicted [list [expr {$key_ss - $delay_ss}] [expr {$hit_ss + $delay_ss}] \
    [expr {$key_ff - $delay_ff}] [expr {$hit_ff + $delay_ff}]]
  if {[crossing_worst $predicted] >= $worst} { return 0 }
  set name [$stage getName]
  lappend ::eco_extra_nets [crossing_bypass $block $stage]
  incr ::crossing_removed
  puts "ECO crossings $copy: branch delay buffer $name removed\
    ([format %.1f $delay_ss] ps at SS, [format %.1f $delay_ff] ps at FF)"
  return 1
}

proc crossing_delay_hit {block copy worst} {
  lassign [crossing_register_clocks $copy] key_clocks hit_clocks
  set groups [dict create]
  foreach pin $hit_clocks {
    # A register at a port (a scan chain's end) stays: sign-off holds it to the port skew.
    if {[info exists ::port_registers] && [dict exists $::port_registers [get_full_name [$pin instance]]]} continue
    set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [lindex [split [get_full_name $pin] /] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO: no clock pin in the database for [get_full_name $pin]"
    }
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  set inserted {}
  dict for {net_name iterms} $groups {
    set leaf_net [$block findNet $net_name]
    set x_sum 0
    set y_sum 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr x_sum $x
      incr y_sum $y
    }
    set name [crossing_free_name $block eco_hit_delay]
    set buffer [odb::dbInst_create $block $::crossing_hit_master $name]
    $buffer setLocation [expr {$x_sum / [llength $iterms]}] [expr {$y_sum / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $leaf_net
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
    }
    crossing_wire_load $output
    lappend inserted [list $buffer $leaf_net $output $iterms]
  }
  set after [crossing_skews $copy $::crossing_insertion]
  if {[crossing_worst $after] >= $worst} {
    # Taken back: the registers return to their leaf nets.
    foreach entry $inserted {
      lassign $entry buffer leaf_net output iterms
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $leaf_net
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
    return 0
  }
  foreach entry $inserted {
    lassign $entry buffer leaf_net output iterms
    # Global route takes a net that loses a pin as routed: one of its remaining sinks is
    # connected again, which it takes as a change.
    set other [lindex [lmap sink [$leaf_net getITerms] {expr {[$sink isInputSignal] ? $sink : [continue]}}] 0]
    if {$other ne ""} {
      $other disconnect
      $other connect $leaf_net
    }
    lappend ::eco_extra_nets $leaf_net
    incr ::crossing_added
    puts "ECO crossings $copy: [$buffer getName] for [llength $iterms] hit registers on [$leaf_net getName]"
  }
  return 1
}

# An earlier round's delay buffer ahead of the copy's hit registers leaves: the hit registers
# come earlier by its delay, which is measured before the move on the extracted layout.
proc crossing_remove_hit_delay {block copy skews worst} {
  lassign [crossing_register_clocks $copy] key_clocks hit_clocks
  set stages {}
  foreach pin $hit_clocks {
    set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [lindex [split [get_full_name $pin] /] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[string match eco_hit_delay_* [$inst getName]] && $inst ni $stages} {
      lappend stages $inst
    }
  }
  if {![llength $stages]} { return 0 }
  # The stage with the most of the copy's hit registers, and its delay.
  set delay_ss 0.0
  set delay_ff 0.0
  foreach stage $stages {
    lassign [crossing_stage_delay $stage] ss ff
    set delay_ss [expr {$delay_ss + $ss / [llength $stages]}]
    set delay_ff [expr {$delay_ff + $ff / [llength $stages]}]
  }
  lassign $skews key_ss hit_ss key_ff hit_ff
  set predicted [list $key_ss [expr {$hit_ss - $delay_ss}] $key_ff [expr {$hit_ff - $delay_ff}]]
  if {[crossing_worst $predicted] >= $worst} { return 0 }
  foreach stage $stages {
    set name [$stage getName]
    lappend ::eco_extra_nets [crossing_bypass $block $stage]
    incr ::crossing_removed
    puts "ECO crossings $copy: hit register delay buffer $name removed"
  }
  return 1
}

proc crossing_delay_branch {block copy worst} {
  set launch [$block findInst "clkbranch_${copy}_launch"]
  if {$launch eq "NULL"} {
    error "ECO: no branch launch buffer clkbranch_${copy}_launch"
  }
  set launch_net [[$launch findITerm Y] getNet]
  set name [crossing_free_name $block "clkbranch_${copy}_delay_eco"]
  set buffer [odb::dbInst_create $block $::crossing_delay_master $name]
  lassign [$launch getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  set loads [lmap iterm [$launch_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $launch_net
  [$buffer findITerm Y] connect $output
  crossing_wire_load $output
  set after [crossing_skews $copy $::crossing_insertion]
  if {[crossing_worst $after] >= $worst} {
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $launch_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    return 0
  }
  lappend ::eco_extra_nets $launch_net
  incr ::crossing_added
  puts "ECO crossings $copy: branch delay buffer $name added"
  return 1
}

# The round's earlier clock edits (repeaters on slow clock nets, leaves of late port registers)
# made nets that have no extraction either: they get the same wire estimate before the first
# reading. In run s09's first round the repeater on clknet_1_0_0__09576_, read without its
# wire, put u_lookup0's hit registers about 30 ps earlier than the next round's extraction did.
foreach inst [$block getInsts] {
  if {[info exists ::before] && [dict exists $::before [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      crossing_wire_load [$iterm getNet]
    }
  }
}

foreach copy [lsort $crossing_copies] {
  set skews [crossing_skews $copy $::crossing_insertion]
  set worst [crossing_worst $skews]
  puts "ECO crossings $copy before: [crossing_format $skews]"
  set moves 0
  while {$worst > $crossing_limit && $moves < 8} {
    lassign $skews key_ss hit_ss key_ff hit_ff
    # Positive: the partition comes late against the middle of its key and hit registers.
    set late [expr {($key_ss - $hit_ss + $key_ff - $hit_ff) / 4.0}]
    # A branch stage out lowers the key skew as much as it raises the hit skew, so it comes
    # first only while the key crossing reads positive at both corners. In run s09 the first
    # round took two of u_lookup0's stages for a key skew of -30.5 ps at FF, where one stage and a
    # hit delay buffer would have left about 20 ps.
    if {$late > 0 && min($key_ss, $key_ff) > 0} {
      set order {remove_stage delay_hit}
    } elseif {$late > 0} {
      set order {delay_hit remove_stage}
    } else {
      set order {remove_hit_delay delay_branch}
    }
    set taken 0
    foreach move $order {
      switch $move {
        remove_stage { set taken [crossing_remove_stage $block $copy $skews $worst] }
        delay_hit { set taken [crossing_delay_hit $block $copy $worst] }
        delay_branch { set taken [crossing_delay_branch $block $copy $worst] }
        remove_hit_delay { set taken [crossing_remove_hit_delay $block $copy $skews $worst] }
      }
      if {$taken} break
    }
    if {!$taken} {
      puts "ECO crossings $copy: no move lowers the largest skew ([format %.1f $worst] ps)"
      break
    }
    set skews [crossing_skews $copy $::crossing_insertion]
    set worst [crossing_worst $skews]
    incr moves
  }
  puts "ECO crossings $copy after: [crossing_format $skews]"
}
puts "ECO crossings: $::crossing_removed delay buffers removed, $::crossing_added added"

# The SDC sets the derates again.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
