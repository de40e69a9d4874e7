#-------------------------------------------------------------------------------
# flow.sdc
# Slice constraints as the flow reads them
#-------------------------------------------------------------------------------

source $::env(FLOW_PROJECT_DIR)/constraints/cre_slice_func.sdc
source $::env(FLOW_PROJECT_DIR)/signoff/cre_slice_budgets.sdc

# Scan enable is left free in the flow so that hold is repaired on the shift
# paths too. Sign-off holds it in each mode by case analysis.
unset_case_analysis [get_ports scan_en]
