# A bad scan chain for the scan shift simulation: one flop-to-flop link is cut at its SI pin.
read_db $::env(ODB)
set block [ord::get_db_block]

# A link is any scan flop whose SI is driven from inside the block, straight from a QN or
# through hold buffers (the routed partition buffers most of its links), not from a port or
# a spare cluster's tie.
set links {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
  lappend links $inst
}
if {[llength $links] < 101} {
  error "only [llength $links] internal scan links found"
}
set flop [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $links] 100]
puts "cut SI of [$flop getName]"
[$flop findITerm SI] disconnect
write_db $::env(BAD_ODB)
