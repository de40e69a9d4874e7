#-------------------------------------------------------------------------------
# place.tcl
# After global placement: channel stand-ins removed
#-------------------------------------------------------------------------------

set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match channel_hold_* [$inst getName]] } {
    odb::dbInst_destroy $inst
    incr removed
  }
}
utl::info FLW 971 "Removed $removed channel stand-ins."
