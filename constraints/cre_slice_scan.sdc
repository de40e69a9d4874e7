#-------------------------------------------------------------------------------
# cre_slice_scan.sdc
# Reduction slice, scan shift mode (ps, fF)
#-------------------------------------------------------------------------------

#-------------------------------------------------------------------------------
# Shift clock
#-------------------------------------------------------------------------------

create_clock -name scan_clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

#-------------------------------------------------------------------------------
# On-chip variation
#-------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fake register files have a typical view only, used at every corner, so
# their figures carry 10% at every corner: access 0.90 early and 1.10 late,
# and both checks 1.10, the late factor scaling setup and the early factor
# hold (the library's 50 ps of each become 55 ps).
set memories [get_lib_cells */fakeregfile_*]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late  1.10 -cell_delay $memories
set_timing_derate -late  1.10 -cell_check $memories
set_timing_derate -early 1.10 -cell_check $memories

#-------------------------------------------------------------------------------
# Boundary drive and load
#-------------------------------------------------------------------------------

# Timing views are written with ::timing_views set, so that the driver is not
# counted into every arc of the view and then again at cre_top.
if { ![info exists ::timing_views] } {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  set_load 4 [all_outputs]
}

#-------------------------------------------------------------------------------
# Mode
#-------------------------------------------------------------------------------

# Scan enable is high for the whole shift, which selects SI at every scan
# flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

#-------------------------------------------------------------------------------
# Port budgets
#-------------------------------------------------------------------------------

# The chains enter and leave through cre_top registers on the same shift
# clock. Functional ports keep a budget too, because the macros and the clock
# gate enables are still timed from them.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set input_budget  1750
set output_budget 1750

# Scan chains
set_input_delay  {*}$outside -max $input_budget  [get_ports scan_in*]
set_input_delay  {*}$outside -min 0              [get_ports scan_in*]
set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0              [get_ports scan_out*]

# Functional ports
set functional_inputs [get_ports {rst_n contrib_* update_* result_read result_index*}]
set_input_delay  {*}$outside -max $input_budget  $functional_inputs
set_input_delay  {*}$outside -min 0              $functional_inputs
set_output_delay {*}$outside -max $output_budget [get_ports result_data*]
set_output_delay {*}$outside -min 0              [get_ports result_data*]
