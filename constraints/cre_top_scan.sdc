#-------------------------------------------------------------------------------
# cre_top_scan.sdc
# Top level constraints, scan shift mode
#-------------------------------------------------------------------------------

#-------------------------------------------------------------------------------
# Shift clock
#-------------------------------------------------------------------------------

create_clock -name scan_clk -period 5000 [get_ports clk]

# Shift mode: every scan flop takes SI, and every clock gate, the AXI clock
# gate among them, is held open through its test enable.
set_case_analysis 1 [get_ports scan_en]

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
set shift_edge [at_mean_arrival scan_clk]

#-------------------------------------------------------------------------------
# Scan chains
#-------------------------------------------------------------------------------

set_input_delay  {*}$shift_edge -max 1000 [get_ports scan_in[*]]
set_input_delay  {*}$shift_edge -min 0    [get_ports scan_in[*]]
set_output_delay {*}$shift_edge -max 1000 [get_ports scan_out[*]]
set_output_delay {*}$shift_edge -min 0    [get_ports scan_out[*]]

#-------------------------------------------------------------------------------
# Functional ports
#-------------------------------------------------------------------------------

# The functional ports still reach flop data pins and macro pins in shift,
# so they keep the same budget as the chains.
set functional_inputs  [get_ports -filter "direction == input"  {rst_n in_* out_* s_axi_*}]
set functional_outputs [get_ports -filter "direction == output" {axi_phase in_* out_* s_axi_*}]
set_input_delay  {*}$shift_edge -max 1000 $functional_inputs
set_input_delay  {*}$shift_edge -min 0    $functional_inputs
set_output_delay {*}$shift_edge -max 1000 $functional_outputs
set_output_delay {*}$shift_edge -min 0    $functional_outputs
