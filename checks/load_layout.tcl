# Final netlist, one corner's libraries, the functional constraints and extracted parasitics

foreach name {PLATFORM_DIR CORNER NETLIST SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)

# A report's text, for the checks that read it
proc report_text {args} {
  sta::redirect_string_begin
  uplevel 1 $args
  return [sta::redirect_string_end]
}

set libraries $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $libraries/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    if {[llength $found] == 0} {
      puts "FAIL: no $group $vt library at $corner"
      exit 1
    }
    read_liberty [lindex [lsort $found] 0]
  }
}
# The SRAMs have a typical view only, used at every corner
read_liberty $libraries/fakeram7_2048x39.lib
read_liberty $libraries/fakeram_256x128.lib

read_verilog $::env(NETLIST)
link_design rfi_canceller

# The tree is built, so port budgets count from the mean clock arrival
set clock_tree_built 1
set sdc_mode func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {[catch {read_spef $::env(SPEF)} message]} {
    puts "FAIL: the parasitics in $::env(SPEF) are unreadable: $message"
    exit 1
  }
  set annotation [report_text report_parasitic_annotation -report_unannotated]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts $annotation
    puts "FAIL: no parasitic annotation report for $::env(SPEF)"
    exit 1
  }

  # Drivers without loads have no wire to extract, such as the tie cells that held the
  # scan outputs low before the chains were stitched. Every other unannotated driver fails.
  set unloaded {}
  set unread {}
  set section ""
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated} $name -> part]} {
      set section [expr {$part eq "" ? "missing" : "partial"}]
      continue
    }
    if {$name eq "" || $section ne "missing"} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {[llength $driver] == 1} {
      set net [get_nets -quiet -of_objects $driver]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
      set net [get_nets -quiet $name]
    } else {
      lappend unread $name
      continue
    }
    set loads 0
    if {[llength $net] == 1} {
      set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                       + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
    if {$loads == 0} {
      lappend unloaded $name
    } else {
      lappend unread $name
      if {[llength $unread] == 20} {
        break
      }
    }
  }
  if {[llength $unread] > 0 || $partial > 0} {
    puts "unannotated drivers with loads: $unread"
    puts "FAIL: the parasitics do not cover every net of $::env(NETLIST) ($missing drivers unannotated, $partial partially)"
    exit 1
  }
  if {$missing != [llength $unloaded]} {
    puts $annotation
    puts "FAIL: $missing unannotated drivers reported, [llength $unloaded] listed"
    exit 1
  }
  if {$missing > 0} {
    puts "parasitics: $missing drivers without loads have none, such as [lindex $unloaded 0]"
  }
}
