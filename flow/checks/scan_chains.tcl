# Scan chains of the layout in LAYOUT_DB after the clock tree

# Flow settings
# Flops outside the chains: the reset synchronizer's (SCAN_EXCLUDE) and the spare flops
# (SPARE_PATTERN), which stay plain and are left to the spare check
set exclude ""
set spare ""
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
  regexp {^\s*export\s+SCAN_EXCLUDE\s*\??=\s*(.*?)\s*$} $line -> exclude
  regexp {^\s*export\s+SPARE_PATTERN\s*\??=\s*(.*?)\s*$} $line -> spare
}
close $config
if {$exclude eq ""} {
  error "$::env(FLOW_CONFIG) sets no SCAN_EXCLUDE"
}
if {$spare eq ""} {
  error "$::env(FLOW_CONFIG) sets no SPARE_PATTERN"
}

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$::env(LAYOUT_DB) holds no design"
}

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

proc is_buffer {master} {
  return [regexp {^(BUF|INV|CKINV|CKBUF|HB)} $master]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Clock port and clock gate behind a clock net
# The walk passes buffers and inverters and stops at the first clock gate, a write gate for the
# register file's storage and a unit gate for the other registers. It goes on from the gate's
# clock input to find the port. Any other driver leaves both empty.
proc clock_root {net} {
  global root_of_net
  set name [$net getName]
  if {[info exists root_of_net($name)]} {
    return $root_of_net($name)
  }
  set root {"" ""}
  foreach bterm [$net getBTerms] {
    set root [list [$bterm getName] ""]
  }
  set driver [driver_of $net]
  if {$driver ne ""} {
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set root [list [lindex [clock_root [[$driver findITerm CLK] getNet]] 0] [$driver getName]]
    } elseif {[is_buffer $master] && [input_net $driver] ne ""} {
      set root [clock_root [input_net $driver]]
    }
  }
  set root_of_net($name) $root
  return $root
}

# What drives a scan net: a flop, a scan_in port or another cell, and the cells passed
# Latches are passed through D, so that a chain with a lockup latch is still traced.
proc chain_source {net} {
  set passed {}
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $passed]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list none "" $passed]
    }
    set master [[$driver getMaster] getName]
    if {[string match SDF* $master]} {
      return [list flop $driver $passed]
    }
    lappend passed $driver
    if {[is_buffer $master] && [input_net $driver] ne ""} {
      set net [input_net $driver]
    } elseif {[regexp {^(DHL|DLL)} $master] && [[$driver findITerm D] getNet] ne "NULL"} {
      set net [[$driver findITerm D] getNet]
    } else {
      return [list cell $driver $passed]
    }
  }
}

# Scan flops
set plain {}
set flops {}
set spare_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master] && [string match $spare [$inst getName]]} {
    lappend spare_flops $inst
  } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master] && ![string match $exclude [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
verdict scan_swap [expr {[llength $plain] == 0 && [llength $flops] > 0}] \
  [expr {[llength $plain] ? "[llength $plain] plain flops outside the reset synchronizer and the spares, such as [lindex $plain 0]" : "[llength $flops] scan flops; [llength $spare_flops] spare flops left to the spare check"}]

# Damage for the check's own test, in memory only
# SCAN_DAMAGE=mix swaps the scan inputs of the last flops of chains 0 and 15. SCAN_DAMAGE=spare
# moves the scan input of the last flop of chain 15 to the output of a spare flop, one in use
# if there is one.
set damage [expr {[info exists ::env(SCAN_DAMAGE)] ? $::env(SCAN_DAMAGE) : ""}]
switch -- $damage {
  "" {}
  mix {
    set first [lindex [chain_source [[$block findBTerm "scan_out\[0\]"] getNet]] 1]
    set second [lindex [chain_source [[$block findBTerm "scan_out\[15\]"] getNet]] 1]
    set first_in [$first findITerm SI]
    set second_in [$second findITerm SI]
    set first_net [$first_in getNet]
    set second_net [$second_in getNet]
    $first_in disconnect
    $second_in disconnect
    $first_in connect $second_net
    $second_in connect $first_net
    puts "damage: scan inputs of [$first getName] and [$second getName] swapped"
  }
  spare {
    set taken ""
    foreach inst $spare_flops {
      if {[llength [output_nets $inst]]} {
        set taken $inst
        break
      }
    }
    if {$taken eq ""} {
      set taken [lindex $spare_flops 0]
      $taken setDoNotTouch 0
      [$taken findITerm QN] connect [odb::dbNet_create $block damage_spare_qn]
    }
    set last [lindex [chain_source [[$block findBTerm "scan_out\[15\]"] getNet]] 1]
    set last_in [$last findITerm SI]
    $last_in disconnect
    $last_in connect [[$taken findITerm QN] getNet]
    puts "damage: scan input of [$last getName] moved to the output of [$taken getName]"
  }
  default {
    error "unknown SCAN_DAMAGE '$damage'"
  }
}

# Links: what drives each scan input and each scan_out port
set successors [dict create]
set path_faults {}
set sinks $flops
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    lappend sinks $bterm
  }
}
foreach sink $sinks {
  if {[string match *dbBTerm* $sink]} {
    set name [$sink getName]
    set net [$sink getNet]
  } else {
    set name [$sink getName]
    set net [[$sink findITerm SI] getNet]
  }
  if {$net eq "NULL"} {
    lappend path_faults "$name has no scan net"
    continue
  }
  lassign [chain_source $net] kind source passed
  foreach cell $passed {
    set master [[$cell getMaster] getName]
    if {[regexp {^(DHL|DLL)} $master]} {
      lappend path_faults "lockup latch [$cell getName] before $name"
    } elseif {![is_buffer $master]} {
      lappend path_faults "[$cell getName] ($master) before $name"
    }
  }
  switch -- $kind {
    none { lappend path_faults "nothing drives the scan net of $name" }
    port { dict lappend successors $source $sink }
    flop { dict lappend successors [$source getName] $sink }
  }
}
verdict scan_paths [expr {[llength $path_faults] == 0}] \
  [expr {[llength $path_faults] ? "[llength $path_faults] faults: [join [lrange $path_faults 0 4] {; }]" : "only buffers and inverters between flops"}]

# Chains, from scan_in to scan_out
set faults {}
set lengths {}
set chained 0
set order {}
set link_counts {same_leaf 0 same_gate 0 gate_changes 0}
set unrooted {}
for {set chain 0} {$chain < 16} {incr chain} {
  set expected [expr {$chain == 15 ? "hclk" : "clk"}]
  set at "scan_in\[$chain\]"
  set members {}
  set seen [dict create]
  set ending ""
  while {1} {
    set next [expr {[dict exists $successors $at] ? [dict get $successors $at] : {}}]
    if {[llength $next] > 1} {
      lappend faults "chain $chain branches after $at"
    }
    if {[llength $next] == 0} {
      break
    }
    set sink [lindex $next 0]
    if {[string match *dbBTerm* $sink]} {
      set ending [$sink getName]
      break
    }
    if {[dict exists $seen [$sink getName]]} {
      lappend faults "chain $chain loops at [$sink getName]"
      break
    }
    dict set seen [$sink getName] 1
    lappend members $sink
    set at [$sink getName]
  }
  if {$ending ne "scan_out\[$chain\]"} {
    lappend faults "chain $chain does not reach scan_out\[$chain\]"
  }
  if {[llength $members] && [string match *u_sync* [[lindex $members end] getName]]} {
    lappend faults "chain $chain ends on the synchronizer flop [[lindex $members end] getName]"
  }

  # Clock, nearest clock gate and leaf of each flop, and the class of each link
  set counts {same_leaf 0 same_gate 0 gate_changes 0}
  set previous ""
  foreach flop $members {
    lappend order "$chain [$flop getName]"
    set leaf [[$flop findITerm CLK] getNet]
    lassign [clock_root $leaf] port gate
    if {$port eq ""} {
      lappend unrooted [$flop getName]
    } elseif {$port ne $expected} {
      lappend faults "chain $chain holds [$flop getName] of $port"
    }
    if {$gate eq ""} {
      set gate "free $port"
    }
    if {$previous ne ""} {
      lassign $previous previous_leaf previous_gate
      if {$leaf eq $previous_leaf} {
        dict incr counts same_leaf
      } elseif {$gate eq $previous_gate} {
        dict incr counts same_gate
      } else {
        dict incr counts gate_changes
      }
    }
    set previous [list $leaf $gate]
  }
  puts [format "chain %2d  %4d flops  %4d links on one leaf, %4d on one gate, %4d gate changes" $chain \
    [llength $members] [dict get $counts same_leaf] [dict get $counts same_gate] [dict get $counts gate_changes]]
  dict for {class count} $counts {
    puts "FIGURE scan_chain${chain}_links_$class $count"
    dict incr link_counts $class $count
  }

  if {$chain < 15} {
    lappend lengths [llength $members]
  }
  incr chained [llength $members]
}
if {$chained != [llength $flops]} {
  lappend faults "[expr {[llength $flops] - $chained}] scan flops on no chain"
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
if {$spread > 1} {
  lappend faults "clk chains range over $spread flops"
}
verdict scan_chains [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 4] {; }] : "16 chains, clk chains of [lindex $lengths 0] flops, hclk chain of [expr {$chained - [tcl::mathop::+ {*}$lengths]}]"}]

# Spare flops in use, taken by an ECO
# They must stay off the chains, so nothing behind their outputs, through buffers and
# inverters, may be a scan input or a scan_out port.
set in_use {}
set spare_faults {}
foreach inst $spare_flops {
  set pending [output_nets $inst]
  if {![llength $pending]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set port [expr {$clock eq "NULL" ? "" : [lindex [clock_root $clock] 0]}]
  lappend in_use "[$inst getName] ([expr {$port eq "" ? "no clock port" : $port}])"
  set visited [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend spare_faults "[$inst getName] reaches [$bterm getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin in {SI SE}} {
        lappend spare_faults "[$inst getName] reaches [$load getName]/$pin"
      } elseif {[is_buffer $master]} {
        lappend pending {*}[output_nets $load]
      }
    }
  }
}
verdict spare_flops [expr {[llength $spare_faults] == 0}] [expr {[llength $spare_faults] ?
  "[llength $spare_faults] faults: [join [lrange $spare_faults 0 4] {; }]" : [llength $in_use] ?
  "[llength $in_use] spare flops in use, outside the chains: [join $in_use {, }]" : "no spare flop in use"}]

# Clock gates along the chains
puts "FIGURE scan_links_same_leaf [dict get $link_counts same_leaf]"
puts "FIGURE scan_links_same_gate [dict get $link_counts same_gate]"
puts "FIGURE scan_gate_changes [dict get $link_counts gate_changes]"

# Limit of the specification over all chains
set gate_change_limit 125
set changes [dict get $link_counts gate_changes]
if {[llength $unrooted]} {
  verdict gate_changes 0 "[llength $unrooted] flops with no clock port behind buffers and gates, such as [lindex $unrooted 0]"
} else {
  verdict gate_changes [expr {$changes <= $gate_change_limit}] "$changes links change gate, limit $gate_change_limit"
}

# Chain order against the list in SCAN_ORDER, flop by flop
if {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) ne ""} {
  set listing $::env(SCAN_ORDER)
  if {[catch {open $listing} channel]} {
    verdict scan_order 0 "cannot read $listing"
  } else {
    set listed [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    set differ 0
    set first ""
    set lines [expr {max([llength $listed], [llength $order])}]
    for {set index 0} {$index < $lines} {incr index} {
      set want [lindex $listed $index]
      set have [lindex $order $index]
      if {$want ne $have} {
        incr differ
        if {$first eq ""} {
          set first "first at line [expr {$index + 1}], listed '$want', the layout '$have'"
        }
      }
    }
    verdict scan_order [expr {$differ == 0 && [llength $order] > 0}] \
      [expr {$differ ? "$differ of $lines flops out of order, $first" : "[llength $order] flops in the order of $listing"}]
  }
} else {
  puts [format "%-12s none  SCAN_ORDER names no list" scan_order]
}

if {$failures} {
  error "$failures scan chain checks failed"
}
