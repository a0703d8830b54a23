# Bank row along the south core edge
#
# The sixteen coefficient banks stand in lane order (line l under lane l mod LANES) and
# pair up across routing channels, their pin edges facing: MY on the left, R0 on the
# right. Pairs stand back to back. The scale memory (R0) sits at the centre of
# the row, its pins facing a channel of its own. No macro is rotated, because the pins
# are on one vertical edge on M4.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $micron}]

# Lanes, from the netlist's lane instances
set lanes {}
foreach inst [$block getInsts] {
  if {[regexp {^u_lane[\[_\\]*([0-9]+)} [$inst getName] -> lane]} {
    dict set lanes $lane 1
  }
}
set lane_count [dict size $lanes]
if {$lane_count == 0} {
  utl::error FLW 910 "No u_lane instances in the netlist."
}

# Banks by line, and the scale memory
set banks {}
set scale ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_2048x39"} {
    if {![regexp {u_bank[\[_\\]*([0-9]+)} [$inst getName] -> line]} {
      utl::error FLW 911 "Bank [$inst getName] has no line number in its name."
    }
    dict set banks $line $inst
  } elseif {$master eq "fakeram_256x128"} {
    set scale $inst
  }
}
if {[dict size $banks] != 16 || $scale eq ""} {
  utl::error FLW 912 "Expected 16 banks and a scale memory, found [dict size $banks] banks."
}

# Row order: lane by lane, lines rising within a lane
set keyed {}
foreach line [dict keys $banks] {
  lappend keyed [list [expr {$line % $lane_count}] $line]
}
set order [lmap pair [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $pair 1 }]

# Row width: eight pairs, the scale memory and its channel
# The scale memory goes after the eighth bank, the centre of the row. At three lanes that
# falls among lane 1's banks, whose region then spans it.
set channel $::env(MACRO_CHANNEL)
set bank_width [expr {double([[[dict get $banks 0] getMaster] getWidth]) / $micron}]
set scale_width [expr {double([[$scale getMaster] getWidth]) / $micron}]
# Pairs and the scale memory stand a little apart on their pinless sides: the macros' wide M4
# shapes reach their edges and need 72 nm between them, more than the site grid leaves.
set apart 0.2
set row_width [expr {8 * (2 * $bank_width + $channel + $apart) + $channel + $scale_width + $apart}]
if {$row_width > $core_right - $core_left} {
  utl::error FLW 913 [format "The bank row (%.1f um) is wider than the core (%.1f um)." $row_width [expr {$core_right - $core_left}]]
}

# Positions snap up to the site grid
proc on_grid {x} {
  upvar 1 site_width site
  return [expr {ceil($x / $site - 1e-6) * $site}]
}

set x [on_grid [expr {$core_left + ($core_right - $core_left - $row_width) / 2.0}]]
set position 0
foreach line $order {
  set inst [dict get $banks $line]
  if {$position == 8} {
    set x [on_grid [expr {$x + $channel}]]
    place_macro -macro_name [$scale getName] -location [list $x $core_bottom] -orientation R0
    set x [on_grid [expr {$x + $scale_width + $apart}]]
  }
  if {$position % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation MY
    set x [on_grid [expr {$x + $bank_width + $channel}]]
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation R0
    set x [on_grid [expr {$x + $bank_width + $apart}]]
  }
  incr position
}

# Channels stay free of cells
# A hard blockage covers each channel between facing pin edges, up to the macros' top.
foreach inst [concat [dict values $banks] [list $scale]] {
  set box [$inst getBBox]
  set bottom [expr {double([$box yMin]) / $micron}]
  set top [expr {double([$box yMax]) / $micron}]
  if {[$inst getOrient] eq "MY"} {
    set left [expr {double([$box xMax]) / $micron}]
    set right [expr {$left + $channel}]
  } else {
    set right [expr {double([$box xMin]) / $micron}]
    set left [expr {$right - $channel}]
  }
  if {$inst eq $scale || [$inst getOrient] eq "MY"} {
    create_blockage -region [list $left $bottom $right $top]
  }
}

# Strips beside the row stay free as well
# A buffer that repair puts at a pin low in a channel would be legalized along its row into
# these strips, far from the pin; with them blocked it goes above the row instead. They
# end on a row boundary, so that no row lies partly under them.
set row_left $core_right
set row_right $core_left
set row_top $core_bottom
foreach inst [concat [dict values $banks] [list $scale]] {
  set box [$inst getBBox]
  set row_left [expr {min($row_left, double([$box xMin]) / $micron)}]
  set row_right [expr {max($row_right, double([$box xMax]) / $micron)}]
  set row_top [expr {max($row_top, double([$box yMax]) / $micron)}]
}
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $micron}]
set row_top [expr {$core_bottom + ceil(($row_top - $core_bottom) / $row_height - 1e-6) * $row_height}]
if {$row_left > $core_left} {
  create_blockage -region [list $core_left $core_bottom $row_left $row_top]
}
if {$row_right < $core_right} {
  create_blockage -region [list $row_right $core_bottom $core_right $row_top]
}
