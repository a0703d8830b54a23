# Standard-cell power of the workload's full-load and idle windows, clock tree included, and
# optionally of the idle window with a commit pending

source [file join [file dirname [info script]] load_layout.tcl]

# Total less macros and pads, in mW
proc cell_power {} {
  set power [sta::design_power [sta::cmd_scene]]
  expr {([lindex $power 3] - [lindex $power 19] - [lindex $power 23]) * 1e3}
}

# The simulation dumps ports, cell outputs and the SRAM models' pins, and each load takes its
# driver's activity
set macros [get_cells -quiet -filter "ref_name =~ fakeram*" *]
set drivers [expr {[llength [get_ports *]]
                   + [llength [get_pins -hierarchical * -filter "direction == output"]]
                   + [llength [get_pins -quiet -of_objects $macros -filter "direction == input"]]}]

set windows {load idle}
if {[info exists ::env(SAIF_IDLE_COMMIT)] && $::env(SAIF_IDLE_COMMIT) ne ""} {
  lappend windows idle_commit
}

foreach window $windows {
  set activity $::env(SAIF_[string toupper $window])
  if {[catch {read_saif -scope $::env(SAIF_SCOPE) $activity} message]} {
    puts "FAIL idle power: the $window activity $activity is unreadable: $message"
    exit 1
  }
  set annotation [report_text report_activity_annotation]
  if {![regexp -line {^\s*saif\s+(\d+)\s*$} $annotation -> annotated]} {
    set annotated 0
  }
  set share [expr {100.0 * $annotated / $drivers}]
  puts [format "%s: %s annotates %d of %d ports, cell outputs and SRAM inputs, %.1f%%" \
          $window [file tail $activity] $annotated $drivers $share]
  if {$share < 95.0} {
    puts $annotation
    puts [format "FAIL idle power: the %s activity covers %.1f%% of drivers, under 95%%" $window $share]
    exit 1
  }
  report_power
  set power($window) [cell_power]
  puts [format "FIGURE power_cells_%s_mw %.3f" $window $power($window)]
}

if {$power(load) <= 0} {
  puts "FAIL idle power: no full-load power"
  exit 1
}
set ratio [expr {100.0 * $power(idle) / $power(load)}]
puts [format "FIGURE idle_power_pct %.1f" $ratio]
if {[info exists power(idle_commit)]} {
  puts [format "FIGURE idle_commit_power_pct %.1f" [expr {100.0 * $power(idle_commit) / $power(load)}]]
}

# Release 2.0's limits
set failed 0
if {$power(load) <= 46.0} {
  puts [format "PASS full-load power: %.3f mW, limit 46.0 mW" $power(load)]
} else {
  puts [format "FAIL full-load power: %.3f mW, limit 46.0 mW" $power(load)]
  set failed 1
}
if {$power(idle) <= 2.45} {
  puts [format "PASS idle power: %.3f mW, limit 2.45 mW" $power(idle)]
} else {
  puts [format "FAIL idle power: %.3f mW, limit 2.45 mW" $power(idle)]
  set failed 1
}
if {$ratio <= 15.0} {
  puts [format "PASS idle power: %.1f%% of full load, limit 15%%" $ratio]
} else {
  puts [format "FAIL idle power: %.1f%% of full load, limit 15%%" $ratio]
  set failed 1
}
exit $failed
