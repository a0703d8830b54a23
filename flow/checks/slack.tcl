# Worst setup and hold slack of the routed layout in LAYOUT_DB with the parasitics in SPEF,
# in mode MODE (LAYOUT_SDC) at CORNER, and its pins over the slew and capacitance limits of
# the SDC and the libraries, written to SLACK_REPORT

set corner $::env(CORNER)
set mode $::env(MODE)

# Libraries of the corner
# The SRAMs have typical views only, read at every corner.
set libraries $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $libraries/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach memory {fakeram7_2048x39 fakeram_256x128} {
  read_liberty $libraries/$memory.lib
}

read_db $::env(LAYOUT_DB)
read_spef $::env(SPEF)

# Port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# Worst path of each check
# A check with no timed path cannot pass.
set report [open $::env(SLACK_REPORT) w]
puts $report "# check mode corner worst_slack_ps total_negative_slack_ps endpoint"
foreach {check side} {setup max hold min} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    close $report
    error "no $check path in mode $mode at $corner"
  }
  set slack [get_property $worst slack]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set line [format "%s %s %s %.1f %.1f %s" $check $mode $corner $slack $tns \
    [get_full_name [get_property $worst endpoint]]]
  puts $report $line
  puts $line
}

# Slew and capacitance limits: the SDC's and the libraries', whichever is tighter
# A row gives the pins over the limit, the worst slack and its limit, and the worst pin. The
# SDC and the libraries set no fanout limit, so there is no fanout row.
with_output_to_variable violators { report_check_types -max_slew -max_capacitance -violators }
puts $violators
puts $report "# limit mode corner pins_over worst_slack limit worst_pin"
foreach {kind heading} {slew {max slew} capacitance {max capacitance}} {
  set count [sta::max_${kind}_violation_count]
  set slack [sta::max_${kind}_check_slack]
  set limit [sta::max_${kind}_check_limit]
  if {![string is double -strict $slack] || ![string is double -strict $limit] || $limit >= 1e29} {
    close $report
    error "no $kind limit in mode $mode at $corner"
  }
  # The worst pin is the first row under the dashes of its section of the report
  set pin -
  if {$count > 0} {
    set section ""
    foreach row [split $violators \n] {
      if {$section eq "" && $row eq $heading} {
        set section heading
      } elseif {$section eq "heading" && [string match ---* $row]} {
        set section rows
      } elseif {$section eq "rows"} {
        set pin [lindex $row 0]
        break
      }
    }
    if {$pin in {- ""}} {
      close $report
      error "$count pins over the $kind limit in mode $mode at $corner, but none in the report"
    }
  }
  set line [format "%s %s %s %d %.1f %.1f %s" $kind $mode $corner $count $slack $limit $pin]
  puts $report $line
  puts $line
}
close $report
