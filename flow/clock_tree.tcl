# Clock tree preparation: wire values, unit gates at the root, SRAM clock pins set aside

# Clock wires are estimated as M5, where the trunks run
set_wire_rc -clock -layer M5

# Placement regions end here
# The lane and output regions hold their logic together through placement, and the placed
# design keeps them. The tree builder puts none of its cells inside a region, so with the
# regions kept, the leaf buffers of the lane and bank registers stood in the band north of
# the regions, up to 60 um from their registers: skew 112.8 ps, and 2,983 clock pins over
# the 60 ps slew limit at TT (run fx6, runs/closure.rst). Without them (run fx8) the skew was
# 6.5 ps. From here on every cell stays where placement put it, and new cells go next to
# their loads.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Unit clock gates at the root
# The clock comes in at the north centre and its root buffer is drawn to the die centre,
# over the scale memory, outside both lane regions. Every integrated clock gate fed straight
# from clk is moved there, so that the gated branches split off at the top of the tree.
# They are held FIRM, because the tree builder otherwise moves each gate out to its loads.
# CLOCK_GATES_AT_ROOT = 0 leaves them where the tree builder puts them, next to their loads.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
if {$::env(CLOCK_GATES_AT_ROOT)} {
  set die [$block getDieArea]
  set root_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set root_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set clock_net [[$block findBTerm clk] getNet]

  set gates {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      lappend gates $inst
    }
  }

  # A square of gates, 2 um apart, centred on the root
  set columns [expr {int(ceil(sqrt([llength $gates])))}]
  set pitch [expr {2 * $micron}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set index 0
  foreach entry [lsort -index 0 [lmap gate $gates { list [$gate getName] $gate }]] {
    set gate [lindex $entry 1]
    set column [expr {$index % $columns - $columns / 2}]
    set row [expr {$index / $columns - $columns / 2}]
    $gate setLocation [expr {$root_x + $column * $pitch}] [expr {$root_y + $row * $row_height}]
    $gate setPlacementStatus PLACED
    incr index
  }
  utl::report "Clock tree: [llength $gates] unit clock gates moved to the root at [format {%.1f %.1f} [expr {double($root_x) / $micron}] [expr {double($root_y) / $micron}]] um"
  detailed_placement
  foreach gate $gates {
    $gate setPlacementStatus FIRM
  }
}

# SRAM clock pins
# The tree builder puts macros on a tree of their own, which clocks them well before the
# flops around them. They leave their nets here and are hung on the register tree after it
# is built (clock_tree_done.tcl).
set ::memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  lappend ::memory_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::report "Clock tree: [llength $::memory_clocks] SRAM clock pins set aside"

# Spare flops
# Every spare is don't-touch from its creation (spares.tcl), but a don't-touch flop stops the
# tree builder. The spare flops alone are released here and marked again as soon as the tree
# is built (clock_tree_done.tcl); their clock pins are tied low, so the tree does not reach them.
set ::spare_flops {}
foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_PATTERN) [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    lappend ::spare_flops [$inst getName]
  }
}
utl::report "Clock tree: [llength $::spare_flops] spare flops released for the tree builder"

# Free registers under buffers of their own
# The 251 clk registers that no clock gate serves (the input stage's capture registers, the
# configuration's held copies and the core reset) sit at the west and north edges, far from
# the root. The tree builder padded them to the gated branches' latency with a chain of its
# own for each cluster of five or six registers: 52 leaves and 30 padding buffers, 1.197 mW
# of idle power ahead of the unit gates in run wg1, against 19 leaves in run rel13. One
# buffer for each tile of FREE_CLOCK_TILE um that holds FREE_CLOCK_MIN free registers or more
# takes them off the root net. The builder then pads the way to that buffer once and splits
# its load into leaves of 11 to 14 registers (runs/release_2.0.rst).
set clock_net [[$block findBTerm clk] getNet]
set tile [expr {$::env(FREE_CLOCK_TILE) * $micron}]
set groups [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [[$inst getMaster] findMTerm GCLK] ne "NULL"
      || [string match $::env(SPARE_PATTERN) [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend groups "[expr {int($x / $tile)}] [expr {int($y / $tile)}]" $iterm
}

set master [[ord::get_db] findMaster $::env(FREE_CLOCK_BUFFER)]
set count 0
dict for {key iterms} $groups {
  if {[llength $iterms] < $::env(FREE_CLOCK_MIN)} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set net [odb::dbNet_create $block clknet_free_$count]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $master clkbuf_free_$count]
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal] && [[$pin getMTerm] getSigType] ni {POWER GROUND}} {
      $pin connect $clock_net
    } elseif {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  utl::report "Clock tree: clkbuf_free_$count clocks [llength $iterms] free registers of tile $key"
  incr count
}
detailed_placement
