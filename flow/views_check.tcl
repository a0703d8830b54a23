# A corner's timing model read against its mode's port budgets, beside the routed timing

set dir $::env(VIEWS_DIR)
set design $::env(VIEWS_DESIGN)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set model $dir/${design}_$corner.lib

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $dir/$design.lef
read_liberty $model

# A top that holds the block alone, with every signal pin brought out
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$design.lef has no macro $design"
}
set directions {}
set bits {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> name bit]} {
    dict lappend bits $name $bit
  }
  dict set directions $name [string tolower [$mterm getIoType]]
}
set top $dir/${design}_top.v
set netlist [open $top w]
puts $netlist "module ${design}_top ([join [dict keys $directions] {, }]);"
dict for {name direction} $directions {
  if {[dict exists $bits $name]} {
    set range [lsort -integer [dict get $bits $name]]
    puts $netlist "  $direction \[[lindex $range end]:[lindex $range 0]\] $name;"
  } else {
    puts $netlist "  $direction $name;"
  }
}
set connections [lmap name [dict keys $directions] { string cat . $name ( $name ) }]
puts $netlist "  $design u_block ([join $connections {, }]);"
puts $netlist "endmodule"
close $netlist
read_verilog $top
link_design ${design}_top

# Routed figures of the same corner
set clocks {}
set routed {}
set figures [open $dir/${design}_${corner}_routed.txt]
foreach line [split [read $figures] "\n"] {
  switch -- [lindex $line 0] {
    clock {
      dict set clocks [lindex $line 1] [lrange $line 2 end]
    }
    port {
      lassign [lrange $line 1 end] port direction clock check slack credit driven
      dict set routed $port $check [list $direction $clock $slack $credit $driven]
    }
  }
}
close $figures
if {![dict size $clocks] || ![dict size $routed]} {
  error "no routed figures in ${design}_${corner}_routed.txt"
}

# Constraints: the clocks, loads, derates and port budgets of the written SDC. Each budget
# counts from a copy of its clock that is ideal at the block's pins, whose source latency
# stands for the reference register's. The model's setup and hold arcs hold the block's
# derates already, and its delay arcs take the design-wide derate here, as in a parent.
# Exceptions and the derates of named cells have nothing to match in the top.
set written [open $dir/${design}_${mode}_$corner.sdc]
set text [string map [list "\\\n" " "] [read $written]]
close $written
set budgets {}
set derates {early 1.0 late 1.0}
foreach line [split $text "\n"] {
  regexp {^\s*(\S*)} $line -> command
  switch -- $command {
    create_clock {
      lappend budgets $line
      regsub {\s*\[get_ports \{[^\}]*\}\]\s*$} $line {} virtual
      regsub -- {-name (\S+)} $virtual {-name \1_ports} virtual
      lappend budgets $virtual
    }
    set_clock_uncertainty {
      regsub {(\S+)\s*$} $line {\1_ports} virtual
      lappend budgets $line $virtual
    }
    set_propagated_clock -
    set_load {
      lappend budgets $line
    }
    set_timing_derate {
      if {![regexp {\[get_} $line]} {
        lappend budgets $line
        regexp -- {-(early|late) ([0-9.]+)} $line -> side factor
        dict set derates $side $factor
      }
    }
    set_input_delay -
    set_output_delay {
      regsub -- {-reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
      regsub -- {-clock \[get_clocks \{(\S+)\}\]} $line {-clock [get_clocks {\1_ports}]} line
      lappend budgets $line
    }
  }
}
set budget_file $dir/${design}_${corner}_budgets.sdc
set file [open $budget_file w]
puts $file [join $budgets "\n"]
close $file
read_sdc $budget_file

# Worst slack at a port of the top
proc port_slack {name direction side} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from [get_ports $name] -path_delay $side -group_path_count 1]
  } else {
    set ends [find_timing_paths -to [get_ports $name] -path_delay $side -group_path_count 1]
  }
  if {![llength $ends]} {
    error "the model gives no [expr {$side eq "max" ? "setup" : "hold"}] path at $name"
  }
  set worst inf
  foreach end $ends {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return $worst
}

proc model_slacks {} {
  set slacks {}
  dict for {port checks} $::routed {
    dict for {check figures} $checks {
      set side [expr {$check eq "setup" ? "max" : "min"}]
      dict set slacks $port $check [port_slack $port [lindex $figures 0] $side]
    }
  }
  return $slacks
}

# Port delays from the reference register, early and late, as in the routed timing
dict for {clock figures} $clocks {
  lassign $figures reference early late
  set_clock_latency -source -early $early [get_clocks ${clock}_ports]
  set_clock_latency -source -late $late [get_clocks ${clock}_ports]
}
set at_reference [model_slacks]

# Port delays from the mean register latency, the budgets' own reference
dict for {clock figures} $clocks {
  set_clock_latency -source [lindex $figures 3] [get_clocks ${clock}_ports]
}
set at_mean [model_slacks]

# Clock tree latency that the model gives at a clock pin, rising, at no input slew
proc model_latency {pin kind} {
  set start [string first "pin(\"$pin\")" $::liberty]
  set end [string first "\n    pin(" $::liberty [expr {$start + 1}]]
  if {$end < 0} {
    set end end
  }
  set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.e]+)}]
  if {$start < 0 || ![regexp $pattern [string range $::liberty $start $end] -> value]} {
    error "the model gives no $kind clock tree path at $pin"
  }
  return $value
}
set file [open $model]
set liberty [read $file]
close $file

# Table
# The model must give the routed slack less the reconvergence credit, and the routed
# latency, to within 1 ps; what is left is the rounding of the model's tables.
set tolerance 1.0
set report [open $dir/${design}_${corner}_ports.txt w]
set lines {}
lappend lines "# $design at $corner, mode $mode: the timing model against the port budgets, beside the routed timing (ps)"
lappend lines "# routed: with the SDC's drivers; undriven: without them, as the model is written; credit: the"
lappend lines "# clock reconvergence credit of the undriven path; model: the budgets from the reference"
lappend lines "# register's latency; difference: model less (undriven less credit); mean: the budgets from the"
lappend lines "# mean register latency"
lappend lines [format "%-16s %-6s %-5s %8s %9s %7s %8s %10s %8s" port clock check routed undriven credit model difference mean]
set misses {}
dict for {port checks} $routed {
  dict for {check figures} $checks {
    lassign $figures direction clock slack credit driven
    set model_slack [dict get $at_reference $port $check]
    set difference [expr {$model_slack - ($slack - $credit)}]
    lappend lines [format "%-16s %-6s %-5s %8.1f %9.1f %7.1f %8.1f %10.1f %8.1f" $port $clock $check \
      {*}[lmap value [list $driven $slack $credit $model_slack $difference [dict get $at_mean $port $check]] {
        expr {round($value * 10) / 10.0}
      }]]
    if {abs($difference) > $tolerance} {
      lappend misses "$check at $port"
    }
  }
}
lappend lines ""
lappend lines "# clock latency: the model's clock tree paths, and with the derates of the top, against the"
lappend lines "# earliest and latest flop (ps)"
lappend lines [format "%-6s %10s %10s %12s %12s %12s %12s %8s" clock model_min model_max model_early model_late \
  routed_early routed_late mean]
dict for {clock figures} $clocks {
  lassign $figures reference early late mean earliest latest
  set shortest [model_latency $clock min]
  set longest [model_latency $clock max]
  set model_early [expr {$shortest * [dict get $derates early]}]
  set model_late [expr {$longest * [dict get $derates late]}]
  lappend lines [format "%-6s %10.1f %10.1f %12.1f %12.1f %12.1f %12.1f %8.1f" $clock $shortest $longest \
    $model_early $model_late $earliest $latest $mean]
  if {abs($model_early - $earliest) > $tolerance || abs($model_late - $latest) > $tolerance} {
    lappend misses "latency of $clock"
  }
}
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
if {[llength $misses]} {
  error "the $corner model is more than $tolerance ps off the routed timing: [join $misses {, }]"
}
