#-------------------------------------------------------------------------------
# post_clock.tcl
# After the tree: budgets re-read, repair, legalization
#-------------------------------------------------------------------------------

source $::env(FLOW_BLOCK_DIR)/setup.tcl

# Leaves left late by the balance move onto earlier nets, and the balance
# then delays what came early.
proc advance_leaves { } {
  if { ![info exists ::clock_leaf_advance] } {
    return
  }
  lassign $::clock_leaf_balance root percentile tolerance master
  lassign $::clock_leaf_advance late rounds
  lassign $::clock_tap_delay delay_master step
  set net [[ord::get_db_block] findNet $root]
  advance_late_leaves $net $late $rounds $delay_master $step
  balance_clock_leaves $net $percentile $tolerance $master 2
}

if { [info exists ::clock_port_buffer] } {
  buffer_clock_port {*}$::clock_port_buffer
}
if { [info exists ::detached_clock_pins] } {
  attach_to_register_tree $::detached_clock_pins
}
if { [info exists ::clock_net_split] } {
  split_long_clock_nets {*}$::clock_net_split
}
if { [info exists ::clock_leaf_balance] } {
  lassign $::clock_leaf_balance root percentile tolerance master rounds
  balance_clock_leaves [[ord::get_db_block] findNet $root] $percentile $tolerance $master $rounds
  advance_leaves
}
if { [info exists ::early_clock_pins] } {
  attach_early_pins $::early_clock_pins BUFx16f_ASAP7_75t_SL
}

# The early taps load the tree, so the leaves are balanced again.
if { [info exists ::clock_leaf_balance] } {
  balance_clock_leaves [[ord::get_db_block] findNet $root] $percentile $tolerance $master 2
  advance_leaves
}

# Each chain's flops on one leaf follow each other where they sit close
# (scan.tcl), at a level that gives the reach.
if { [info exists ::scan_leaf_reach_um] } {
  scan_order_by_leaf $::scan_out_ports $::scan_leaf_reach_um
}

# Port budgets count from the mean register clock arrival, which exists only
# now, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# CTS_REPAIR_ARGS adds to the repair's arguments (the top's buffer limit).
if { [info exists ::env(CTS_REPAIR_ARGS)] } {
  repair_timing_helper {*}$::env(CTS_REPAIR_ARGS)
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_summary 4_1_cts
report_worst_paths 4_1_cts 10
scan_report $::env(REPORTS_DIR)/4_scan_chains.rpt
