# Clock arrival at every register's clock pin and at each tree cell above it, on the routed
# netlist with its parasitics

if {![info exists ::env(CLOCK_ARRIVALS)] || $::env(CLOCK_ARRIVALS) eq ""} {
  puts "FAIL: CLOCK_ARRIVALS is not set"
  exit 1
}

source [file join [file dirname [info script]] load_layout.tcl]

# Late and early arrival of the rising edge, in ps, one line a pin
set out [open $::env(CLOCK_ARRIVALS) w]
puts $out "# corner $corner netlist $::env(NETLIST)"
proc arrival_line {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    return ""
  }
  return [format "%s %.2f %.2f" [get_full_name $pin] $late $early]
}

# Up the tree from a pin to the clock port, through the output pin that drives each net
proc walk_up {pin} {
  global out written
  set net [get_nets -quiet -of_objects $pin]
  while {[llength $net] == 1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [info exists written([get_full_name $driver])]} {
      return
    }
    set written([get_full_name $driver]) 1
    set line [arrival_line $driver]
    if {$line ne ""} {
      puts $out "tree $line"
    }
    set cell [get_cells -of_objects $driver]
    # A clock gate passes its CLK pin, a buffer or inverter its only input
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    set input {}
    foreach candidate $inputs {
      if {[get_property $candidate lib_pin_name] eq "CLK"} {
        set input $candidate
      }
    }
    if {$input eq "" && [llength $inputs] == 1} {
      set input $inputs
    }
    if {$input eq ""} {
      return
    }
    set net [get_nets -quiet -of_objects $input]
  }
}

set count 0
foreach pin [all_registers -clock_pins] {
  set line [arrival_line $pin]
  if {$line eq ""} {
    continue
  }
  puts $out "register $line"
  walk_up $pin
  incr count
}
puts $out "# end $count"
close $out
if {$count == 0} {
  puts "FAIL: no clock arrival at any register"
  exit 1
}
puts "clock arrivals: $count register clock pins at $corner"
