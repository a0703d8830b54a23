# Insertion delay and skew of each clock at register and SRAM clock pins, at one corner

source [file join [file dirname [info script]] load_layout.tcl]

# Tree delays alone, without the derates for on-chip variation
unset_timing_derate

# Register skew of clk at SS and FF, release 1.2's limit
set skew_limit 20.0
if {[info exists ::env(CLOCK_SKEW_LIMIT)] && $::env(CLOCK_SKEW_LIMIT) ne ""} {
  set skew_limit $::env(CLOCK_SKEW_LIMIT)
}

# Register clock pins listed at each end of clk's spread
set listed 10
if {[info exists ::env(CLOCK_PIN_LIST)] && $::env(CLOCK_PIN_LIST) ne ""} {
  set listed $::env(CLOCK_PIN_LIST)
}

# Clock gates above a pin, outermost first, through the buffers and inverters of the tree
proc gates_above {pin} {
  set gates {}
  set top ""
  while {$top eq ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      set top "an unconnected pin"
      break
    }
    set port [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $port] == 1} {
      set top [get_full_name $port]
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      set top "an undriven net [get_full_name $net]"
      break
    }
    set cell [$driver instance]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      set gates [linsert $gates 0 [get_full_name $cell]]
      set pin [get_pins [get_full_name $cell]/CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set pin [get_pins -of_objects $cell -filter "direction == input"]
    } else {
      set top "[get_full_name $driver] ($master)"
    }
  }
  set count [llength $gates]
  set text [format "%d gate%s below %s" $count [expr {$count == 1 ? "" : "s"}] $top]
  if {$count > 0} {
    append text ": [join $gates]"
  }
  return $text
}

set causes {}
set unmeasured {}
set clocked {}
foreach clock {clk hclk} {
  set latency(register) {}
  set latency(sram) {}
  set register_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    dict set clocked $name $clock
    set master [get_property [$pin instance] ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    set kind [expr {[string match fakeram* $master] ? "sram" : "register"}]
    set arrival [report_text report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r \[0-9.-\]+:(\[0-9.-\]+)" $arrival -> late]} {
      lappend unmeasured [list $name "no rising arrival of $clock"]
      continue
    }
    lappend latency($kind) $late
    if {$kind eq "register"} {
      lappend register_pins [list $late $pin $master]
    }
  }

  set all [concat $latency(register) $latency(sram)]
  if {[llength $latency(register)] == 0} {
    puts "$clock: no register clock pins"
    lappend causes "no $clock register clock pins"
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
  if {$clock ne "clk"} {
    continue
  }
  if {$corner in {SS FF} && $register_skew > $skew_limit} {
    lappend causes [format "clk register skew %.1f ps over the limit of %.1f ps" $register_skew $skew_limit]
  }

  # Earliest and latest register clock pins
  set ordered [lsort -real -index 0 $register_pins]
  set count [expr {min($listed, [llength $ordered])}]
  if {$count > 0} {
    set ends [list EARLY [lrange $ordered 0 $count-1] LATE [lreverse [lrange $ordered end-[expr {$count - 1}] end]]]
    foreach {label pins} $ends {
      foreach entry $pins {
        lassign $entry late pin master
        puts [format "%s clk %s %.1f ps %s %s %s" $label $corner $late [get_full_name $pin] $master [gates_above $pin]]
      }
    }
  }
}

# Register clock pins that no clock reaches. The spare flops have their clocks tied low, so
# pins held at a constant are counted apart.
set constant {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[dict exists $clocked $name] || [string match ICG* [get_property [$pin instance] ref_name]]} {
    continue
  }
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    lappend constant $name
  } else {
    lappend unmeasured [list $name "no clock"]
  }
}
if {[llength $constant] > 0} {
  puts "[llength $constant] register clock pins held constant, such as [lindex $constant 0]"
}
foreach entry [lrange $unmeasured 0 9] {
  lassign $entry name reason
  puts "not measured: $name, $reason"
}
if {[llength $unmeasured] > 0} {
  lappend causes [format "%d clock pin%s not measured (first: %s)" [llength $unmeasured] \
    [expr {[llength $unmeasured] == 1 ? "" : "s"}] [lindex $unmeasured 0 0]]
}

# Verdict, with every cause found so far
proc finish {} {
  global causes corner skew_limit
  if {[llength $causes] == 0} {
    puts "PASS clock latency at $corner: every clock pin measured, clk register skew within [format %.1f $skew_limit] ps at SS and FF"
    exit 0
  }
  puts "FAIL clock latency at $corner: [join $causes {, }]"
  exit 1
}

# Registers behind a clock gate given by CLOCK_BRANCH, through the buffers of its tree
if {[info exists ::env(CLOCK_BRANCH)] && $::env(CLOCK_BRANCH) ne ""} {
  set gate $::env(CLOCK_BRANCH)
  set output [get_pins -quiet $gate/GCLK]
  if {[llength $output] != 1} {
    lappend causes "no clock gate $gate"
    finish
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
    lappend causes "no register behind $gate"
    finish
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
    lappend causes "no setup check at $gate/ENA"
    finish
  }
  puts [format "FIGURE clock_clk_%s_branch_enable_slack_ps %.1f" [string tolower $corner] $enable_slack]
  unset_timing_derate
}

finish
