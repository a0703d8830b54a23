# rfi_canceller timing constraints, in ps and fF, shared by every mode
#
# sdc_mode selects func or scan_shift. Unset, the file serves the layout flow: functional
# clocks with scan_en and test_mode left free, so that shift paths get hold repair too.

if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# Clocks
if {$sdc_mode eq "scan_shift"} {
  set clk_period 10000
  set hclk_period 10000
} else {
  set clk_period 709
  set hclk_period 2500
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 21 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]
# Clock pins: the 60 ps limit that sign-off applies at the typical corner, held at every
# corner, so that the tree builder sizes the leaves for it
set_max_transition 60 -clock_path [get_clocks {clk hclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical-only, so the macros get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128}]

# Test controls
if {$sdc_mode eq "func"} {
  # Functional mode holds scan and test mode off
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  # The chain inputs are held low with them, as the tester leaves them
  set_case_analysis 0 [get_ports {scan_in[*]}]
} elseif {$sdc_mode eq "scan_shift"} {
  # Shift mode holds every flop in its chain and the clock gates open
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

source /opt/signoff/sdc.tcl

# Core clock: input stream, west edge
set stream_in [get_ports {in_valid in_data[*] in_tone[*] in_sym}]
set core [at_mean_arrival clk]
if {$sdc_mode eq "scan_shift"} {
  set in_budget 2000
  set out_budget 2000
} else {
  set in_budget 280
  set out_budget 320
}
set_input_delay {*}$core -max $in_budget $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max $in_budget [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# Core clock: output stream, east edge
set stream_out [get_ports {out_valid out_data[*] out_tone[*] out_sym}]
set_output_delay {*}$core -max $out_budget $stream_out
set_output_delay {*}$core -min 0 $stream_out
set_input_delay {*}$core -max $out_budget [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]

# Fabric clock: AHB-Lite, north edge
set fabric [at_mean_arrival hclk]
if {$sdc_mode eq "scan_shift"} {
  set ahb_budget 2000
} else {
  set ahb_budget 1250
}
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max $ahb_budget $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max $ahb_budget $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# Scan ports: chains 0 to 14 shift on clk, chain 15 on hclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
if {$sdc_mode eq "func"} {
  # In functional mode the chain outputs carry nothing, so they are only bounded to one core period
  set_max_delay 709 -ignore_clock_latency -to [get_ports {scan_out[*]}]
  # Their hold is of no concern in functional mode
  set_false_path -hold -to [get_ports {scan_out[*]}]
} else {
  # The flow times the chain ports at the functional clocks with a fifth of the core
  # period, enough for hold to be repaired without building a long path
  if {$sdc_mode eq "scan_shift"} {
    set scan_budget 2000
  } else {
    set scan_budget 140
  }
  set_input_delay {*}$core -max $scan_budget $core_scan_in
  set_input_delay {*}$core -min 0 $core_scan_in
  set_output_delay {*}$core -max $scan_budget $core_scan_out
  set_output_delay {*}$core -min 0 $core_scan_out
  set_input_delay {*}$fabric -max $scan_budget [get_ports {scan_in[15]}]
  set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
  set_output_delay {*}$fabric -max $scan_budget [get_ports {scan_out[15]}]
  set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]
}

# Crossings between clk and hclk
# Each crossing is a synchronizer, or data held stable under a four-phase handshake. The
# bound keeps the crossing's wire within one core period whatever the tree latencies, and
# hold is not checked because the receiving side samples only after the data has settled.
set crossing_bound 709

# Core reset: taken into the three-stage reset synchronizer on both edges
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
# Hold has no meaning for the asynchronous reset
set_false_path -hold -from [get_ports rst_n]

# Registers of one clock whose full names match a pattern; names differ between the
# hierarchical view of synthesis and the flat netlist, so patterns match either form.
proc registers_named {clock pattern} {
  set found {}
  foreach cell [all_registers -clock $clock -cells] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}
# First stages of the synchronizers (rfi_sync) on each side
set core_sync [registers_named clk *u_sync*sync_stage1*]
set fabric_sync [registers_named hclk *u_sync*sync_stage1*]

# Fabric to core: request synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to $core_sync
# Hold is not checked into a synchronizer
set_false_path -hold -from [get_clocks hclk] -to $core_sync

# Core to fabric: acknowledge and status synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $fabric_sync
# Hold is not checked into a synchronizer
set_false_path -hold -from [get_clocks clk] -to $fabric_sync

# Fabric to core: the held configuration copy, stable while the request is up
set held_config [registers_named hclk *u_config*held*]
set_max_delay $crossing_bound -ignore_clock_latency -from $held_config -to [get_clocks clk]
# The held copy changes only while the core ignores it
set_false_path -hold -from $held_config -to [get_clocks clk]

# Core to fabric: ECC count snapshots, stable while the acknowledge is up
set snapshot [registers_named clk *u_config*snapshot*]
set_max_delay $crossing_bound -ignore_clock_latency -from $snapshot -to [get_clocks hclk]
# The snapshot changes only while the fabric ignores it
set_false_path -hold -from $snapshot -to [get_clocks hclk]
