# After the clock tree: SRAMs onto the register tree, port budgets from the tree, timing repair

# SRAM clock pins onto the register tree
# Each SRAM set aside before the tree joins the leaf net of its own branch whose driver is
# nearest its clock pin, so that it is clocked with the flops that read and write it.
set block [ord::get_db_block]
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
  $pin connect $target
  utl::report [format "Clock tree: %s clocked from %s, %.1f um away" $name [$target getName] \
    [expr {$nearest == inf ? 0.0 : $nearest / double([$block getDbUnitsPerMicron])}]]
}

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
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
