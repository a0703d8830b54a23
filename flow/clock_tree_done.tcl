# After the clock tree: SRAMs onto the register tree, scan chains reordered, port budgets from the tree, timing repair

# Spare flops: don't-touch again as soon as the tree is built (clock_tree.tcl released them)
set block [ord::get_db_block]
foreach name $::spare_flops {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 933 "Spare flop $name is gone after the clock tree."
  }
  $inst setDoNotTouch 1
}
utl::report "Clock tree: [llength $::spare_flops] spare flops don't-touch again"

# The next larger cell of the same function and Vt that no bar names, or NULL
proc stronger_master {master} {
  if {![regexp {^([A-Z0-9]+?)x[0-9p]+f?_(.*)$} [$master getName] -> function suffix]} {
    return NULL
  }
  set best NULL
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      set name [$candidate getName]
      if {![regexp "^${function}x\[0-9p\]+f?_${suffix}\$" $name] || [$candidate getArea] <= [$master getArea]} {
        continue
      }
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set name ""
        }
      }
      if {$name eq ""} {
        continue
      }
      if {$best eq "NULL" || [$candidate getArea] < [$best getArea]} {
        set best $candidate
      }
    }
  }
  return $best
}

# SRAM clock pins onto the register tree
# Each SRAM set aside before the tree gets a leaf of its own: a buffer of the same cell as
# the driver of the leaf net, on its own branch, whose driver is nearest the SRAM's clock pin,
# fed from that driver's input, so that the SRAM is clocked with the flops that read and
# write it, and then sized for the slew limit (below). An SRAM's clock pin loads 25 fF, more than the 21 flops of a bank's leaf, and
# hung on that leaf net it took the leaf's slew at TT to 84 ps, against the limit of 60
# (run fx8, runs/closure.rst).
set block [ord::get_db_block]
set memory_leaves 0
foreach entry $::memory_clocks {
  lassign $entry name net_name
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set branch [$block findNet $net_name]
  lassign [$pin getAvgXY] found pin_x pin_y

  set leaves {}
  set pending [list $branch]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$iterm isClocked] && ![$master isBlock]} {
        incr flops
      } elseif {[regexp {^(BUF|INV|CKINV|CKBUF)} [$master getName]]} {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
    if {$flops > 0} {
      lappend leaves $net
    }
  }

  set target $branch
  set nearest inf
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $nearest} {
          set nearest $distance
          set target $net
        }
      }
    }
  }
  # The leaf's driver and the net that feeds it
  set driver NULL
  foreach iterm [$target getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set feed NULL
  if {$driver ne "NULL"} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set feed [$iterm getNet]
      }
    }
  }
  if {$feed eq "NULL" || ![regexp {^(BUF|CKBUF)} [[$driver getMaster] getName]]} {
    # A branch without a leaf buffer (the gate drives the registers itself): the pin joins it
    $pin connect $target
    utl::report "Clock tree: $name clocked from [$target getName]"
    continue
  }
  set leaf_name clkbuf_memory_$memory_leaves
  set leaf_net [odb::dbNet_create $block clknet_memory_$memory_leaves]
  $leaf_net setSigType CLOCK
  set leaf [odb::dbInst_create $block [$driver getMaster] $leaf_name]
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      $iterm connect $feed
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $leaf_net
    }
  }
  $pin connect $leaf_net
  $leaf setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $leaf setPlacementStatus PLACED
  incr memory_leaves
  utl::report [format "Clock tree: %s clocked by %s (%s) from %s, beside %s" $name $leaf_name \
    [[$driver getMaster] getName] [$feed getName] [$driver getName]]
}

# SRAM leaves sized for the clock slew limit
# An SRAM's clock pin loads 25 fF. Driven by the register leaf's cell, BUFx4f, it sees an
# edge of 84 ps at SS on the routed layout, and 59 ps with BUFx6f (run rel20), against the
# SDC's limit of 60 ps on clock pins at every corner. Each SRAM leaf is sized up, one cell at
# a time, until the edge at its output and at the SRAM's clock pin is at most
# MEMORY_CLOCK_SLEW ps at every corner of the flow, which leaves room for the routed wire. A
# larger leaf clocks its SRAM a few ps earlier, which the SRAM's read paths gain; its input
# paths keep over 280 ps of setup slack at SS (run rel20).
estimate_parasitics -placement
for {set index 0} {$index < $memory_leaves} {incr index} {
  set inst [$block findInst clkbuf_memory_$index]
  set output [get_pins clkbuf_memory_$index/Y]
  set edges [list $output {*}[get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
  set first [[$inst getMaster] getName]
  while {1} {
    set slew [tcl::mathfunc::max {*}[lmap pin $edges { get_property $pin slew_max }]]
    if {$slew <= $::env(MEMORY_CLOCK_SLEW)} {
      break
    }
    set master [stronger_master [$inst getMaster]]
    if {$master eq "NULL"} {
      utl::warn FLW 934 [format "SRAM leaf clkbuf_memory_%d: %.1f ps with %s, the largest cell" $index $slew [[$inst getMaster] getName]]
      break
    }
    $inst swapMaster $master
    estimate_parasitics -placement
  }
  utl::report [format "Clock tree: clkbuf_memory_%d %s, was %s: %.1f ps at most" $index \
    [[$inst getMaster] getName] $first $slew]
}

# Scan chains in the tree's order, before any hold repair
source $::env(SCAN_REORDER_TCL)
estimate_parasitics -placement
repair_design

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_tns
report_wns

# Timing repair and legalization
repair_timing_helper

# Stream input cones without slow edges
# The timing model's setup arcs read a slow stage long. With a BUFx2 at 114 ps in in_sym's
# cone, the SS model gave in_sym's setup 2.2 ps below the routed slack, and 0.35 ps with that
# buffer at x6. Every driver between the stream inputs and their registers whose edge passes
# 60 ps at the slow corner is sized up, twice at most.
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set pending [lmap port [get_ports {in_valid in_sym in_tone[*] in_data[*]}] { get_nets [get_full_name $port] }]
  set seen {}
  set sized 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [$load instance]
      set name [get_full_name $cell]
      if {[dict exists $seen $name] || [regexp {^(SDF|DFF|ICG|fakeram)} [get_property $cell ref_name]]} {
        continue
      }
      dict set seen $name 1
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend pending [get_nets -of_objects $output]
        if {[get_property $output slew_max] > 60} {
          set inst [[ord::get_db_block] findInst $name]
          set master [stronger_master [$inst getMaster]]
          if {$master ne "NULL"} {
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst swapMaster $master
            $inst setDoNotTouch $kept
            incr sized
          }
        }
      }
    }
  }
  utl::report "Stream input cones: [dict size $seen] cells, $sized sized up for edges over 60 ps"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
