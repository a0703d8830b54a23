# ECO 1 on release 1.0's routed database: the input stage's clock gate

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set corners $::env(CORNERS)
set margin $::env(ECO_HOLD_MARGIN)
set_propagated_clock [all_clocks]

proc eco_extract {tag} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/6_0_eco1_$tag.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco_slack {kind} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}

proc eco_report {tag} {
  utl::report [format "ECO 1, %s: worst setup %.1f ps, worst hold %.1f ps" $tag \
    [eco_slack max] [eco_slack min]]
  report_tns
}

# Late clock arrival at the slow corner, in ps
proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc sink_arrivals {sinks} {
  set values {}
  foreach sink $sinks {
    lappend values [clock_arrival $sink/CLK]
  }
  return $values
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc center_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc place_at {inst point} {
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
}

proc new_inst {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO 1: no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "ECO 1: $name exists already"
  }
  lappend ::eco_new $inst
  return $inst
}

# Pins are moved between nets here, and each net that loses one is routed again
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::eco_nets [$old getName] 1
  }
  $iterm disconnect
  $iterm connect $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "ECO 1: net $name exists already"
  }
  $net setSigType SIGNAL
  return $net
}

eco_extract before
eco_report "before"
set cells_before [llength [$block getInsts]]

# The gated registers and their clock arrival before the ECO
set sink_insts {}
foreach name $eco_sinks {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO 1: register $name of the patch is not in the layout"
  }
  lappend sink_insts $inst
}
set target [mean [sink_arrivals $eco_sinks]]
utl::report [format "ECO 1: %d gated registers, mean clock arrival %.1f ps before" [llength $eco_sinks] $target]

# The gated branch is timed with estimated wires, so the target is taken again on that basis
estimate_parasitics -placement
set target_estimated [mean [sink_arrivals $eco_sinks]]

remove_fillers
global_route -start_incremental
set eco_new {}
set eco_nets [dict create]

# Enable cone, copied from the patched netlist. The test input comes from the nearest
# buffer of the port's input tree.
proc port_net {port point} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set best $net
  set best_distance inf
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$distance < $best_distance} {
        set best $output
        set best_distance $distance
      }
      lappend pending $output
    }
  }
  return $best
}

proc reference_net {reference point} {
  lassign [split $reference :] kind name pin
  if {$kind eq "new"} {
    set net [[ord::get_db_block] findNet eco1_$name]
    if {$net eq "NULL"} {
      set net [new_net eco1_$name]
    }
    return $net
  }
  if {$kind eq "port"} {
    return [port_net $name $point]
  }
  # Names may hold colons only before the pin
  set split [string last : $reference]
  set name [string range $reference 5 [expr {$split - 1}]]
  set pin [string range $reference [expr {$split + 1}] end]
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO 1: $name, which the enable reads, is not in the layout"
  }
  return [[$inst findITerm $pin] getNet]
}

set enable_sources {}
foreach cell $eco_cells {
  foreach {pin reference} [lindex $cell 2] {
    if {[string match cell:* $reference]} {
      set split [string last : $reference]
      lappend enable_sources [$block findInst [string range $reference 5 [expr {$split - 1}]]]
    }
  }
}
set enable_point [center_of $enable_sources]

foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [new_inst $master eco1_$name]
  place_at $inst $enable_point
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [reference_net $reference $enable_point]
  }
}

# Gated branch: the gate at the gated registers' center, with all their clock pins on its
# output. Copies of the leaf buffers behind one gate spread the branch over 87 ps at the
# slow corner, so the tree builder clusters these registers under leaf buffers of its own.
# The gate drives that tree's root at x3: at the patch's x1 the branch came 25 ps late at
# the slow corner, even from the best tap.
if {![string match ICG* $eco_gate_master]} {
  error "ECO 1: the patch's gate $eco_gate is a $eco_gate_master"
}
set gate [new_inst ICGx3_ASAP7_75t_L $eco_gate]
set sink_point [center_of $sink_insts]
place_at $gate $sink_point
[$gate findITerm ENA] connect [reference_net $eco_gate_enable $sink_point]
[$gate findITerm SE] connect [reference_net $eco_gate_test $sink_point]
set gated_clock [new_net clk_input]
[$gate findITerm GCLK] connect $gated_clock

set old_leaves [dict create]
foreach inst $sink_insts {
  set leaf [driver_of [[$inst findITerm CLK] getNet]]
  dict set old_leaves [$leaf getName] $leaf
}
[$gate findITerm CLK] connect [[[lindex [dict values $old_leaves] 0] findITerm A] getNet]
foreach inst $sink_insts {
  move_pin [$inst findITerm CLK] $gated_clock
}

# Leaf buffers left with no load go, with their nets
set removed {}
foreach leaf [dict values $old_leaves] {
  set net [[$leaf findITerm Y] getNet]
  if {[llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]] == 0} {
    dict set eco_nets [[[$leaf findITerm A] getNet] getName] 1
    dict unset eco_nets [$net getName]
    lappend removed [$leaf getName]
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $net
  }
}
utl::report "ECO 1: [llength $removed] leaf buffers left without a load removed: [lsort -dictionary $removed]"

# Only the new cells are legalized
proc legalize_new {new} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $new $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_new $eco_new

set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [$gated_clock getName] -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 80
set tree_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    lappend eco_new $inst
    incr tree_cells
  }
}
legalize_new $eco_new

# The gate's clock comes from the tree buffer that lands the gated registers nearest their
# arrival before the ECO. The five best by arrival alone are tried with their wire to the gate.
estimate_parasitics -placement
set branch [expr {[mean [sink_arrivals $eco_sinks]] - [clock_arrival [$gate getName]/CLK]}]
set candidates {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_*_clk [$inst getName]]} {
    set arrival [clock_arrival [$inst getName]/Y]
    lappend candidates [list [expr {abs($arrival + $branch - $target_estimated)}] $inst]
  }
}
set tap ""
set tap_error inf
foreach candidate [lrange [lsort -real -index 0 $candidates] 0 4] {
  set inst [lindex $candidate 1]
  move_pin [$gate findITerm CLK] [[$inst findITerm Y] getNet]
  estimate_parasitics -placement
  set error [expr {abs([mean [sink_arrivals $eco_sinks]] - $target_estimated)}]
  utl::report [format "ECO 1: gate clocked from %s lands %.1f ps off" [$inst getName] $error]
  if {$error < $tap_error} {
    set tap $inst
    set tap_error $error
  }
}
move_pin [$gate findITerm CLK] [[$tap findITerm Y] getNet]
estimate_parasitics -placement
set gated_arrivals [sink_arrivals $eco_sinks]
utl::report [format "ECO 1: gate clocked from %s, %d tree cells, branch %.1f ps, gated registers %.1f to %.1f ps (mean %.1f, target %.1f)" \
  [$tap getName] $tree_cells $branch [tcl::mathfunc::min {*}$gated_arrivals] [tcl::mathfunc::max {*}$gated_arrivals] \
  [mean $gated_arrivals] $target_estimated]

# Wires of every net on a new or changed cell, or that lost a pin, go, and the router
# routes them again
proc reroute {insts} {
  set nets [dict create]
  foreach name [dict keys $::eco_nets] {
    dict set nets $name [[ord::get_db_block] findNet $name]
  }
  set ::eco_nets [dict create]
  foreach inst $insts {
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
  global_route -end_incremental
  set drc_report $::env(REPORTS_DIR)/6_0_eco1_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  if {![design_is_routed]} {
    error "ECO 1: nets left unrouted"
  }
  if {![catch {exec grep -c {violation type} $drc_report} count] && $count > 0} {
    error "ECO 1: $count router violations left"
  }
  return [dict size $nets]
}

set rerouted [reroute $eco_new]
utl::report "ECO 1: [llength $eco_new] cells added, $rerouted nets routed again"

eco_extract routed
eco_report "routed"

# Setup and hold repair on the extracted wires, with only new and resized cells legalized
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
if {[eco_slack max] < 0} {
  repair_timing -setup -verbose
}
if {[eco_slack min] < $margin} {
  repair_timing -hold -hold_margin $margin -verbose
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
legalize_new $changed
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [$inst getLocation]
      && [lsearch -exact $changed $inst] < 0} {
    error "ECO 1: [$inst getName] moved in the legalization"
  }
}
set repaired [reroute $changed]
utl::report "ECO 1 repair: [llength $changed] cells new or resized, $repaired nets routed again"
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco1_antennas.log

# Fill, supplies and the result
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
eco_extract after
eco_report "after"
set final_arrivals [sink_arrivals $eco_sinks]
utl::report [format "ECO 1, after: gated registers' clock %.1f to %.1f ps at the slow corner (mean %.1f, %.1f before)" \
  [tcl::mathfunc::min {*}$final_arrivals] [tcl::mathfunc::max {*}$final_arrivals] [mean $final_arrivals] $target]
utl::report "ECO 1: [expr {[llength [$block getInsts]] - $cells_before}] cells more than release 1.0, fill included"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach sdc {6_1_fill.sdc 5_route.sdc} {
  file copy -force $::env(RESULTS_DIR)/6_0_start.sdc $::env(RESULTS_DIR)/$sdc
}
