#-------------------------------------------------------------------------------
# synth.tcl
# Yosys synthesis with clock gates and scan-ready flops
#-------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil

set top $::env(DESIGN_NAME)
hierarchy -check -top $top

#-------------------------------------------------------------------------------
# Generic synthesis
#-------------------------------------------------------------------------------

set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $top -run fine: {*}$synth_args

chformal -remove
delete t:\$print
renames -wire
opt -purge

if { [env_var_exists_and_non_empty ADDER_MAP_FILE] } {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}

#-------------------------------------------------------------------------------
# Clock gates
#-------------------------------------------------------------------------------

# Every enable group gets an ICG. The test pin is tied low by clockgate and
# then moved onto the scan enable port, so that shift clocks every register.
lassign $::env(CLOCK_GATE_CELL) gate_cell gate_pins
clockgate -pos $gate_cell $gate_pins -tie_lo $::env(CLOCK_GATE_TEST_PIN)

yosys cd $top
foreach gate [tee -q -s result.string select -list t:$gate_cell] {
  set name [lindex [split $gate /] end]
  connect -port $name $::env(CLOCK_GATE_TEST_PIN) $::env(SCAN_ENABLE_PORT)
}
yosys cd

#-------------------------------------------------------------------------------
# Flops and cells
#-------------------------------------------------------------------------------

if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}

dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

#-------------------------------------------------------------------------------
# Reports
#-------------------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

# Chains are counted for the longest allowed chain, since the port count is
# fixed in the RTL.
set cells [llength [tee -q -s result.string select -list t:*]]
set flops [llength [tee -q -s result.string select -list t:DFF*]]
set gates [llength [tee -q -s result.string select -list t:$gate_cell]]
set length $::env(SCAN_CHAIN_LENGTH)
set chains_needed [expr { ($flops + $length - 1) / $length }]
set report [open $::env(REPORTS_DIR)/synth_scan.txt w]
puts $report [format "%-16s %8d" cells $cells]
puts $report [format "%-16s %8d" flops $flops]
puts $report [format "%-16s %8d" clock_gates $gates]
puts $report [format "%-16s %8d" chains_needed $chains_needed]
puts $report [format "%-16s %8d" chains_available $::env(SCAN_CHAINS)]
close $report
log "cells $cells flops $flops clock gates $gates chains needed $chains_needed of $::env(SCAN_CHAINS)"
if { $chains_needed > $::env(SCAN_CHAINS) } {
  error "$flops flops need $chains_needed chains of $length, the design has $::env(SCAN_CHAINS)"
}

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
