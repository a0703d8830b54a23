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
