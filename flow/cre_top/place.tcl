#-------------------------------------------------------------------------------
# place.tcl
# After global placement: channel stand-ins removed, port buffers moved
#-------------------------------------------------------------------------------

source $::env(FLOW_BLOCK_DIR)/setup.tcl

set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if { [string match channel_hold_* [$inst getName]] } {
    odb::dbInst_destroy $inst
    incr removed
  }
}
utl::info FLW 971 "Removed $removed channel stand-ins."

# A port buffer drives the wire to its pin, and no repair buffers that wire.
# Global placement put the buffer of scan_out[11] in the middle channel,
# 168 um from its pin, which left 472 ps of slew there after the repair
# round (run clean-signoff-8). A far buffer goes beside its pin instead, so
# that the long wire lies on its input side, where the repairs can buffer it.
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "OUTPUT" || $net == "NULL" || [llength [$net getITerms]] != 1 } {
    continue
  }
  set driver [net_driver_iterm $net]
  if { $driver == "" || ![string match output* [[$driver getInst] getName]] } {
    continue
  }
  set pin [$bterm getBBox]
  lassign [iterm_center $driver] x y
  if { abs($x - [$pin xMin]) + abs($y - [$pin yMin]) < $::port_buffer_reach_um * $dbu } {
    continue
  }
  place_beside [$driver getInst] [$pin xMin] [$pin yMin]
  incr moved
}
utl::info FLW 972 "Moved $moved output port buffers beside their pins."
