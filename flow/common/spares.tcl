# SPARE CELLS
# One cluster for every SPARE_LOGIC_PER_CLUSTER movable cells, where the logic is, and the
# optional clusters beside registers (SPARE_NEAR_REGISTERS, name patterns) and pins
# (SPARE_NEAR_PINS, INSTANCE/PIN patterns), SPARE_NEAR_REGISTER_CLUSTERS and
# SPARE_NEAR_PIN_CLUSTERS of them. The spares and their tie nets are do-not-touch, and the
# database then refuses any later connection to them.
namespace eval ::spares {
  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable core [$block getCoreArea]
  variable site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  variable row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  variable spans [dict create]
  variable blocked [dict create]
  variable logic_rows [dict create]
  variable reach [ord::microns_to_dbu 5.0]
  variable cells {}
  variable nets {}
}
set block $::spares::block
set db $::spares::db
set core $::spares::core

# CLUSTER
# Two rows, 60 and 56 sites wide. The kit has no mux cell: an ECO builds a 2:1 mux from the
# AO22 and one of the inverters on its select. The tie holds every input low, the flop's clock,
# data, scan input and scan enable too, and the outputs stay open.
set ::spares::cluster_rows {
  {SDFHx2 flop XOR2x2 xor AO22x2 mux NAND2x2 nand1 TIELOx1 tie}
  {INVx4 inv0 INVx4 inv1 NAND2x2 nand0 NOR2x2 nor0 NOR2x2 nor1 AO21x2 ao21 OA21x2 oa21}
}
set cluster_width 0
foreach cells $::spares::cluster_rows {
  set width 0
  foreach {cell suffix} $cells {
    set master [$db findMaster ${cell}_ASAP7_75t_L]
    if {$master eq "NULL"} {
      utl::error FLW 9140 "No master ${cell}_ASAP7_75t_L for the spare cells."
    }
    incr width [$master getWidth]
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}
set ::spares::cluster_width $cluster_width

# ROWS AND KEEP-OUTS
# Macro halos have no rows, so a cluster that lies on two rows clears them. Fixed cells,
# regions (the top's fence) and placement blockages are cut out of the rows.
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::spares::spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc ::spares::block_box {x0 y0 x1 y1} {
  variable core
  variable row_height
  variable spans
  variable blocked
  set y [expr {[$core yMin] + (($y0 - [$core yMin]) / $row_height) * $row_height}]
  for {} {$y < $y1} {incr y $row_height} {
    if {$y + $row_height > $y0 && [dict exists $spans $y]} {
      dict lappend blocked $y [list $x0 $x1]
    }
  }
}

# SPARE_MACRO_KEEPOUT (um), where set, keeps clusters that far from every macro's edge.
set keepout 0
if {[env_var_exists_and_non_empty SPARE_MACRO_KEEPOUT]} {
  set keepout [ord::microns_to_dbu $::env(SPARE_MACRO_KEEPOUT)]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? $keepout : 0}]
    ::spares::block_box [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    ::spares::block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  ::spares::block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc ::spares::free {y} {
  variable spans
  variable blocked
  if {![dict exists $spans $y]} {
    return {}
  }
  set cuts {}
  if {[dict exists $blocked $y]} {
    set cuts [lsort -integer -index 0 [dict get $blocked $y]]
  }
  set free {}
  foreach span [dict get $spans $y] {
    lassign $span x0 x1
    set start $x0
    foreach cut $cuts {
      lassign $cut cut0 cut1
      if {$cut1 <= $start || $cut0 >= $x1} continue
      if {$cut0 > $start} {
        lappend free [list $start $cut0]
      }
      set start [expr {max($start, $cut1)}]
    }
    if {$start < $x1} {
      lappend free [list $start $x1]
    }
  }
  return $free
}

# The area of placed logic under a cluster at x y. Cells are not on rows yet, so each one is
# listed under every row that it overlaps.
proc ::spares::covered {x y} {
  variable logic_rows
  variable cluster_width
  variable row_height
  set area 0
  foreach row_y [list $y [expr {$y + $row_height}]] {
    if {![dict exists $logic_rows $row_y]} continue
    foreach cell [dict get $logic_rows $row_y] {
      lassign $cell x0 y0 x1 y1
      set width [expr {min($x1, $x + $cluster_width) - max($x0, $x)}]
      set height [expr {min($y1, $row_y + $row_height) - max($y0, $row_y)}]
      if {$width > 0 && $height > 0} {
        incr area [expr {$width * $height}]
      }
    }
  }
  return $area
}

# The place for a cluster's lower left corner, as {x y}. Within the reach of the target it is
# the free place that covers the least logic, so that detailed placement moves the fewest cells
# off it; beyond the reach, the nearest free place.
proc ::spares::site {target_x target_y} {
  variable cluster_width
  variable site_width
  variable row_height
  variable spans
  variable reach
  set best ""
  set best_cost {}
  set half [expr {$cluster_width / 2}]
  foreach y [lsort -integer [dict keys $spans]] {
    set rise [expr {abs($y + $row_height - $target_y)}]
    set upper [free [expr {$y + $row_height}]]
    foreach lower [free $y] {
      foreach span $upper {
        set low [expr {max([lindex $lower 0], [lindex $span 0])}]
        set high [expr {min([lindex $lower 1], [lindex $span 1]) - $cluster_width}]
        set low [expr {(($low + $site_width - 1) / $site_width) * $site_width}]
        set high [expr {($high / $site_width) * $site_width}]
        if {$high < $low} continue
        set nearest [expr {round(double($target_x - $half) / $site_width) * $site_width}]
        set places [list [expr {min(max($nearest, $low), $high)}]]
        if {$rise <= $reach} {
          set first [expr {max($low, $nearest - ($reach / $site_width) * $site_width)}]
          set last [expr {min($high, $nearest + $reach)}]
          for {set x $first} {$x <= $last} {incr x [expr {4 * $site_width}]} {
            lappend places $x
          }
        }
        foreach x $places {
          set distance [expr {abs($x + $half - $target_x) + $rise}]
          if {$distance <= $reach} {
            set cost [list 0 [covered $x $y] $distance]
          } else {
            set cost [list 1 0 $distance]
          }
          if {$best eq "" || [::spares::lower $cost $best_cost]} {
            set best [list $x $y]
            set best_cost $cost
          }
        }
      }
    }
  }
  return $best
}

proc ::spares::lower {cost other} {
  foreach a $cost b $other {
    if {$a != $b} {
      return [expr {$a < $b}]
    }
  }
  return 0
}

proc ::spares::orient {x y} {
  variable spans
  foreach span [dict get $spans $y] {
    lassign $span x0 x1 orient
    if {$x >= $x0 && $x < $x1} {
      return $orient
    }
  }
  return R0
}

proc ::spares::cluster {target_x target_y} {
  variable block
  variable db
  variable cluster_rows
  variable row_height
  variable cells
  variable nets
  set place [site $target_x $target_y]
  if {$place eq ""} {
    utl::error FLW 9141 "No free rows for a spare cluster near ([ord::dbu_to_microns $target_x], [ord::dbu_to_microns $target_y]) um."
  }
  lassign $place x0 y0
  set index [llength $nets]
  set tie_net [odb::dbNet_create $block spare_${index}_low]
  set y $y0
  foreach row $cluster_rows {
    set x $x0
    set orient [orient $x $y]
    foreach {cell suffix} $row {
      set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_L] spare_${index}_$suffix]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [[$inst getMaster] getWidth]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        } elseif {$cell eq "TIELOx1"} {
          $iterm connect $tie_net
        }
      }
      lappend cells $inst
    }
    block_box $x0 $y $x [expr {$y + $row_height}]
    incr y $row_height
  }
  lappend nets $tie_net
}

# LOGIC BINS
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] eq "PLACED" && ![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
    lappend logic $inst
  }
}
set row_height $::spares::row_height
foreach inst $logic {
  set box [$inst getBBox]
  set row_y [expr {[$core yMin] + (([$box yMin] - [$core yMin]) / $row_height) * $row_height}]
  for {} {$row_y < [$box yMax]} {incr row_y $row_height} {
    dict lappend ::spares::logic_rows $row_y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set bin [ord::microns_to_dbu 10.0]
set columns [expr {([$core dx] + $bin - 1) / $bin}]
set bin_rows [expr {([$core dy] + $bin - 1) / $bin}]
set bins [dict create]
foreach inst $logic {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {min($columns - 1, max(0, ($x - [$core xMin]) / $bin))}]
  set bin_row [expr {min($bin_rows - 1, max(0, ($y - [$core yMin]) / $bin))}]
  if {[dict exists $bins $column,$bin_row]} {
    lassign [dict get $bins $column,$bin_row] count x_sum y_sum
  } else {
    lassign {0 0 0} count x_sum y_sum
  }
  dict set bins $column,$bin_row [list [incr count] [expr {$x_sum + $x}] [expr {$y_sum + $y}]]
}

# CLUSTERS BY DENSITY
# Bins are walked in a serpentine, and a cluster goes to the logic centre of the bin in which
# the running count passes each multiple of the share, so dense bins get more clusters.
set per_cluster $::env(SPARE_LOGIC_PER_CLUSTER)
set clusters [expr {max(1, round(double([llength $logic]) / $per_cluster))}]
set share [expr {double([llength $logic]) / $clusters}]
set mark [expr {$share / 2}]
set running 0
for {set bin_row 0} {$bin_row < $bin_rows} {incr bin_row} {
  for {set step 0} {$step < $columns} {incr step} {
    set column [expr {$bin_row % 2 ? $columns - 1 - $step : $step}]
    if {![dict exists $bins $column,$bin_row]} continue
    lassign [dict get $bins $column,$bin_row] count x_sum y_sum
    incr running $count
    while {$mark < $running} {
      ::spares::cluster [expr {$x_sum / $count}] [expr {$y_sum / $count}]
      set mark [expr {$mark + $share}]
    }
  }
}
set density_clusters [llength $::spares::nets]

# Objects sorted by y are split into groups of equal count, and each group's centre takes one
# cluster: {x y} points.
proc ::spares::groups {points groups} {
  set points [lsort -integer -index 1 $points]
  set size [expr {double([llength $points]) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $points [expr {round($group * $size)}] [expr {round(($group + 1) * $size) - 1}]]
    set x_sum 0
    set y_sum 0
    foreach point $members {
      incr x_sum [lindex $point 0]
      incr y_sum [lindex $point 1]
    }
    cluster [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}]
  }
}

# BESIDE NAMED REGISTERS
if {[env_var_exists_and_non_empty SPARE_NEAR_REGISTERS]} {
  set points {}
  foreach inst $logic {
    if {![[$inst getMaster] isSequential]} continue
    foreach pattern $::env(SPARE_NEAR_REGISTERS) {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        break
      }
    }
  }
  if {[llength $points] < $::env(SPARE_NEAR_REGISTER_CLUSTERS)} {
    utl::error FLW 9142 "[llength $points] registers match '$::env(SPARE_NEAR_REGISTERS)' for spare clusters."
  }
  ::spares::groups $points $::env(SPARE_NEAR_REGISTER_CLUSTERS)
}

# BESIDE NAMED PINS
if {[env_var_exists_and_non_empty SPARE_NEAR_PINS]} {
  set points {}
  foreach pattern $::env(SPARE_NEAR_PINS) {
    set inst_pattern [file dirname $pattern]
    set pin_pattern [file tail $pattern]
    foreach inst [$block getInsts] {
      if {![string match $inst_pattern [$inst getName]]} continue
      foreach iterm [$inst getITerms] {
        if {[string match $pin_pattern [[$iterm getMTerm] getName]]} {
          lappend points [lrange [$iterm getAvgXY] 1 2]
        }
      }
    }
  }
  if {[llength $points] < $::env(SPARE_NEAR_PIN_CLUSTERS)} {
    utl::error FLW 9144 "[llength $points] pins match '$::env(SPARE_NEAR_PINS)' for spare clusters."
  }
  ::spares::groups $points $::env(SPARE_NEAR_PIN_CLUSTERS)
}

# SUPPLIES, THEN DO-NOT-TOUCH
source $::env(PROJECT_ROOT)/flow/common/supply_connect.tcl
foreach inst $::spares::cells {
  $inst setDoNotTouch 1
}
foreach net $::spares::nets {
  $net setDoNotTouch 1
}

set area 0.0
foreach inst $::spares::cells {
  set area [expr {$area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
}
utl::info FLW 9143 "Spare clusters: [llength $::spares::nets] ($density_clusters by density over [llength $logic] cells),\
  [llength $::spares::cells] cells, [format %.2f $area] um2."
