# SCAN FLOPS
# swapMaster refuses a master with more pins, so each flop is rebuilt under its own name
# as the scan flop of the same drive and threshold voltage.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 9101 "No scan_en net to join the scan enables to."
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
    lappend flops [list $inst $drive $flavour]
  }
}

foreach flop $flops {
  lassign $flop inst drive flavour
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
}

# CLOCK GATE TEST ENABLES
# Synthesis tied each gate's SE low; the tie cells left without a load go as well.
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set tie_net [$test_enable getNet]
  $test_enable disconnect
  $test_enable connect $scan_enable
  if {$tie_net ne "NULL"} {
    lappend ties $tie_net
  }
}

# By name, so that the cells go in the same order on every run.
foreach name [lsort -unique [lmap net $ties {$net getName}]] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
  }
}

utl::info FLW 9102 "Scan flops: [llength $flops], joined to scan_en with the clock gates."
