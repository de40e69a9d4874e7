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
  clock_measurement_setup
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

      # The root net keeps the gate's wire until the next estimate, which
      # slows the whole tree below it and misreads the taps (run top-axi-1).
      estimate_parasitics -placement
    }
    attach_on_early_tap $iterm $net $insertion [dict get $targets [$net getName]] $master
  }
  estimate_parasitics -placement
}

#-------------------------------------------------------------------------------
# Leaf balance
#-------------------------------------------------------------------------------

# balance_clock_leaves ROOT PERCENTILE TOLERANCE MASTER ROUNDS
#   Delays every leaf of ROOT's tree, through buffers and clock gates, whose
#   registers' mean arrival lies more than TOLERANCE (ps) before the
#   PERCENTILE of all leaf means, by a chain of MASTER ahead of the leaf's
#   driver. Each round measures again, so later rounds take the delay of one
#   buffer as measured. A second call keeps the first call's target. The tree builder balances the gates' clock pins
#   but misjudges what lies behind them: in run top-final-3 leaves ran from
#   432 to 585 ps at SS.
proc balance_clock_leaves { root percentile tolerance master rounds } {
  clock_measurement_setup
  if { ![info exists ::clock_delay_buffers] } {
    set ::clock_delay_buffers 0
    set ::clock_leaf_buffers 0
  }
  set means [clock_leaf_means $root]
  set sorted [lsort -real [dict values $means]]
  if { ![info exists ::clock_leaf_target] } {
    set ::clock_leaf_target [lindex $sorted [expr { int($percentile / 100.0 * ([llength $sorted] - 1)) }]]
  }
  set target $::clock_leaf_target
  utl::info FLW 925 [format "Leaves below %s: %d, %.1f to %.1f ps, target %.1f ps; %d nets that drive buffers as well" \
    [$root getName] [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $target [llength $::clock_mixed_nets]]

  set step 20.0
  for { set round 1 } { $round <= $rounds } { incr round } {
    set added {}
    foreach entry $::clock_mixed_nets {
      lassign $entry net mean
      if { $target - $mean > $tolerance } {
        isolate_clock_registers $net BUFx8_ASAP7_75t_SL
      }
    }
    dict for {driver mean} $means {
      set count [expr { round(($target - $mean) / $step) }]
      if { $target - $mean <= $tolerance || $count < 1 } {
        continue
      }
      insert_clock_delay [clock_driver_input $driver] $count $master
      lappend added [list $driver $mean $count]
    }
    estimate_parasitics -placement
    set means [clock_leaf_means $root]
    set gained 0.0
    set buffers 0
    foreach entry $added {
      lassign $entry driver before count
      set gained [expr { $gained + [dict get $means $driver] - $before }]
      incr buffers $count
    }
    if { $buffers > 0 } {
      set step [expr { max(5.0, $gained / $buffers) }]
    }
    set sorted [lsort -real [dict values $means]]
    utl::info FLW 928 [format "Leaf balance round %d: %d buffers, %.1f ps each, leaves %.1f to %.1f ps" \
      $round $buffers $step [lindex $sorted 0] [lindex $sorted end]]
    if { [llength $added] == 0 && [llength $::clock_mixed_nets] == 0 } {
      break
    }
  }
  utl::info FLW 929 "Leaf balance: $::clock_delay_buffers delay buffers, $::clock_leaf_buffers leaf buffers."
}

# The timer crashes on a generated clock whose source path is cut and joined
# again, so the generated clocks go until the constraints are read again.
# Their master clock then runs through the gates, which is what the
# measurement needs.
proc clock_measurement_setup { } {
  foreach clock [all_clocks] {
    if { [get_property $clock is_generated] } {
      delete_generated_clock $clock
    }
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# clock_leaf_means ROOT
#   A dict from each instance that drives register or memory clock pins
#   below ROOT (a buffer or a gate) and nothing else, to their mean arrival.
#   Nets that drive such pins and buffers too go to ::clock_mixed_nets as
#   {net mean}.
proc clock_leaf_means { root } {
  set means [dict create]
  set ::clock_mixed_nets {}
  set nets [list $root]
  for { set i 0 } { $i < [llength $nets] } { incr i } {
    set net [lindex $nets $i]
    set arrivals {}
    set pure 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match clktap_* [$inst getName]] } {
        # An early tap: a slice or the AXI gate, timed on its own
        set pure 0
      } elseif { [clock_buffer $inst] || [string match ICG* [[$inst getMaster] getName]] } {
        set next [inst_output_net $inst]
        if { $next != "" } {
          lappend nets $next
        }
        set pure 0
      } elseif { [$iterm isClocked] || [string match fake* [[$inst getMaster] getName]] } {
        set arrival [iterm_arrival $iterm]
        if { $arrival != "" } {
          lappend arrivals $arrival
        }
      }
    }
    set driver [net_driver_iterm $net]
    if { $pure && [llength $arrivals] && $driver != "" } {
      dict set means [$driver getInst] [mean $arrivals]
    } elseif { [llength $arrivals] } {
      lappend ::clock_mixed_nets [list $net [mean $arrivals]]
    }
  }
  return $means
}

proc clock_driver_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK" } {
      return $iterm
    }
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} } {
      return $iterm
    }
  }
  error "no clock input on [$inst getName]"
}

# isolate_clock_registers NET MASTER
#   Moves the register and memory clock pins of a net that also drives
#   buffers behind a new buffer of MASTER at their centre, so that they
#   form a leaf of their own.
proc isolate_clock_registers { net master_name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && ![clock_buffer $inst] && ![string match ICG* [[$inst getMaster] getName]] } {
      lappend pins $iterm
      lassign [iterm_center $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  set name "clkleaf_[incr ::clock_leaf_buffers]"
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr { $sum_x / [llength $pins] }] [expr { $sum_y / [llength $pins] }]
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] != "SIGNAL" } {
      continue
    }
    if { [$mterm getIoType] == "INPUT" } {
      [$buffer findITerm [$mterm getName]] connect $net
    } else {
      [$buffer findITerm [$mterm getName]] connect $out
    }
  }
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $out
  }
}

# insert_clock_delay ITERM COUNT MASTER
#   Puts a chain of COUNT buffers of MASTER ahead of a clock pin, beside it.
proc insert_clock_delay { iterm count master_name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set core [$block getCoreArea]
  lassign [iterm_center $iterm] x y
  set x [expr { max([$core xMin], min([$core xMax] - [$master getWidth], $x)) }]
  set y [expr { max([$core yMin], min([$core yMax] - [$master getHeight], $y)) }]
  for { set k 0 } { $k < $count } { incr k } {
    set net [$iterm getNet]
    set name "clkdelay_[incr ::clock_delay_buffers]"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    $iterm disconnect
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] != "SIGNAL" } {
        continue
      }
      if { [$mterm getIoType] == "INPUT" } {
        [$buffer findITerm [$mterm getName]] connect $net
      } else {
        [$buffer findITerm [$mterm getName]] connect $out
      }
    }
    $iterm connect $out
  }
}

proc iterm_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

#-------------------------------------------------------------------------------
# Long clock nets
#-------------------------------------------------------------------------------

# split_long_clock_nets SPAN MASTER
#   A clock net whose sinks spread over more than SPAN (um, half perimeter)
#   gets a buffer of MASTER at the centre of the sinks farther from its
#   driver, until no net is that long. The tree builder left a gated net of
#   12 registers over 105 um, whose clock slew was 104 ps at TT against 60
#   (run top-signoff-3).
proc split_long_clock_nets { span master } {
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  set queue {}
  foreach net [$block getNets] {
    if { [$net getSigType] == "CLOCK" } {
      lappend queue $net
    }
  }
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [net_driver_iterm $net]
    if { $driver == "" } {
      continue
    }
    if { ![clock_buffer [$driver getInst]] && ![string match ICG* [[[$driver getInst] getMaster] getName]] } {
      continue
    }

    # Register and gate clock pins only, so that trunk nets between
    # buffers are left as built
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && ![clock_buffer [$iterm getInst]] } {
        set box [$iterm getBBox]
        lappend sinks [list $iterm [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      }
    }
    if { [llength $sinks] < 2 } {
      continue
    }
    set xs [lsort -integer [lmap s $sinks { lindex $s 1 }]]
    set ys [lsort -integer [lmap s $sinks { lindex $s 2 }]]
    set width [expr { [lindex $xs end] - [lindex $xs 0] }]
    set height [expr { [lindex $ys end] - [lindex $ys 0] }]
    if { $width + $height <= $span * $dbu } {
      continue
    }

    # Cut at the median of the longer side, and buffer the far half
    set box [$driver getBBox]
    set driver_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set driver_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set axis [expr { $width >= $height ? 1 : 2 }]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr { [llength $sorted] / 2 }]
    set low [lrange $sorted 0 [expr { $half - 1 }]]
    set high [lrange $sorted $half end]
    set driver_position [expr { $axis == 1 ? $driver_x : $driver_y }]
    set median [lindex $sorted $half $axis]
    set far [expr { $driver_position < $median ? $high : $low }]
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach sink $far {
      lassign $sink iterm x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set x [expr { double($sum_x) / [llength $far] / $dbu }]
    set y [expr { double($sum_y) / [llength $far] / $dbu }]
    set name "clksplit_$split"
    insert_buffer -buffer_cell $master -net [sta::find_net [$net getName]] -load_pins $pins \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    set buffer [net_driver_iterm [[lindex $far 0 0] getNet]]
    if { $buffer == "" || ![clock_buffer [$buffer getInst]] } {
      error "insert_buffer left no buffer before [[lindex $far 0 0] getInst] getName]"
    }
    incr split
    lappend queue $net [$buffer getNet]
  }
  utl::info FLW 927 "Clock nets split over $span um: $split buffers."
}
