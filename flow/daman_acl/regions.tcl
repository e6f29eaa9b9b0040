# KEY AND HIT REGISTERS
# The registers that drive the partitions' key, configuration and reset pins, and those that
# take their hit pins, go into a fence at the spine centre. Both spine crossings then have the
# same length to all four copies, whatever the pull of the registers' other fan-in and
# fan-out, which timing-driven placement would weigh against them.
set block [ord::get_db_block]

proc is_register {inst} {
  [$inst getMaster] isSequential
}

# Buffers and inverters that synthesis or repair put between a register and a partition pin.
proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm getIoType] eq "INPUT"} { incr inputs }
    if {[$iterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential]}
}

proc signal_iterm {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq $direction} {
      return $iterm
    }
  }
  return NULL
}

proc drivers_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {[is_repeater $inst]} {
      lappend found {*}[drivers_of [[signal_iterm $inst INPUT] getNet]]
    }
  }
  return $found
}

proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {[is_repeater $inst]} {
      lappend found {*}[loads_of [[signal_iterm $inst OUTPUT] getNet]]
    }
  }
  return $found
}

set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "acl_lookup"} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    if {$pin eq "clk" || [string match scan_* $pin]} continue
    if {[$iterm getIoType] eq "INPUT"} {
      lappend registers {*}[drivers_of $net]
    } else {
      lappend registers {*}[loads_of $net]
    }
  }
}
# Sorted by name: a sort of the object handles would follow their memory addresses.
set registers [lmap name [lsort -unique [lmap inst $registers {$inst getName}]] {$block findInst $name}]
if {[llength $registers] == 0} {
  utl::error FLW 9220 "No registers found at the partitions' pins."
}

# FENCE
# About 32 x 20 um at the spine centre, with its edges on the site and row grid so that the
# legalizer never leaves a member straddling the boundary.
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
proc snap {value origin pitch} {
  expr {$origin + round(double($value - $origin) / $pitch) * $pitch}
}
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set half_width  [ord::microns_to_dbu 16.0]
set half_height [ord::microns_to_dbu 10.0]
set fence_x0 [snap [expr {$centre_x - $half_width}] [$core xMin] $site_width]
set fence_x1 [snap [expr {$centre_x + $half_width}] [$core xMin] $site_width]
set fence_y0 [snap [expr {$centre_y - $half_height}] [$core yMin] $row_height]
set fence_y1 [snap [expr {$centre_y + $half_height}] [$core yMin] $row_height]

set region [odb::dbRegion_create $block spine_centre]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $fence_x0 $fence_y0 $fence_x1 $fence_y1
set group [odb::dbGroup_create $region spine_centre]
foreach inst $registers {
  $group addInst $inst
}
utl::info FLW 9221 "[llength $registers] key and hit registers fenced at the spine centre."
