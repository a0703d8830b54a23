# Report of the clk tree by part: the free tree ahead of the unit gates, the unit gates, the
# write gates and what hangs below each, with places, depths and arrivals, on the layout in
# LAYOUT_DB at CORNER (TT by default) with its extracted parasitics in SPEF, if given

set corner [expr {[info exists ::env(CORNER)] && $::env(CORNER) ne "" ? $::env(CORNER) : "TT"}]
set libraries $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $libraries/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    if {[llength $found] == 0} {
      puts "FAIL clock tree: no $group $vt library at $corner"
      exit 1
    }
    read_liberty [lindex [lsort $found] 0]
  }
}
read_liberty $libraries/fakeram7_2048x39.lib
read_liberty $libraries/fakeram_256x128.lib
read_db $::env(LAYOUT_DB)
set clock_tree_built 1
set sdc_mode func
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
unset_timing_derate

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
  puts "FAIL clock tree: no net on the clk port"
  exit 1
}

proc report_text {args} {
  sta::redirect_string_begin
  uplevel 1 $args
  return [sta::redirect_string_end]
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [format "%.1f %.1f" [expr {$x / $::micron}] [expr {$y / $::micron}]]
}

proc arrival {inst pin} {
  set value [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
  return [expr {$value eq "" ? "none" : [format %.1f $value]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Walk from the port
# Each instance on the clk net gets a depth (clock cells from the port), the nearest clock gate
# above it and the kind of that gate (none, unit, write).
set queue [list [list $clock_net 0 "" none]]
set tree_cells {}
set unit_gates {}
set write_gates {}
set free_registers {}
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net depth gate kind
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[info exists seen($name)]} {
      continue
    }
    set seen($name) 1
    set parent($name) [$net getName]
    set level($name) $depth
    if {[string match ICG* $master]} {
      set gate_kind [expr {$kind eq "none" ? "unit" : "write"}]
      lappend [expr {$gate_kind eq "unit" ? "unit_gates" : "write_gates"}] $inst
      set above($name) $gate
      lappend queue [list [output_net $inst] [expr {$depth + 1}] $name $gate_kind]
    } elseif {[regexp {^(BUF|INV|CKINV|CKBUF)} $master] && [$iterm isClocked] == 0} {
      set out [output_net $inst]
      if {$out eq "NULL"} {
        continue
      }
      lappend tree_cells [list $inst $kind $gate]
      lappend queue [list $out [expr {$depth + 1}] $gate $kind]
    } else {
      set sink_kind($name) $kind
      set sink_gate($name) $gate
      if {$kind eq "none" && ![[$inst getMaster] isBlock]} {
        lappend free_registers $inst
      }
      lappend sinks_of([$net getName]) $inst
    }
  }
}

# Free tree: trunk cells drive other clock cells or gates, leaf cells drive registers
set trunk {}
set leaves {}
foreach entry $tree_cells {
  lassign $entry inst kind gate
  if {$kind ne "none"} {
    continue
  }
  set out [[output_net $inst] getName]
  if {[info exists sinks_of($out)]} {
    lappend leaves $inst
  } else {
    lappend trunk $inst
  }
}
puts "clk tree at $corner, parasitics $parasitics"
puts [format "free tree: %d trunk cells, %d leaf cells, %d free registers, %d unit gates, %d write gates" \
  [llength $trunk] [llength $leaves] [llength $free_registers] [llength $unit_gates] [llength $write_gates]]
puts "FIGURE clock_tree_trunk_cells [llength $trunk]"
puts "FIGURE clock_tree_free_leaf_cells [llength $leaves]"

foreach part {trunk leaves} {
  set masters [dict create]
  foreach inst [set $part] {
    dict incr masters [[$inst getMaster] getName]
  }
  puts "$part by cell: [lsort -stride 2 -index 0 $masters]"
}

# Trunk cells, by depth
puts "\ntrunk cell                                 cell                   depth  x, y (um)        in (ps)  loads"
foreach inst [lsort -command {apply {{a b} {expr {$::level([$a getName]) - $::level([$b getName])}}}} $trunk] {
  set loads [llength [[output_net $inst] getITerms]]
  puts [format "%-42s %-22s %5d  %-16s %7s  %d" [$inst getName] [[$inst getMaster] getName] \
    $level([$inst getName]) [location $inst] [arrival $inst A] [expr {$loads - 1}]]
}

# Free leaves and their registers
puts "\nfree leaf                                  cell                   depth  x, y (um)        in (ps)  registers  gates  spread (um)"
foreach inst $leaves {
  set net [[output_net $inst] getName]
  set registers 0
  set gates 0
  set xs {}
  set ys {}
  foreach sink $sinks_of($net) {
    incr registers
    lassign [$sink getLocation] x y
    lappend xs [expr {$x / $micron}]
    lappend ys [expr {$y / $micron}]
  }
  foreach gate $unit_gates {
    if {$parent([$gate getName]) eq $net} {
      incr gates
    }
  }
  set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  puts [format "%-42s %-22s %5d  %-16s %7s  %9d  %5d  %.1f" [$inst getName] [[$inst getMaster] getName] \
    $level([$inst getName]) [location $inst] [arrival $inst A] $registers $gates $spread]
}

# Free registers by unit
set units [dict create]
foreach inst $free_registers {
  set unit [lindex [split [$inst getName] .] 0]
  dict incr units $unit
}
puts "\nfree registers by unit: [lsort -stride 2 -index 0 $units]"

# Unit gates: place, depth, arrival, and the registers below through any write gates
puts "\nunit gate                                  depth  x, y (um)        CLK (ps)  driver"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $unit_gates] {
  puts [format "%-42s %5d  %-16s %8s  %s" [$inst getName] $level([$inst getName]) [location $inst] \
    [arrival $inst CLK] $parent([$inst getName])]
}

# Register arrivals by the kind of gate above them
puts ""
foreach kind {none unit write} {
  set values {}
  foreach name [array names sink_kind] {
    if {$sink_kind($name) ne $kind} {
      continue
    }
    set inst [$block findInst $name]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set pin [get_pins -quiet $name/CLK]
    if {[llength $pin] != 1} {
      continue
    }
    set value [get_property $pin arrival_max_rise]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {[llength $values]} {
    puts [format "registers under %-5s gates: %6d, arrival %.1f to %.1f ps, mean %.1f ps" $kind [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}

# Write gates: their clock, and the insertion below them
set below_values {}
set gate_values {}
foreach inst $write_gates {
  lappend gate_values [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}
if {[llength $gate_values]} {
  puts [format "write gate CLK: %.1f to %.1f ps over %d gates" [tcl::mathfunc::min {*}$gate_values] \
    [tcl::mathfunc::max {*}$gate_values] [llength $gate_values]]
}
foreach inst $unit_gates {
  set values {}
  foreach name [array names sink_gate] {
    if {$sink_gate($name) eq [$inst getName]} {
      set pin [get_pins -quiet $name/CLK]
      if {[llength $pin] == 1} {
        lappend values [get_property $pin arrival_max_rise]
      }
    }
  }
  if {[llength $values]} {
    puts [format "under %-40s %5d registers %.1f to %.1f ps" [$inst getName] [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

# Every leaf net by the arrival of its registers, earliest and latest first
set rows {}
foreach net [array names sinks_of] {
  set values {}
  set gate ""
  foreach sink $sinks_of($net) {
    if {[[$sink getMaster] isBlock]} {
      continue
    }
    set pin [get_pins -quiet [$sink getName]/CLK]
    if {[llength $pin] == 1} {
      set value [get_property $pin arrival_max_rise]
      if {$value ne ""} {
        lappend values $value
      }
    }
    set gate $sink_gate([$sink getName])
  }
  if {[llength $values]} {
    lappend rows [list $net [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {$gate eq "" ? "root" : $gate}]]
  }
}
set count [expr {[info exists ::env(CLOCK_LEAF_LIST)] ? $::env(CLOCK_LEAF_LIST) : 15}]
foreach {title order} {"earliest leaves" -increasing "latest leaves" -decreasing} {
  puts "\n$title                            registers  min (ps)  max (ps)  mean (ps)  gate above"
  set index [expr {$order eq "-increasing" ? 2 : 3}]
  foreach row [lrange [lsort $order -real -index $index $rows] 0 [expr {$count - 1}]] {
    lassign $row net registers low high mean gate
    puts [format "%-40s %9d  %8.1f  %8.1f  %9.1f  %s" $net $registers $low $high $mean $gate]
  }
}

# Power of the free tree at the clock's own activity, which does not depend on the workload:
# every trunk and leaf cell switches on every edge of clk
proc group_power {insts} {
  if {[llength $insts] == 0} {
    return 0.0
  }
  set cells [get_cells [lmap inst $insts { $inst getName }]]
  set text [report_text report_power -instances $cells -digits 6]
  set total 0.0
  set rows 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\S+} $line -> internal switching leakage sum]} {
      set total [expr {$total + $sum}]
      incr rows
    }
  }
  if {$rows != [llength $insts]} {
    puts "FAIL clock tree: report_power gave $rows rows for [llength $insts] cells"
    exit 1
  }
  return $total
}
set trunk_power [group_power $trunk]
set leaf_power [group_power $leaves]
puts [format "\nfree tree power at %s: trunk %.3f mW, leaves %.3f mW, total %.3f mW" $corner \
  [expr {$trunk_power * 1e3}] [expr {$leaf_power * 1e3}] [expr {($trunk_power + $leaf_power) * 1e3}]]
puts [format "FIGURE clock_tree_free_power_mw %.3f" [expr {($trunk_power + $leaf_power) * 1e3}]]

# Write gates: place, clock, and the registers below each
puts "\nwrite gate                                                        x, y (um)        CLK (ps)  registers  spread (um)  arrival (ps)"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $write_gates] {
  set values {}
  set xs {}
  set ys {}
  foreach name [array names sink_gate] {
    if {$sink_gate($name) ne [$inst getName]} {
      continue
    }
    set sink [$block findInst $name]
    lassign [$sink getLocation] x y
    lappend xs [expr {$x / $micron}]
    lappend ys [expr {$y / $micron}]
    lappend values [get_property [get_pins $name/CLK] arrival_max_rise]
  }
  if {[llength $values] == 0} {
    continue
  }
  set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  puts [format "%-65s %-16s %8s  %9d  %11.1f  %.1f to %.1f" [$inst getName] [location $inst] [arrival $inst CLK] \
    [llength $values] $spread [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
