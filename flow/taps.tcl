# Well taps and end caps
#
# Rows are cut around the macros first. Rows beside a macro that come out shorter than
# 14 um are removed, because the checkerboard leaves cells there too far from a tap, and so
# are rows that lie wholly under a hard placement blockage, which would else get taps that
# the blockage forbids.

cut_rows \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14

set block [ord::get_db_block]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] \
        && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
      odb::dbRow_destroy $row
      break
    }
  }
}

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14
