#-------------------------------------------------------------------------------
# clock.tcl
# Macro clock pins moved from the macro tree to the register tree
#-------------------------------------------------------------------------------

# detach_macro_clock_pins PINS
#   Disconnects the named clock pins (rclk wclk) of every block instance and
#   returns them as {iterm net} pairs, so that the tree builder sees only
#   registers and clock gates.
proc detach_macro_clock_pins { pins } {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
        continue
      }
      lappend detached [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
  utl::info FLW 920 "Detached [llength $detached] macro clock pins."
  return $detached
}

# attach_to_register_tree DETACHED
#   Connects each detached pin to the nearest net of the built tree that
#   drives register clock pins and reaches the pin's own net through buffers
#   alone, so that the macro is clocked with the registers around it and never
#   behind a clock gate. A pin with no such net goes back to its own net.
proc attach_to_register_tree { detached } {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } elseif { [$iterm isClocked] && ![string match ICG* [[[$iterm getInst] getMaster] getName]] } {
        incr sinks
      }
    }
    if { $driver == "" || $sinks == 0 || ![clock_buffer $driver] } {
      continue
    }
    set box [$driver getBBox]
    lappend leaves [list $net [clock_root $net] \
      [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }

  foreach pair $detached {
    lassign $pair iterm original
    set box [$iterm getBBox]
    set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set best $original
    set best_distance -1
    foreach leaf $leaves {
      lassign $leaf net root x y
      if { $root != $original } {
        continue
      }
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
    $iterm connect $best
    utl::info FLW 921 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
  }
}

# A buffer or inverter of the clock tree
proc clock_buffer { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [string match BUF* $master] || [string match INV* $master] }]
}

# The net above a chain of clock buffers: a port's net, or a gate's output
proc clock_root { net } {
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![clock_buffer $driver] } {
      return $net
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set input [$iterm getNet]
      }
    }
    if { $input == "" || $input == "NULL" } {
      return $net
    }
    set net $input
  }
}

#-------------------------------------------------------------------------------
# Early taps: clock pins that carry an insertion delay of their own
#-------------------------------------------------------------------------------

# detach_iterms ITERMS
#   Disconnects each clock pin and returns {iterm net} pairs.
proc detach_iterms { iterms } {
  set detached {}
  foreach iterm $iterms {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    lappend detached [list $iterm $net]
    $iterm disconnect
  }
  return $detached
}

# iterm_arrival ITERM
#   The latest rising clock arrival (ps) at a pin, or "" where none arrives.
proc iterm_arrival { iterm } {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if { $pin == "NULL" || $pin == "" } {
    error "the timer has no pin $name"
  }
  # The property starts the search, where the path query alone does not.
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival == "" || $arrival == "NULL" || abs($arrival) > 1e6 } {
    return ""
  }
  return $arrival
}

proc net_driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc inst_output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return ""
}

# clock_tree_nets ROOT
#   The nets below ROOT through clock buffers alone, with ROOT first.
proc clock_tree_nets { root } {
  set nets [list $root]
  for { set i 0 } { $i < [llength $nets] } { incr i } {
    foreach iterm [[lindex $nets $i] getITerms] {
      if { [$iterm isInputSignal] && [clock_buffer [$iterm getInst]] } {
        set next [inst_output_net [$iterm getInst]]
        if { $next != "" } {
          lappend nets $next
        }
      }
    }
  }
  return $nets
}

# register_clock_arrivals ROOT
#   The clock arrivals (ps) at every register below ROOT, through buffers
#   and clock gates.
proc register_clock_arrivals { root } {
  set arrivals {}
  set unclocked {}
  set nets [list $root]
  for { set i 0 } { $i < [llength $nets] } { incr i } {
    foreach iterm [[lindex $nets $i] getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [clock_buffer $inst] || [string match ICG* [$master getName]] } {
        set next [inst_output_net $inst]
        if { $next != "" } {
          lappend nets $next
        }
      } elseif { [$iterm isClocked] && ![$master isBlock] } {
        set arrival [iterm_arrival $iterm]
        if { $arrival == "" } {
          lappend unclocked "[$inst getName]/[[$iterm getMTerm] getName]"
        } else {
          lappend arrivals $arrival
        }
      }
    }
  }
  if { [llength $unclocked] } {
    utl::warn FLW 923 "[llength $unclocked] register clock pins below [$root getName] have no clock arrival, first [lindex $unclocked 0]"
  }
  return $arrivals
}

proc mean { values } {
  if { [llength $values] == 0 } {
    error "mean of an empty list"
  }
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# attach_on_early_tap ITERM ROOT INSERTION TARGET MASTER
#   Connects a clock pin whose own insertion delay is INSERTION (ps) through
#   a new buffer of MASTER beside it, to the net of ROOT's buffer tree whose
#   arrival plus INSERTION comes nearest to TARGET (ps), nearer nets first
#   at equal error. Returns the chosen net.
proc attach_on_early_tap { iterm root insertion target master_name } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [$iterm getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]

  set best ""
  set best_cost 0
  foreach net [clock_tree_nets $root] {
    set driver [net_driver_iterm $net]
    if { $driver == "" || [string match clktap_* [[$driver getInst] getName]] } {
      continue
    }
    set arrival [iterm_arrival $driver]
    if { $arrival == "" } {
      continue
    }
    set dbox [[$driver getInst] getBBox]
    set distance [expr { (abs(([$dbox xMin] + [$dbox xMax]) / 2 - $pin_x) \
      + abs(([$dbox yMin] + [$dbox yMax]) / 2 - $pin_y)) / double($dbu) }]
    # A clock net is not buffered after the tree, and 200 um of it cost the
    # slice pin 80 to 260 ps (run top-cts-2), so distance weighs 1 ps a micron.
    set cost [expr { abs($arrival + $insertion - $target) + 1.0 * $distance }]
    if { $best == "" || $cost < $best_cost } {
      set best $net
      set best_cost $cost
      set best_arrival $arrival
    }
  }
  if { $best == "" } {
    error "no net below [$root getName] to attach [[$iterm getInst] getName]"
  }

  set master [[ord::get_db] findMaster $master_name]
  set name "clktap_[regsub -all {[^A-Za-z0-9_]} [[$iterm getInst] getName] _]"
  set buffer [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  set x [expr { max([$core xMin], min([$core xMax] - [$master getWidth], $pin_x)) }]
  set y [expr { max([$core yMin], min([$core yMax] - [$master getHeight], $pin_y)) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $block "${name}_net"]
  $out setSigType CLOCK
  foreach mterm [$master getMTerms] {
    set sig [$mterm getSigType]
    if { $sig == "POWER" || $sig == "GROUND" } {
      continue
    }
    if { [$mterm getIoType] == "INPUT" } {
      [$buffer findITerm [$mterm getName]] connect $best
    } elseif { [$mterm getIoType] == "OUTPUT" } {
      [$buffer findITerm [$mterm getName]] connect $out
    }
  }
  $iterm connect $out
  utl::info FLW 922 [format "%s/%s on %s through %s (tap arrival %.1f ps, own insertion %.1f ps, target %.1f ps)" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] $name $best_arrival $insertion $target]
  return $best
}

# liberty_clock_tree_path FILE PIN
#   The mean of the rise values of min_clock_tree_path and
#   max_clock_tree_path on a pin of a timing view.
proc liberty_clock_tree_path { file pin } {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set start [string first "pin(\"$pin\")" $text]
  if { $start < 0 } {
    error "$file has no pin $pin"
  }
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if { ![regexp -start $start "timing_type : $kind;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[-0-9.\]+)\"\\)" \
      $text -> value] } {
      error "$file gives no $kind on $pin"
    }
    lappend values $value
  }
  return [mean $values]
}

# attach_early_pins EARLY
#   EARLY holds {iterm net insertion} for each pin taken off before the tree:
#   a hardened block's clock pin with the insertion delay of its timing view,
#   or a clock gate's clock pin with 'measure', whose insertion is then the
#   mean arrival at the registers below it less that at its own pin. Each is
#   put on an early tap so that its registers land on the mean arrival of the
#   registers already on the tree of its net.
proc attach_early_pins { early master } {
  # The timer crashes on a generated clock whose source path is cut and
  # joined again, so the generated clocks go until the constraints are read
  # again. Their master clock then runs through the gates, which is what
  # the measurement needs.
  foreach clock [all_clocks] {
    if { [get_property $clock is_generated] } {
      delete_generated_clock $clock
    }
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set targets [dict create]
  foreach entry $early {
    lassign $entry iterm net insertion
    if { ![dict exists $targets [$net getName]] } {
      set arrivals [lsort -real [register_clock_arrivals $net]]
      dict set targets [$net getName] [mean $arrivals]
      utl::info FLW 924 [format "Registers below %s before the early taps: %d, arrival %.1f to %.1f ps, mean %.1f ps" \
        [$net getName] [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [mean $arrivals]]
    }
  }
  foreach entry $early {
    lassign $entry iterm net insertion
    if { $insertion == "measure" } {
      $iterm connect $net
      estimate_parasitics -placement
      set below [inst_output_net [$iterm getInst]]
      set own [iterm_arrival $iterm]
      if { $own == "" } {
        error "no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set insertion [expr { [mean [register_clock_arrivals $below]] - $own }]
      $iterm disconnect
    }
    attach_on_early_tap $iterm $net $insertion [dict get $targets [$net getName]] $master
  }
  estimate_parasitics -placement
}
