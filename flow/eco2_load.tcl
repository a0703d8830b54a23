# ECO 2: the spliced DEF becomes the database of the finishing steps
# The router's check runs on the whole layout. The flow's constraints are release 1.3's as
# the tree stage resolved them, with the held copy's crossing extended to the spare flop
# that holds the count-clear bit, as the patched constraints extend it.

foreach name {PLATFORM_DIR ECO_ROUTER_TCL ECO_ROUTED_DEF ECO_RELEASE_SDC ECO_FILE ECO_DB ECO_DB_SDC ECO_DRC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_2048x39.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(ECO_ROUTED_DEF)

source $::env(ECO_ROUTER_TCL)
lassign [eco2_layout_faults $::env(ECO_DRC)] faults violations
puts "ECO 2 layout: $faults wiring faults, $violations router violations"
if {$faults != 0 || $violations != 0} {
  puts "FAIL: the spliced layout has faults or violations ($::env(ECO_DRC))"
  exit 1
}

write_db $::env(ECO_DB)

set held {}
foreach line [split [read [open $::env(ECO_FILE)]] "\n"] {
  if {[lindex $line 0] eq "take" && [string match "u_config.held_*" [lindex $line 3]]} {
    lappend held [lindex $line 1]
  }
}
if {[llength $held] != 1} {
  puts "FAIL: the ECO file names [llength $held] held-copy flops"
  exit 1
}
set sdc [open $::env(ECO_DB_SDC) w]
puts -nonewline $sdc [read [open $::env(ECO_RELEASE_SDC)]]
puts $sdc "# ECO 2: the held count-clear bit joins the held copy's crossing"
puts $sdc "set_max_delay -ignore_clock_latency 709 -from \[get_cells {$held}\] -to \[get_clocks {clk}\]"
puts $sdc "set_false_path -hold -from \[get_cells {$held}\] -to \[get_clocks {clk}\]"
close $sdc
