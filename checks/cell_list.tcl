# Every cell of a layout database with its master, and optionally every signal net's pins

foreach name {LAYOUT_DB CELL_LIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
if {![file readable $::env(LAYOUT_DB)]} {
  puts "FAIL: no layout database $::env(LAYOUT_DB)"
  exit 1
}
if {[catch {read_db $::env(LAYOUT_DB)} message]} {
  puts "FAIL: $::env(LAYOUT_DB) is unreadable: $message"
  exit 1
}
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Cells: name, master, master type, source, centre in um, footprint in um2
set out [open $::env(CELL_LIST) w]
set insts [$block getInsts]
puts $out "# database $::env(LAYOUT_DB) cells [llength $insts]"
foreach inst $insts {
  set master [$inst getMaster]
  set box [$inst getBBox]
  puts $out [format "%s %s %s %s %.3f %.3f %.5f" [$inst getName] [$master getName] [$master getType] \
    [$inst getSourceType] [expr {([$box xMin] + [$box xMax]) / 2 / $micron}] \
    [expr {([$box yMin] + [$box yMax]) / 2 / $micron}] \
    [expr {[$master getWidth] * double([$master getHeight]) / $micron / $micron}]]
}
puts $out "# end"
close $out

# Nets: driver pins marked d, loads l, input ports P and output ports p
if {[info exists ::env(CELL_NETS)] && $::env(CELL_NETS) ne ""} {
  set out [open $::env(CELL_NETS) w]
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set line [list [$net getName]]
    foreach iterm [$net getITerms] {
      set kind [expr {[$iterm isOutputSignal] ? "d" : "l"}]
      lappend line "$kind:[[$iterm getInst] getName]:[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      set kind [expr {[$bterm getIoType] eq "INPUT" ? "P" : "p"}]
      lappend line "$kind:[$bterm getName]"
    }
    puts $out [join $line " "]
    incr count
  }
  puts $out "# end nets $count"
  close $out
}
puts "cell list: [llength $insts] cells of $::env(LAYOUT_DB)"
