package require json

set root [file dirname [file dirname [file normalize [info script]]]]
set passed 0
set failed 0

proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# SLVT SHARE
# Physical cells (taps, fillers, decaps) and macros are not counted.
set levels [list acl_lookup $::env(PARTITION_ODB) daman_acl $::env(TOP_ODB)]
set chip_cells 0
set chip_slvt 0
foreach {level path} $levels {
  if {![file isfile $path]} {
    result vt/$level 0 "database $path not found"
    continue
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set cells 0
  set slvt 0
  set spares 0
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[string match spare_* [$inst getName]]} {
      incr spares
    }
  }
  odb::dbDatabase_destroy $db
  set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
  result vt/$level [expr {$cells > 0 && $share <= 25.0}] \
    "$slvt of $cells cells SLVT, [format %.1f $share]%, at most 25% ($spares of the cells are LVT spares)"
  set copies [expr {$level eq "acl_lookup" ? 4 : 1}]
  incr chip_cells [expr {$copies * $cells}]
  incr chip_slvt [expr {$copies * $slvt}]
}
set share [expr {$chip_cells ? 100.0 * $chip_slvt / $chip_cells : 100.0}]
result vt/assembled [expr {$chip_cells > 0 && $share <= 25.0}] \
  "$chip_slvt of $chip_cells cells SLVT with four partitions, [format %.1f $share]%, at most 25%"

# FLOORPLAN
# Outline, utilization, pin edge, channels and macro placement come from the floorplan check.
foreach {level path} $levels {
  set status [catch {
    exec env LEVEL=$level ODB=$path CONFIG=$root/flow/$level/config.mk \
      openroad -exit -no_splash -threads 1 $root/scripts/check_floorplan.tcl 2>@1
  } output]
  foreach line [regexp -all -inline -line {^(?:PASS|FAIL) .*$} $output] {
    regexp {^(PASS|FAIL) ([^:]+): (.*)$} $line -> verdict name detail
    result $level/$name [expr {$verdict eq "PASS"}] $detail
  }
  if {![regexp {floorplan: \d+ passed, \d+ failed} $output]} {
    set error [lindex [regexp -all -inline -line {^(?:Error|\[ERROR).*$} $output] 0]
    result $level/floorplan 0 "the floorplan check did not finish: $error"
  } elseif {$status && ![string match "*FAIL *" $output]} {
    result $level/floorplan 0 "the floorplan check failed without a FAIL line"
  }
}

# LATENCY
# The bench prints the longest header latency it saw; sign-off keeps the worst over its runs.
set report $::env(REPORT)
if {![file isfile $report]} {
  result latency 0 "no sign-off report at $report; run signoff on daman_acl first"
} else {
  set stream [open $report]
  set figures [dict get [json::json2dict [read $stream]] figures]
  close $stream
  if {![dict exists $figures bench_max_latency_cycles]} {
    result latency 0 "$report has no bench_max_latency_cycles figure"
  } else {
    set latency [dict get $figures bench_max_latency_cycles]
    result latency [expr {$latency <= 14}] "[format %.0f $latency] cycles from header in to header out, at most 14"
  }
}

# CROSSING SKEW AND INSERTION DELAY
# Crossing registers are held to the bound that sign-off sets on ASAP7 port registers: 5% of the
# functional clk period or 30 ps, whichever is larger.
set period 888.89
set skew_limit [expr {max(0.05 * $period, 30.0)}]
foreach corner {slow fast} {
  set table $::env(FLAT)/func_$corner/clock_arrival.tsv
  if {![file isfile $table]} {
    result skew/$corner 0 "no clock arrivals at $table; run the flat timing first"
    continue
  }
  set stream [open $table]
  set rows [lrange [split [string trim [read $stream]] \n] 1 end]
  close $stream
  set arrival {}
  foreach row $rows {
    lassign [split $row \t] copy group mean
    dict set arrival $copy $group $mean
  }
  if {[dict size $arrival] != 4} {
    result skew/$corner 0 "[dict size $arrival] copies in $table, expected 4"
    continue
  }
  dict for {copy groups} $arrival {
    set insertion [lmap group {top_key partition_key partition_hit top_hit} {dict get $groups $group}]
    puts "insertion/$corner/$copy: top key, partition key, partition hit, top hit registers $insertion ps"
    foreach crossing {key hit} {
      set skew [dict get $groups ${crossing}_crossing_skew]
      result skew/$corner/$copy/$crossing [expr {abs($skew) <= $skew_limit}] \
        "$skew ps between launch and capture registers, at most [format %.1f $skew_limit]"
    }
  }
}

puts "targets: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
