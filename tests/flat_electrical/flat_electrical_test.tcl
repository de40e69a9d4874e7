#-------------------------------------------------------------------------------
# flat_electrical_test.tcl
# Flat electrical check on a two-level netlist
#-------------------------------------------------------------------------------

set root  [file normalize [file join [file dirname [info script]] .. ..]]
set cases $root/tests/cases
set out   [file normalize $::env(CASE_OUT)]
file mkdir $out

# Design and parasitics
# The top's SPEF is read first, because a net that it names replaces the
# wires that a part's SPEF has already given the same flat net.
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_verilog $cases/flat_electrical.v
link_design electrical_top
read_spef $cases/flat_electrical_top.spef
foreach part {u_part0 u_part1} {
  read_spef -path $part $cases/$::env(CASE_PART_SPEF)
}

# Check
source $root/scripts/flat_electrical.tcl
set summary [open $out/summary.rpt w]
set failures [check_electrical $out $summary]
close $summary
foreach failure $failures {
  puts "FAIL  $failure"
}
if {[llength $failures]} {
  puts "ELECTRICAL FAIL"
  exit 1
}
puts "ELECTRICAL PASS"
