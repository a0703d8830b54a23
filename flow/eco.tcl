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
# tried at every size of its cell, and keeps the size that gives the least of the worst
# skew over all registers at the slow and at the fast corner, with its edge within 50 ps.
# A size's effect on the delay is not monotonic, because a smaller cell also loads its
# driver less.
proc fast_arrival {pin} {
  set scene [lindex $::env(CORNERS) end]
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(clk \^\) r [0-9.-]+:([0-9.-]+)} $text -> late]} {
    error "Routed ECO: no rising arrival of clk at [get_full_name $pin] at the $scene corner"
  }
  return $late
}

proc tree_registers {net} {
  set arrivals {}
  set fast {}
  set pins {}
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
        lappend fast {*}$::tree_fast([$output getName])
        lappend pins {*}$::tree_pinlist([$output getName])
      }
    } elseif {[$iterm isClocked] && ![string match fakeram* $master]} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      lappend ::tree_pins $pin
      lappend pins $pin
      lappend arrivals [get_property $pin arrival_max_rise]
      lappend fast [fast_arrival $pin]
    }
  }
  set ::tree_children([$net getName]) $children
  set ::tree_pinlist([$net getName]) $pins
  set ::tree_arrivals([$net getName]) $arrivals
  set ::tree_fast([$net getName]) $fast
  return $arrivals
}

proc register_skew {} {
  set arrivals [lmap pin $::tree_pins { get_property $pin arrival_max_rise }]
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

# The same at the fast corner, from each pin's report: the pin properties give the slow
# corner's arrival alone. A trim chosen at the slow corner alone would have taken the fast
# corner's skew from 21.7 to 22.2 ps in the first layout with spares, where the input
# gate's branch was early at SS and late at FF.
proc fast_register_skew {} {
  set arrivals [lmap pin $::tree_pins { fast_arrival $pin }]
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

# How far a branch's registers reach from a corner's mean arrival
proc branch_offset {pins corner centre} {
  set offset 0.0
  foreach pin $pins {
    set arrival [expr {$corner eq "slow" ? [get_property $pin arrival_max_rise] : [fast_arrival $pin]}]
    set offset [expr {max($offset, abs($arrival - $centre))}]
  }
  return $offset
}

# Branches whose registers all sit on one side of the mean, past the window at one corner
# at least; the window scales with the corner's mean arrival
proc branches_off {net mean window fast_mean fast_window} {
  set output [$net getFirstOutput]
  if {[llength $::tree_arrivals([$net getName])] > 0 && $output ne "NULL"
      && [regexp {^BUF} [[[$output getInst] getMaster] getName]]} {
    foreach arrivals [list $::tree_arrivals([$net getName]) $::tree_fast([$net getName])] \
        centre [list $mean $fast_mean] limit [list $window $fast_window] corner {slow fast} {
      set low [expr {[tcl::mathfunc::min {*}$arrivals] - $centre}]
      set high [expr {[tcl::mathfunc::max {*}$arrivals] - $centre}]
      if {($high < 0 && $low < -$limit) || ($low > 0 && $high > $limit)} {
        return [list [list [$output getInst] [llength $arrivals] $low $high $corner]]
      }
    }
  }
  set found {}
  foreach child $::tree_children([$net getName]) {
    lappend found {*}[branches_off $child $mean $window $fast_mean $fast_window]
  }
  return $found
}

set clock_net [[$block findBTerm clk] getNet]
for {set round 0} {$round < 4} {incr round} {
  set ::tree_pins {}
  set all [tree_registers $clock_net]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set fast_all $::tree_fast([$clock_net getName])
  set fast_mean [expr {[tcl::mathop::+ {*}$fast_all] / [llength $fast_all]}]
  set skew [register_skew]
  set fast_skew [expr {[tcl::mathfunc::max {*}$fast_all] - [tcl::mathfunc::min {*}$fast_all]}]
  utl::report [format "Routed ECO: clk registers %.1f to %.1f ps at the slow corner, skew %.1f ps, %.1f ps at the fast corner" \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $skew $fast_skew]
  set resized 0
  foreach branch [branches_off $clock_net $mean 9.0 $fast_mean [expr {9.0 * $fast_mean / $mean}]] {
    lassign $branch driver count low high corner
    set pins $::tree_pinlist([[[$driver getFirstOutput] getNet] getName])
    set centre [expr {$corner eq "slow" ? $mean : $fast_mean}]
    set original [$driver getMaster]
    set best $original
    set best_worst [expr {max($skew, $fast_skew)}]
    set best_offset [branch_offset $pins $corner $centre]
    set best_skews [list $skew $fast_skew]
    regexp {^([A-Z]+)x[0-9p]+f?_(.*)$} [$original getName] -> function suffix
    foreach library [[ord::get_db] getLibs] {
      foreach candidate [$library getMasters] {
        if {$candidate eq $original || ![regexp "^${function}x\[0-9\]+f?_${suffix}\$" [$candidate getName]]} {
          continue
        }
        $driver swapMaster $candidate
        set edge [get_property [get_pins [$driver getName]/Y] slew_max]
        if {$edge > 50} {
          continue
        }
        # A size is kept if it lowers the worst skew of the two corners, or brings the
        # branch nearer the mean while neither the worst skew nor the two skews' sum
        # rises and the cell grows no larger; several branches can share the extreme.
        # Without the last condition the trim of run rel13-d took 13 larger cells for
        # little gain, and full-load power came within 0.01 mW of its limit.
        set trial [register_skew]
        if {$trial > $best_worst + 0.05} {
          continue
        }
        set offset [branch_offset $pins $corner $centre]
        set trial_fast [fast_register_skew]
        set worst [expr {max($trial, $trial_fast)}]
        set sum [expr {$trial + $trial_fast}]
        if {$worst < $best_worst - 0.2 || ($worst <= $best_worst + 0.05
            && $sum <= [tcl::mathop::+ {*}$best_skews] + 0.05 && $offset < $best_offset - 0.5
            && [$candidate getWidth] <= [$original getWidth])} {
          set best $candidate
          set best_worst $worst
          set best_offset $offset
          set best_skews [list $trial $trial_fast]
        }
      }
    }
    $driver swapMaster $best
    if {$best ne $original} {
      utl::report [format "Routed ECO: %s clocks %d registers at %+.1f to %+.1f ps about the mean at the %s corner, %s for %s: skew %.1f ps, %.1f ps at the fast corner" \
        [$driver getName] $count $low $high $corner [$best getName] [$original getName] {*}$best_skews]
      lassign $best_skews skew fast_skew
      incr resized
    } else {
      utl::report [format "Routed ECO: %s clocks %d registers at %+.1f to %+.1f ps about the mean at the %s corner, no size does better than %s" \
        [$driver getName] $count $low $high $corner [$original getName]]
    }
  }
  if {$resized == 0} {
    break
  }
}

global_route -start_incremental

# SRAM read wires
# The SRAMs' read pins face the channels, and some read nets run far to their first gate. In
# trial run cl1 the sign-off timed the wire from bank 4's rd_out[3] to the ECC check about
# 50 ps longer than this stage's extraction (192 against 140 ps through the first XOR) and
# the ECC status register missed setup by 0.7 ps at SS, where the flow read +49.5 ps. The
# SRAMs' output nets are timed here with their late wire delay raised to
# SRAM_READ_NET_DERATE, and setup is repaired by buffers and sizes on whatever then misses.
set read_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend read_nets [[$iterm getNet] getName]
    }
  }
}
set read_nets [get_nets $read_nets]
set_timing_derate -late -net_delay $::env(SRAM_READ_NET_DERATE) $read_nets
utl::report [format "Routed ECO: %d SRAM output nets at a late wire derate of %s, worst setup %.1f ps" \
  [llength $read_nets] $::env(SRAM_READ_NET_DERATE) [eco_slack max]]
if {[eco_slack max] < 0} {
  repair_timing -setup -setup_margin 0 -sequence "buffer,size" -verbose
}
utl::report [format "Routed ECO: worst setup %.1f ps with the SRAM read wires derated" [eco_slack max]]
set_timing_derate -late -net_delay 1.05 $read_nets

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
