# Picture of where the register file's cells stand: the file slices and the SRAMs alone,
# cropped to the slices, from the routed DEF

foreach name {PLATFORM_DIR LAYOUT_DEF PICTURE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
if {![file readable $::env(LAYOUT_DEF)]} {
  puts "FAIL: no layout $::env(LAYOUT_DEF)"
  exit 1
}

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_2048x39.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(LAYOUT_DEF)

# The picture can only draw every cell alike, so every other standard cell leaves this
# copy of the layout, which is never written back
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set kept 0
set box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {^u_lane\\?\[[0-9]+\\?\][.]u_slice[.]} [$inst getName]]} {
    odb::dbInst_destroy $inst
    continue
  }
  set cell [$inst getBBox]
  if {$box eq ""} {
    set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
  } else {
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
      [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
  }
  incr kept
}
if {$kept == 0} {
  puts "FAIL: no cells under u_lane*.u_slice"
  exit 1
}

# Crop to the slices with 5 um around them
lassign $box x0 y0 x1 y1
set area [list [expr {$x0 / $micron - 5}] [expr {$y0 / $micron - 5}] \
  [expr {$x1 / $micron + 5}] [expr {$y1 / $micron + 5}]]
puts [format "register file picture: %d cells, area %.1f %.1f %.1f %.1f um" $kept {*}$area]
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE)
