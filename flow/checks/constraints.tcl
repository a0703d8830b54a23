# Unconstrained endpoints of a placed layout in LAYOUT_DB under the sign-off SDC in LAYOUT_SDC
#
# The caller fails the run on any warning of read_sdc about an object that is not found or an
# exception that does nothing, which this session prints.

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

# Endpoints without a check
# The timer lists an end that only a set_max_delay bounds (the reset synchronizer's first
# stage, from rst_n), so an end with a timed path is taken as constrained.
set listing [file tempfile listing_file]
close $listing
check_setup -unconstrained_endpoints -verbose > $listing_file
set listing [open $listing_file]
set unconstrained {}
foreach line [split [read $listing] "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    set pins [get_ports -quiet $name]
  }
  if {[llength $pins] && [llength [find_timing_paths -to $pins -path_delay max]]} {
    continue
  }
  lappend unconstrained $name
}
close $listing
file delete $listing_file

foreach name $unconstrained {
  puts "unconstrained $name"
}
puts "unconstrained_endpoints [llength $unconstrained] ($::env(LAYOUT_SDC))"
if {[llength $unconstrained]} {
  error "[llength $unconstrained] unconstrained endpoints"
}
