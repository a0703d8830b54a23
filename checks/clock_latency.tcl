# Insertion delay and skew of each clock at register and SRAM clock pins, at one corner

source [file join [file dirname [info script]] load_layout.tcl]

# Tree delays alone, without the derates for on-chip variation
unset_timing_derate

# Register skew of clk at SS and FF, release 1.2's limit
set skew_limit 20.0
if {[info exists ::env(CLOCK_SKEW_LIMIT)] && $::env(CLOCK_SKEW_LIMIT) ne ""} {
  set skew_limit $::env(CLOCK_SKEW_LIMIT)
}

set failed 0
foreach clock {clk hclk} {
  set latency(register) {}
  set latency(sram) {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    set kind [expr {[string match fakeram* $master] ? "sram" : "register"}]
    set arrival [report_text report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r \[0-9.-\]+:(\[0-9.-\]+)" $arrival -> late]} {
      puts "$clock: no rising arrival at [get_full_name $pin]"
      incr failed
      continue
    }
    lappend latency($kind) $late
  }

  set all [concat $latency(register) $latency(sram)]
  if {[llength $latency(register)] == 0} {
    puts "$clock: no register clock pins"
    incr failed
    continue
  }
  foreach kind {register sram} {
    set values $latency($kind)
    if {[llength $values] == 0} {
      continue
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%s %s: %d %s pins, latency %.1f to %.1f ps, mean %.1f ps" $clock $corner [llength $values] $kind $low $high $mean]
    foreach {figure value} [list min $low max $high mean $mean] {
      puts [format "FIGURE clock_%s_%s_%s_%s_ps %.1f" $clock [string tolower $corner] $kind $figure $value]
    }
  }
  set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
  puts [format "FIGURE clock_%s_%s_skew_ps %.1f" $clock [string tolower $corner] $skew]

  set register_skew [expr {[tcl::mathfunc::max {*}$latency(register)] - [tcl::mathfunc::min {*}$latency(register)]}]
  puts [format "FIGURE clock_%s_%s_register_skew_ps %.1f" $clock [string tolower $corner] $register_skew]
  if {$clock eq "clk" && $corner in {SS FF} && $register_skew > $skew_limit} {
    puts [format "clk %s: register skew %.1f ps over the limit of %.1f ps" $corner $register_skew $skew_limit]
    incr failed
  }
}

# Registers behind a clock gate given by CLOCK_BRANCH, through the buffers of its tree
if {[info exists ::env(CLOCK_BRANCH)] && $::env(CLOCK_BRANCH) ne ""} {
  set gate $::env(CLOCK_BRANCH)
  set output [get_pins -quiet $gate/GCLK]
  if {[llength $output] != 1} {
    puts "FAIL clock latency at $corner: no clock gate $gate"
    exit 1
  }
  set values {}
  set pending [list $output]
  while {[llength $pending] > 0} {
    set pin [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set cell [$load instance]
      if {[string match {[BI][UN][FV]*} [get_property $cell ref_name]]} {
        lappend pending [get_pins -of_objects $cell -filter "direction == output"]
      } elseif {[get_property $load is_register_clock]} {
        lappend values [get_property $load arrival_max_rise]
      }
    }
  }
  if {[llength $values] == 0} {
    puts "FAIL clock latency at $corner: no register behind $gate"
    exit 1
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "clk %s: %d register pins behind %s, latency %.1f to %.1f ps, mean %.1f ps" $corner \
    [llength $values] $gate $low $high $mean]
  foreach {figure value} [list registers [llength $values] min $low max $high mean $mean] {
    puts [format "FIGURE clock_clk_%s_branch_%s %s" [string tolower $corner] $figure \
      [expr {$figure eq "registers" ? $value : [format %.1f $value]}]]
  }

  # The gate's own clock and its enable, with the 5% derates of sign-off
  set gate_arrival [get_property [get_pins $gate/CLK] arrival_max_rise]
  puts [format "clk %s: %s clocked at %.1f ps, %.1f ps ahead of its registers' mean" $corner $gate \
    $gate_arrival [expr {$mean - $gate_arrival}]]
  puts [format "FIGURE clock_clk_%s_branch_gate_ps %.1f" [string tolower $corner] $gate_arrival]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set enable [report_text report_checks -to [get_pins $gate/ENA] -path_delay max -format full_clock_expanded -digits 1]
  puts $enable
  if {![regexp {(-?[0-9.]+)\s+slack} $enable -> enable_slack]} {
    puts "FAIL clock latency at $corner: no setup check at $gate/ENA"
    exit 1
  }
  puts [format "FIGURE clock_clk_%s_branch_enable_slack_ps %.1f" [string tolower $corner] $enable_slack]
  unset_timing_derate
}

if {$failed == 0} {
  puts "PASS clock latency at $corner: every clock pin measured, clk register skew within [format %.1f $skew_limit] ps at SS and FF"
} else {
  puts "FAIL clock latency at $corner: $failed clocks or pins not measured, or clk register skew over the limit"
  exit 1
}
