#-------------------------------------------------------------------------------
# cre_slice_budgets.sdc
# Reduction slice, functional mode: port budgets rebalanced against flat timing
# (ps), read by the sign-off after constraints/cre_slice_func.sdc
#-------------------------------------------------------------------------------

# scripts/port_budgets.py gives each port group the budget that would give the
# slice, timed alone, the worst slack that flat timing of both levels gives it
# (flat: run top-eco-2-checks; alone: the slice's sign-off slack check), with
# 20 ps of margin for setup and 5 ps for hold. Where the first budget of
# constraints/cre_slice_func.sdc (350 ps, 0 ps) covers that, it stands:
#
#   group            side   first   equal   budget
#   update_*         max      350   385.2      410
#   result_read      max      350   448.3      470
#   result_index*    max      350   361.6      390
#   result_data*     min        0   -31.0      -37
#
# contrib_* (setup 299.4, hold 5.2) and the hold of the inputs stay within the
# first budgets. The slice was built against the first budgets; the flow's
# constraints take these at the next rebuild of both levels.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 410 [get_ports update_*]
set_input_delay  {*}$outside -max 470 [get_ports result_read]
set_input_delay  {*}$outside -max 390 [get_ports result_index*]
set_output_delay {*}$outside -min -37 [get_ports result_data*]
