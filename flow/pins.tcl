# Pins by edge

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]
set die_right [expr {double([$die xMax]) / $micron}]
set die_top [expr {double([$die yMax]) / $micron}]
set centre [expr {double([$die xMax]) / $micron / 2.0}]

# Bus ports in order, most significant bit first
proc bus {name width} {
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Spreads the ports evenly from one point of an edge to another
proc spread_pins {ports layer x0 y0 x1 y1} {
  set count [llength $ports]
  set step [expr {$count > 1 ? 1.0 / ($count - 1) : 0.0}]
  set index 0
  foreach port $ports {
    set x [expr {$x0 + ($x1 - $x0) * $index * $step}]
    set y [expr {$y0 + ($y1 - $y0) * $index * $step}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# The bank row's height sets where the stream pins begin
set bank_height [expr {double([[[ord::get_db] findMaster fakeram7_2048x39] getHeight]) / $micron}]
set row_top [expr {$core_bottom + $bank_height}]

# Pins on the side edges run on M4, those on the north edge on M5
set side_layer M4
set top_layer M5

# West: input stream above the banks, test ports beside them
set stream_in [concat in_valid in_sym [bus in_tone 12] [bus in_data 96] in_ready]
spread_pins $stream_in $side_layer 0 [expr {$core_top - 2}] 0 [expr {$row_top + 2}]
set test [concat scan_en test_mode [bus scan_in 16] [bus scan_out 16]]
spread_pins $test $side_layer 0 [expr {$row_top - 4}] 0 [expr {$core_bottom + 4}]

# East: output stream above the banks
set stream_out [concat out_valid out_sym [bus out_tone 12] [bus out_data 96] out_ready]
spread_pins $stream_out $side_layer $die_right [expr {$core_top - 2}] $die_right [expr {$row_top + 2}]

# North: AHB inputs left of the centre, outputs right of it
set ahb_in [concat ahb_hsel ahb_hwrite ahb_hready [bus ahb_htrans 2] [bus ahb_hsize 3] [bus ahb_haddr 12] [bus ahb_hwdata 32]]
spread_pins $ahb_in $top_layer [expr {$centre - 8}] $die_top [expr {$centre - 60}] $die_top
set ahb_out [concat ahb_hreadyout ahb_hresp [bus ahb_hrdata 32]]
spread_pins $ahb_out $top_layer [expr {$centre + 8}] $die_top [expr {$centre + 40}] $die_top

# North centre: clocks and resets
spread_pins {rst_n clk hclk hresetn} $top_layer [expr {$centre - 3}] $die_top [expr {$centre + 3}] $die_top
