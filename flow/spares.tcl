# Spare cells for metal-only changes (sourced by port_buffers.tcl at global placement)
#
# Modules of 19 LVT cells stand on a grid over the rows that hold logic, so that a late
# functional fix takes cells that are already in the base layers and costs metal masks only.
# The grid is computed here from the core, the macros and the rows: the band of rows above
# the macros, and each stack of row segments below their top (the column over the scale
# memory), each cut into about SPARE_PITCH_X by SPARE_PITCH_Y cells with a module at the
# centre of each. The 10 um channels between facing bank pins and the corners beside the bank
# row have no rows, so no module goes there. SPARE_NEAR_MODULES more modules go to the centres
# of the cells named by SPARE_NEAR_CELLS (the AHB registers and the configuration), found by
# k-means on their global placement.
#
# Each module's inputs are tied low to its own TIELOx1; its TIEHIx1 stays unloaded and no
# output is connected. A module whose grid point lies in a lane or output region joins that
# region's group at once, because the legalizer keeps every non-member outside all regions.
# Every spare is then put on legal sites next to its grid point, away from the taps, the
# blockages and the other spares, and set FIXED (FIRM in the database), so that no later detailed placement or
# repair moves it. Every spare and tie net is don't-touch from its creation; the flops alone
# are released while the tree is built (clock_tree.tcl, clock_tree_done.tcl). The plan, with
# each grid point and each cell's place, is written to 3_3_spares.txt beside the
# placed database, for the spare check.

# Hook scripts run inside a procedure: what the procedures below read is global
global spare_segments spare_occupied spare_site spare_height spare_regions

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set prefix [string trimright $::env(SPARE_PATTERN) *]
set pitch_x [expr {round($::env(SPARE_PITCH_X) * $micron)}]
set pitch_y [expr {round($::env(SPARE_PITCH_Y) * $micron)}]

# The mix of a module: name, master, count. Inputs are tied to tielo0.
set mix {
  inv INVx2 2   buf BUFx2 2   nand NAND2x1 2   nor NOR2x1 2
  and AND2x2 1   or OR2x2 1   xor XOR2x1 1   aoi AOI22x1 1   oai OAI22x1 1   ao AO22x1 1
  dff DFFHQNx1 2   icg ICGx1 1   tielo TIELOx1 1   tiehi TIEHIx1 1
}
set flavour _ASAP7_75t_L
set cells {}
foreach {kind base count} $mix {
  set master [$db findMaster $base$flavour]
  if {$master eq "NULL"} {
    utl::error FLW 930 "Spare cells: no master $base$flavour."
  }
  for {set n 0} {$n < $count} {incr n} {
    lappend cells [list $kind$n $master]
  }
}

# Rows: segments by their lower edge
set spare_site [[[lindex [$block getRows] 0] getSite] getWidth]
set spare_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macro_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
  }
}
set spare_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spare_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Areas: the band above the macros, and each stack of equal segments below their top
set band_bottom [$core yMax]
set stacks {}
dict for {y list} $spare_segments {
  foreach segment $list {
    lassign $segment x0 x1
    if {$y >= $macro_top} {
      set band_bottom [expr {min($band_bottom, $y)}]
    } else {
      set key "$x0 $x1"
      if {[dict exists $stacks $key]} {
        lassign [dict get $stacks $key] low high
        dict set stacks $key [list [expr {min($low, $y)}] [expr {max($high, $y + $spare_height)}]]
      } else {
        dict set stacks $key [list $y [expr {$y + $spare_height}]]
      }
    }
  }
}
set areas [list [list b [$core xMin] $band_bottom [$core xMax] [$core yMax]]]
set index 0
foreach key [lsort -integer -index 0 [dict keys $stacks]] {
  lassign $key x0 x1
  lassign [dict get $stacks $key] y0 y1
  lappend areas [list c$index $x0 $y0 $x1 $y1]
  incr index
}

# Grid points: each area cut into cells near the pitch, a module at each cell's centre.
# Columns take the nearest count to the pitch, rows the count that keeps them within it.
set points {}
foreach area $areas {
  lassign $area tag x0 y0 x1 y1
  set columns [expr {max(1, round(double($x1 - $x0) / $pitch_x))}]
  set rows [expr {max(1, int(ceil(double($y1 - $y0) / $pitch_y - 1e-9)))}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round($x0 + ($column + 0.5) * double($x1 - $x0) / $columns)}]
      set y [expr {round($y0 + ($row + 0.5) * double($y1 - $y0) / $rows)}]
      set name [expr {$columns > 1 ? [format %s%d%02d $tag $row $column] : [format %s%d $tag $row]}]
      lappend points [list $name $x $y]
    }
  }
  utl::report [format "Spare cells: area %s, %.2f to %.2f by %.2f to %.2f um, %d by %d modules at %.2f by %.2f um" \
    $tag [expr {double($x0) / $micron}] [expr {double($x1) / $micron}] [expr {double($y0) / $micron}] \
    [expr {double($y1) / $micron}] $columns $rows [expr {double($x1 - $x0) / $columns / $micron}] \
    [expr {double($y1 - $y0) / $rows / $micron}]]
}
set grid_count [llength $points]

# Modules among the AHB registers and the configuration: k-means on their placed centres,
# started from equal shares of them in x
set near {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach pattern $::env(SPARE_NEAR_CELLS) {
    if {[string match $pattern $name]} {
      set box [$inst getBBox]
      lappend near [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      break
    }
  }
}
set k $::env(SPARE_NEAR_MODULES)
if {[llength $near] < $k} {
  utl::error FLW 931 "Spare cells: [llength $near] cells match SPARE_NEAR_CELLS, fewer than $k."
}
set near [lsort -real -index 0 $near]
set centres {}
for {set i 0} {$i < $k} {incr i} {
  lappend centres [lindex $near [expr {int(($i + 0.5) * [llength $near] / $k)}]]
}
for {set round 0} {$round < 50} {incr round} {
  set sums [lrepeat $k {0.0 0.0 0}]
  foreach point $near {
    lassign $point x y
    set best 0
    set best_distance Inf
    for {set i 0} {$i < $k} {incr i} {
      lassign [lindex $centres $i] cx cy
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    lassign [lindex $sums $best] sx sy sn
    lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [incr sn]]
  }
  set moved 0
  for {set i 0} {$i < $k} {incr i} {
    lassign [lindex $sums $i] sx sy sn
    if {$sn > 0} {
      set next [list [expr {$sx / $sn}] [expr {$sy / $sn}]]
      if {$next ne [lindex $centres $i]} {
        set moved 1
      }
      lset centres $i $next
    }
  }
  if {!$moved} {
    break
  }
}
# A module of the AHB set keeps clear of the grid's modules: its point steps up or down by
# a module height until it is at least a module's size away from every other point.
set clear_x [expr {6 * $micron}]
set clear_y [expr {2 * $spare_height}]
for {set i 0} {$i < $k} {incr i} {
  lassign [lindex $centres $i] x y
  set x [expr {round($x)}]
  set y [expr {round($y)}]
  set base $y
  for {set step 0} {$step < 200} {incr step} {
    set y [expr {$base + (($step + 1) / 2) * ($step % 2 ? 1 : -1) * $clear_y}]
    set free 1
    foreach point $points {
      lassign $point - px py
      if {abs($px - $x) < $clear_x && abs($py - $y) < $clear_y} {
        set free 0
        break
      }
    }
    if {$free} {
      break
    }
  }
  lappend points [list a$i $x $y]
}

# Regions and their groups
set regions {}
foreach region [$block getRegions] {
  set group [$block findGroup [$region getName]]
  foreach box [$region getBoundaries] {
    lappend regions [list [$region getName] $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc spare_region_at {x y} {
  foreach region $::spare_regions {
    lassign $region name group x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $region
    }
  }
  return ""
}
set spare_regions $regions

# Occupied sites by row: fixed cells (taps and end caps) and hard blockages
set spare_occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $spare_height} {
    dict lappend spare_occupied $y [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  dict for {y list} $spare_segments {
    if {$y < [$box yMax] && $y + $spare_height > [$box yMin]} {
      dict lappend spare_occupied $y [list [$box xMin] [$box xMax]]
    }
  }
}

# A free place for a cell of width w nearest to x in the row at y, inside the region box
# when the module belongs to one and outside every region otherwise; "" if none within reach
proc spare_free_place {y x w region} {
  global spare_segments spare_occupied spare_site spare_height spare_regions
  if {![dict exists $spare_segments $y]} {
    return ""
  }
  set origin [lindex [dict get $spare_segments $y] 0 0]
  set start [expr {$origin + round(double($x - $origin) / $spare_site) * $spare_site}]
  for {set step 0} {$step < 2000} {incr step} {
    set left [expr {$start + (($step + 1) / 2) * ($step % 2 ? 1 : -1) * $spare_site}]
    set right [expr {$left + $w}]
    set fits 0
    foreach segment [dict get $spare_segments $y] {
      lassign $segment x0 x1
      if {$left >= $x0 && $right <= $x1 && ($left - $x0) % $spare_site == 0} {
        set fits 1
        set orient [lindex $segment 2]
        break
      }
    }
    if {!$fits} {
      continue
    }
    if {[dict exists $spare_occupied $y]} {
      foreach span [dict get $spare_occupied $y] {
        if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
          set fits 0
          break
        }
      }
    }
    if {!$fits} {
      continue
    }
    foreach box $spare_regions {
      lassign $box name group x0 y0 x1 y1
      set inside [expr {$left >= $x0 && $right <= $x1 && $y >= $y0 && $y + $spare_height <= $y1}]
      set touches [expr {$left < $x1 && $right > $x0 && $y < $y1 && $y + $spare_height > $y0}]
      if {$region ne "" && $name eq [lindex $region 0]} {
        if {!$inside} {
          set fits 0
        }
      } elseif {$touches} {
        set fits 0
      }
    }
    if {$fits} {
      return [list $left $orient]
    }
  }
  return ""
}

# Two rows a module, the widest cells first into the lighter row
set by_width [lsort -integer -decreasing -index 2 [lmap cell $cells { list {*}$cell [[lindex $cell 1] getWidth] }]]
set halves {{} {}}
set widths {0 0}
foreach cell $by_width {
  set side [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
  lset halves $side [concat [lindex $halves $side] [list $cell]]
  lset widths $side [expr {[lindex $widths $side] + [lindex $cell 2]}]
}

# Creation, ties, regions, places
set plan_file [file join $::env(RESULTS_DIR) 3_3_spares.txt]
set plan [open $plan_file w]
puts $plan "# Spare modules and cells, written by flow/spares.tcl at global placement (units: um)"
puts $plan "# module <name> <region or -> <grid x> <grid y> <centre x> <centre y>"
puts $plan "# cell <module> <instance> <master> <x> <y> <orientation>"
set created 0
set row_ys [lsort -integer [dict keys $spare_segments]]
foreach point $points {
  lassign $point module gx gy
  set region [spare_region_at $gx $gy]
  set group [expr {$region eq "" ? "NULL" : [lindex $region 1]}]

  # Row pairs by the distance of their common edge from the grid point
  set pairs {}
  for {set i 0} {$i + 1 < [llength $row_ys]} {incr i} {
    set low [lindex $row_ys $i]
    set high [lindex $row_ys [expr {$i + 1}]]
    if {$high == $low + $spare_height} {
      lappend pairs [list [expr {abs($high - $gy)}] $low $high]
    }
  }
  set placed ""
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance low high
    if {$distance > 4 * $micron} {
      break
    }
    # Each row packed around the grid point
    set trial {}
    set taken {}
    set ok 1
    foreach half $halves y [list $low $high] {
      set width 0
      foreach cell $half { incr width [lindex $cell 2] }
      set x [expr {$gx - $width / 2}]
      foreach cell $half {
        lassign $cell name master w
        set place [spare_free_place $y $x $w $region]
        if {$place eq ""} {
          set ok 0
          break
        }
        lassign $place left orient
        lappend trial [list $name $master $left $y $orient]
        dict lappend spare_occupied $y [list $left [expr {$left + $w}]]
        lappend taken [list $y [list $left [expr {$left + $w}]]]
        set x [expr {$left + $w}]
      }
      if {!$ok} {
        break
      }
    }
    if {$ok} {
      set placed $trial
      break
    }
    # Undo this pair's places
    foreach entry $taken {
      lassign $entry y span
      set list [dict get $spare_occupied $y]
      set at [lsearch -exact $list $span]
      dict set spare_occupied $y [lreplace $list $at $at]
    }
  }
  if {$placed eq ""} {
    utl::error FLW 932 [format "Spare cells: no legal place for module %s near %.2f %.2f um." $module \
      [expr {double($gx) / $micron}] [expr {double($gy) / $micron}]]
  }

  # The module's cells and its tie net
  set tie_net [odb::dbNet_create $block ${prefix}${module}_lo]
  set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
  set lines {}
  foreach entry $placed {
    lassign $entry name master left y orient
    set inst [odb::dbInst_create $block $master ${prefix}${module}_$name]
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    $inst setOrient $orient
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }
    if {[string match tielo* $name]} {
      [$inst findITerm L] connect $tie_net
    }
    $inst setDoNotTouch 1
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    lappend lines [format "cell %s %s %s %.3f %.3f %s" $module [$inst getName] [$master getName] \
      [expr {double($left) / $micron}] [expr {double($y) / $micron}] $orient]
    incr created
  }
  $tie_net setDoNotTouch 1
  puts $plan [format "module %s %s %.3f %.3f %.3f %.3f" $module [expr {$region eq "" ? "-" : [lindex $region 0]}] \
    [expr {double($gx) / $micron}] [expr {double($gy) / $micron}] \
    [expr {($x0 + $x1) / 2.0 / $micron}] [expr {($y0 + $y1) / 2.0 / $micron}]]
  foreach line $lines {
    puts $plan $line
  }
}
close $plan
global_connect
utl::report "Spare cells: $created cells in [llength $points] modules ($grid_count on the grid, $k among [llength $near] cells of $::env(SPARE_NEAR_CELLS)), plan in $plan_file"
