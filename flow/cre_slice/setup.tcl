#-------------------------------------------------------------------------------
# setup.tcl
# Slice hook set-up: flow library and block names
#-------------------------------------------------------------------------------

foreach library {floorplan scan clock report} {
  source $::env(FLOW_COMMON_DIR)/$library.tcl
}

set ::psum_master    fakeregfile_128x64
set ::result_master  fakeregfile_64x64
set ::macro_halo     2.0
set ::scan_column_um 6.0
set ::hold_room_um   4.0

# After the tree, each chain's flops on one leaf follow each other within
# this reach (post_clock.tcl). Run slice-scan-order-3 took the slice's hold
# buffers from 232.0 to 190.6 um2 with it.
set ::scan_out_ports     {scan_out*}
set ::scan_leaf_reach_um 8.0

# M5 supply straps: pitch and offset from the core's west edge
set ::strap_pitch    5.4
set ::strap_offset   0.3
