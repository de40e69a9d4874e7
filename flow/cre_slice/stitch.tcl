#-------------------------------------------------------------------------------
# stitch.tcl
# Scan chains stitched on a first placement
#-------------------------------------------------------------------------------

source $::env(FLOW_BLOCK_DIR)/setup.tcl

# Every pin is fixed by the floorplan, so the flow skips its placement without
# pins. A quick one gives the locations that the chains are stitched by, and
# the timing-driven placement that follows starts afresh.
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

scan_stitch scan_in* scan_out* $::scan_column_um
scan_report $::env(REPORTS_DIR)/3_scan_chains.rpt
