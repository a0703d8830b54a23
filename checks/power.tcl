# Standard-cell power of the workload's full-load and idle windows, clock tree included

source [file join [file dirname [info script]] load_layout.tcl]

# Total less macros and pads, in mW
proc cell_power {} {
  set power [sta::design_power [sta::cmd_scene]]
  expr {([lindex $power 3] - [lindex $power 19] - [lindex $power 23]) * 1e3}
}

foreach window {load idle} {
  set activity $::env(SAIF_[string toupper $window])
  read_saif -scope $::env(SAIF_SCOPE) $activity
  set annotation [report_text report_activity_annotation]
  set annotated 0
  set missing 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s*unannotated\s+(\d+)} $line -> count]} {
      set missing $count
    } elseif {[regexp {^\s*\w+\s+(\d+)\s*$} $line -> count]} {
      incr annotated $count
    }
  }
  set share [expr {$annotated + $missing > 0 ? 100.0 * $annotated / ($annotated + $missing) : 0.0}]
  puts [format "%s: %s annotates %d pins, %.1f%%" $window [file tail $activity] $annotated $share]
  if {$share < 95.0} {
    puts "FAIL idle power: the $window activity covers $share% of pins, under 95%"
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
if {$ratio <= 15.0} {
  puts [format "PASS idle power: %.1f%% of full load, limit 15%%" $ratio]
} else {
  puts [format "FAIL idle power: %.1f%% of full load, limit 15%%" $ratio]
  exit 1
}
