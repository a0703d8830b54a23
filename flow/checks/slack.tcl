# Worst setup and hold slack of the routed layout in LAYOUT_DB with the parasitics in SPEF,
# in mode MODE (LAYOUT_SDC) at CORNER, written to SLACK_REPORT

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
close $report
