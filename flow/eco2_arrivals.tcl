# Mean clock arrival of the registers on each hclk leaf, at SS, on the routed netlist

source [file join [file dirname [info script]] .. checks load_layout.tcl]

set out [open $::env(LEAF_ARRIVALS) w]
foreach net [get_nets -quiet clknet_leaf_*_hclk] {
  set total 0.0
  set count 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count > 0} {
    puts $out [format "leaf %s %.2f" [get_full_name $net] [expr {$total / $count}]]
  }
}
close $out
