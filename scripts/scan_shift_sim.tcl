read_db $::env(ODB)
set block [ord::get_db_block]
set out_dir $::env(OUT)
set level [$block getName]

# NETLIST
write_verilog $out_dir/$level.v

# PARTITION CHAINS
# A top-level chain that passes through a partition takes that partition's traced length and
# inversions, since the partition is a block here.
set partition_chains {}
set partition_flops 0
if {[info exists ::env(PARTITION_CHAINS)] && $::env(PARTITION_CHAINS) ne ""} {
  set stream [open $::env(PARTITION_CHAINS)]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\d+) (\d+) (\d+)$} $line -> chain length inversions]} {
      dict set partition_chains $chain [list $length $inversions]
    } elseif {[regexp {^(\d+) broken$} $line -> chain]} {
      dict set partition_chains $chain {-1 0}
    } else {
      regexp {^flops (\d+)$} $line -> partition_flops
    }
  }
  close $stream
}

proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [list pin $iterm]
    }
  }
  return [list none ""]
}

# TRACE FROM EACH SCAN OUTPUT
# Each chain is walked back from scan_out[k] through its flops' SI pins, and through buffers,
# inverters and partitions, until it reaches scan_in[k].
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out\[*\]}]]
if {$chains == 0} {
  puts "FAIL trace: no scan_out ports in $level"
  exit 1
}

set on_chain 0
set broken 0
set table [open $out_dir/chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  set inversions 0
  set fault ""
  while {$fault eq ""} {
    if {$net eq "NULL"} {
      set fault "a link is on no net"
      break
    }
    lassign [driver $net] kind source
    if {$kind eq "port"} {
      if {$source ne "scan_in\[$chain\]"} {
        set fault "starts at $source"
      }
      break
    }
    if {$kind eq "none"} {
      set fault "net [$net getName] has no driver"
      break
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    set pin [[$source getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "QN"} {
      incr length
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
      if {[string match *INV $kind]} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
    } elseif {[dict size $partition_chains] && [regexp {^scan_out\[(\d+)\]$} $pin -> inner]} {
      lassign [dict get $partition_chains $inner] inner_length inner_inversions
      if {$inner_length < 0} {
        set fault "passes broken chain $inner of [$inst getName]"
        break
      }
      incr length $inner_length
      incr inversions $inner_inversions
      set net [[$inst findITerm "scan_in\[$inner\]"] getNet]
    } else {
      set fault "driven by [$inst getName]/$pin ($master)"
    }
  }
  if {$fault eq ""} {
    puts $table "$chain $length [expr {$inversions % 2}]"
    puts "chain $chain: $length flops, [expr {$inversions % 2 ? "inverting" : "not inverting"}]"
    set on_chain [expr {$on_chain + $length}]
  } else {
    puts $table "$chain broken"
    puts "FAIL trace: chain $chain $fault after $length flops from scan_out"
    incr broken
  }
}
close $table

# FLOPS ON NO CHAIN
# Spare flops (spare_*) are left out when their clock comes from a tie cell; any other flop
# must shift through a chain.
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  lassign [driver $net] kind source
  expr {$kind eq "pin" && [string match TIE* [[[$source getInst] getMaster] getName]]}
}

set flops 0
set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    if {[string match spare_* [$inst getName]] && [tied [$inst findITerm CLK]]} {
      lappend spares [$inst getName]
      continue
    }
    incr flops
  } elseif {[$master isBlock] && [$inst findITerm "scan_out\[0\]"] ne "NULL"} {
    incr flops $partition_flops
  }
}
puts "trace: $chains chains, $broken broken, $on_chain of $flops scan flops on a chain"
puts "trace: [llength $spares] spare flops with a tied clock left out: [lsort -dictionary $spares]"
set table [open $out_dir/chains.txt a]
puts $table "flops $flops"
close $table

# BENCH PARAMETERS
set lengths {}
set inverting {}
set stream [open $out_dir/chains.txt]
foreach line [split [string trim [read $stream]] "\n"] {
  lassign $line chain length inversions
  if {$chain eq "flops"} continue
  lappend lengths [expr {$length eq "broken" ? -1 : $length}]
  lappend inverting [expr {$length eq "broken" ? 0 : $inversions}]
}
close $stream

set stream [open $out_dir/chains.svh w]
puts $stream "localparam int CHAINS = $chains;"
puts $stream "localparam int FLOPS = $flops;"
puts $stream "localparam int LONGEST = [tcl::mathfunc::max 0 {*}$lengths];"
foreach {name type values} [list traced_length int $lengths traced_inverting bit $inverting] {
  puts $stream "function automatic $type ${name}(int chain);"
  puts $stream "  case (chain)"
  for {set chain 0} {$chain < $chains} {incr chain} {
    puts $stream "    $chain: return [lindex $values $chain];"
  }
  puts $stream "    default: return 0;"
  puts $stream "  endcase"
  puts $stream "endfunction"
}
close $stream
