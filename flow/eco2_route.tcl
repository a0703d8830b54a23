# ECO 2 scratch route: only the changed nets are routed
# Every other net is held as special wiring, so the router can neither move nor reroute it.
# The nets that gain pins keep their wire, which the router may re-lay only where a branch
# needs the room, and gain branches on M2 to M5.

foreach name {PLATFORM_DIR ECO_ROUTER_TCL ECO_CUT_DEF ECO_NETS ECO_SCRATCH_DEF ECO_DRC} {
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
read_def $::env(ECO_CUT_DEF)

set block [ord::get_db_block]
set changed {}
set lines [split [string trim [read [open $::env(ECO_NETS)]]] "\n"]
foreach line $lines {
  if {[lindex $line 0] eq "wired"} {
    set wired([lindex $line 1]) 1
  }
}
foreach line $lines {
  if {[lindex $line 0] eq "wired"} {
    continue
  }
  set name [lindex $line 0]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "FAIL: changed net $name is not in the design"
    exit 1
  }
  # Nets that gain pins
  if {[llength $line] > 1} {
    lappend changed $name
    set is_changed($name) 1
  }
}
set changed [lsort -unique $changed]
puts "nets to route: [llength $changed]"
set list [open $::env(ECO_SCRATCH_DEF).nets w]
puts $list [join $changed "\n"]
close $list

# A net's wire shapes as special wires of the same net
set shape [odb::dbShape]
proc hold_wiring {net} {
  global shape
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set point [$shape getViaXY]
      odb::dbSBox_create $swire $via [lindex $point 0] [lindex $point 1] NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  return 1
}

# Held nets, those that only lost pins among them: special, with their wiring as special
# wires. The nets that gain pins keep their wiring as it is and are routed.
set held 0
foreach net [$block getNets] {
  if {[info exists is_changed([$net getName])] || [$net isSpecial]} {
    continue
  }
  if {[hold_wiring $net]} {
    $net setSpecial
    incr held
  }
}
puts "held as special wiring: $held nets"

# New wire on M2 to M5, so that V5 and above stay as they are
source $::env(ECO_ROUTER_TCL)
eco2_route_nets $changed $::env(ECO_DRC)

write_def $::env(ECO_SCRATCH_DEF)
