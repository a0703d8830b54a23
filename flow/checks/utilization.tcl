# Utilization of a layout in LAYOUT_DB, and cells and area by unit

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$::env(LAYOUT_DB) holds no design"
}
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $micron / $micron}]

# Area by kind and by unit
# A unit is the first level of the instance name; the parts of each lane (register-file
# slice and datapath) are counted apart as well. Cells that belong to no unit are listed as top.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set units {}
set area_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  set unit top
  regexp {^(u_[A-Za-z_]+(?:\\?\[[0-9]+\\?\])?)[.]} $name -> unit
  set keys [list [string map {\\ {}} $unit]]
  if {[regexp {^(u_lane\\?\[[0-9]+\\?\])[.](u_[A-Za-z_]+)[.]} $name -> lane part]} {
    lappend keys "[string map {\\ {}} $lane].$part"
  }
  foreach key $keys {
    dict incr units $key
    dict set area_of $key [expr {[dict exists $area_of $key] ? [dict get $area_of $key] + $area : $area}]
  }
}

# A netlist before the floorplan has no core yet
if {$core_area > 0} {
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  puts [format "utilization %.1f%%: cells %.0f um2, taps %.0f um2, macros %.0f um2, core %.0f um2" \
    $utilization $cell_area $tap_area $macro_area $core_area]
} else {
  puts [format "no core: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
}
puts [format "%-28s %8s %10s" unit cells area_um2]
foreach key [lsort -dictionary [dict keys $units]] {
  puts [format "%-28s %8d %10.1f" $key [dict get $units $key] [dict get $area_of $key]]
}
