# Lane regions above the bank row
#
# Lane i, its register-file slice and the logic of its banks (lines l with l mod LANES = i)
# are kept over that lane's banks. A region spans its banks' width less a gap at each side,
# from the top of the row to a band along the north edge. The gaps, the band and the column
# over the scale memory are left for control, the reference unit, the AHB registers, the
# stream stages and repair buffers.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set gap [expr {2 * $micron}]
set north_band [expr {10 * $micron}]

# Lanes and their banks' extent
set lane_count 0
foreach inst [$block getInsts] {
  if {[regexp {^u_lane[\[_\\]*([0-9]+)} [$inst getName] -> lane]} {
    set lane_count [expr {max($lane_count, $lane + 1)}]
  }
}
set extent {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} {
    continue
  }
  regexp {u_bank[\[_\\]*([0-9]+)} [$inst getName] -> line
  set lane [expr {$line % $lane_count}]
  set box [$inst getBBox]
  if {[dict exists $extent $lane]} {
    lassign [dict get $extent $lane] left right top
    dict set extent $lane [list [expr {min($left, [$box xMin])}] [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
  } else {
    dict set extent $lane [list [$box xMin] [$box xMax] [$box yMax]]
  }
}

# One region and group a lane
set groups {}
dict for {lane span} $extent {
  lassign $span left right top
  set region [odb::dbRegion_create $block lane_$lane]
  odb::dbBox_create $region [expr {$left + $gap}] $top [expr {$right - $gap}] [expr {[$core yMax] - $north_band}]
  dict set groups $lane [odb::dbGroup_create $region lane_$lane]
}

# Members: lane and bank logic, macros aside
set members 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_lane[\[_\\]*([0-9]+)} $name -> lane]} {
    [dict get $groups $lane] addInst $inst
    incr members
  } elseif {[regexp {^u_bank[\[_\\]*([0-9]+)} $name -> line]} {
    [dict get $groups [expr {$line % $lane_count}]] addInst $inst
    incr members
  }
}
utl::report "Regions: $lane_count lanes, $members cells in lane regions"

# Output stage beside the bank row
# The output stage is kept in the strip east of the bank row, from the row's top to the north
# core edge, next to its stream pins. Placed freely, its registers spread over the die and
# out_data lost up to 480 um of wire out of its 389 ps. The input stage stays free: kept in
# the west strip, its window match missed the far banks by 300 ps.
set row_right [$core xMin]
set row_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set row_right [expr {max($row_right, [$box xMax])}]
    set row_top [expr {max($row_top, [$box yMax])}]
  }
}
set region [odb::dbRegion_create $block u_output]
odb::dbBox_create $region $row_right $row_top [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region u_output]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_output.* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
utl::report [format "Regions: output stage, %d cells in %.1f x %.1f um" $members \
  [expr {double([$core xMax] - $row_right) / $micron}] [expr {double([$core yMax] - $row_top) / $micron}]]
