#-------------------------------------------------------------------------------
# place.tcl
# After global placement: channel blockages released
#-------------------------------------------------------------------------------

source $::env(FLOW_BLOCK_DIR)/setup.tcl

release_partial_blockages
global_connect
