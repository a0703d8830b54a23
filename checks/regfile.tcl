# Register file area, worst read slack and worst write-gate enable slack, on the routed netlist
# with its parasitics

source [file join [file dirname [info script]] load_layout.tcl]

set area 0.0
set cells 0
set storage 0
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[string match {u_lane\[*\].u_slice.*} $name]} {
    set area [expr {$area + [get_property [get_lib_cells -of_objects $cell] area]}]
    incr cells
    if {[regexp {^u_lane\[\d+\]\.u_slice\.g_slot\[\d+\]\.g_row\[\d+\]\.(sample|coef)_row\[} $name]} {
      incr storage
    }
  }
}
if {$cells == 0} {
  puts "FAIL register file: no cells under u_lane*.u_slice"
  exit 1
}
if {$storage == 0} {
  puts "FAIL register file: no storage flops g_slot*.g_row*.sample_row or coef_row under u_lane*.u_slice"
  exit 1
}
puts [format "FIGURE regfile_area_um2 %.1f" $area]
puts "FIGURE regfile_storage_flops $storage"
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

# Write gate enables, as one class
# A write gate is clocked ahead of its storage flops by the subtree below it, and that time is
# lost from the enable path, so these paths are read with the tree built.
set write_gates u_lane*.u_slice.g_write_gate*.u_cell
if {[info exists ::env(WRITE_GATES)] && $::env(WRITE_GATES) ne ""} {
  set write_gates $::env(WRITE_GATES)
}
set gates [get_cells -quiet -filter "ref_name =~ ICG*" $write_gates]
if {[llength $gates] == 0} {
  puts "FAIL register file: no write gate $write_gates"
  exit 1
}
set enables [get_pins -of_objects $gates -filter "direction == input && name == ENA"]
set paths [find_timing_paths -to $enables -path_delay max -group_path_count [llength $enables] \
  -endpoint_path_count 1]
if {[llength $paths] != [llength $gates]} {
  puts "FAIL register file: [llength $paths] timed enables at [llength $gates] write gates"
  exit 1
}
set enable_slacks [lmap path $paths {get_property $path slack}]
set enable_slack [tcl::mathfunc::min {*}$enable_slacks]
set missed [llength [lsearch -all -inline -regexp $enable_slacks {^-}]]
report_checks -to $enables -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
puts [format "write gates: %d, worst enable slack %.1f ps, %d below zero" [llength $gates] $enable_slack $missed]
puts "FIGURE regfile_write_gates [llength $gates]"
puts [format "FIGURE regfile_write_enable_slack_ps %.1f" $enable_slack]

if {$slack >= 0 && $enable_slack >= 0} {
  puts "PASS register file: the read and the write-gate enables meet the core clock at $corner"
} else {
  if {$slack < 0} {
    puts "FAIL register file: the read misses the core clock by [expr {-$slack}] ps at $corner"
  }
  if {$enable_slack < 0} {
    puts [format "FAIL register file: %d write-gate enables miss the core clock, the worst by %.1f ps at %s" \
      $missed [expr {-$enable_slack}] $corner]
  }
  exit 1
}
