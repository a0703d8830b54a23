# SLVT share of the standard cells of a layout in LAYOUT_DB: at most 25%, or SLVT_SHARE_LIMIT

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$::env(LAYOUT_DB) holds no design"
}

# Logic cells only: taps, fill and macros are no choice of threshold
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  error "$::env(LAYOUT_DB) holds no standard cells"
}

set limit [expr {[info exists ::env(SLVT_SHARE_LIMIT)] ? $::env(SLVT_SHARE_LIMIT) : 25.0}]
set share [expr {100.0 * $slvt / $cells}]
puts [format "slvt_share %.1f%% (%d of %d cells), limit %.1f%%" $share $slvt $cells $limit]
if {$share > $limit} {
  error [format "SLVT share over %.1f%%" $limit]
}
