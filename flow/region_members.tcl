# Region members after placement's repairs (sourced by place_repair_legal.tcl)
#
# The legalizer keeps every member of a region inside it and every other cell outside all
# regions. The repairs at placement break both ways. repair_design and the setup repair add
# buffers that belong to no group, which were then pushed out of the region they were put in,
# up to tens of microns from their driver and loads. The setup repair also moves cells
# towards their loads, and a cell that synthesis shares between the banks of two lanes
# (an inverter of a broadcast signal, say) was moved into the other lane's region and then
# taken back 180 um to its own (the worst placed paths of runs fx7 and fx8 crossed both,
# runs/closure.rst). So every cell stays where the repairs put it: a cell that stands inside a
# region's box becomes a member of that region's group, and a cell that stands outside all of
# them belongs to none.
set block [ord::get_db_block]
set areas {}
foreach region [$block getRegions] {
  set group [$block findGroup [$region getName]]
  if {$group eq "NULL"} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend areas [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set joined 0
set left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set target NULL
  foreach area $areas {
    lassign $area group x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set target $group
      break
    }
  }
  set current [$inst getGroup]
  if {$current eq $target} {
    continue
  }
  if {$current ne "NULL"} {
    $current removeInst $inst
    incr left
  }
  if {$target ne "NULL"} {
    $target addInst $inst
    incr joined
  }
}
utl::report "Regions: $joined cells joined the region they stand in, $left left the one they stood outside"
