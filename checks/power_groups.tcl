# Full-load and idle power of the standard cells by group, clock tree split at the clock gates

foreach name {SAIF_SCOPE SAIF_LOAD SAIF_IDLE POWER_REPORT GROUPS_TABLE GROUPS_DETAIL GROUPS_RUN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL power groups: $name is not set"
    exit 1
  }
}
foreach window {load idle} {
  if {![file readable $::env(SAIF_[string toupper $window])]} {
    puts "FAIL power groups: no $window activity $::env(SAIF_[string toupper $window])"
    exit 1
  }
}

# Totals of the power check on the same activity
set figures {}
if {[catch {open $::env(POWER_REPORT)} channel]} {
  puts "FAIL power groups: no power check report $::env(POWER_REPORT)"
  exit 1
}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^FIGURE power_cells_(load|idle)_mw ([0-9.]+)$} $line -> window value]} {
    dict set figures $window $value
  }
}
close $channel
foreach window {load idle} {
  if {![dict exists $figures $window]} {
    puts "FAIL power groups: no power_cells_${window}_mw in $::env(POWER_REPORT)"
    exit 1
  }
}

source [file join [file dirname [info script]] load_layout.tcl]

# Unit names from the gate instances of rtl/rfi_canceller.sv
proc unit_name {gate} {
  if {[regexp {^g_bank_clock\[(\d+)\]\.u_gate\.} $gate -> line]} {
    return "bank $line"
  }
  if {[regexp {^g_lane_clock\[(\d+)\]\.u_gate_(\w+)\.} $gate -> lane part]} {
    return "lane $lane $part"
  }
  if {[regexp {^u_gate_(\w+)\.} $gate -> part]} {
    return $part
  }
  return $gate
}

# Write gates by kind, from rtl/rfi_regfile.sv
proc write_gate_kind {gate} {
  if {[regexp {\.g_write_gate\[\d+\]\.g_beat\[\d+\]\.u_sample_gate\.} $gate]} {
    return "sample gates"
  }
  if {[regexp {\.g_write_gate\[\d+\]\.u_coef_gate\.} $gate]} {
    return "coefficient gates"
  }
  return ""
}

# Tree cells are those whose every output carries a clock, as in the timer's own clock group
proc drives_clock_only {instance} {
  set outputs [get_pins -of_objects $instance -filter "direction == output"]
  if {[llength $outputs] == 0} {
    return 0
  }
  foreach pin $outputs {
    if {![sta::is_clock $pin]} {
      return 0
    }
  }
  return 1
}

# Walk each clock from its port. A cell behind a unit gate takes that gate's unit, and a cell
# behind a write gate, which hangs below a slice gate, takes the unit and the kind of write gate,
# so that each cell is counted once. Every other tree cell is ahead of the gates: a leaf if it
# clocks a register or SRAM itself, else trunk. The nearest gate above each cell is kept for the
# list of instances.
set instances [get_cells *]
foreach instance $instances {
  set name [get_full_name $instance]
  set master($name) [get_property $instance ref_name]
}
foreach register [all_registers -cells] {
  set is_register([get_full_name $register]) 1
}

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set queue {}
  foreach source [get_property $clock sources] {
    set net [get_nets -quiet [get_full_name $source]]
    if {[llength $net] != 1} {
      puts "FAIL power groups: no net at the source [get_full_name $source] of $clock_name"
      exit 1
    }
    lappend queue [list $net "$clock_name ungated" "" ""]
  }
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net unit driver above
    set queue [lrange $queue 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set instance [$load instance]
      set name [get_full_name $instance]
      if {[info exists tree($name)]} {
        continue
      }
      if {[string match ICG* $master($name)] && $above eq ""} {
        set tree($name) [unit_name $name]
        set gate($name) 1
        set nearest_gate($name) $name
      } elseif {[string match ICG* $master($name)]} {
        set kind [write_gate_kind $name]
        if {$kind eq ""} {
          puts "FAIL power groups: the clock gate $name behind $above is no write gate"
          exit 1
        }
        set tree($name) "$unit $kind"
        set gate($name) 1
        set write_gate($name) 1
        set nearest_gate($name) $name
      } elseif {[drives_clock_only $instance]} {
        set tree($name) $unit
        set nearest_gate($name) $above
      } else {
        set sink($name) $unit
        set nearest_gate($name) $above
        if {$driver ne ""} {
          set clocks_sink($driver) 1
        }
        continue
      }
      foreach output [get_pins -of_objects $instance -filter "direction == output"] {
        lappend queue [list [get_nets -of_objects $output] $tree($name) $name $nearest_gate($name)]
      }
    }
  }
  foreach name [array names tree] {
    if {$tree($name) eq "$clock_name ungated" && ![info exists clocks_sink($name)]} {
      set tree($name) "$clock_name trunk"
    }
  }
}

# Groups, in the timer's order: macro, clock tree, register, combinational
set unclassified {}
foreach instance $instances {
  set name [get_full_name $instance]
  if {[string match fakeram* $master($name)]} {
    set cell_group($name) sram
  } elseif {[info exists gate($name)]} {
    set cell_group($name) gated
  } elseif {[drives_clock_only $instance]} {
    if {![info exists tree($name)]} {
      lappend unclassified $name
      continue
    }
    set cell_group($name) [expr {[regexp { (trunk|ungated)$} $tree($name)] ? "ahead" : "gated"}]
  } elseif {[info exists is_register($name)]} {
    set cell_group($name) register
  } else {
    set cell_group($name) combinational
  }
}
if {[llength $unclassified] > 0} {
  puts "FAIL power groups: [llength $unclassified] clock cells on no clock's walk, such as [lindex $unclassified 0]"
  exit 1
}

# Per unit, the tree cells behind its gate and the registers and SRAMs it clocks
foreach name [array names tree] {
  dict lappend members $tree($name) $name
}
foreach name [array names sink] {
  if {[info exists is_register($name)] || $cell_group($name) eq "sram"} {
    dict lappend members $sink($name) $name
  }
}
set unclocked 0
foreach name [array names is_register] {
  if {![info exists sink($name)] && ![info exists tree($name)]} {
    incr unclocked
  }
}
set write_gates [array size write_gate]
set unit_gates [expr {[array size gate] - $write_gates}]
puts "classified [llength $instances] instances: [array size tree] tree cells, $unit_gates of them unit gates\
 and $write_gates write gates; [array size is_register] registers and SRAMs, $unclocked on no clock's walk"

# A value rounded to single precision
proc single {value} {
  binary scan [binary format r $value] r rounded
  return $rounded
}

set drivers [expr {[llength [get_ports *]]
                   + [llength [get_pins -hierarchical * -filter "direction == output"]]
                   + [llength [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram*" *] \
                                 -filter "direction == input"]]}]
set scene [sta::cmd_scene]
set failed 0

foreach window {load idle} {
  set activity $::env(SAIF_[string toupper $window])
  if {[catch {read_saif -scope $::env(SAIF_SCOPE) $activity} message]} {
    puts "FAIL power groups: the $window activity $activity is unreadable: $message"
    exit 1
  }
  set annotation [report_text report_activity_annotation]
  if {![regexp -line {^\s*saif\s+(\d+)\s*$} $annotation -> annotated] || $annotated < 0.95 * $drivers} {
    puts $annotation
    puts "FAIL power groups: the $window activity covers too few of $drivers drivers"
    exit 1
  }

  foreach key {internal switching leakage sram_internal sram_switching sram_leakage} {
    set single_sum($key) 0.0
  }
  set every_cell 0.0
  foreach instance $instances {
    set name [get_full_name $instance]
    lassign [sta::instance_power $instance $scene] internal switching leakage
    set power($window,$name) [list $internal $switching $leakage]
    if {![string match fakeram* $master($name)]} {
      set every_cell [expr {$every_cell + ($internal + $switching + $leakage) * 1e3}]
    }
    foreach key {internal switching leakage} {
      set single_sum($key) [single [expr {$single_sum($key) + [set $key]}]]
      if {$cell_group($name) eq "sram"} {
        set single_sum(sram_$key) [single [expr {$single_sum(sram_$key) + [set $key]}]]
      }
    }
  }

  # Dynamic power by group, leakage apart, in mW
  foreach key {ahead gated gates write_gates register combinational leakage sram sram_leakage cells} {
    set sum($window,$key) 0.0
  }
  foreach instance $instances {
    set name [get_full_name $instance]
    lassign $power($window,$name) internal switching leakage
    set dynamic [expr {($internal + $switching) * 1e3}]
    if {$cell_group($name) eq "sram"} {
      set sum($window,sram) [expr {$sum($window,sram) + $dynamic}]
      set sum($window,sram_leakage) [expr {$sum($window,sram_leakage) + $leakage * 1e3}]
      continue
    }
    set sum($window,$cell_group($name)) [expr {$sum($window,$cell_group($name)) + $dynamic}]
    if {[info exists write_gate($name)]} {
      set sum($window,write_gates) [expr {$sum($window,write_gates) + $dynamic}]
    } elseif {[info exists gate($name)]} {
      set sum($window,gates) [expr {$sum($window,gates) + $dynamic}]
    }
    set sum($window,leakage) [expr {$sum($window,leakage) + $leakage * 1e3}]
  }
  set sum($window,cells) [expr {$sum($window,ahead) + $sum($window,gated) + $sum($window,register)
                                + $sum($window,combinational) + $sum($window,leakage)}]

  # The groups against the check. The timer adds up its totals in single precision, which
  # loses 0.05 to 0.12% here, so the cells are added up once more that way to compare exactly.
  set design [sta::design_power $scene]
  set timer [expr {([lindex $design 3] - [lindex $design 19] - [lindex $design 23]) * 1e3}]
  set total [single [expr {[single [expr {$single_sum(internal) + $single_sum(switching)}]] + $single_sum(leakage)}]]
  set sram [single [expr {[single [expr {$single_sum(sram_internal) + $single_sum(sram_switching)}]] + $single_sum(sram_leakage)}]]
  set single_cells [expr {($total - $sram) * 1e3}]
  set check [dict get $figures $window]
  puts [format "%s: groups %.4f mW, every cell %.4f mW, in single precision %.4f mW, timer %.4f mW, check %s mW" \
          $window $sum($window,cells) $every_cell $single_cells $timer $check]
  if {abs($sum($window,cells) - $every_cell) > 1e-9 * $every_cell} {
    puts [format "FAIL power groups: the %s groups add up to %.6f mW, the cells to %.6f mW" $window $sum($window,cells) $every_cell]
    incr failed
  }
  if {abs($single_cells - $timer) > 1e-6 * $timer} {
    puts [format "FAIL power groups: the %s cells add up to %.6f mW in single precision, the timer's total is %.6f mW" \
            $window $single_cells $timer]
    incr failed
  }
  if {abs($timer - $check) > 0.0005 + 1e-9} {
    puts [format "FAIL power groups: the %s total is %.3f mW here and %s mW in %s" $window $timer $check $::env(POWER_REPORT)]
    incr failed
  }
  set sum($window,check) $timer
}
if {$failed > 0} {
  exit 1
}

# Tables in reStructuredText
proc rule {widths} {
  join [lmap width $widths {string repeat = $width}] " "
}
proc row {widths cells} {
  set text {}
  foreach width $widths cell $cells {
    lappend text [format "%-${width}s" $cell]
  }
  string trimright [join $text " "]
}

set count [dict create]
foreach name [array names cell_group] {
  dict incr count $cell_group($name)
}
set standard_cells [expr {[llength $instances] - [dict get $count sram]}]
dict set count leakage $standard_cells
set labels {
  ahead         "Clock tree ahead of the unit gates"
  gated         "Gated tree, clock gates included"
  register      "Registers"
  combinational "Combinational logic"
  leakage       "Leakage, all standard cells"
}
set widths {36 7 10 10 15}
set lines {}
lappend lines "Standard-cell power by group, $::env(GROUPS_RUN), TT. Dynamic power in every group but leakage." ""
lappend lines [rule $widths]
lappend lines [row $widths {Group Cells "Load (mW)" "Idle (mW)" "Idle, % of load"}]
lappend lines [rule $widths]
foreach {key label} $labels {
  lappend lines [row $widths [list $label [dict get $count $key] [format %.3f $sum(load,$key)] [format %.3f $sum(idle,$key)] \
                                [format %.2f [expr {100.0 * $sum(idle,$key) / $sum(load,cells)}]]]]
}
lappend lines [row $widths [list "Standard cells" $standard_cells \
                              [format %.3f $sum(load,cells)] [format %.3f $sum(idle,cells)] \
                              [format %.2f [expr {100.0 * $sum(idle,cells) / $sum(load,cells)}]]]]
lappend lines [row $widths [list "SRAMs, dynamic (Liberty)" [dict get $count sram] [format %.3f $sum(load,sram)] \
                              [format %.3f $sum(idle,sram)] ""]]
lappend lines [row $widths [list "SRAMs, leakage (Liberty)" [dict get $count sram] [format %.3f $sum(load,sram_leakage)] \
                              [format %.3f $sum(idle,sram_leakage)] ""]]
lappend lines [rule $widths]
set ratio [expr {100.0 * $sum(idle,check) / $sum(load,check)}]
if {$write_gates == 0} {
  lappend lines "" [format "The %d unit gates are counted in the gated tree: %.3f mW at full load, %.3f mW idle." \
                      $unit_gates $sum(load,gates) $sum(idle,gates)]
} else {
  lappend lines "" [format "The %d unit gates and %d write gates are counted in the gated tree. The unit gates take\
 %.3f mW at full load and %.3f mW idle, the write gates %.3f and %.3f mW." $unit_gates $write_gates \
                      $sum(load,gates) $sum(idle,gates) $sum(load,write_gates) $sum(idle,write_gates)]
}
lappend lines [format "The power check gives %.3f mW at full load and %.3f mW idle, %.1f%% against the limit of 15%%.\
 It adds up in single precision, the groups in double." $sum(load,check) $sum(idle,check) $ratio]

# Per unit: tree cells behind its gate (the gate included) and the registers it clocks. A slice's
# write gates of each kind take rows of their own, and the slice's row keeps the rest.
set units [lsort -dictionary [dict keys $members]]
set units [concat [lsearch -all -inline -regexp $units { (trunk|ungated)$}] \
             [lsearch -all -inline -not -regexp $units { (trunk|ungated)$}]]
set widths [list [tcl::mathfunc::max 15 {*}[lmap unit $units {string length $unit}]] 10 9 10 15 10 15]
lappend lines "" "Clock tree and registers by clock gate, $::env(GROUPS_RUN), dynamic power in mW." ""
lappend lines [rule $widths]
lappend lines [row $widths {Unit "Tree cells" Registers "Tree, load" "Registers, load" "Tree, idle" "Registers, idle"}]
lappend lines [rule $widths]
foreach unit $units {
  set tree_cells 0
  set registers 0
  foreach window {load idle} {
    set unit_power($window,tree) 0.0
    set unit_power($window,register) 0.0
  }
  foreach name [dict get $members $unit] {
    if {$cell_group($name) eq "sram"} {
      continue
    }
    set kind [expr {[info exists tree($name)] ? "tree" : "register"}]
    if {$kind eq "tree"} {
      incr tree_cells
    } else {
      incr registers
    }
    foreach window {load idle} {
      lassign $power($window,$name) internal switching
      set unit_power($window,$kind) [expr {$unit_power($window,$kind) + ($internal + $switching) * 1e3}]
    }
  }
  lappend lines [row $widths [list $unit $tree_cells $registers \
                                [format %.3f $unit_power(load,tree)] [format %.3f $unit_power(load,register)] \
                                [format %.3f $unit_power(idle,tree)] [format %.3f $unit_power(idle,register)]]]
  if {[regexp {^lane (\d+) slice} $unit -> lane]} {
    foreach window {load idle} {
      if {![info exists slice_power($lane,$window)]} {
        set slice_power($lane,$window) 0.0
      }
      set slice_power($lane,$window) [expr {$slice_power($lane,$window) + $unit_power($window,tree)
                                            + $unit_power($window,register)}]
    }
  }
}
lappend lines [rule $widths]
if {$write_gates > 0} {
  lappend lines "" "A slice's own row holds its slice gate, the tree from there down to the write gates and the\
 registers that the slice gate clocks directly. The rows of its sample and coefficient gates hold\
 those gates, the tree below them and the storage flops that they clock."
}

set channel [open $::env(GROUPS_TABLE) w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

# One line an instance, for comparing layouts
set channel [open $::env(GROUPS_DETAIL) w]
puts $channel "# instance cell group unit gate load_internal load_switching load_leakage idle_internal idle_switching idle_leakage (W)"
foreach instance $instances {
  set name [get_full_name $instance]
  set unit "-"
  if {[info exists tree($name)]} {
    set unit $tree($name)
  } elseif {[info exists sink($name)]} {
    set unit $sink($name)
  }
  set above "-"
  if {[info exists nearest_gate($name)] && $nearest_gate($name) ne ""} {
    set above $nearest_gate($name)
  }
  puts $channel [concat [list $name $master($name) $cell_group($name) [string map {" " _} $unit] $above] \
                   $power(load,$name) $power(idle,$name)]
}
close $channel

foreach window {load idle} {
  foreach key {ahead gated register combinational leakage cells} {
    puts [format "FIGURE power_%s_%s_mw %.3f" $key $window $sum($window,$key)]
  }
  foreach key [lsort -dictionary [array names slice_power *,$window]] {
    puts [format "FIGURE power_slice%s_clock_%s_mw %.3f" [lindex [split $key ,] 0] $window $slice_power($key)]
  }
}
puts [format "PASS power groups: the groups add up to the check's totals, idle %.1f%% of full load" $ratio]
