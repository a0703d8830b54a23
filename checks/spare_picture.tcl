# Picture of a DEF's cells, or of those that match a pattern alone, for runs/spares.rst

foreach name {PLATFORM_DIR LAYOUT_DEF PICTURE PICTURE_KEEP} {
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
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_2048x39.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(LAYOUT_DEF)

# Only the cells that match PICTURE_KEEP stay in this copy, which is never written back;
# "all" keeps every cell and macro
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  if {$::env(PICTURE_KEEP) ne "all" && ![string match $::env(PICTURE_KEEP) [$inst getName]]} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        $net setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
    continue
  }
  incr kept
}
if {$kept == 0} {
  puts "FAIL: no cell matches $::env(PICTURE_KEEP)"
  exit 1
}
puts "spare picture: $kept cells kept"
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE)
