#-------------------------------------------------------------------------------
# setup.tcl
# Top hook set-up: flow library and floorplan sizes
#-------------------------------------------------------------------------------

foreach library {floorplan scan clock report} {
  source $::env(FLOW_COMMON_DIR)/$library.tcl
}

set ::state_master      fakeregfile_128x64
set ::descriptor_master fakeram7_64x256
set ::peer_master       fakeram_256x64

set ::margin_um         5.0
set ::channel_um        10.0
set ::channel_fill      0.9
set ::channel_filler    BUFx24_ASAP7_75t_R
set ::west_strip_um     35.0
set ::pin_room_um       6.0
set ::macro_gap_um      4.0
set ::link_span_um      40.0
set ::scan_column_um    6.0

set ::control_east_room_um  25.0
set ::control_north_room_um 6.0
set ::control_height_um     30.0

set ::top_scan_in       [list {scan_in\[2[4-9]\]} {scan_in\[3[0-9]\]}]
set ::top_scan_out      [list {scan_out\[2[4-9]\]} {scan_out\[3[0-9]\]}]

# After the tree, each chain's flops on one leaf follow each other within
# 8 um (post_clock.tcl). A trial on the top (top-scan-order-1) took the hold
# buffers after the tree from 1,222 to 782 um2. In run clean-signoff-2 an
# earlier walk moved the input of a buffer that fed both a chain's scan
# output and functional logic, and equiv found 8 registers changed; the order
# now joins a chain below such a buffer and stops if any functional pin
# would get another source (FLW-0931).
set ::scan_out_ports     $::top_scan_out
set ::scan_leaf_reach_um 8.0

# The clock gate that makes axi_clk
set ::axi_clock_gate    {u_clock_divider.u_gate.*}

# Clock gates are resized to this cell before the tree (clock.tcl).
set ::clock_gate_master ICGx4_ASAP7_75t_L

# Clock gates of more than 160 pins or spread over more than 85 um are split
# before the tree (clock.tcl).
set ::clock_gate_split  {160 85.0}

# After the tree, the clock port gets a strong buffer beside it. The port's
# driving cell (BUFx2) took 200.9 ps through the 170 um wire to the tree's
# root buffer, a third of the insertion limit (run top-next-9).
set ::clock_port_buffer {clk BUFx16f_ASAP7_75t_SL}

# After the tree (post_clock.tcl), leaf nets longer than 50 um are split,
# and leaves more than 10 ps before the 95th percentile of the leaf means
# are delayed by chains of buffers. The chains are SLVT like the tree's own
# buffers. BUFx2_ASAP7_75t_L delays 2.0 times as long at SS as at FF in
# place, against 1.5 for the tree, so a branch behind a chain of them came
# early at FF: 13 of them put the AXI registers 3 ps before the top
# registers' mean at SS and 46 ps before it at FF (run clean-signoff-14 at
# the tree stage), BUFx4_ASAP7_75t_SL 17 and 37 ps (trial top-tap-slvt-1).
set ::clock_net_split    {50 BUFx12f_ASAP7_75t_SL}
set ::clock_leaf_balance {clk 95 10 BUFx4_ASAP7_75t_SL 3}

# Leaf buffers more than 15 ps after the balance's target move onto earlier
# nets, in up to three rounds. Early taps and moved leaves make up an early
# net with a chain of these buffers, of about 24 ps each at SS.
set ::clock_leaf_advance {15 3}
set ::clock_tap_delay    {BUFx4_ASAP7_75t_SL 24.0}

# A tap's wire from its net to a far pin is repeated every 60 um or less.
set ::clock_tap_repeat_um 60.0

# Distance to a tap net's driver costs this much a micron in the choice of
# the net. Unrepeated, 200 um cost a slice pin 80 to 260 ps (run top-cts-2).
# Repeated, the wire's delay is in the lag that each try measures, and at
# 1 ps a micron the far south slice took the root's net 34.4 ps after its
# aim (run top-channels-1).
set ::clock_tap_um_ps 0.25

# The slices' pins are aimed this much earlier than their timing view's mean
# clock tree path asks, so that the latest slice register lands with the
# latest top register. The view's latest path lies 27 ps after its mean
# (230.7 and 285.1 ps for slice-route-5 at SS), flat timing put the latest
# slice register 18 ps after the view's latest (303 ps behind the pin, run
# top-eco-2-checks), and the latest top register lies about 24 ps after the
# mean once late leaves are moved (run top-next-5).
set ::slice_tap_advance_ps 20

# The AXI clock gate is aimed this much after the mean arrival of the top's
# core registers at the tree stage. Scan shift times the AXI inputs from
# scan_clk's mean, and the spread of scan_clk counts the AXI registers, so
# they must lie inside the core's range at both corners. Tapped on a leaf
# net with no delay chain, the branch keeps its place at both corners: at
# 65 ps it routed 44 ps (SS) and 47 ps (FF) after the top registers' mean
# (clean-signoff-13), at the late end of the range. At 20 ps the tap took a
# root net and a delay chain, which came early at FF (clean-signoff-14).
# 45 ps takes a leaf net 23 ps earlier than at 65 ps (trial
# top-tap-slvt-2: 24 ps after the mean at SS and 14 ps at FF, before
# routing).
set ::axi_tap_lag_ps 45
