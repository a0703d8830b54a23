# Picture of the ECO 2 area: the routed layout, or the used spares and the nets that gained
# pins alone, for runs/eco2.rst

foreach name {PLATFORM_DIR LAYOUT_DEF PICTURE PICTURE_MODE PICTURE_AREA ECO_FILE ECO_NETS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_2048x39.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# In the ECO view this copy keeps only the taken spares and the wire of the nets that gained
# pins; it is never written back
if {$::env(PICTURE_MODE) eq "eco"} {
  foreach line [split [read [open $::env(ECO_FILE)]] "\n"] {
    if {[lindex $line 0] eq "take"} {
      set taken([lindex $line 1]) 1
    }
  }
  foreach line [split [read [open $::env(ECO_NETS)]] "\n"] {
    if {[llength $line] == 3} {
      set routed([lindex $line 0]) 1
    }
  }
  if {[array size taken] == 0 || [array size routed] == 0} {
    puts "FAIL: no spare or net of the ECO in $::env(ECO_FILE) and $::env(ECO_NETS)"
    exit 1
  }
  foreach net [$block getNets] {
    if {![info exists routed([$net getName])] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach inst [$block getInsts] {
    if {![info exists taken([$inst getName])]} {
      odb::dbInst_destroy $inst
    }
  }
  puts "ECO picture: [array size taken] spares, [array size routed] nets"
}

save_image -resolution $::env(PICTURE_RESOLUTION) -area $::env(PICTURE_AREA) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE)
