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
  read_spef $::env(SPEF)
  set annotation [report_text report_parasitic_annotation]
  if {![regexp {unannotated\s+(\d+)} $annotation -> missing] || $missing > 0} {
    puts $annotation
    puts "FAIL: the parasitics do not cover every net of $::env(NETLIST)"
    exit 1
  }
}
