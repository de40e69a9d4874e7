#-------------------------------------------------------------------------------
# floorplan.tcl
# Slice column, strip macros, pins and scan flops of cre_top
#-------------------------------------------------------------------------------

source $::env(FLOW_BLOCK_DIR)/setup.tcl

scan_swap_flops DFFHQN* $::env(SCAN_ENABLE_PORT)

lassign [die_box] die_x0 die_y0 die_x1 die_y1
set middle [expr { ($die_y0 + $die_y1) / 2 }]

# Lower left corner snapped to the row grid, so that rows end cleanly at
# each macro
proc on_rows { x y } {
  set row [lindex [[ord::get_db_block] getRows] 0]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$row getOrigin] origin_x origin_y
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set x [expr { $origin_x + round(($x * $dbu - $origin_x) / $site_width) * $site_width }]
  set y [expr { $origin_y + round(($y * $dbu - $origin_y) / $row_height) * $row_height }]
  return [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}

#-------------------------------------------------------------------------------
# Slice column
#-------------------------------------------------------------------------------

# u_slice0 is the northmost, so slice k carries the flit bits that enter and
# leave at its own height.
set slices [instances_named u_slice*]
if { [llength $slices] != 4 } {
  utl::error FLW 940 "expected 4 slices, found [llength $slices]"
}
lassign [master_size [lindex $slices 0]] slice_width slice_height
set column_x0 [expr { $die_x0 + $::west_strip_um + $::channel_um }]
set column_x1 [expr { $column_x0 + $slice_width }]

for { set k 0 } { $k < 4 } { incr k } {
  set y [expr { $die_y1 - $::margin_um - ($k + 1) * $slice_height - $k * $::channel_um }]
  place_macro_at [lindex $slices $k] {*}[on_rows $column_x0 $y] R0
}

#-------------------------------------------------------------------------------
# State table macros (west strip)
#-------------------------------------------------------------------------------

# Both halves of the state table sit at mid-height against the channel to
# the column, pins facing west towards the header pins and cre_match.
set state_low [instances_named *state_ram.u_low]
set state_high [instances_named *state_ram.u_high]
if { [llength [instances_of $::state_master]] != 2 || [llength $state_low] != 1 || [llength $state_high] != 1 } {
  utl::error FLW 941 "expected the state table halves u_low and u_high"
}
lassign [master_size $state_low] state_width state_height
set state_x [expr { $die_x0 + $::west_strip_um - $state_width }]
set gap [expr { $::macro_gap_um / 2 }]
place_macro_at $state_low {*}[on_rows $state_x [expr { $middle + $gap }]] R0
place_macro_at $state_high {*}[on_rows $state_x [expr { $middle - $gap - $state_height }]] R0

#-------------------------------------------------------------------------------
# Descriptor and peer macros (east strip)
#-------------------------------------------------------------------------------

# The descriptor macro sits above mid-height and the peer table below it,
# both at the outer edge of the east strip with room left for the result
# pins, pins facing west towards cre_egress.
set descriptor [instances_of $::descriptor_master]
set peer [instances_of $::peer_master]
if { [llength $descriptor] != 1 || [llength $peer] != 1 } {
  utl::error FLW 942 "expected one descriptor and one peer table macro"
}
lassign [master_size $descriptor] descriptor_width -
lassign [master_size $peer] peer_width peer_height
set descriptor_x [expr { $die_x1 - $::pin_room_um - $descriptor_width }]
set peer_x [expr { $die_x1 - $::pin_room_um - $peer_width }]
place_macro_at $descriptor {*}[on_rows $descriptor_x [expr { $middle + $gap }]] R0
place_macro_at $peer {*}[on_rows $peer_x [expr { $middle - $gap - $peer_height }]] R0

#-------------------------------------------------------------------------------
# AXI slave and clock divider
#-------------------------------------------------------------------------------

# The AXI domain and the divider are held to the north end of the east strip,
# under the AXI pins. The placer keeps every other cell out of a region, so
# it leaves a band for the pin buffers along the north edge and the column of
# slice 0 output registers along the east edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The corners lie on the row grid. Otherwise the legalizer can put a group
# cell in a row that crosses the region's edge, and the region check fails.
lassign [on_rows [expr { $column_x1 + $::channel_um }] \
  [expr { $die_y1 - $::control_north_room_um - $::control_height_um }]] control_x0 control_y0
lassign [on_rows [expr { $die_x1 - $::control_east_room_um }] \
  [expr { $die_y1 - $::control_north_room_um }]] control_x1 control_y1
set region [odb::dbRegion_create $block north_east_control]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
  [expr { round($control_x0 * $dbu) }] [expr { round($control_y0 * $dbu) }] \
  [expr { round($control_x1 * $dbu) }] [expr { round($control_y1 * $dbu) }]
set group [odb::dbGroup_create $region north_east_control]
set control_cells [concat [instances_named u_axi_slave.*] [instances_named u_clock_divider.*]]
if { [llength $control_cells] == 0 } {
  utl::error FLW 943 "no cells of u_axi_slave or u_clock_divider found"
}
foreach inst $control_cells {
  $group addInst $inst
}
utl::info FLW 944 "north_east_control holds [llength $control_cells] cells"

#-------------------------------------------------------------------------------
# Pins
#-------------------------------------------------------------------------------

# Flit bits of slice k enter and leave level with it, lowest bit northmost as
# on the slice's own edges.
for { set k 0 } { $k < 4 } { incr k } {
  lassign [instance_box [lindex $slices $k]] - y0 - y1
  set first [expr { 128 * $k }]
  set in_bits {}
  set out_bits {}
  for { set bit $first } { $bit < $first + 128 } { incr bit } {
    lappend in_bits "in_data\[$bit\]"
    lappend out_bits "out_data\[$bit\]"
  }
  place_pins_along west M4 $y1 $y0 $in_bits
  place_pins_along east M4 $y1 $y0 $out_bits
}

# Header and handshake pins sit at mid-height beside the state table, address
# and credit pins beside the egress logic.
set link_top [expr { $middle + $::link_span_um / 2 }]
set link_bottom [expr { $middle - $::link_span_um / 2 }]
place_pins_along west M4 $link_top $link_bottom \
  [concat in_valid in_ready [ports_in_order in_header*]]
place_pins_along east M4 $link_top $link_bottom \
  [concat out_valid out_credit [ports_in_order out_addr*]]

# North edge: AXI over the east strip, clock, reset, phase and scan over the
# west strip and the column.
set axi_pins {}
foreach pattern {s_axi_aresetn s_axi_aw* s_axi_w* s_axi_b* s_axi_arvalid s_axi_arready
                 s_axi_araddr* s_axi_r*} {
  set axi_pins [concat $axi_pins [ports_in_order $pattern]]
}
place_pins_along north M5 [expr { $column_x1 + $::channel_um / 2 }] [expr { $die_x1 - 1.0 }] $axi_pins

# The clock pin sits over the die's middle, where the tree's root lands. At
# the west end of the edge the port reached the root through 285 um and
# three wire buffers, 212.5 ps at SS, a third of the insertion limit (run
# top-next-7).
set north_pins [concat rst_n axi_phase scan_en [ports_in_order scan_in*] [ports_in_order scan_out*]]
set north_from [expr { $die_x0 + 1.0 }]
set north_step [expr { ($column_x1 - $north_from) / ([llength $north_pins] + 1) }]
set clock_index [expr { round((($die_x0 + $die_x1) / 2.0 - $north_from) / $north_step - 0.5) }]
place_pins_along north M5 $north_from $column_x1 [linsert $north_pins $clock_index clk]
