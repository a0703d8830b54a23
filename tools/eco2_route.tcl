# Router commands of the ECO 2 stage, sourced by flow/eco2_route.tcl and flow/eco2_load.tcl

# Routes the given nets on M2 to M5 and writes the violations left to drc_file. The range is a
# net setting, because laypnr's detailed_route routes anew every net with wire above a top
# layer. Timing and antenna cures stay off: this session has no libraries, and a cure would
# add cells.
proc eco2_route_nets {nets drc_file} {
  set_net_routing -layers M2-M5 [get_nets $nets]
  global_route -verbose
  detailed_route -no_timing -skip_antennas -output_drc $drc_file -verbose 1
}

# Wiring faults (opens, dead ends, loops) and router violations of the whole layout
proc eco2_layout_faults {drc_file} {
  set faults [check_wiring]
  detailed_route -check_only -output_drc $drc_file
  set violations [regexp -all {violation type} [read [open $drc_file]]]
  return [list $faults $violations]
}
