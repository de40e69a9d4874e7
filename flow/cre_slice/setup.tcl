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

# M5 supply straps: pitch and offset from the core's west edge
set ::strap_pitch    5.4
set ::strap_offset   0.3
