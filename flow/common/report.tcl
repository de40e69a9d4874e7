#-------------------------------------------------------------------------------
# report.tcl
# Stage summaries: slack, area, Vt mix, worst paths
#-------------------------------------------------------------------------------

# Share of standard cells in each Vt flavour, from the ASAP7 name suffix
proc vt_mix { } {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [string match TAPCELL* [$master getName]] } {
      continue
    }
    if { [regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour] } {
      dict incr counts $flavour
    }
  }
  return $counts
}

# Cell area, macro area and utilization of the core in um2
proc area_figures { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    if { [$master isBlock] } {
      set macros [expr { $macros + $area }]
    } elseif { ![$master isFiller] } {
      set cells [expr { $cells + $area }]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
  return [list $cells $macros [expr { 100.0 * ($cells + $macros) / $core_area }]]
}

# report_summary STAGE
#   Writes STAGE_summary.rpt in the reports folder and echoes it: worst and
#   total setup slack at each corner, worst hold slack, area and Vt mix.
proc report_summary { stage } {
  set lines {}
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set setup [sta::worst_slack_scene $scene max]
    set hold [sta::worst_slack_scene $scene min]
    set tns [sta::total_negative_slack_scene_cmd $scene max]
    lappend lines [format "%-24s %10.1f ps" "setup_wns_$name" [sta::time_sta_ui $setup]]
    lappend lines [format "%-24s %10.1f ps" "setup_tns_$name" [sta::time_sta_ui $tns]]
    lappend lines [format "%-24s %10.1f ps" "hold_wns_$name" [sta::time_sta_ui $hold]]
  }
  lassign [area_figures] cells macros utilization
  set mix [vt_mix]
  set count [expr { [dict get $mix L] + [dict get $mix R] + [dict get $mix SL] }]
  lappend lines [format "%-24s %10.1f um2" cell_area $cells]
  lappend lines [format "%-24s %10.1f um2" macro_area $macros]
  lappend lines [format "%-24s %10.1f %%" utilization $utilization]
  lappend lines [format "%-24s %10d" cells $count]
  foreach flavour {L R SL} {
    lappend lines [format "%-24s %10.1f %%" "vt_share_$flavour" \
      [expr { $count ? 100.0 * [dict get $mix $flavour] / $count : 0 }]]
  }
  set file [open $::env(REPORTS_DIR)/${stage}_summary.rpt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}

# report_worst_paths STAGE COUNT
#   The COUNT worst setup paths at the slow corner and hold paths at the fast
#   corner, one endpoint each.
proc report_worst_paths { stage count } {
  set file $::env(REPORTS_DIR)/${stage}_paths.rpt
  set scenes [sta::scenes]
  set slow [lindex $scenes 0]
  set fast [lindex $scenes end]
  report_checks -path_delay max -scenes $slow -group_path_count $count -endpoint_path_count 1 \
    -fields {slew capacitance input_pin fanout} -digits 1 > $file
  report_checks -path_delay min -scenes $fast -group_path_count $count -endpoint_path_count 1 \
    -fields {slew capacitance input_pin fanout} -digits 1 >> $file
}

# write_picture_boxes FILE
#   Die, blockages, cells, flops, clock cells and macros as boxes in um, for
#   picture.py.
proc write_picture_boxes { file } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set out [open $file w]
  set box [$block getDieArea]
  puts $out [picture_line die $box $dbu]
  foreach blockage [$block getBlockages] {
    puts $out [picture_line blockage [$blockage getBBox] $dbu]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { [$master isBlock] } {
      set kind macro
    } elseif { [$master isFiller] || [string match TAPCELL* $name] } {
      continue
    } elseif { [string match SDFH* $name] || [string match DFF* $name] } {
      set kind flop
    } elseif { [string match ICG* $name] || [string match clkbuf* [$inst getName]] } {
      set kind clock
    } else {
      set kind cell
    }
    puts $out [picture_line $kind [$inst getBBox] $dbu]
  }
  close $out
}

proc picture_line { kind box dbu } {
  return [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
    [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
}
