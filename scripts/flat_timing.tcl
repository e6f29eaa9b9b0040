set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(OUT)
set root [file dirname [file dirname [file normalize [info script]]]]
file mkdir $out_dir
file delete $out_dir/port_slack.tsv $out_dir/clock_arrival.tsv

proc stop {message} {
  puts "FAIL $message"
  puts "flat timing: 0 passed, 1 failed"
  exit 1
}

proc need {path} {
  if {![file isfile $path]} {
    stop "file not found: $path"
  }
  return $path
}

# LIBRARIES
# One corner in each session, so that no view mixes the slow and fast corners.
set corners {slow {SS setup max} fast {FF hold min}}
if {![dict exists $corners $corner]} {
  stop "unknown corner $corner"
}
lassign [dict get $corners $corner] process check side
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib*]
    if {[llength $files] == 0} {
      stop "no $group $flavour $process library in $lib_dir"
    }
    read_liberty [lindex [lsort $files] end]
  }
}
read_liberty [need $lib_dir/fakeram7_64x256.lib]
read_liberty [need $lib_dir/fakeram7_2048x39.lib]

# NETLISTS
read_verilog [need $::env(PARTITION_NETLIST)]
read_verilog [need $::env(TOP_NETLIST)]
if {![link_design daman_acl]} {
  stop "daman_acl does not link"
}
set copies {u_lookup0 u_lookup1 u_lookup2 u_lookup3}
foreach copy $copies {
  if {[get_cells -quiet $copy] eq "" || [get_property [get_cells $copy] ref_name] ne "acl_lookup"} {
    stop "$copy is not an acl_lookup in the linked top"
  }
  if {[llength [get_cells -quiet $copy/*]] == 0} {
    stop "$copy is a black box: the partition netlist does not define acl_lookup"
  }
}

# PARASITICS
# The four copies are one layout, so each reads the partition's SPEF under its own path.
set top_spef $::env(TOP_SPEF)
set partition_spef $::env(PARTITION_SPEF)
if {$top_spef eq "" && $partition_spef eq ""} {
  set parasitics "none"
  puts "note: no parasitics read; wire delays are left out, so every figure is an estimate"
} else {
  foreach copy $copies {
    if {![read_spef -path $copy [need $partition_spef]]} {
      stop "SPEF $partition_spef not read for $copy"
    }
  }
  if {![read_spef [need $top_spef]]} {
    stop "SPEF $top_spef not read"
  }
  # sta keeps one network for each top-level net, so a net through a partition pin keeps only
  # the half read last. The stitched nets carry both halves and are read after the rest.
  set stitched $out_dir/stitched.spef
  file delete $stitched
  if {[catch {exec python3 $root/scripts/stitch_spef.py --unwired scan_mode $top_spef $partition_spef \
                 $stitched {*}$copies} message]} {
    stop "partition pin nets not stitched: $message"
  }
  puts [lindex [split $message \n] 0]
  if {![read_spef [need $stitched]]} {
    stop "SPEF $stitched not read"
  }
  set parasitics "extracted"
}

# PORT REFERENCE
# The top's port budgets count from the top's own register nearest their mean clock arrival,
# which sign-off and the hand-off views pick on the top alone. Here the partitions' registers
# are loaded too and would move the mean (run s06: 560.3 ps against 478.7 ps at a header
# register), so the register is picked among the top's own and handed to the SDC. Shift mode
# keeps the SDC's own pick: its case analysis reclocks registers after this pick is made, and
# a pick made here lost the scan paths into the partitions (run s07); its scan budgets are half
# of a 10 ns period.
if {$mode eq "func"} {
  create_clock -name clk -period 888.89 [get_ports clk]
  set_propagated_clock [get_clocks clk]
  set top_registers {}
  foreach pin [all_registers -clock_pins -clock clk] {
    set name [get_full_name $pin]
    if {[string match u_lookup* $name]} continue
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell] || [string match fakeram* $cell]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      stop "no clock arrival at $name"
    }
    lappend top_registers [list $name [expr {($early + $late) / 2.0}]]
  }
  if {![llength $top_registers]} {
    stop "no top register on clk"
  }
  set top_mean [expr {[tcl::mathop::+ {*}[lmap register $top_registers {lindex $register 1}]] / [llength $top_registers]}]
  set ::top_reference_pin [lindex [lsort -real -index 1 [lmap register $top_registers {
    list [lindex $register 0] [expr {abs([lindex $register 1] - $top_mean)}]}]] 0 0]
  puts [format "clock reference: the top's %d registers on clk have a mean clock arrival of %.1f ps at %s;\
    port budgets count from %s" [llength $top_registers] $top_mean $process $::top_reference_pin]
  # The mode's SDC defines the clock afresh.
  delete_clock [get_clocks clk]
}

# CONSTRAINTS
# The SDC then counts its port budgets from the built tree's mean arrival, as at sign-off.
set ::clock_tree_built 1
read_sdc [need $root/constraints/daman_acl_$mode.sdc]
set_propagated_clock [all_clocks]

# SLACK
proc slack_ps {paths} {
  if {[llength $paths] == 0} {
    return ""
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

if {[slack_ps [find_timing_paths -path_delay $side -group_path_count 1]] eq ""} {
  stop "$mode $corner: no $check paths found"
}
set worst [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
set total [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
report_checks -path_delay $side -group_path_count 20 -fields {slew cap input_pins} -digits 1 \
  > $out_dir/worst_paths.rpt

set passed 0
set failed 0
proc result {ok line} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $line"
  } else {
    incr failed
    puts "FAIL $line"
  }
}

result [expr {$worst >= 0}] "$mode $corner $check: WNS $worst ps, TNS $total ps, parasitics $parasitics"

# SLEW ACROSS THE PARTITION PINS
# Each level's sign-off judges the pins of its own cells, but not the nets through a partition
# pin: the partition is signed with its ports driven by one buffer, and the top then saw the
# partition's pins through a timing model without a slew limit. Here every leaf pin on a net
# through a partition pin, on either side, is held to the specification's data slew limit.
set slew_limit 320.0
set boundary_pins {}
foreach copy $copies {
  set instance [get_cells $copy]
  foreach pin [get_pins -of_objects $instance] {
    set port [get_property $pin name]
    foreach net [list [get_nets -quiet -of_objects $pin] [get_nets -quiet $copy/$port]] {
      if {$net eq ""} {
        stop "$copy/$port: no net on one side of the partition pin"
      }
      foreach leaf [get_pins -quiet -of_objects $net] {
        if {![get_property $leaf is_hierarchical]} {
          dict set boundary_pins [get_full_name $leaf] $leaf
        }
      }
    }
  }
}
if {[dict size $boundary_pins] == 0} {
  stop "no leaf pin found on the nets through the partition pins"
}
set over {}
set timed 0
dict for {name leaf} $boundary_pins {
  set slew [get_property $leaf slew_max]
  if {$slew eq ""} continue
  incr timed
  if {$slew > $slew_limit} {
    lappend over [list $name $slew]
  }
}
if {$timed == 0} {
  stop "no slew found at the [dict size $boundary_pins] leaf pins on the nets through the partition pins"
}
set over [lsort -real -decreasing -index 1 $over]
set stream [open $out_dir/boundary_slew.tsv w]
puts $stream "pin\tslew_ps"
foreach entry $over {
  puts $stream [format "%s\t%.1f" {*}$entry]
}
close $stream
set worst_over [expr {[llength $over] ? [format " (worst %s %.1f ps)" {*}[lindex $over 0]] : ""}]
result [expr {[llength $over] == 0}] \
  "$mode $corner slew across the partition pins: [llength $over] of $timed leaf pins over $slew_limit ps$worst_over"

# CROSSINGS AND PORT SLACKS
# Key and configuration inputs carry the first spine crossing, the hit outputs the second. In
# shift only the chains cross, since every scan mux selects SI.
if {$mode eq "shift"} {
  set port_groups {
    scan_in {scan_in[*]}
    scan_out {scan_out[*]}
  }
} else {
  set port_groups {
    key_valid {key_valid}
    key_write {key_write}
    key_data {key_data[*]}
    cfg {cfg_valid cfg_addr[*] cfg_wdata[*]}
    rst_n {rst_n}
    hit {hit_found hit_prio[*] hit_action[*]}
  }
}
set crossing_paths {}
set stream [open $out_dir/port_slack.tsv w]
puts $stream "copy\tports\tslack_ps\tstartpoint\tendpoint"
foreach copy $copies {
  set line "$copy:"
  foreach {group ports} $port_groups {
    set pins [get_pins [lmap port $ports {string cat $copy/ $port}]]
    set paths [find_timing_paths -path_delay $side -through $pins -group_path_count 1]
    set slack [slack_ps $paths]
    if {$slack eq ""} {
      stop "$copy $group: no $check path through its ports"
    }
    set path [lindex $paths 0]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    puts $stream "$copy\t$group\t$slack\t$from\t$to"
    append line " $group $slack"
    lappend crossing_paths [list $slack $copy $group $from $to]
  }
  puts "ports $line ps"
}
close $stream

puts "worst paths across the crossings ($check, ps):"
foreach entry [lrange [lsort -real -index 0 $crossing_paths] 0 7] {
  lassign $entry slack copy group from to
  puts [format "  %8s  %-9s %-9s %s -> %s" $slack $copy $group $from $to]
}
foreach copy $copies {
  report_checks -path_delay $side -through [get_pins $copy/key_data*] -digits 1 >> $out_dir/crossing_paths.rpt
  report_checks -path_delay $side -through [get_pins $copy/hit_*] -digits 1 >> $out_dir/crossing_paths.rpt
}
result [expr {[lindex [lsort -real -index 0 $crossing_paths] 0 0] >= 0}] \
  "$mode $corner crossings: worst port slack [lindex [lsort -real -index 0 $crossing_paths] 0 0] ps over four copies"

# CLOCK ARRIVALS AT THE CROSSING REGISTERS
# Functional mode only: in shift the scan muxes hide the groups from the key and hit pins. Each group is found from the partition's pins: the top's key registers (rank 4) drive the key
# inputs, the partition's pin registers (rank 5) take them, its hit registers (rank 9) drive the
# hit outputs and the top's hit registers (rank 10) take those. An arrival is the mean of the
# early and late rising edge at the group's clock pins.
proc arrival_ps {cells} {
  set total 0.0
  set low ""
  set high ""
  foreach cell $cells {
    set pin [get_pins -of_objects $cell -filter "is_clock"]
    if {[llength $pin] != 1} {
      stop "[get_full_name $cell] has no single clock pin"
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      stop "no clock arrival at [get_full_name $pin]"
    }
    set time [expr {($early + $late) / 2.0}]
    set total [expr {$total + $time}]
    set low [expr {$low eq "" ? $time : min($low, $time)}]
    set high [expr {$high eq "" ? $time : max($high, $time)}]
  }
  if {[llength $cells] == 0} {
    stop "an empty register group"
  }
  return [list [format %.1f [expr {$total / [llength $cells]}]] [format %.1f $low] [format %.1f $high] [llength $cells]]
}

if {$mode eq "func"} {
  set stream [open $out_dir/clock_arrival.tsv w]
  puts $stream "copy\tgroup\tmean_ps\tlow_ps\thigh_ps\tregisters"
  puts "clock arrival at the crossing registers (mean, range, registers; ps):"
  foreach copy $copies {
    set key_pins [get_pins [list $copy/key_valid $copy/key_write $copy/key_data*]]
    set hit_pins [get_pins $copy/hit_*]
    set groups [list \
      top_key [get_fanin -to $key_pins -startpoints_only -only_cells] \
      partition_key [get_fanout -from $key_pins -endpoints_only -only_cells] \
      partition_hit [get_fanin -to $hit_pins -startpoints_only -only_cells] \
      top_hit [get_fanout -from $hit_pins -endpoints_only -only_cells]]
    foreach {group cells} $groups {
      lassign [arrival_ps $cells] mean low high count
      dict set arrival $copy $group $mean
      puts $stream "$copy\t$group\t$mean\t$low\t$high\t$count"
      puts [format "  %-9s %-13s %7s  %7s to %7s  %4d" $copy $group $mean $low $high $count]
    }
    set key_skew [format %.1f [expr {[dict get $arrival $copy partition_key] - [dict get $arrival $copy top_key]}]]
    set hit_skew [format %.1f [expr {[dict get $arrival $copy top_hit] - [dict get $arrival $copy partition_hit]}]]
    puts $stream "$copy\tkey_crossing_skew\t$key_skew\t\t\t"
    puts $stream "$copy\thit_crossing_skew\t$hit_skew\t\t\t"
    puts "  $copy skew, capture less launch: key crossing $key_skew ps, hit crossing $hit_skew ps"
  }
  close $stream
}

# TIME SPENT OUTSIDE EACH PARTITION PORT
# The partition's constraints give each port group a share of the period outside, counted from
# the partition's mean register clock arrival (the at_mean_arrival reference of its SDC). Here
# the same share is read from both netlists at once: for an input, the latest arrival at the
# copy's pins less the copy's mean register clock arrival; for an output, the period and that
# mean less the earliest required time at the pins and the 27 ps of setup uncertainty, which
# the partition's SDC adds on its own. The rebudget takes the largest share of the four copies.
if {$mode eq "func" && $corner eq "slow"} {
  set budget_groups {
    key_in {in {key_valid key_write key_data[*]}}
    cfg_in {in {cfg_valid cfg_addr[*] cfg_wdata[*]}}
    reset_in {in {rst_n}}
    hit_out {out {hit_found hit_prio[*] hit_action[*]}}
  }
  set period [get_property [get_clocks clk] period]
  set stream [open $out_dir/port_budget.tsv w]
  puts $stream "copy	group	outside_ps	share"
  puts "time outside the partition ports (ps, share of the period):"
  foreach copy $copies {
    set registers {}
    # Clocked by clk only: the spare flops' clock is tied off.
    foreach cell [all_registers -clock clk -cells] {
      if {[string match "$copy/*" [get_full_name $cell]] && ![string match ICG* [get_property $cell ref_name]]} {
        lappend registers $cell
      }
    }
    set reference [lindex [arrival_ps $registers] 0]
    set line "$copy (mean register clock $reference ps):"
    foreach {group spec} $budget_groups {
      lassign $spec direction ports
      # The partition's ports are hierarchical pins, which are not timed: the leaf pins on the
      # copy's side of each port net stand for them (its input buffers, its output drivers).
      set pins {}
      foreach net [get_nets [lmap port $ports {string cat $copy/ $port}]] {
        foreach pin [get_pins -quiet -of_objects $net] {
          if {![get_property $pin is_hierarchical] && [string match "$copy/*" [get_full_name $pin]]
              && [get_property $pin direction] eq ($direction eq "in" ? "input" : "output")} {
            lappend pins $pin
          }
        }
      }
      set times {}
      foreach pin $pins {
        foreach edge {rise fall} {
          set arrival [get_property $pin arrival_max_$edge]
          set slack [get_property $pin slack_max_$edge]
          if {![string is double -strict $arrival] || ![string is double -strict $slack] || abs($slack) > 1e6} continue
          if {$direction eq "in"} {
            lappend times [expr {$arrival - $reference}]
          } else {
            lappend times [expr {$period + $reference - 27.0 - ($arrival + $slack)}]
          }
        }
      }
      if {[llength $times] == 0} {
        stop "$copy $group: no timed pin"
      }
      set outside [tcl::mathfunc::max {*}$times]
      set share [expr {$outside / $period}]
      puts $stream [format "%s\t%s\t%.1f\t%.3f" $copy $group $outside $share]
      append line [format " %s %.1f (%.3f)" $group $outside $share]
    }
    puts $line
  }
  close $stream
}

puts "flat timing $mode $corner: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
