#-------------------------------------------------------------------------------
# place.tcl
# After global placement: hold room released, summary
#-------------------------------------------------------------------------------

source $::env(FLOW_BLOCK_DIR)/setup.tcl

release_partial_blockages
global_connect
report_summary 3_3_place_gp
