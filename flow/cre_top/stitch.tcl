#-------------------------------------------------------------------------------
# stitch.tcl
# Top scan chains stitched on a first placement
#-------------------------------------------------------------------------------

source $::env(FLOW_BLOCK_DIR)/setup.tcl

# Every pin is fixed by the floorplan, so the flow skips its placement without
# pins. A quick one gives the locations that the chains are stitched by, and
# the timing-driven placement that follows starts afresh.
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Ports 0 to 23 belong to the slices' own chains, so the top stitches only
# the bits above them. The divider's clock gate roots axi_clk, whose flops
# get chains of their own.
scan_stitch $::top_scan_in $::top_scan_out $::scan_column_um $::axi_clock_gate
scan_report $::env(REPORTS_DIR)/3_scan_chains.rpt
