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

#-------------------------------------------------------------------------------
# Channels between slices
#-------------------------------------------------------------------------------

# The channels between slices are meant for the clock root, repeaters and
# hold buffers. Left open, the timing-driven placement spread the result
# allocator over two of them 85 um apart, across slice 1, and global route
# left -188 ps (run clean-signoff-7). A placement blockage there breaks the
# placer's region north_east_control, which counts every blockage into its
# own fixed area and diverges (GPL-0307), so locked stand-in cells cover 90%
# of each channel row instead, and place.tcl removes them after global
# placement.
set block [ord::get_db_block]
set filler [[ord::get_db] findMaster $::channel_filler]
set filler_width [$filler getWidth]
set slice_boxes [lsort -integer -index 1 [lmap inst [instances_named u_slice*] {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
set count 0
for { set k 0 } { $k < [llength $slice_boxes] - 1 } { incr k } {
  lassign [lindex $slice_boxes $k] x0 - x1 y0
  set y1 [lindex $slice_boxes [expr { $k + 1 }] 1]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] < $y0 || [$box yMax] > $y1 } {
      continue
    }
    set left [expr { max([$box xMin], $x0) }]
    set right [expr { min([$box xMax], $x1) }]
    set site_width [[$row getSite] getWidth]
    set cells [expr { int($::channel_fill * ($right - $left) / $filler_width) }]
    if { $cells < 1 } {
      continue
    }
    set step [expr { double($right - $left - $filler_width) / max($cells - 1, 1) }]
    for { set i 0 } { $i < $cells } { incr i } {
      set x [expr { $left + int($i * $step / $site_width) * $site_width }]
      set inst [odb::dbInst_create $block $filler channel_hold_$count]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus LOCKED
      incr count
    }
  }
}
utl::info FLW 970 "Channels between slices held by $count locked cells in global placement."
