# Register file: area of the slices and worst read slack, from the address registers to the
# lanes' operand registers, at the slow corner on the layout in LAYOUT_DB with LAYOUT_SDC

set libraries $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $libraries/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
read_liberty $libraries/fakeram7_2048x39.lib
read_liberty $libraries/fakeram_256x128.lib
read_db $::env(LAYOUT_DB)
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Slice area
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set area 0.0
set cells 0
foreach inst [$block getInsts] {
  if {[regexp {^u_lane\\?\[[0-9]+\\?\][.]u_slice[.]} [$inst getName]]} {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $micron / $micron}]
    incr cells
  }
}
puts [format "regfile_area_um2 %.1f (%d cells in the slices)" $area $cells]

# Read paths: address registers of the slices to the registers of the lane datapaths,
# which the read multiplexers reach only at their operand registers
set addresses {}
set operands {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[string match *u_slice*rd_addr* $name]} {
    lappend addresses $cell
  } elseif {[string match *u_datapath* $name]} {
    lappend operands $cell
  }
}
if {![llength $addresses] || ![llength $operands]} {
  error "found [llength $addresses] address and [llength $operands] operand registers"
}
set paths [find_timing_paths -from $addresses -to $operands -path_delay max -group_path_count 1]
if {![llength $paths]} {
  error "no timed path from the address registers to the operand registers"
}
set worst [lindex $paths 0]
puts [format "regfile_read_slack_ps %.1f (%s to %s)" [get_property $worst slack] \
  [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
report_checks -from $addresses -to $operands -path_delay max -fields {fanout cap slew} -digits 1
report_checks -from $addresses -to $operands -path_delay max -format end -group_path_count 8
