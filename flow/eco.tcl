# Routed ECO: hold repair on the extracted routed database, ahead of the fillers

# The fillcell step sets no don't-use list of its own, so the hold repair takes the one
# that every other layout step uses
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set corners $::env(CORNERS)
set_propagated_clock [all_clocks]

# Extract the routed wires and read them for every corner
proc eco_extract {tag} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_3_eco_$tag.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco_slack {kind} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}

proc eco_report {tag} {
  utl::report [format "Routed ECO, %s: worst setup %.1f ps, worst hold %.1f ps" $tag \
    [eco_slack max] [eco_slack min]]
  report_tns
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

eco_extract before
eco_report "before"

# The stage's router report: empty unless the router leaves violations after the ECO.
# make final fails on a missing report, or on one with violations.
set drc_report $::env(REPORTS_DIR)/5_3_eco_drc.rpt
close [open $drc_report w]

# Each cell's master and place before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Register skew trim
# After routing, whole branches of clk land apart from the rest: in the first routed layout
# of release 1.2 the control gate's branch came about 9 ps early and bank 9's about 9 ps
# late against the mean arrival, for a register skew of 21.3 ps at SS where 20 is the
# limit. The highest tree buffer whose registers all sit past the window on one side is
# tried at every size of its cell, and keeps the size that gives the least skew over all
# registers at the slow corner with its edge within 50 ps. A size's effect on the delay
# is not monotonic, because a smaller cell also loads its driver less.
proc tree_registers {net} {
  set arrivals {}
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKBUF|CKINV|ICG)} $master]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend children $output
        lappend arrivals {*}[tree_registers $output]
      }
    } elseif {[$iterm isClocked] && ![string match fakeram* $master]} {
      lappend ::tree_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      lappend arrivals [get_property [lindex $::tree_pins end] arrival_max_rise]
    }
  }
  set ::tree_children([$net getName]) $children
  set ::tree_arrivals([$net getName]) $arrivals
  return $arrivals
}

proc register_skew {} {
  set arrivals [lmap pin $::tree_pins { get_property $pin arrival_max_rise }]
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

proc branches_off {net mean window} {
  set arrivals $::tree_arrivals([$net getName])
  set output [$net getFirstOutput]
  if {[llength $arrivals] > 0 && $output ne "NULL" && [regexp {^BUF} [[[$output getInst] getMaster] getName]]} {
    set low [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}]
    set high [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
    if {($high < 0 && $low < -$window) || ($low > 0 && $high > $window)} {
      return [list [list [$output getInst] [llength $arrivals] $low $high]]
    }
  }
  set found {}
  foreach child $::tree_children([$net getName]) {
    lappend found {*}[branches_off $child $mean $window]
  }
  return $found
}

set clock_net [[$block findBTerm clk] getNet]
for {set round 0} {$round < 3} {incr round} {
  set ::tree_pins {}
  set all [tree_registers $clock_net]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set skew [register_skew]
  utl::report [format "Routed ECO: clk registers %.1f to %.1f ps at the slow corner, skew %.1f ps" \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $skew]
  set resized 0
  foreach branch [branches_off $clock_net $mean 9.0] {
    lassign $branch driver count low high
    set original [$driver getMaster]
    set best $original
    set best_skew $skew
    regexp {^([A-Z]+)x[0-9p]+f?_(.*)$} [$original getName] -> function suffix
    foreach library [[ord::get_db] getLibs] {
      foreach candidate [$library getMasters] {
        if {$candidate eq $original || ![regexp "^${function}x\[0-9\]+f?_${suffix}\$" [$candidate getName]]} {
          continue
        }
        $driver swapMaster $candidate
        set edge [get_property [get_pins [$driver getName]/Y] slew_max]
        set trial [register_skew]
        if {$edge <= 50 && $trial < $best_skew - 0.2} {
          set best $candidate
          set best_skew $trial
        }
      }
    }
    $driver swapMaster $best
    if {$best ne $original} {
      utl::report [format "Routed ECO: %s clocks %d registers at %+.1f to %+.1f ps about the mean, %s for %s: skew %.1f ps" \
        [$driver getName] $count $low $high [$best getName] [$original getName] $best_skew]
      set skew $best_skew
      incr resized
    }
  }
  if {$resized == 0} {
    break
  }
}

global_route -start_incremental
set margin $::env(ECO_HOLD_MARGIN)
if {[eco_slack min] < $margin} {
  repair_timing -hold -hold_margin $margin -verbose
}

# Input hold into gated registers
# The block's timing model reads the registers behind a clock gate late at TT and FF, by
# about 3% of the clock delay below the gate: 3.4 to 4.3 ps at the input gate's registers in
# the first layout with spare cells. Where such a register held an input's worst hold, the
# model gave that input's hold up to 4.1 ps short of the routed timing (in_valid and in_sym
# at TT). Each input's paths into gated registers therefore keep GATED_HOLD_MARGIN ps more
# hold slack at the fast corner than its worst path into ungated registers: the register's
# data pin gets a buffer while it falls short, if its setup slack at the slow corner allows.
proc gated_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKBUF|CKINV)} [[$inst getMaster] getName]]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[gated_registers $output]
      }
    } elseif {[$iterm isClocked]} {
      lappend found [string map {\\ {}} [$inst getName]]
    }
  }
  return $found
}
set gated [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match $::env(SPARE_PATTERN) [$inst getName]]} {
    set output [[$inst findITerm GCLK] getNet]
    if {$output ne "NULL"} {
      foreach name [gated_registers $output] {
        dict set gated $name 1
      }
    }
  }
}
set gated_margin $::env(GATED_HOLD_MARGIN)
set gated_buffer [[ord::get_db] findMaster $::env(GATED_HOLD_BUFFER)]
set gated_added 0
foreach port [get_ports $::env(GATED_HOLD_INPUTS)] {
  for {set round 0} {$round < 4} {incr round} {
    set ungated inf
    set short {}
    set paths [find_timing_paths -from $port -path_delay min -group_path_count 100000 -endpoint_path_count 1]
    foreach path $paths {
      set pin [get_property $path endpoint]
      set slack [get_property $path slack]
      if {[dict exists $gated [get_full_name [get_property $pin instance]]]} {
        lappend short [list $pin $slack]
      } else {
        set ungated [expr {min($ungated, $slack)}]
      }
    }
    if {$ungated == inf} {
      break
    }
    set target [expr {$ungated + $gated_margin}]
    set fixed 0
    foreach entry $short {
      lassign $entry pin slack
      if {$slack >= $target || [get_property $pin slack_max] < 3 * $gated_margin + $margin} {
        continue
      }
      set name [get_full_name $pin]
      set buffer [insert_buffer -load_pins $pin -buffer_cell [$gated_buffer getName] \
        -buffer_name port_hold -net_name port_hold_net]
      if {[catch {$buffer getName} buffer_name]} {
        set buffer_name [get_full_name $buffer]
      }
      utl::report [format "Routed ECO: %s hold %.1f ps into gated %s, %.1f ps into ungated registers: %s" \
        [get_full_name $port] $slack $name $ungated $buffer_name]
      incr gated_added
      incr fixed
    }
    if {$fixed == 0} {
      break
    }
  }
}
utl::report "Routed ECO: $gated_added port hold buffers into gated registers"

# Cells that the repair left as they were are locked while the new and resized ones are
# legalized, and placed again after it
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
if {[llength $changed] == 0} {
  global_route -end_incremental
  utl::report "Routed ECO: skew and hold within their margins, nothing to repair"
  return
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Cells moved by the legalization count as changed too
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [$inst getLocation]
      && [lsearch -exact $changed $inst] < 0} {
    lappend changed $inst
  }
}

# Drop the wires of every signal net on a changed cell
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "Routed ECO: [llength $changed] cells new, resized or moved, [dict size $nets] nets to route again"

global_route -end_incremental

set route_args [list -output_drc $drc_report -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "Routed ECO: nets left unrouted"
}
if {![catch {exec grep -c {violation type} $drc_report} count] && $count > 0} {
  error "Routed ECO: $count router violations left"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_antennas.log

eco_extract after
eco_report "after"
