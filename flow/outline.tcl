# Outline: the frozen 2:1 core, and the synthesized area it holds

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $micron}]
set row_height [expr {double([$site getHeight]) / $micron}]

# Cell and macro area
# Flops are counted at the size of their scan twins, which replace them after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regsub {^DFF([HL])QNx([0-9])_} $name {SDF\1x\2_} scan_name]} {
    set twin [$db findMaster $scan_name]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core size
# Frozen at RTL freeze from the routed area of run fx1: 72,701 um2 of cells, taps and
# macros at 62% gives 117,260 um2, and a 2:1 core on the grid is 8,968 sites by 897 rows.
set core_width [expr {8968 * $site_width}]
set core_height [expr {897 * $row_height}]

# Die and core
set margin $::env(CORE_MARGIN)
set core_left [expr {round($margin / $site_width) * $site_width}]
set core_bottom [expr {round($margin / $row_height) * $row_height}]
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_right [expr {$core_right + $core_left}]
set die_top [expr {$core_top + $core_bottom}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_left $core_bottom $core_right $core_top]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 $die_right $die_top]

utl::report [format "Outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, %.1f%% before scan swap and repair" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
