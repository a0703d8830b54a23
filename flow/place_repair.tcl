# Setup repair at placement (POST_RESIZE_TCL)
# After repair_design, the globally placed design is repaired for setup on placement
# parasitics under ideal clocks, before detailed placement legalizes it, so that long nets
# such as the pipeline's stall (u_output.hold) get buffered for timing and not only for
# slew. Without it the placed worst slack was -395.6 ps (run fx6). place_repair_legal.tcl
# repairs again on legal places. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
