# Setup repair on the legalized placement (PRE_DETAIL_PLACE_TCL)
# The cells that the earlier repairs added or moved join or leave the regions where they
# stand (region_members.tcl), the placement is legalized, and setup is repaired again on
# legal places, so that what the legalizer undid is mended before the placed timing is
# reported, in PLACE_REPAIR_ROUNDS rounds. The cells of each round join or leave the
# regions the same way, and the flow's own detailed placement legalizes the last round's.
# The flow's detailed placement step sets no don't-use list of its own, so the repairs here
# take the one that every other layout step uses (runs/cell_list.rst).
set_dont_use $::env(DONT_USE_CELLS)
set members [file join [file dirname [info script]] region_members.tcl]
source $members
for {set round 1} {$round <= $::env(PLACE_REPAIR_ROUNDS)} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  utl::report "Placement repair, round $round of $::env(PLACE_REPAIR_ROUNDS), on legal places:"
  report_worst_slack -max -digits 1
  repair_timing_helper -setup
  source $members
}
