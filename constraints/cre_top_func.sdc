#-------------------------------------------------------------------------------
# cre_top_func.sdc
# Top level constraints, functional mode
#-------------------------------------------------------------------------------

#-------------------------------------------------------------------------------
# Core clock
#-------------------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]

#-------------------------------------------------------------------------------
# AXI clock
#-------------------------------------------------------------------------------

# The divider's clock gate passes every second core pulse, so axi_clk rises
# with clk and falls half a core period later (edges 1, 2 and 5 of clk).
set axi_gate [get_cells -hierarchical -filter "ref_name =~ ICG* && full_name =~ *clock_divider*"]
if {[llength $axi_gate] != 1} {
  error "cre_top_func.sdc: expected one clock gate in the clock divider, found [llength $axi_gate]"
}
set axi_gate_output [get_pins -of_objects $axi_gate -filter "direction == output"]
create_generated_clock -name axi_clk -source [get_ports clk] -master_clock clk \
  -edges {1 2 5} $axi_gate_output

#-------------------------------------------------------------------------------
# Margins
#-------------------------------------------------------------------------------

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The platform's memories have a typical view only, so their figures carry
# 10% at every corner in place of the 5% above: access 0.90 early and 1.10
# late, and both checks 1.10, the late factor scaling setup and the early
# factor hold (the library's 50 ps of each become 55 ps). The slices' result
# buffers (fakeregfile_64x64) are linked only where the slices' netlists are
# read with the top, in flat timing, where no cre_slice Liberty is loaded;
# elsewhere each slice is its timing view, written under its own derates.
set memories {fakeregfile_128x64 fakeram7_64x256 fakeram_256x64}
if {[llength [get_lib_cells -quiet */cre_slice]] == 0} {
  lappend memories fakeregfile_64x64
}
foreach macro $memories {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late  1.10 [get_lib_cells */$macro]
  set_timing_derate -cell_check -late  1.10 [get_lib_cells */$macro]
  set_timing_derate -cell_check -early 1.10 [get_lib_cells */$macro]
}

#-------------------------------------------------------------------------------
# Port environment
#-------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

#-------------------------------------------------------------------------------
# Slew
#-------------------------------------------------------------------------------

# The slice's timing view gives its input pins no slew limit, so neither the
# top's repair nor its sign-off judged the far end of a net into a slice, and
# the hold cells behind those pins saw up to 542.5 ps flat (run
# clean-signoff-4). The kit's 320 ps is set on the whole design, which holds
# the slice pins and the top's own ports to it. Nearly every kit pin already
# carries that limit in Liberty.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge  [at_mean_arrival axi_clk]

#-------------------------------------------------------------------------------
# Contribution link (west)
#-------------------------------------------------------------------------------

# The repair rounds see the slices as timing views, so their mean leaves out
# the slices' registers, which put the flat mean 6.5 ps earlier at FF, and
# they read these paths about 5 ps more favourably than sign-off
# (in_header[36], clean-signoff-13; rst_n, clean-signoff-14). In a round the
# hold of every input timed from the core edge (this link, out_credit and
# rst_n) is therefore repaired from an edge 12 ps earlier.
set core_input_hold 0
if {[info exists ::env(ECO_ROUND)]} {
  set core_input_hold -12
}
set contribution_inputs [get_ports {in_valid in_header[*] in_data[*]}]
set_input_delay  {*}$core_edge -max 450 $contribution_inputs
set_input_delay  {*}$core_edge -min $core_input_hold $contribution_inputs
set_output_delay {*}$core_edge -max 500 [get_ports in_ready]
set_output_delay {*}$core_edge -min 0   [get_ports in_ready]

#-------------------------------------------------------------------------------
# Result link (east)
#-------------------------------------------------------------------------------

set result_outputs [get_ports {out_valid out_addr[*] out_data[*]}]
set_output_delay {*}$core_edge -max 500 $result_outputs
set_output_delay {*}$core_edge -min 0   $result_outputs
set_input_delay  {*}$core_edge -max 450 [get_ports out_credit]
set_input_delay  {*}$core_edge -min $core_input_hold [get_ports out_credit]

#-------------------------------------------------------------------------------
# Reset, phase and test (north)
#-------------------------------------------------------------------------------

set_input_delay  {*}$core_edge -max 450 [get_ports rst_n]
set_input_delay  {*}$core_edge -min $core_input_hold [get_ports rst_n]
set_output_delay {*}$core_edge -max 500 [get_ports axi_phase]
set_output_delay {*}$core_edge -min 0   [get_ports axi_phase]

# scan_en is left free here and held only in scan_shift, so that the flow
# times and repairs the shift paths at the core period. The scan ports carry
# no functional traffic and scan_en changes only while the clock is stopped
# between shift and capture, so they get all but 50 ps of the period here.
# Their shift budgets are those of scan_shift.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$core_edge -max 50 $scan_inputs
set_input_delay  {*}$core_edge -min 0  $scan_inputs
set_output_delay {*}$core_edge -max 50 [get_ports scan_out[*]]
set_output_delay {*}$core_edge -min 0  [get_ports scan_out[*]]

#-------------------------------------------------------------------------------
# AXI4-Lite control (north)
#-------------------------------------------------------------------------------

set axi_inputs  [get_ports -filter "direction == input"  s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay  {*}$axi_edge -max 1100 $axi_inputs
set_input_delay  {*}$axi_edge -min 0    $axi_inputs
set_output_delay {*}$axi_edge -max 1100 $axi_outputs
set_output_delay {*}$axi_edge -min 0    $axi_outputs
