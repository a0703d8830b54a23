# Picture of one side of the input stage's clock: the gate's registers and tree (PICTURE_SIDE
# gated), or the stage's free registers and their leaf buffers (free), from the routed DEF

foreach name {PLATFORM_DIR LAYOUT_DEF PICTURE PICTURE_SIDE} {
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

set block [ord::get_db_block]
set gate [$block findInst u_gate_input.u_cell]
if {$gate eq "NULL"} {
  puts "FAIL: no u_gate_input.u_cell in $::env(LAYOUT_DEF)"
  exit 1
}

# The gated side: the gate, every buffer behind it and the registers they clock
set gated_cells [dict create [$gate getName] 1]
set gated_nets [dict create]
set pending [list [[$gate findITerm GCLK] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  dict set gated_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    dict set gated_cells [$inst getName] 1
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}

# The free side: the input stage's other registers and the leaf buffers that clock them
set free_cells [dict create]
set free_nets [dict create]
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {![string match u_input.* [$inst getName]] || $clock eq "NULL" || [dict exists $gated_cells [$inst getName]]} {
    continue
  }
  set net [$clock getNet]
  dict set free_cells [$inst getName] 1
  dict set free_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set free_cells [[$iterm getInst] getName] 1
    }
  }
}

# Both sides' cells with 5 um around them, so that the two pictures match
set micron [expr {double([$block getDbUnitsPerMicron])}]
set box {}
foreach name [concat [dict keys $gated_cells] [dict keys $free_cells]] {
  set cell [[$block findInst $name] getBBox]
  if {$box eq ""} {
    set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
  } else {
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
      [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
  }
}
lassign $box x0 y0 x1 y1
set area [list [expr {$x0 / $micron - 5}] [expr {$y0 / $micron - 5}] [expr {$x1 / $micron + 5}] [expr {$y1 / $micron + 5}]]

# The picture can only draw every cell alike, so all but one side leaves this copy of the
# layout, which is never written back
if {$::env(PICTURE_SIDE) eq "gated"} {
  set cells $gated_cells
  set nets $gated_nets
} else {
  set cells $free_cells
  set nets $free_nets
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $cells [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $nets [$net getName]]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts [format "gate picture: %s side, %d cells, %d clock nets, area %.1f %.1f %.1f %.1f um" $::env(PICTURE_SIDE) \
  [dict size $cells] [dict size $nets] {*}$area]
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE)
