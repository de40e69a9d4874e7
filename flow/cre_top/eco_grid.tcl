#-------------------------------------------------------------------------------
# eco_grid.tcl
# Supply grid drawn again on the routed top
#-------------------------------------------------------------------------------

# The M9 straps of run top-final-5 stood 2.2 um from the slices' M7 VDD
# straps, and the drop at the slices missed by 0.03%. pdn.tcl now centres
# them over the M7 pair. Only M8, V8 and M9 may change here, and signals
# never use them, so the routed wires stay.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]

proc grid_shapes { block } {
  set shapes {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          set via [$box getTechVia]
          if { $via == "NULL" } {
            set via [$box getBlockVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        if { $layer in {M8 M9} } {
          continue
        }
        lappend shapes "$name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  return [lsort $shapes]
}
set before [grid_shapes $block]

foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
source $::env(PDN_TCL)
pdngen

# Everything below M8 must come back exactly as it was.
set after [grid_shapes $block]
if { $before ne $after } {
  set lost [llength [lmap shape $before { expr { $shape in $after ? [continue] : $shape } }]]
  utl::error FLW 960 "Grid below M8 differs from the routed one ([llength $before] shapes before,\
    [llength $after] after, $lost lost)."
}
utl::info FLW 961 "Grid below M8 unchanged: [llength $after] shapes."

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
