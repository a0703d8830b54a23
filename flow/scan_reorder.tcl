# Scan chains stitched again in clock-tree order

set block [ord::get_db_block]
set ::scan_micron [expr {double([$block getDbUnitsPerMicron])}]

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::scan_micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::scan_micron}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV|CKBUF|HB)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Unit gate and clock port above a leaf net
proc gate_of {net} {
  set name [$net getName]
  if {[info exists ::scan_gate_of_net($name)]} {
    return $::scan_gate_of_net($name)
  }
  set result {}
  foreach bterm [$net getBTerms] {
    set result [list free [$bterm getName]]
  }
  if {$result eq {}} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      utl::error FLW 930 "Clock net $name has no driver."
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set above [gate_of [[$driver findITerm CLK] getNet]]
      set result [list [$driver getName] [lindex $above 1]]
    } elseif {[is_buffer $driver]} {
      set result [gate_of [input_net $driver]]
    } else {
      utl::error FLW 931 "Clock net $name is driven by [$driver getName], neither a buffer nor a clock gate."
    }
  }
  set ::scan_gate_of_net($name) $result
  return $result
}

# Scan flops by clock, unit gate and leaf
set ::scan_clocks {clk {} hclk {}}
set ::scan_groups {}
set ::scan_leaves {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  lassign [gate_of $leaf] gate port
  if {![dict exists $::scan_clocks $port]} {
    utl::error FLW 932 "Scan flop [$inst getName] is clocked from '$port', not clk or hclk."
  }
  dict lappend ::scan_groups $port/$gate [$leaf getName]
  dict lappend ::scan_leaves [$leaf getName] $inst
  dict set ::scan_clocks $port [lsort -unique [concat [dict get $::scan_clocks $port] [list $port/$gate]]]
  incr flop_count
}

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [location $inst] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Nearest-neighbour order of items {name point}, from a point
proc nearest_order {items from} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $items {
      set d [distance $from [lindex $item 1]]
      if {$d < $best_distance} {
        set best_distance $d
        set best $index
      }
      incr index
    }
    set item [lindex $items $best]
    lappend order [lindex $item 0]
    set from [lindex $item 1]
    set items [lreplace $items $best $best]
  }
  return $order
}

# Open path through points, improved by 2-opt
proc path_length {points order} {
  set length 0.0
  for {set i 1} {$i < [llength $order]} {incr i} {
    set length [expr {$length + [distance [lindex $points [lindex $order [expr {$i - 1}]]] [lindex $points [lindex $order $i]]]}]
  }
  return $length
}

proc two_opt {points order} {
  set improved 1
  while {$improved} {
    set improved 0
    set count [llength $order]
    for {set i 1} {$i < $count - 1} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set candidate [concat [lrange $order 0 [expr {$i - 1}]] [lreverse [lrange $order $i $j]] [lrange $order [expr {$j + 1}] end]]
        if {[path_length $points $candidate] < [path_length $points $order] - 1e-6} {
          set order $candidate
          set improved 1
        }
      }
    }
  }
  return $order
}

# Flops of one clock in sequence: gate by gate, leaf by leaf, nearest flop next
proc clock_sequence {port from} {
  set names [dict get $::scan_clocks $port]
  set points {}
  foreach group $names {
    set members {}
    foreach leaf [lsort -unique [dict get $::scan_groups $group]] {
      lappend members {*}[dict get $::scan_leaves $leaf]
    }
    lappend points [centre $members]
  }
  set start 0
  set nearest inf
  for {set index 0} {$index < [llength $points]} {incr index} {
    if {[distance $from [lindex $points $index]] < $nearest} {
      set nearest [distance $from [lindex $points $index]]
      set start $index
    }
  }
  set rest {}
  for {set index 0} {$index < [llength $points]} {incr index} {
    if {$index != $start} {
      lappend rest [list $index [lindex $points $index]]
    }
  }
  set order [two_opt $points [concat $start [nearest_order $rest [lindex $points $start]]]]

  set sequence {}
  foreach index $order {
    set group [lindex $names $index]
    set leaf_items [lmap leaf [lsort -unique [dict get $::scan_groups $group]] { list $leaf [centre [dict get $::scan_leaves $leaf]] }]
    foreach leaf [nearest_order $leaf_items $from] {
      set flop_items [lmap inst [dict get $::scan_leaves $leaf] { list $inst [location $inst] }]
      foreach inst [nearest_order $flop_items $from] {
        lappend sequence $inst
        set from [location $inst]
      }
    }
  }
  utl::report "Scan reorder: $port takes [llength $names] groups in this order: [join [lmap index $order { lindex [split [lindex $names $index] /] 1 }] {, }]"
  return $sequence
}

# A chain never ends on a synchronizer flop: the last plain flop takes the end
proc settle_end {flops} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *u_sync* [[lindex $flops $index] getName]]} {
      set last [lindex $flops $index]
      return [concat [lreplace $flops $index $index] [list $last]]
    }
  }
  utl::error FLW 933 "A scan chain holds only synchronizer flops."
}

# Port buffers: each chain starts at its scan_in buffer's output and ends at its scan_out
# buffer's input
set ::scan_port_buffers {}
set starts {}
set end_pins {}
for {set chain 0} {$chain < 16} {incr chain} {
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set in_buffer NULL
  foreach iterm [$in_net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      set in_buffer [$iterm getInst]
    }
  }
  set out_buffer [driver_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {$in_buffer eq "NULL" || $out_buffer eq "NULL" || ![is_buffer $out_buffer]} {
    utl::error FLW 934 "Scan chain $chain has no port buffer at scan_in or scan_out."
  }
  lappend ::scan_port_buffers [$in_buffer getName] [$out_buffer getName]
  set start_net NULL
  foreach iterm [$in_buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      set start_net [$iterm getNet]
    }
  }
  lappend starts $start_net
  foreach iterm [$out_buffer getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend end_pins $iterm
    }
  }
}

# Buffers and inverters on the old links, from each SI pin and scan_out buffer back to the
# flop or port buffer that feeds it
set ::scan_old_cells {}
proc trace_back {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer $driver] || [$driver getName] in $::scan_port_buffers} {
      return
    }
    dict set ::scan_old_cells [$driver getName] 1
    set net [input_net $driver]
  }
}

foreach leaf [dict keys $::scan_leaves] {
  foreach inst [dict get $::scan_leaves $leaf] {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      trace_back [$si getNet]
      $si disconnect
    }
  }
}
foreach pin $end_pins {
  trace_back [$pin getNet]
  [$pin getInst] setDoNotTouch 0
  $pin disconnect
}

# The sequence of clk cut into 15 chains of equal length, chain 15 for hclk
set west [list 0.0 [lindex [location [$block findInst [lindex $::scan_port_buffers 0]]] 1]]
set core_sequence [clock_sequence clk $west]
set chains {}
set count [llength $core_sequence]
for {set chain 0} {$chain < 15} {incr chain} {
  set first [expr {$chain * $count / 15}]
  set last [expr {($chain + 1) * $count / 15 - 1}]
  lappend chains [settle_end [lrange $core_sequence $first $last]]
}
lappend chains [settle_end [clock_sequence hclk $west]]

# Stitching: SI to the QN of the flop before, the last QN to the scan_out buffer
set order_file [open $::env(RESULTS_DIR)/4_1_scan_order.txt w]
set total_gate_changes 0
set total_leaf_changes 0
for {set chain 0} {$chain < 16} {incr chain} {
  set net [lindex $starts $chain]
  set previous {}
  set gate_changes 0
  set leaf_changes 0
  foreach flop [lindex $chains $chain] {
    [$flop findITerm SI] connect $net
    puts $order_file "$chain [$flop getName]"
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous ne {}} {
      if {[gate_of $leaf] ne [gate_of $previous]} {
        incr gate_changes
      } elseif {$leaf ne $previous} {
        incr leaf_changes
      }
    }
    set previous $leaf
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
  }
  [lindex $end_pins $chain] connect $net
  [[lindex $end_pins $chain] getInst] setDoNotTouch 1
  incr total_gate_changes $gate_changes
  incr total_leaf_changes $leaf_changes
  utl::report "Scan reorder: chain $chain: [llength [lindex $chains $chain]] flops, $gate_changes gate changes, $leaf_changes leaf changes"
}
close $order_file

# Old link cells that now drive nothing go, and those behind them in turn
set removed 0
set pending [dict keys $::scan_old_cells]
while {[llength $pending]} {
  set next {}
  foreach name $pending {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set loads 0
    set output_net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output_net [$iterm getNet]
        set loads [llength [$output_net getBTerms]]
        foreach term [$output_net getITerms] {
          if {[$term isInputSignal]} {
            incr loads
          }
        }
      }
    }
    if {$loads > 0} {
      continue
    }
    set feed [input_net $inst]
    if {$feed ne "NULL" && [driver_of $feed] ne "NULL" && [dict exists $::scan_old_cells [[driver_of $feed] getName]]} {
      lappend next [[driver_of $feed] getName]
    }
    odb::dbInst_destroy $inst
    if {$output_net ne "NULL" && [llength [$output_net getITerms]] == 0 && [llength [$output_net getBTerms]] == 0} {
      odb::dbNet_destroy $output_net
    }
    incr removed
  }
  set pending $next
}

utl::report "Scan reorder: 16 chains, [llength [join $chains]] flops, $total_gate_changes gate changes, $total_leaf_changes leaf changes, $removed buffers removed"
if {[llength [join $chains]] != $flop_count} {
  utl::error FLW 935 "Scan reorder put [llength [join $chains]] of $flop_count scan flops on chains."
}
