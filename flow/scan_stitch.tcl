# Scan chains stitched by location after a first global placement
#
# Chains 0 to 14 take the flops of clk, split into vertical slices of equal count, and
# chain 15 takes those of hclk. Each chain snakes through its slice in bands of rows.
# ASAP7's scan flops have only QN, so every chain inverts from one flop to the next.
# No chain ends on a synchronizer flop, which would then drive scan_out besides its
# next stage.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# A placement to stitch from
# The flow skips its first global placement when every pin is placed, so it runs here.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density $::env(PLACE_DENSITY)
}

# The clock port behind a net, through buffers, inverters and clock gates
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

# Scan flops by clock
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  set box [$inst getBBox]
  set entry [list $inst [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]]
  switch -- $port {
    clk { lappend core_flops $entry }
    hclk { lappend fabric_flops $entry }
    default { utl::error FLW 920 "Scan flop [$inst getName] is clocked from '$port', not clk or hclk." }
  }
}

# Snake order: bands of rows, left to right and back
set band 10.0
proc snake {entries} {
  upvar 1 band band
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set row [expr {int(floor($y / $band))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap key [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $key 2 }]
}

# A chain never ends on a synchronizer flop: the last plain flop takes the end
proc settle_end {flops} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *u_sync* [[lindex $flops $index] getName]]} {
      set last [lindex $flops $index]
      return [concat [lreplace $flops $index $index] [list $last]]
    }
  }
  utl::error FLW 921 "A scan chain holds only synchronizer flops."
}

# Chains of clk: vertical slices of equal count
set core_chains 15
set chains {}
set by_x [lsort -real -index 1 $core_flops]
set count [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [settle_end [snake [lrange $by_x $first $last]]]
}
lappend chains [settle_end [snake $fabric_flops]]

# Stitching: scan_in, SI to QN along the chain, the last QN to scan_out
set chain 0
foreach flops $chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
  }

  # The port leaves its placeholder driver, which goes if nothing else reads it
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port connect $net
  if {[llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {[llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
  }
  utl::report "Scan chain $chain: [llength $flops] flops"
  incr chain
}
