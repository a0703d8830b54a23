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

set margin $::env(ECO_HOLD_MARGIN)
if {[eco_slack min] >= $margin} {
  utl::report "Routed ECO: hold meets the $margin ps margin, nothing to repair"
  return
}

# Each cell's master and place before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental
repair_timing -hold -hold_margin $margin -verbose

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
