# Floorplan targets of a placed rfi_canceller
#
# Reads LAYOUT_DB and the flow settings in FLOW_CONFIG, prints one line a check and
# ends with an error if any check fails or an input can't be read.

# Flow settings
set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach name {TARGET_UTILIZATION MACRO_CHANNEL MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $settings $name]} {
    error "$::env(FLOW_CONFIG) sets no $name"
  }
}

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$::env(LAYOUT_DB) holds no design"
}
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]

set failures 0
proc verdict {name pass detail} {
  global failures
  if {$pass} {
    puts [format "%-12s pass  %s" $name $detail]
  } else {
    puts [format "%-12s FAIL  %s" $name $detail]
    incr failures
  }
}
proc um {dbu} {
  global micron
  return [expr {$dbu / $micron}]
}

# Utilization: cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
set target [dict get $settings TARGET_UTILIZATION]
verdict utilization [expr {abs($utilization - $target) <= 0.03}] \
  [format "%.1f%% against %.0f%% (within 3 points)" [expr {100 * $utilization}] [expr {100 * $target}]]

# Outline: 2:1 within one row
verdict outline [expr {abs($core_width - 2 * $core_height) <= 0.6}] \
  [format "core %.3f x %.3f um" $core_width $core_height]

# Macros: orientation, south edge, pins facing across channels
set banks {}
set scale ""
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] {
    fakeram7_2048x39 {
      regexp {u_bank[\[_\\]*([0-9]+)} [$inst getName] -> line
      dict set banks $line $inst
    }
    fakeram_256x128 {
      set scale $inst
    }
  }
}
verdict macro_count [expr {[dict size $banks] == 16 && $scale ne ""}] "[dict size $banks] banks and [expr {$scale ne {} ? 1 : 0}] scale memory"
set keyed [lmap inst [concat [dict values $banks] [list $scale]] { list [[$inst getBBox] xMin] $inst }]
set macros [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
set wrong {}
foreach inst $macros {
  set orient [$inst getOrient]
  set above [um [expr {[[$inst getBBox] yMin] - [$core yMin]}]]
  if {$orient ni {R0 MY} || ($inst eq $scale && $orient ne "R0") || $above < 0 || $above > 0.27} {
    lappend wrong "[$inst getName] $orient"
  }
}
verdict orientation [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? "wrong: $wrong" : "R0 or MY, none rotated, all within a row of the south core edge"}]

# Channels: each MY bank faces the next R0 macro to its right; the scale memory faces the
# macro to its left. The gap must be the channel width and free of cells.
set channel [dict get $settings MACRO_CHANNEL]
set channels {}
set faults {}
for {set index 0} {$index < [llength $macros]} {incr index} {
  set inst [lindex $macros $index]
  set box [$inst getBBox]
  if {$inst eq $scale} {
    set other [lindex $macros [expr {$index - 1}]]
    set left [[$other getBBox] xMax]
    set right [$box xMin]
  } elseif {[$inst getOrient] eq "MY"} {
    set other [lindex $macros [expr {$index + 1}]]
    if {$other eq "" || [$other getOrient] ne "R0"} {
      lappend faults "[$inst getName] faces no R0 macro"
      continue
    }
    set left [$box xMax]
    set right [[$other getBBox] xMin]
  } else {
    if {$index == 0 || [[lindex $macros [expr {$index - 1}]] getOrient] ne "MY"} {
      lappend faults "[$inst getName] faces no MY macro"
    }
    continue
  }
  set top [expr {min([$box yMax], [[$other getBBox] yMax])}]
  if {abs([um [expr {$right - $left}]] - $channel) > 1.0} {
    lappend faults [format "channel at %.1f um is %.2f um wide" [um $left] [um [expr {$right - $left}]]]
  }
  lappend channels [list $left [$box yMin] $right $top]
}
verdict pairs [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [join $faults {; }] : "[llength $channels] channels of $channel um between facing pin edges"}]

set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach rect $channels {
    lassign $rect left bottom right top
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
      lappend intruders [$inst getName]
    }
  }
}
verdict keep_outs [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells in channels, such as [lindex $intruders 0]" : "channels free of cells"}]

# Banks under their lanes' regions
set lane_count 0
foreach inst [$block getInsts] {
  if {[regexp {^u_lane[\[_\\]*([0-9]+)} [$inst getName] -> lane]} {
    set lane_count [expr {max($lane_count, $lane + 1)}]
  }
}
set faults {}
dict for {line inst} $banks {
  set lane [expr {$lane_count ? $line % $lane_count : -1}]
  set region [$block findRegion lane_$lane]
  if {$region eq "NULL"} {
    lappend faults "no region lane_$lane"
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set under 0
  foreach area [$region getBoundaries] {
    if {$centre >= [$area xMin] && $centre <= [$area xMax] && [$area yMin] >= [$box yMax]} {
      set under 1
    }
  }
  if {!$under} {
    lappend faults "bank $line is not under lane_$lane"
  }
}
verdict regions [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [join $faults {; }] : "16 banks under the regions of $lane_count lanes"}]

# Pins by edge
set faults {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  switch -glob -- $name {
    in_* - scan_* - test_mode { set edge west }
    out_* { set edge east }
    default { set edge north }
  }
  switch -- $edge {
    west { set on_edge [expr {[$box xMin] == [$die xMin]}] }
    east { set on_edge [expr {[$box xMax] == [$die xMax]}] }
    north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
  }
  if {!$on_edge} {
    lappend faults "$name off the $edge edge"
  }
}
verdict pins [expr {[llength $faults] == 0}] [expr {[llength $faults] ? "[llength $faults] pins, such as [lindex $faults 0]" : "signal pins on their edges"}]

# Routing layers: signals on M1 to M7, nothing of a signal above
set top_layer [dict get $settings MAX_ROUTING_LAYER]
set high {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level > [[[ord::get_db_tech] findLayer M7] getRoutingLevel]} {
        lappend high [$bterm getName]
      }
    }
  }
}
verdict layers [expr {$top_layer eq "M7" && [llength $high] == 0}] \
  "signals on [dict get $settings MIN_ROUTING_LAYER] to $top_layer, [llength $high] pins above M7"

if {$failures} {
  error "$failures floorplan checks failed"
}
