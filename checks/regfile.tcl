# Register file area and worst read slack, on the routed netlist with its parasitics

source [file join [file dirname [info script]] load_layout.tcl]

set area 0.0
set cells 0
foreach cell [get_cells *] {
  if {[string match {u_lane\[*\].u_slice.*} [get_full_name $cell]]} {
    set area [expr {$area + [get_property [get_lib_cells -of_objects $cell] area]}]
    incr cells
  }
}
if {$cells == 0} {
  puts "FAIL register file: no cells under u_lane*.u_slice"
  exit 1
}
puts [format "FIGURE regfile_area_um2 %.1f" $area]
puts "register file: $cells cells"

# From the address registers through the read multiplexers to the lanes' operand registers
set sources {}
set ends {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[string match {u_lane\[*\].u_slice.*rd_addr*} $name]} {
    lappend sources $cell
  } elseif {[string match {u_lane\[*\].u_datapath.*} $name]} {
    lappend ends $cell
  }
}
if {[llength $sources] == 0 || [llength $ends] == 0} {
  puts "FAIL register file: [llength $sources] address registers, [llength $ends] lane registers"
  exit 1
}
set report [report_text report_checks -from $sources -to $ends -path_delay max -digits 2]
puts $report
if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $report -> slack]} {
  puts "FAIL register file: no timed path from the address registers to the lanes"
  exit 1
}
puts [format "FIGURE regfile_read_slack_ps %.1f" $slack]
if {$slack >= 0} {
  puts "PASS register file: the read meets the core clock at $corner"
} else {
  puts "FAIL register file: the read misses the core clock by [expr {-$slack}] ps at $corner"
  exit 1
}
