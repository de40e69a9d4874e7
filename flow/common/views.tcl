#-------------------------------------------------------------------------------
# views.tcl
# Timing view of one corner and abstract LEF
#-------------------------------------------------------------------------------

# Run with CORNERS holding a single corner. With both loaded, the fast view
# takes the slow clock-to-output and hides hold misses at the top.
source $::env(SCRIPTS_DIR)/load.tcl
if { [llength $::env(CORNERS)] != 1 } {
  error "views.tcl needs exactly one corner in CORNERS, not '$::env(CORNERS)'"
}
set view_corner $::env(CORNERS)

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The flow's constraints leave scan enable free, so the view keeps the shift
# arcs. ::timing_views leaves out the boundary driver, which the view would
# otherwise count into every arc.
set ::timing_views 1
set ::clock_tree_built 1
source $::env(FLOW_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef

set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view_corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
if { $view_corner == [lindex $::env(VIEW_CORNERS) 0] } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
