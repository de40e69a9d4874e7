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

# scan_stitch IN_PATTERNS OUT_PATTERNS COLUMN_UM ?CLOCK_GATES?
#   Cuts the placed scan flops into as many chains as there are scan input
#   ports matching IN_PATTERNS (a list). A clock gate whose instance name
#   matches one of CLOCK_GATES roots a clock of its own (a generated clock
#   in the SDC), and its flops form chains of their own, so that no chain
#   mixes clocks; each clock gets chains in proportion to its flops, at least
#   one. Within a clock, the chains are horizontal bands of equal count from
#   north to south, each walked west to east in columns COLUMN_UM wide, up
#   and down in turn, so that a chain starts near the west edge and ends
#   near the east edge.
proc scan_stitch { in_pattern out_pattern column { clock_gates {} } } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set inputs [scan_ports $in_pattern]
  set outputs [scan_ports $out_pattern]
  set count [llength $inputs]
  if { $count == 0 || $count != [llength $outputs] } {
    utl::error FLW 904 "scan ports $in_pattern and $out_pattern do not pair up"
  }

  # Flops by clock and location, north first
  set domains [dict create]
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    if { ![$inst isPlaced] } {
      utl::error FLW 905 "scan flop [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    dict lappend domains [scan_clock_domain $inst $clock_gates] [list $inst \
      [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  set total 0
  dict for {domain flops} $domains {
    incr total [llength $flops]
  }
  if { [dict size $domains] > $count } {
    utl::error FLW 907 "[dict size $domains] clocks need more chains than the $count scan ports"
  }

  # Chains per clock, in proportion, at least one, adding up to COUNT
  set shares [dict create]
  set given 0
  dict for {domain flops} $domains {
    set share [expr { max(1, int(floor(double([llength $flops]) * $count / $total))) }]
    dict set shares $domain $share
    incr given $share
  }
  while { $given < $count } {
    set best ""
    dict for {domain flops} $domains {
      set load [expr { double([llength $flops]) / [dict get $shares $domain] }]
      if { $best == "" || $load > $best_load } {
        set best $domain
        set best_load $load
      }
    }
    dict incr shares $best
    incr given
  }
  while { $given > $count } {
    set best ""
    dict for {domain flops} $domains {
      if { [dict get $shares $domain] < 2 } {
        continue
      }
      set load [expr { double([llength $flops]) / ([dict get $shares $domain] - 1) }]
      if { $best == "" || $load < $best_load } {
        set best $domain
        set best_load $load
      }
    }
    dict incr shares $best -1
    incr given -1
  }

  set width [expr { round($column * $dbu) }]
  set lengths {}
  set chain 0
  foreach domain [lsort [dict keys $domains]] {
    set flops [lsort -integer -decreasing -index 2 [dict get $domains $domain]]
    set size [llength $flops]
    set chains [dict get $shares $domain]
    for { set k 0 } { $k < $chains } { incr k } {
      set first [expr { $k * $size / $chains }]
      set last [expr { ($k + 1) * $size / $chains - 1 }]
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
      incr chain
    }
    utl::info FLW 908 "Clock $domain: $size scan flops in $chains chains."
  }
  utl::info FLW 906 "Stitched $total scan flops into $count chains: $lengths"
  return $lengths
}

# The instance that drives a net, or "" for a net driven by a port or nothing
proc net_driver_inst { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# scan_clock_domain INST CLOCK_GATES
#   The name of the first clock gate matching CLOCK_GATES on the way from a
#   flop's clock pin to the clock port, or 'root' if there is none.
proc scan_clock_domain { inst clock_gates } {
  set net [[$inst findITerm CLK] getNet]
  while { $net != "NULL" } {
    set driver [net_driver_inst $net]
    if { $driver == "" } {
      break
    }
    foreach pattern $clock_gates {
      if { [string match $pattern [$driver getName]] } {
        return [$driver getName]
      }
    }
    set input "NULL"
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if { $iterm != "NULL" } {
        set input [$iterm getNet]
        break
      }
    }
    set net $input
  }
  return root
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
      set driver [net_driver_inst $net]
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

# scan_order_by_leaf OUT_PATTERNS REACH_UM
#   After the tree is built: orders each chain so that flops on one leaf
#   clock net follow each other where they sit close. A scan path between
#   two flops of one leaf sees almost no clock skew, so that the flop's own
#   clock-to-output covers the hold margin, while a path between leaves sees
#   their skew, which hold repair made up with delay buffers. The chain is
#   walked in its stitched order; after each flop comes the nearest flop of
#   the same leaf not yet taken, if one lies within REACH_UM (Manhattan), and
#   otherwise the next one not yet taken in stitched order. A chain keeps its
#   flops, its ports and its clock. A buffer that fed only the old scan input
#   of a flop is removed. The stage stops (FLW-0931) if the order changed
#   the driver of any functional pin or port.
proc scan_order_by_leaf { out_patterns reach } {
  set block [ord::get_db_block]
  set reach [expr { round($reach * [$block getDbUnitsPerMicron]) }]
  set sources [scan_functional_sources $out_patterns]
  set before 0
  set after 0
  set removed 0
  foreach bterm [scan_ports $out_patterns] {
    # The chain, walked back from its output port through any buffers.
    # The new last flop joins the tail below the first buffer whose output
    # also feeds other loads, since moving that buffer's input would move
    # those loads too. Between flops only SI pins are moved, and a shared
    # buffer there keeps its loads.
    set flops {}
    set reader $bterm
    set tail_reader ""
    set net [$bterm getNet]
    while { $net != "NULL" } {
      set driver [net_driver_inst $net]
      if { $driver == "" } {
        break
      }
      set master [[$driver getMaster] getName]
      if { [string match SDFH* $master] } {
        if { $tail_reader eq "" } {
          set tail_reader $reader
        }
        set flops [linsert $flops 0 $driver]
        set reader [$driver findITerm SI]
        set net [$reader getNet]
      } elseif { [string match BUF* $master] || [string match HB* $master] } {
        if { $tail_reader eq "" && ![scan_net_serves_only $net $reader] } {
          set tail_reader $reader
        }
        set reader [$driver findITerm A]
        set net [$reader getNet]
      } else {
        break
      }
    }
    if { [llength $flops] < 2 } {
      continue
    }
    set head [[[lindex $flops 0] findITerm SI] getNet]

    # Flops by leaf, with their centres
    set leaf_of [dict create]
    set members [dict create]
    set place [dict create]
    foreach inst $flops {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      set box [$inst getBBox]
      dict set leaf_of $inst $leaf
      dict set place $inst [list [expr { ([$box xMin] + [$box xMax]) / 2 }] \
        [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      dict lappend members $leaf $inst
    }
    set taken [dict create]
    set order {}
    set next 0
    set current ""
    while { [llength $order] < [llength $flops] } {
      set pick ""
      if { $current ne "" } {
        lassign [dict get $place $current] x y
        set best [expr { $reach + 1 }]
        foreach inst [dict get $members [dict get $leaf_of $current]] {
          if { [dict exists $taken $inst] } {
            continue
          }
          lassign [dict get $place $inst] u v
          set distance [expr { abs($u - $x) + abs($v - $y) }]
          if { $distance < $best } {
            set best $distance
            set pick $inst
          }
        }
      }
      if { $pick eq "" } {
        while { [dict exists $taken [lindex $flops $next]] } {
          incr next
        }
        set pick [lindex $flops $next]
      }
      dict set taken $pick 1
      lappend order $pick
      set current $pick
    }
    incr before [scan_leaf_changes $flops]
    incr after [scan_leaf_changes $order]
    if { $order eq $flops } {
      continue
    }

    # Old scan inputs' nets, then the chain again in the new order
    set old_nets {}
    foreach inst $flops {
      set iterm [$inst findITerm SI]
      lappend old_nets [$iterm getNet]
      $iterm disconnect
    }
    set previous $head
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [scan_output_net $inst]
    }
    $tail_reader disconnect
    $tail_reader connect $previous

    # Buffers that now drive nothing
    foreach net $old_nets {
      while { $net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
        set driver [net_driver_inst $net]
        if { $driver == "" } {
          break
        }
        set master [[$driver getMaster] getName]
        if { ![string match BUF* $master] && ![string match HB* $master] } {
          break
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $input
      }
    }
  }
  utl::info FLW 909 "Scan paths between leaf clock nets: $before before ordering by leaf, $after after; $removed buffers removed."
  scan_check_functional $sources $out_patterns
}

# scan_functional_sources OUT_PATTERNS
#   The first driver that is not a buffer or delay cell of every functional
#   input pin and of every output port that matches none of OUT_PATTERNS, as
#   a dict from pin (inst/pin or port) to driver (inst/pin, port, or "" when
#   undriven). A scan flop's SI pin is not functional.
proc scan_functional_sources { out_patterns } {
  set block [ord::get_db_block]

  # Pin roles by master, in the order of each instance's iterms
  set roles [dict create]
  set drivers [dict create]
  set readers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![dict exists $roles $master] } {
      dict set roles $master [scan_pin_roles $inst]
    }
    lassign [dict get $roles $master] kind pins
    if { $kind eq "skip" } {
      continue
    }
    set iterms [$inst getITerms]
    if { $kind eq "buffer" } {
      lassign $pins input output
      set net [[lindex $iterms $output] getNet]
      if { $net != "NULL" } {
        dict set drivers $net [list "" [[lindex $iterms $input] getNet]]
      }
      continue
    }
    set name [$inst getName]
    foreach { index pin role } $pins {
      set net [[lindex $iterms $index] getNet]
      if { $role eq "input" } {
        lappend readers $name/$pin $net
      } elseif { $net != "NULL" } {
        dict set drivers $net [list $name/$pin ""]
      }
    }
  }

  # Ports
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$bterm getName]
    set net [$bterm getNet]
    if { [$bterm getIoType] eq "INPUT" } {
      if { $net != "NULL" } {
        dict set drivers $net [list $name ""]
      }
      continue
    }
    set scan 0
    foreach pattern $out_patterns {
      if { [string match $pattern $name] } {
        set scan 1
        break
      }
    }
    if { !$scan } {
      lappend readers $name $net
    }
  }

  set known [dict create]
  set sources [dict create]
  foreach { pin net } $readers {
    dict set sources $pin [scan_net_source $net drivers known]
  }
  return $sources
}

# Kind of a master (skip, buffer or cell) and the iterm index of its pins:
# input and output for a buffer, index, name and role for a cell
proc scan_pin_roles { inst } {
  set master [[$inst getMaster] getName]
  if { [string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master] } {
    return {skip {}}
  }
  set buffer [expr { [string match BUF* $master] || [string match HB* $master] }]
  set scan [string match SDFH* $master]
  set pins {}
  set input ""
  set output ""
  set index 0
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if { [$iterm isOutputSignal] } {
      lappend pins $index $name output
      if { $output eq "" } {
        set output $index
      }
    } elseif { [$iterm isInputSignal] && !($scan && $name eq "SI") } {
      lappend pins $index $name input
      if { $input eq "" } {
        set input $index
      }
    }
    incr index
  }
  if { $buffer && $input ne "" && $output ne "" } {
    return [list buffer [list $input $output]]
  }
  return [list cell $pins]
}

# scan_net_source NET DRIVERS KNOWN
#   The first driver of NET that is not a buffer or delay cell, walking back
#   through them in the dict DRIVERS (net to driver and, for a buffer, its
#   input net). KNOWN keeps each net's answer for the next call.
proc scan_net_source { net drivers_name known_name } {
  upvar 1 $drivers_name drivers $known_name known
  set path [dict create]
  set source ""
  while { $net != "NULL" } {
    if { [dict exists $known $net] } {
      set source [dict get $known $net]
      break
    }
    if { ![dict exists $drivers $net] || [dict exists $path $net] } {
      break
    }
    dict set path $net 1
    lassign [dict get $drivers $net] driver input
    if { $input eq "" } {
      set source $driver
      break
    }
    set net $input
  }
  foreach step [dict keys $path] {
    dict set known $step $source
  }
  return $source
}

# scan_check_functional SOURCES OUT_PATTERNS
#   Compares the functional sources now with SOURCES, recorded before the
#   scan order, and stops the stage if any differs.
proc scan_check_functional { before out_patterns } {
  set after [scan_functional_sources $out_patterns]
  set changes {}
  dict for { pin old } $before {
    if { ![dict exists $after $pin] } {
      lappend changes $pin $old absent
    } elseif { [dict get $after $pin] ne $old } {
      lappend changes $pin $old [dict get $after $pin]
    }
  }
  dict for { pin new } $after {
    if { ![dict exists $before $pin] } {
      lappend changes $pin absent $new
    }
  }
  set count [expr { [llength $changes] / 3 }]
  if { $count == 0 } {
    utl::info FLW 930 "Scan order left the sources of [dict size $before] functional pins and ports unchanged."
    return
  }

  # A few lines, then the count
  set shown 0
  foreach { pin old new } $changes {
    if { $shown == 20 } {
      utl::warn FLW 932 "[expr { $count - $shown }] more functional sources changed."
      break
    }
    if { $old eq "" } {
      set old none
    }
    if { $new eq "" } {
      set new none
    }
    utl::warn FLW 933 "Functional source changed by the scan order: $pin: $old -> $new"
    incr shown
  }
  utl::error FLW 931 "Scan order changed the sources of $count functional pins and ports."
}

# Whether a net's one load is READER (an iterm or a port), its driver aside
proc scan_net_serves_only { net reader } {
  if { [llength [$net getBTerms]] + [llength [$net getITerms]] != 2 } {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if { $bterm ne $reader } {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    if { $iterm ne $reader && ![$iterm isOutputSignal] } {
      return 0
    }
  }
  return 1
}

# Scan paths in a chain whose two flops sit on different leaf clock nets
proc scan_leaf_changes { flops } {
  set changes 0
  set last ""
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if { $last ne "" && $leaf ne $last } {
      incr changes
    }
    set last $leaf
  }
  return $changes
}
