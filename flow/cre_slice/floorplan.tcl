#-------------------------------------------------------------------------------
# floorplan.tcl
# Slice macros, pins, keep-outs and scan flops
#-------------------------------------------------------------------------------

source $::env(FLOW_BLOCK_DIR)/setup.tcl

# Scan flops
scan_swap_flops DFFHQN* $::env(SCAN_ENABLE_PORT)

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core_width [expr { $core_x1 - $core_x0 }]
set core_middle [expr { ($core_y0 + $core_y1) / 2 }]

#-------------------------------------------------------------------------------
# Macros
#-------------------------------------------------------------------------------

# Partial sums of lanes 0-3 run along the north edge and of lanes 4-7 along
# the south edge, each macro with its two lanes on its west side, where its
# pins are. South macros are mirrored so that the two rows face each other.
set psum [instances_of $::psum_master]
set result [instances_of $::result_master]
lassign [master_size [lindex $psum 0]] macro_width psum_height
lassign [master_size [lindex $result 0]] - result_height

set psum_x [list \
  [expr { $core_x0 + 0.27 * $core_width }] \
  [expr { $core_x0 + 0.58 * $core_width }]]

# The strip east of the result macros holds the result registers. It is
# sized to keep the last M5 strap of the grid, since its rows would
# otherwise have no supply.
set last_strap [expr { $core_x0 + $::strap_offset + \
  floor(($core_width - $::strap_offset - 0.2) / $::strap_pitch) * $::strap_pitch }]
set result_x [expr { $last_strap - $::macro_halo - 0.2 - $macro_width }]

# place_macro moves a macro by up to one track to line its pins up, so each
# is set 0.1 um in from the core edge.
set north_psum [expr { $core_y1 - $psum_height - 0.1 }]
set north_result [expr { $core_y1 - $result_height - 0.1 }]
set south [expr { $core_y0 + 0.1 }]
foreach index {0 1} {
  set x [lindex $psum_x $index]
  place_macro_at [lindex $psum $index] $x $north_psum R0
  place_macro_at [lindex $psum [expr { $index + 2 }]] $x $south MX
}
place_macro_at [lindex $result 0] $result_x $north_result R0
place_macro_at [lindex $result 1] $result_x $south MX

#-------------------------------------------------------------------------------
# Keep-outs
#-------------------------------------------------------------------------------

# The channel between two facing partial sum macros is too narrow for logic.
# It is blocked and its rows are cut, so that it is kept for routing.
foreach x $psum_x {
  set channel [list [expr { $x - $::macro_halo }] [expr { $core_y0 + $psum_height }] \
    [expr { $x + $macro_width + $::macro_halo }] [expr { $core_y1 - $psum_height }]]
  add_placement_blockage {*}$channel
  cut_rows_in_box {*}$channel
}

# Every macro input needs about five hold buffers at its pins. Global
# placement is held to half density beside each pin edge, and the blockage
# is released before legalization, which leaves that room free.
foreach inst [concat $psum $result] {
  lassign [instance_box $inst] x0 y0 - y1
  set edge [expr { $x0 - $::macro_halo }]
  add_placement_blockage [expr { $edge - $::hold_room_um }] $y0 $edge $y1 50
}

#-------------------------------------------------------------------------------
# Pins
#-------------------------------------------------------------------------------

# Control, clock and scan pins sit mid-height, between the two halves they
# feed. Element pins sit level with their lane, lane 0 northmost, in a 64-pin
# band for each half.
set control_half 4.0
set north_end [expr { $core_y1 - 2.0 }]
set south_end [expr { $core_y0 + 2.0 }]

set west_control [concat \
  [ports_in_order update_*] [ports_in_order contrib_valid] [ports_in_order contrib_slot*] \
  [ports_in_order rst_n] [ports_in_order clk] [ports_in_order scan_en] [ports_in_order scan_in*]]
set contribution [ports_in_order contrib_data*]
place_pins_along west M4 $north_end [expr { $core_middle + $control_half }] \
  [lrange $contribution 0 63]
place_pins_along west M4 [expr { $core_middle + $control_half }] \
  [expr { $core_middle - $control_half }] $west_control
place_pins_along west M4 [expr { $core_middle - $control_half }] $south_end \
  [lrange $contribution 64 127]

# Result pins are held to the middle half of the east edge, clear of the
# result macros' corners.
set east_control [concat [ports_in_order result_read] [ports_in_order result_index*] \
  [ports_in_order scan_out*]]
set results [ports_in_order result_data*]
set east_span [expr { 0.25 * ($core_y1 - $core_y0) }]
place_pins_along east M4 [expr { $core_y1 - $east_span }] [expr { $core_middle + $control_half }] \
  [lrange $results 0 63]
place_pins_along east M4 [expr { $core_middle + $control_half }] \
  [expr { $core_middle - $control_half }] $east_control
place_pins_along east M4 [expr { $core_middle - $control_half }] [expr { $core_y0 + $east_span }] \
  [lrange $results 64 127]
