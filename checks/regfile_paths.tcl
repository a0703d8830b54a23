# Register file read paths for the record: the worst in full and the ten worst ends

source [file join [file dirname [info script]] load_layout.tcl]

# Address registers of the slices and the lanes' operand registers, as in regfile.tcl
set sources {}
set ends {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[string match {u_lane\[*\].u_slice.*rd_addr*} $name]} {
    lappend sources $cell
  } elseif {[string match {u_lane\[*\].u_datapath.*} $name]} {
    lappend ends $cell
  }
}
if {[llength $sources] == 0 || [llength $ends] == 0} {
  puts "FAIL register file: [llength $sources] address registers, [llength $ends] lane registers"
  exit 1
}
puts "read paths: [llength $sources] address registers to [llength $ends] lane registers at $corner"

# Ten worst ends, one path each
set paths [find_timing_paths -from $sources -to $ends -path_delay max -group_path_count 10 \
  -endpoint_path_count 1]
if {[llength $paths] == 0} {
  puts "FAIL register file: no timed path from the address registers to the lanes"
  exit 1
}
foreach path $paths {
  puts [format "END %.1f %s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# The worst path with its clock paths
puts "PATH BEGIN"
report_checks -from $sources -to $ends -path_delay max -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1
puts "PATH END"
