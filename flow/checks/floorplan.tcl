# Floorplan and scan targets of a placed rfi_canceller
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
foreach name {TARGET_UTILIZATION MACRO_CHANNEL MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_EXCLUDE} {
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

# Scan chains
# Each chain runs from scan_in[k] through SI and QN, buffers and inverters aside, to
# scan_out[k]. Chains 0 to 14 hold clk flops in near-equal numbers and chain 15 the hclk
# flops; no chain ends on a synchronizer; only the reset synchronizer stays plain.
proc clock_port {net} {
  global clock_of_net
  set name [$net getName]
  if {[info exists clock_of_net($name)]} {
    return $clock_of_net($name)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set inputs {}
      foreach term [$driver getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          lappend inputs $term
        }
      }
      set clock_input [$driver findITerm CLK]
      if {$clock_input ne "NULL" && [$clock_input getNet] ne "NULL"} {
        set port [clock_port [$clock_input getNet]]
      } elseif {[llength $inputs] == 1} {
        set port [clock_port [[lindex $inputs 0] getNet]]
      }
    }
  }
  set clock_of_net($name) $port
  return $port
}

# The next scan flop or port along a chain net, through buffers and inverters
proc next_on_chain {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $inst]
    }
    if {[regexp {^(BUF|INV|CKINV|CKBUF|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set found [next_on_chain [$out getNet]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master] && ![string match [dict get $settings SCAN_EXCLUDE] [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
verdict scan_swap [expr {[llength $plain] == 0 && $scan_flops > 0}] \
  [expr {[llength $plain] ? "[llength $plain] plain flops outside the reset synchronizer, such as [lindex $plain 0]" : "$scan_flops scan flops"}]

set faults {}
set lengths {}
set chained 0
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set expected [expr {$chain == 15 ? "hclk" : "clk"}]
  set step [next_on_chain [$port getNet]]
  set length 0
  set last ""
  set seen {}
  while {[lindex $step 0] eq "flop"} {
    set flop [lindex $step 1]
    if {[dict exists $seen [$flop getName]]} {
      lappend faults "chain $chain loops at [$flop getName]"
      break
    }
    dict set seen [$flop getName] 1
    set clock [clock_port [[$flop findITerm CLK] getNet]]
    if {$clock ne $expected} {
      lappend faults "chain $chain holds [$flop getName] of '$clock'"
    }
    incr length
    set last $flop
    set step [next_on_chain [[$flop findITerm QN] getNet]]
  }
  if {$step ne [list port "scan_out\[$chain\]"]} {
    lappend faults "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$last ne "" && [string match *u_sync* [$last getName]]} {
    lappend faults "chain $chain ends on the synchronizer flop [$last getName]"
  }
  if {$chain < 15} {
    lappend lengths $length
  }
  incr chained $length
}
if {$chained != $scan_flops} {
  lappend faults "[expr {$scan_flops - $chained}] scan flops on no chain"
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
if {$spread > 1} {
  lappend faults "clk chains range over $spread flops"
}
verdict scan_chains [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 4] {; }] : "16 chains, clk chains of [lindex $lengths 0] flops, hclk chain of [expr {$chained - [tcl::mathop::+ {*}$lengths]}]"}]

if {$failures} {
  error "$failures floorplan checks failed"
}
