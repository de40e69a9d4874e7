#-------------------------------------------------------------------------------
# eco.tcl
# Timing, slew and clock-slew repair on a routed level
#-------------------------------------------------------------------------------

# Round ECO_ROUND reads 6_final.odb and 6_final.spef of ECO_SOURCE and writes
# 6_1_fill.odb and .sdc of this variant, which 'do-6_report do-gds' finish.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(FLOW_BLOCK_DIR)/setup.tcl

set ::clock_tree_built 1
source $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The router's own wires stay. OpenRCX in this session rewrote them, and the
# router then laid every net again over the old wires (run slice-eco-3), so
# the final report's extraction is read for each corner instead.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}

# Sign-off times the top's scan_in from the register at the mean arrival of
# one corner, and shift mode's mean spans the axi_clk registers too. Hold is
# therefore repaired against an input that many ps earlier, by round.
#
# In shift the AXI inputs are timed from that same edge (the top's scan
# shift constraints), while the flow's SDC times them from axi_clk alone.
# With the AXI branch aimed after the core registers' mean, run
# clean10-dry-1 read their hold in scan shift at -19.8 ps at SS before the
# rounds, which no round saw. ECO_SHIFT_HOLD_INPUTS names them, and their
# hold is repaired against the same earlier edge as well.
if { [info exists ::env(ECO_SCAN_IN_ADVANCE_PS)] } {
  set advance [lindex $::env(ECO_SCAN_IN_ADVANCE_PS) [expr { $::env(ECO_ROUND) - 1 }]]
  set_input_delay {*}$core_edge -min [expr { -$advance }] [get_ports {scan_in[*]}]
  if { [env_var_exists_and_non_empty ECO_SHIFT_HOLD_INPUTS] } {
    set shift_inputs [get_ports -filter "direction == input" $::env(ECO_SHIFT_HOLD_INPUTS)]
    if { [llength $shift_inputs] == 0 } {
      utl::error FLW 961 "ECO: no input port matches ECO_SHIFT_HOLD_INPUTS '$::env(ECO_SHIFT_HOLD_INPUTS)'."
    }
    set_input_delay {*}$core_edge -min [expr { -$advance }] -add_delay $shift_inputs
    utl::info FLW 962 "ECO: hold of [llength $shift_inputs] inputs also repaired from the core edge, $advance ps early."
  }
}

proc eco_report { stage } {
  report_check_types -max_slew -max_capacitance -violators -digits 1 \
    > $::env(REPORTS_DIR)/eco_${stage}_electrical.rpt
  report_checks -path_delay max -group_path_count 5 -digits 1 \
    > $::env(REPORTS_DIR)/eco_${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 \
    > $::env(REPORTS_DIR)/eco_${stage}_hold.rpt
  utl::info FLW 950 [format "ECO %s: setup %.1f ps (%d endpoints under 0), hold %.1f ps (%d)" \
    $stage [expr { [sta::worst_slack_cmd max] * 1e12 }] \
    [sta::endpoint_violation_count max] \
    [expr { [sta::worst_slack_cmd min] * 1e12 }] \
    [sta::endpoint_violation_count min]]
}
eco_report before

#-------------------------------------------------------------------------------
# Snapshot
#-------------------------------------------------------------------------------

set block [ord::get_db_block]
remove_fillers

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] \
    [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  dict set nets_before [$net getName] [net_pins $net]
}

#-------------------------------------------------------------------------------
# Repair
#-------------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
global_route -start_incremental

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Clock leaves whose slew the tree left over the limit get a stronger driver
# ahead of the repairs, which then see their new arrival. Slews are read at
# the slow corner, about 1.45 times the typical one that the limit applies to.
# A round that loads the fast corner alone reads lower slews and strengthens
# fewer leaves.
set leaf_nets {}
foreach pin [all_registers -clock_pins] {
  lappend leaf_nets [get_full_name [get_nets -of_objects $pin]]
}
set stronger {
  BUFx4_ASAP7_75t_L    BUFx8_ASAP7_75t_L
  BUFx8_ASAP7_75t_L    BUFx12f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L  BUFx16f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L  BUFx24_ASAP7_75t_L
  BUFx24_ASAP7_75t_L   BUFx24_ASAP7_75t_SL
  BUFx4_ASAP7_75t_SL   BUFx8_ASAP7_75t_SL
  BUFx8_ASAP7_75t_SL   BUFx12f_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
}
foreach name [lsort -unique $leaf_nets] {
  set worst 0.0
  foreach load [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    set worst [expr { max($worst, [get_property $load slew_max]) }]
  }
  if { $worst <= $::env(ECO_CLOCK_SLEW_PS) } {
    continue
  }
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets $name] -filter "direction == output"]]
  set master [get_property $driver ref_name]
  if { ![dict exists $stronger $master] } {
    utl::warn FLW 952 [format "ECO: leaf %s has %.1f ps of slew behind %s, which has no stronger twin here" \
      $name $worst $master]
    continue
  }
  replace_cell $driver [dict get $stronger $master]
  utl::info FLW 953 [format "ECO: %s from %s to %s, leaf slew %.1f ps" \
    [get_full_name $driver] $master [dict get $stronger $master] $worst]
}

# Output ports whose driver stands far from the pin. repair_design buffers no
# net that reaches a port, and a port buffer 168 um from its pin gave
# scan_out[11] 472.4 ps of slew in clean-signoff-8's first round. Such a net
# gets a chain of ECO_PORT_BUFFER along the line from its driver to the pin,
# one every ECO_PORT_REACH_UM or less, the last beside the pin. Each
# insert_buffer puts the new buffer on the port's net, so the chain is laid
# from the driver's end. The nets between them are internal, and
# repair_design below judges them.
if { [env_var_exists_and_non_empty ECO_PORT_REACH_UM] } {
  set dbu [$block getDbUnitsPerMicron]
  set reach $::env(ECO_PORT_REACH_UM)
  set core [$block getCoreArea]
  set core_x0 [expr { [$core xMin] / double($dbu) + 1.0 }]
  set core_x1 [expr { [$core xMax] / double($dbu) - 1.0 }]
  set core_y0 [expr { [$core yMin] / double($dbu) + 1.0 }]
  set core_y1 [expr { [$core yMax] / double($dbu) - 1.0 }]
  set chained 0
  set port_buffers 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] != "OUTPUT" } {
      continue
    }
    set net [$bterm getNet]
    if { $net == "NULL" || [$net isSpecial] } {
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers $iterm
      }
    }
    if { [llength $drivers] != 1 } {
      continue
    }
    set box [[lindex $drivers 0] getBBox]
    set from_x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set from_y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    set pin [$bterm getBBox]
    set to_x [expr { ([$pin xMin] + [$pin xMax]) / 2.0 / $dbu }]
    set to_y [expr { ([$pin yMin] + [$pin yMax]) / 2.0 / $dbu }]
    set to_x [expr { min(max($to_x, $core_x0), $core_x1) }]
    set to_y [expr { min(max($to_y, $core_y0), $core_y1) }]
    set distance [expr { abs($to_x - $from_x) + abs($to_y - $from_y) }]
    if { $distance <= $reach } {
      continue
    }
    set count [expr { int(ceil($distance / $reach)) }]
    for { set k 1 } { $k <= $count } { incr k } {
      set x [expr { $from_x + ($to_x - $from_x) * $k / double($count) }]
      set y [expr { $from_y + ($to_y - $from_y) * $k / double($count) }]
      insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -net [get_nets [$net getName]] \
        -location [list $x $y] -buffer_name eco_port -net_name eco_port_net
      incr port_buffers
    }
    incr chained
    utl::info FLW 959 [format "ECO: port %s %.1f um from its driver, %d buffers" \
      [$bterm getName] $distance $count]
  }
  utl::info FLW 960 "ECO: $port_buffers buffers on $chained output ports further than $reach um from their driver."
}

# Cells that only hold repair may use (ECO_HOLD_ONLY_CELLS). Round 1 of
# clean-signoff-10 repeated a long net with an HB1xp67 (wire12877), which the
# placement estimate passed and which came to 411.9 ps of slew routed at SS,
# 416.7 ps at its load; the fast round after it could not see that.
set hold_only {}
if { [env_var_exists_and_non_empty ECO_HOLD_ONLY_CELLS] } {
  set hold_only [get_lib_cells $::env(ECO_HOLD_ONLY_CELLS)]
  if { [llength $hold_only] == 0 } {
    utl::error FLW 963 "ECO: no cell matches ECO_HOLD_ONLY_CELLS '$::env(ECO_HOLD_ONLY_CELLS)'."
  }
  set_dont_use $hold_only
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp

# The setup repair's threshold-voltage swap does not keep to set_dont_use:
# clean-signoff-15's first round turned place5783 and rebuffer11493 from
# BUFx2_ASAP7_75t_L into HB2xp67_ASAP7_75t_SL, 158.5 ps at SS on
# place5783, and ended at -50.5 ps of setup from -18.2 ps. Every cell that
# the repairs turned into a hold-only cell gets its old cell back, and setup
# is repaired once more without threshold-voltage swaps.
proc revert_hold_only { hold_only cells_before } {
  set names {}
  foreach cell $hold_only {
    lappend names [get_name $cell]
  }
  set reverted 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { [dict exists $cells_before $name] && $master in $names } {
      set old [lindex [dict get $cells_before $name] 0]
      if { $old ni $names } {
        replace_cell $name $old
        utl::info FLW 973 "ECO: $name from $master back to $old."
        incr reverted
      }
    }
  }
  return $reverted
}
if { [llength $hold_only] > 0 } {
  if { [revert_hold_only $hold_only $cells_before] > 0 } {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp \
      -skip_vt_swap -skip_crit_vt_swap
    if { [revert_hold_only $hold_only $cells_before] > 0 } {
      utl::warn FLW 974 "ECO: the second setup repair made hold-only cells too; they are reverted."
    }
  }
  unset_dont_use $hold_only
}

# A round that loads the fast corner alone weighs each hold buffer against
# setup at that corner only, and clean-signoff-13's fast round broke setup
# at SS by up to 34 ps outside the AXI cones. ECO_HOLD_SETUP_GUARD gives, by
# round, a factor on the late data derate (ECO_LATE_DERATE, the SDC's) while
# hold is repaired: cells' delays at SS run 1.9 to 2.2 times those at FF.
set guard 1.0
if { [env_var_exists_and_non_empty ECO_HOLD_SETUP_GUARD] } {
  set guard [lindex $::env(ECO_HOLD_SETUP_GUARD) [expr { $::env(ECO_ROUND) - 1 }]]
}
if { $guard != 1.0 } {
  set_timing_derate -late -data [expr { $::env(ECO_LATE_DERATE) * $guard }]
  utl::info FLW 972 [format "ECO: hold repaired with late data delays %.2f times the SDC's." $guard]
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 2
if { $guard != 1.0 } {
  set_timing_derate -late -data $::env(ECO_LATE_DERATE)
}

# Unchanged cells are held, so that only new and resized cells move.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $cells_before $name]
       && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
check_placement -verbose
foreach inst $held {
  $inst setPlacementStatus PLACED
}
eco_report repaired

#-------------------------------------------------------------------------------
# Nets to route again
#-------------------------------------------------------------------------------

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if { ![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now } {
    lappend moved $inst
  }
}
set touched [dict create]
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net] } {
    dict set touched $name $net
  }
}

# Signal nets of the cells beside a new, moved or resized one. The router
# takes up such a net where its wire now meets the new neighbour, and stopped
# on pins left without an access point there (DRT-1231 in run
# clean-signoff-6, twice in one round, each attempt 50 minutes). Their wires
# are destroyed ahead, so they are routed from their new access points.
if { [env_var_exists_and_non_empty ECO_NEIGHBOR_UM] } {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr { round($::env(ECO_NEIGHBOR_UM) * $dbu) }]
  set bucket [expr { 5 * $dbu }]
  set buckets [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    dict lappend buckets [list [expr { [$box xMin] / $bucket }] [expr { [$box yMin] / $bucket }]] $inst
  }
  set neighbors 0
  foreach inst $moved {
    set box [$inst getBBox]
    set x0 [expr { [$box xMin] - $reach }]
    set x1 [expr { [$box xMax] + $reach }]
    set y0 [expr { [$box yMin] - $reach }]
    set y1 [expr { [$box yMax] + $reach }]
    for { set i [expr { $x0 / $bucket - 1 }] } { $i <= $x1 / $bucket } { incr i } {
      for { set j [expr { $y0 / $bucket - 1 }] } { $j <= $y1 / $bucket } { incr j } {
        if { ![dict exists $buckets [list $i $j]] } {
          continue
        }
        foreach other [dict get $buckets [list $i $j]] {
          set near [$other getBBox]
          if { [$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1 } {
            continue
          }
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if { $net == "NULL" || [$net isSpecial] || [$net getSigType] != "SIGNAL" } {
              continue
            }
            if { ![dict exists $touched [$net getName]] } {
              dict set touched [$net getName] $net
              incr neighbors
            }
          }
        }
      }
    }
  }
  utl::info FLW 956 "ECO: $neighbors nets of cells within $::env(ECO_NEIGHBOR_UM) um of a changed cell routed again."
}

# Pins whose net keeps its wire, where that wire lies on the pin's own metal
# beyond a gcell line from every access point of the pin. A detailed route
# worker whose edge falls on that line holds the wire but no access point,
# and the router stops with DRT-1231 once it rips the net up there. Both stops
# of run clean-signoff-6 were of this kind (run access-probe-1), so the wires
# of these nets are destroyed ahead. A class's access points are the preferred
# ones that the last detailed route stored for its instances. Only planar
# overlaps are judged, since the router puts its vias on access points.
if { [env_var_exists_and_non_empty ECO_SPLIT_PINS] } {
  set grid [$block getGCellGrid]
  if { $grid == "NULL" } {
    utl::error FLW 958 "ECO: no gcell grid, so the router's worker edges are unknown."
  }
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]

  # Access points by master, pin access class and pin
  set changed [dict create]
  foreach inst $moved {
    dict set changed [$inst getName] 1
  }
  set class_points [dict create]
  foreach inst [$block getInsts] {
    if { [dict exists $changed [$inst getName]] || [[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      foreach point [$iterm getPrefAccessPoints] {
        set class [list [[$inst getMaster] getName] [$inst getPinAccessIdx] [[$iterm getMTerm] getName]]
        dict set class_points $class [$point getPoint] 1
      }
    }
  }
  if { [dict size $class_points] == 0 } {
    utl::error FLW 958 "ECO: the database holds no access points from a detailed route."
  }

  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set split_pins 0
  set split_nets 0
  set split_report [open $::env(REPORTS_DIR)/eco_split_pins.rpt w]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { [$net isSpecial] || $wire == "NULL" || [dict exists $touched [$net getName]] } {
      continue
    }

    # Planar wire by layer
    set segments [dict create]
    $path_iterator begin $wire
    while { [$path_iterator getNextPath $path] } {
      while { [$path_iterator getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { ![$shape isVia] } {
          dict lappend segments [[$shape getTechLayer] getName] \
            [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }

    set split 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set class [list [[$inst getMaster] getName] [$inst getPinAccessIdx] [[$iterm getMTerm] getName]]
      if { ![dict exists $class_points $class] } {
        continue
      }

      # Gcell columns and rows that hold the pin's access points
      lassign [$inst getLocation] origin_x origin_y
      set columns {}
      set rows {}
      foreach point [dict keys [dict get $class_points $class]] {
        lappend columns [lsearch -bisect -integer $grid_x [expr { $origin_x + [lindex $point 0] }]]
        lappend rows [lsearch -bisect -integer $grid_y [expr { $origin_y + [lindex $point 1] }]]
      }
      set columns [lsort -integer $columns]
      set rows [lsort -integer $rows]

      set away 0
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer box
        set layer [$layer getName]
        if { $away || ![dict exists $segments $layer] } {
          continue
        }
        foreach segment [dict get $segments $layer] {
          lassign $segment x0 y0 x1 y1
          if { $x1 < [$box xMin] || $x0 > [$box xMax] || $y1 < [$box yMin] || $y0 > [$box yMax] } {
            continue
          }
          set x0 [expr { max($x0, [$box xMin]) }]
          set x1 [expr { min($x1, [$box xMax]) }]
          set y0 [expr { max($y0, [$box yMin]) }]
          set y1 [expr { min($y1, [$box yMax]) }]
          if { [lsearch -bisect -integer $grid_x $x0] < [lindex $columns 0]
               || [lsearch -bisect -integer $grid_x $x1] > [lindex $columns end]
               || [lsearch -bisect -integer $grid_y $y0] < [lindex $rows 0]
               || [lsearch -bisect -integer $grid_y $y1] > [lindex $rows end] } {
            set away 1
            break
          }
        }
      }
      if { $away } {
        incr split
        puts $split_report "[$iterm getName] [$net getName]"
      }
    }
    if { $split > 0 } {
      incr split_pins $split
      incr split_nets
      dict set touched [$net getName] $net
    }
  }
  close $split_report
  utl::info FLW 957 "ECO: $split_pins pins reached away from their access points (eco_split_pins.rpt); their $split_nets nets routed again."
}

# Pins the router found no access to in an earlier attempt (Makefile)
foreach name [regexp -all -inline {\S+} [env_var_or_empty ECO_REROUTE_PINS]] {
  set iterm [$block findITerm $name]
  if { $iterm == "NULL" } {
    utl::error FLW 954 "ECO: no pin $name, which ECO_REROUTE_PINS names."
  }
  set net [$iterm getNet]
  if { $net != "NULL" && ![$net isSpecial] } {
    dict set touched [$net getName] $net
    utl::info FLW 955 "ECO: net [$net getName] of $name routed again."
  }
}

dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 951 "ECO: [llength $moved] cells new, moved or resized; [dict size $touched] nets to route again."

global_route -end_incremental

#-------------------------------------------------------------------------------
# Detailed route, fill and write
#-------------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 64 -verbose 1 \
  -drc_report_iter_step 5
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
