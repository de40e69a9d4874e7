#-------------------------------------------------------------------------------
# scan.tcl
# Scan flop swap and chain stitching by location
#-------------------------------------------------------------------------------

# scan_swap_flops FLOP_PATTERN SCAN_ENABLE_NET
#   Replaces every flop whose master matches FLOP_PATTERN (DFFHQN*) by the
#   scan flop of the same drive and Vt (SDFH*), keeping its name, nets and
#   place. SE goes to SCAN_ENABLE_NET, SI is left for scan_stitch.
proc scan_swap_flops { pattern enable_name } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [$block findNet $enable_name]
  if { $enable == "NULL" } {
    utl::error FLW 901 "scan enable net $enable_name not found"
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if { ![string match $pattern [$old_master getName]] } {
      continue
    }

    # DFFHQNx1_ASAP7_75t_L becomes SDFHx1_ASAP7_75t_L
    if { ![regexp {^DFFHQN(x[0-9]+)(_.*)$} [$old_master getName] -> drive suffix] } {
      utl::error FLW 902 "no scan twin known for [$old_master getName]"
    }
    set master [$db findMaster SDFH${drive}${suffix}]
    if { $master == "NULL" } {
      set master [$db findMaster SDFHx1${suffix}]
    }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" } {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    if { $status != "NONE" } {
      $scan setOrient $orient
      $scan setLocation {*}$location
      $scan setPlacementStatus $status
    }
    incr swapped
  }
  utl::info FLW 903 "Swapped $swapped flops to scan flops."
  return $swapped
}

# scan_stitch IN_PATTERNS OUT_PATTERNS COLUMN_UM
#   Cuts the placed scan flops into as many chains as there are scan input
#   ports matching IN_PATTERNS (a list), in horizontal bands of equal count from north to south. Each band
#   is walked west to east in columns COLUMN_UM wide, up and down in turn,
#   so that a chain starts near the west edge and ends near the east edge.
proc scan_stitch { in_pattern out_pattern column } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set inputs [scan_ports $in_pattern]
  set outputs [scan_ports $out_pattern]
  set count [llength $inputs]
  if { $count == 0 || $count != [llength $outputs] } {
    utl::error FLW 904 "scan ports $in_pattern and $out_pattern do not pair up"
  }

  # Flops by location, north first
  set flops {}
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    if { ![$inst isPlaced] } {
      utl::error FLW 905 "scan flop [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] \
      [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  set flops [lsort -integer -decreasing -index 2 $flops]
  set total [llength $flops]

  set width [expr { round($column * $dbu) }]
  set lengths {}
  for { set chain 0 } { $chain < $count } { incr chain } {
    set first [expr { $chain * $total / $count }]
    set last [expr { ($chain + 1) * $total / $count - 1 }]
    set band {}
    foreach flop [lrange $flops $first $last] {
      lassign $flop inst x y
      set slot [expr { $x / $width }]
      set rank [expr { $slot % 2 ? $y : -$y }]
      lappend band [list $inst $slot $rank]
    }
    set band [lsort -integer -index 2 $band]
    set band [lsort -integer -index 1 $band]

    set previous [[lindex $inputs $chain] getNet]
    foreach entry $band {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set previous [scan_output_net $inst]
    }
    scan_drive_port [lindex $outputs $chain] $previous
    lappend lengths [llength $band]
  }
  utl::info FLW 906 "Stitched $total scan flops into $count chains: $lengths"
  return $lengths
}

# Ports matching any of a list of patterns, in bit order
proc scan_ports { patterns } {
  set block [ord::get_db_block]
  set ports {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        regexp {\[([0-9]+)\]$} [$bterm getName] -> bit
        lappend ports [list $bterm $bit]
        break
      }
    }
  }
  return [lmap port [lsort -integer -index 1 $ports] { lindex $port 0 }]
}

# QN net of a scan flop, made if the flop drove nothing
proc scan_output_net { inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Moves an output port from its RTL tie onto the chain's last net
proc scan_drive_port { bterm net } {
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if { $old == "NULL" } {
    return
  }
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    if { [string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1 } {
      odb::dbInst_destroy $inst
    }
  }
  if { [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0 } {
    odb::dbNet_destroy $old
  }
}

# scan_report FILE
#   Writes each chain's length, walking SI back from each output port through
#   any port, hold or repair buffers.
proc scan_report { file } {
  set out [open $file w]
  puts $out [format "%-14s %8s" chain flops]
  foreach bterm [scan_ports scan_out*] {
    set length 0
    set net [$bterm getNet]
    while { $net != "NULL" } {
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver == "" } {
        break
      }
      set master [[$driver getMaster] getName]
      if { [string match SDFH* $master] } {
        incr length
        set net [[$driver findITerm SI] getNet]
      } elseif { [string match BUF* $master] || [string match HB* $master] } {
        set net [[$driver findITerm A] getNet]
      } else {
        break
      }
    }
    puts $out [format "%-14s %8d" [$bterm getName] $length]
  }
  close $out
}
