# Port buffers after timing-driven global placement

# The placer's own resizing rebuilt logic onto in_valid and in_sym after the port buffers
# went in, and left in_valid without one (sign-off electrical, port_buffers). Each input
# port gets its buffer back with every load behind it, and from here on every signal port's
# net and buffer are don't-touch. The scan ports' buffers are released only while the
# reorder joins the chains to them.
set block [ord::get_db_block]
set number 0
foreach inst [$block getInsts] {
  if {[regexp {^(input|output)(\d+)$} [$inst getName] -> kind index] && $index >= $number} {
    set number [expr {$index + 1}]
  }
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk hclk}} {
    continue
  }
  set buffer NULL
  set others {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$bterm getIoType] eq "INPUT" && $buffer eq "NULL" && [regexp {^input\d+$} [$inst getName]]} {
      set buffer $inst
    } elseif {[$iterm isInputSignal]} {
      lappend others $iterm
    }
  }

  if {[$bterm getIoType] eq "INPUT" && [llength $others] > 0} {
    if {$buffer eq "NULL"} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] input$number]
      set output [odb::dbNet_create $block net_input$number]
      incr number
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      set pin [[lindex [$bterm getBPins] 0] getBBox]
      $buffer setLocation [expr {max([$pin xMin], [[$block getCoreArea] xMin])}] \
        [expr {min(max([$pin yMin], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - [[$buffer getMaster] getHeight])}]
      $buffer setPlacementStatus PLACED
    }
    set output [[$buffer findITerm Y] getNet]
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $output
    }
    utl::report "Port buffers: [$bterm getName] takes [llength $others] loads behind [$buffer getName]"
  }

  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

# Spare cells come in after the port buffers, at their grid points (flow/spares.tcl)
source $::env(SPARE_CELLS_TCL)
