# Usage: sta -no_splash -exit scripts/handoff_check.tcl with either VIEWS (corner and file pairs)
# and VOLTAGES (corner and volt pairs), or LIBS, NETLIST, TOP, SDC, OUT and FORBIDDEN set in the
# environment. Prints one line per check and exits 1 on a miss.

set failed 0

proc result {name ok detail} {
  global failed
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc read_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# LIBERTY VIEWS
# Each view must parse, hold its corner's voltage, and order the clock-to-output delays at the
# smallest load from slow to fast. With several corners in one writing session the fast view took
# the slow corner's clock-to-output, which this ordering shows.
if {[info exists ::env(VIEWS)]} {
  set delays {}
  foreach {corner view} $::env(VIEWS) {
    set name [file tail $view]
    if {[catch {read_liberty $view} message]} {
      result "liberty $name" 0 [string trim $message]
      continue
    }
    result "liberty $name" 1 "parsed"

    set text [read_text $view]
    set voltage ""
    regexp {\n\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage
    set expected [dict get $::env(VOLTAGES) $corner]
    set ok [expr {$voltage ne "" && abs($voltage - $expected) < 1e-6}]
    result "voltage $name" $ok "nom_voltage $voltage, $corner corner $expected"

    set values [regexp -all -inline {timing_type : rising_edge;\s*cell_rise\([^)]*\) \{\s*index_1\("[^"]*"\);\s*values\("([0-9.]+)} $text]
    set first {}
    foreach {match value} $values {
      lappend first $value
    }
    if {![llength $first]} {
      result "clock to output $name" 0 "no rising_edge arc"
      continue
    }
    dict set delays $corner [expr {[tcl::mathop::+ {*}$first] / [llength $first]}]
  }
  if {[dict exists $delays slow] && [dict exists $delays typical] && [dict exists $delays fast]} {
    set slow [dict get $delays slow]
    set typical [dict get $delays typical]
    set fast [dict get $delays fast]
    set detail [format "mean clock to output slow %.1f, typical %.1f, fast %.1f ps" $slow $typical $fast]
    result "corners" [expr {$fast < $typical && $typical < $slow}] $detail
  } else {
    result "corners" 0 "clock-to-output delays missing in [lsort [dict keys $delays]]"
  }
}

# PLAIN SDC
# The written SDC must stand alone: no command or path of the project or of sign-off, and it must
# read back into a session with only the netlist and Liberty, with no message, and write out the
# same text again.
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
  set name [file tail $sdc]
  set text [read_text $sdc]
  set found {}
  foreach pattern {{(^|[\s\[;])source\s} {(^|[\s\[;])proc\s} {::env} {\$::}} {
    if {[regexp -line $pattern $text]} {
      lappend found $pattern
    }
  }
  foreach path $::env(FORBIDDEN) {
    if {[string first $path $text] >= 0} {
      lappend found $path
    }
  }
  result "plain $name" [expr {![llength $found]}] [expr {[llength $found] ? "holds [join $found {, }]" : "no project Tcl or path"}]

  foreach file $::env(LIBS) {
    read_liberty $file
  }
  read_verilog $::env(NETLIST)
  sta::redirect_string_begin
  set status [catch {link_design -no_black_boxes $::env(TOP)} error]
  set messages [string trim [sta::redirect_string_end]]
  if {$status || $messages ne ""} {
    set detail [expr {$status ? $error : $messages}]
    result "netlist $::env(TOP)" 0 [lindex [split [string trim $detail] \n] 0]
  } else {
    result "netlist $::env(TOP)" 1 "[llength [get_cells *]] instances, each with its Liberty cell"
  }

  sta::redirect_string_begin
  set status [catch {read_sdc $sdc} error]
  set messages [sta::redirect_string_end]
  if {$status} {
    result "read back $name" 0 [string trim $error]
  } else {
    set messages [string trim $messages]
    result "read back $name" [expr {$messages eq ""}] [expr {$messages eq "" ? "read with no message" : [lindex [split $messages \n] 0]}]
    write_sdc -no_timestamp $::env(OUT)
    set same [expr {[read_text $::env(OUT)] eq $text}]
    result "round trip $name" $same [expr {$same ? "[llength [all_clocks]] clocks, written again unchanged" : "differs from [file tail $::env(OUT)]"}]
  }
}

if {$failed} {
  puts "handoff check: $failed failed"
  exit 1
}
