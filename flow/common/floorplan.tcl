#-------------------------------------------------------------------------------
# floorplan.tcl
# Macro, pin and blockage helpers found by query
#-------------------------------------------------------------------------------

# Instances whose master matches a pattern, in name order
proc instances_of { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [[$inst getMaster] getName]] } {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

# Instances whose name matches a pattern, in name order
proc instances_named { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]] } {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

# Core outline in um: x0 y0 x1 y1
proc core_box { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
    expr { double($value) / $dbu }
  }]
}

# Die outline in um: x0 y0 x1 y1
proc die_box { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  return [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    expr { double($value) / $dbu }
  }]
}

# Width and height of an instance's master in um
proc master_size { inst } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr { double([$master getWidth]) / $dbu }] \
    [expr { double([$master getHeight]) / $dbu }]]
}

# Outline of a placed instance in um: x0 y0 x1 y1
proc instance_box { inst } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr { double($value) / $dbu }
  }]
}

# place_macro_at INST X Y ORIENT
#   Places a macro with its outline's lower left corner at X Y (um) and fixes it.
proc place_macro_at { inst x y orient } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Ports of a pattern in bit order, scalars first
proc ports_in_order { pattern } {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { ![string match $pattern $name] } {
      continue
    }
    set bit -1
    regexp {\[([0-9]+)\]$} $name -> bit
    lappend found [list $name $bit]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -dictionary -index 0 $found]] {
    lindex $entry 0
  }]
}

# place_pins_along EDGE LAYER FROM TO NAMES
#   Spreads pins evenly and in order along the west or east die edge from
#   FROM to TO (um, north to south when FROM > TO), or along the north or
#   south edge from FROM to TO in x.
proc place_pins_along { edge layer from to names } {
  lassign [die_box] x0 y0 x1 y1
  set count [llength $names]
  if { $count == 0 } {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if { $edge in {west east} } {
    lassign [$grid getGridPatternY 0] origin - pitch
  } else {
    lassign [$grid getGridPatternX 0] origin - pitch
  }
  # Pins run along their layer at its minimum width, since a pin shape
  # across the track breaks ASAP7's rectangle-only rule when wired.
  set width [expr { double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu }]
  if { $edge in {west east} } {
    set size [list 0.144 $width]
  } else {
    set size [list $width 0.144]
  }
  set step [expr { ($to - $from) / double($count) }]
  set index 0
  foreach name $names {
    set position [expr { $from + ($index + 0.5) * $step }]
    set track [expr { round(($position * $dbu - $origin) / $pitch) }]
    set position [expr { double($origin + $track * $pitch) / $dbu }]
    switch $edge {
      west  { set location [list $x0 $position] }
      east  { set location [list $x1 $position] }
      south { set location [list $position $y0] }
      north { set location [list $position $y1] }
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    incr index
  }
}

# add_placement_blockage X0 Y0 X1 Y1 ?MAX_DENSITY?
#   A hard blockage, or a partial one that holds placement to MAX_DENSITY
#   percent (um).
proc add_placement_blockage { x0 y0 x1 y1 { density 0 } } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block \
    [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]]
  if { $density > 0 } {
    $blockage setMaxDensity $density
  }
  return $blockage
}

# cut_rows_in_box X0 Y0 X1 Y1
#   Removes the row sites inside a box (um), splitting each row it crosses,
#   so that neither taps nor cells land there.
proc cut_rows_in_box { x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set left [expr { round($x0 * $dbu) }]
  set right [expr { round($x1 * $dbu) }]
  set bottom [expr { round($y0 * $dbu) }]
  set top [expr { round($y1 * $dbu) }]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMax] <= $bottom || [$box yMin] >= $top } {
      continue
    }
    if { [$box xMax] <= $left || [$box xMin] >= $right } {
      continue
    }
    set site [$row getSite]
    set pitch [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    lassign [$row getOrigin] origin_x origin_y
    set first [$box xMin]
    set last [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr { ($left - $first) / $pitch }]
    if { $west_sites > 0 } {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient $direction \
        $west_sites $pitch
    }
    set east_start [expr { $first + (($right - $first + $pitch - 1) / $pitch) * $pitch }]
    set east_sites [expr { ($last - $east_start) / $pitch }]
    if { $east_sites > 0 } {
      odb::dbRow_create $block ${name}_east $site $east_start $origin_y $orient $direction \
        $east_sites $pitch
    }
  }
}

# Removes the partial blockages once global placement has spread the cells
proc release_partial_blockages { } {
  set released 0
  foreach blockage [[ord::get_db_block] getBlockages] {
    set density [$blockage getMaxDensity]
    if { $density > 0 && $density < 100 } {
      odb::dbBlockage_destroy $blockage
      incr released
    }
  }
  utl::info FLW 910 "Released $released partial placement blockages."
}
