# Counts the hold buffers of a database by what they join: where the path through them starts
# (a register, a port, a partition or SRAM pin, other logic) and what it feeds (a register's D
# or SI pin, a partition or SRAM input, a port, other logic). Usage: ODB=... openroad -exit
# scripts/hold_census.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
proc sink_class {net depth} {
  set classes {}
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} continue
    set inst [$it getInst]; set m [[$inst getMaster] getName]; set pin [[$it getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      if {$m eq "acl_lookup"} { regsub {\[.*} $pin {} p; regsub {_.*} $p {} p; lappend classes "partition_$p" } else { lappend classes "sram_in" }
    } elseif {[regexp {^(BUF|HB)} $m] && $depth < 12} {
      lappend classes {*}[sink_class [[$inst findITerm Y] getNet] [expr {$depth+1}]]
    } elseif {[string match SDF* $m]} {
      lappend classes "reg_$pin"
    } else { lappend classes "logic" }
  }
  foreach bt [$net getBTerms] { lappend classes "port_out" }
  return $classes
}
proc source_class {net depth} {
  foreach it [$net getITerms] {
    if {![$it isOutputSignal]} continue
    set inst [$it getInst]; set m [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} { return [expr {$m eq "acl_lookup" ? "partition_[regsub {_.*|\[.*} [[$it getMTerm] getName] {}]" : "sram_out"}] }
    if {[regexp {^(BUF|HB)} $m] && $depth < 12} { return [source_class [[$inst findITerm A] getNet] [expr {$depth+1}]] }
    if {[string match SDF* $m]} { return "reg" }
    return "logic"
  }
  foreach bt [$net getBTerms] { return "port_in_[regsub {\[.*} [$bt getName] {}]" }
  return "none"
}
# CENSUS
set count [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set src [source_class [[$inst findITerm A] getNet] 0]
  set sinks [lsort -unique [sink_class [[$inst findITerm Y] getNet] 0]]
  dict incr count "$src -> [join $sinks ,]"
}
foreach k [lsort [dict keys $count]] { puts [format "%6d  %s" [dict get $count $k] $k] }
