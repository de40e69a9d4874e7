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
#   a new buffer of MASTER, and a chain of delay buffers
#   (::clock_tap_delay) ahead of that where the nearest nets come early, to
#   the net of ROOT's buffer tree that brings the pin's arrival plus
#   INSERTION nearest TARGET (ps). The pin trails its tap net by the tap
#   buffer and its wire (112 to 131 ps in run top-next-2), so the tap is
#   chosen again, up to three times, with the lag that the last choice
#   measured, and the nearest try is kept.
proc attach_on_early_tap { iterm root insertion target master_name } {
  lassign $::clock_tap_delay delay_master step
  set aim [expr { $target - $insertion }]
  lassign [iterm_center $iterm] x y
  set lag 0.0
  set best_try ""
  for { set attempt 1 } { $attempt <= 4 } { incr attempt } {
    set arrivals [clock_net_arrivals $root]
    set choice [clock_tap_choice $arrivals $x $y [expr { $aim - $lag }] $step {} $::clock_tap_um_ps]
    if { $choice == "" } {
      error "no net below [$root getName] to attach [[$iterm getInst] getName]"
    }
    lassign $choice net count
    set arrival [clock_tap_try $iterm $net $count $master_name $delay_master $arrivals $insertion $target]
    if { $best_try == "" || abs($arrival - $aim) < abs([lindex $best_try 2] - $aim) } {
      set best_try [list $net $count $arrival]
    }
    if { abs($arrival - $aim) <= $step / 2.0 } {
      break
    }
    set lag [expr { $arrival - [dict get $arrivals $net] - $count * $step }]
    remove_clock_tap $iterm
  }

  # The last try missed, so the nearest one goes back in.
  if { abs($arrival - $aim) > $step / 2.0 } {
    lassign $best_try net count
    set arrival [clock_tap_try $iterm $net $count $master_name $delay_master \
      [clock_net_arrivals $root] $insertion $target]
  }
  utl::info FLW 967 [format "%s/%s arrives at %.1f ps against its aim of %.1f ps" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] $arrival $aim]
  return $net
}

# clock_tap_try ITERM NET COUNT MASTER DELAY_MASTER ARRIVALS INSERTION TARGET
#   Taps a clock pin on NET through COUNT delay buffers and returns the
#   pin's arrival (ps).
proc clock_tap_try { iterm net count master_name delay_master arrivals insertion target } {
  set buffer [clock_tap_buffer $iterm $net $master_name]
  if { $count > 0 } {
    insert_clock_delay [clock_driver_input $buffer] $count $delay_master
  }
  estimate_parasitics -placement
  set arrival [iterm_arrival $iterm]
  if { $arrival == "" } {
    error "no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName] after its tap"
  }
  utl::info FLW 922 [format "%s/%s on %s through %s and %d delay buffers (tap net %.1f ps, pin %.1f ps, own insertion %.1f ps, target %.1f ps)" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] [$buffer getName] $count \
    [dict get $arrivals $net] $arrival $insertion $target]
  return $arrival
}

# clock_tap_buffer ITERM NET MASTER
#   A new buffer of MASTER from NET to a clock pin, beside NET's driver. The
#   tap buffer drives the long wire, so that the tree's net sees a short stub
#   (run top-next-6: taps on trunk nets with their wires to the pins made
#   every leaf 60 ps later).
proc clock_tap_buffer { iterm net master_name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set name "clktap_[regsub -all {[^A-Za-z0-9_]} [[$iterm getInst] getName] _]"
  set buffer [odb::dbInst_create $block $master $name]
  lassign [iterm_center [net_driver_iterm $net]] x y
  place_beside $buffer $x $y
  set out [odb::dbNet_create $block "${name}_net"]
  $out setSigType CLOCK
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] != "SIGNAL" } {
      continue
    }
    if { [$mterm getIoType] == "INPUT" } {
      [$buffer findITerm [$mterm getName]] connect $net
    } elseif { [$mterm getIoType] == "OUTPUT" } {
      [$buffer findITerm [$mterm getName]] connect $out
    }
  }
  $iterm connect $out
  repeat_clock_wire $iterm $name $master_name $::clock_tap_repeat_um
  return $buffer
}

# repeat_clock_wire ITERM NAME MASTER SPACING
#   Puts buffers of MASTER every SPACING um or less along the Manhattan path
#   from the driver of a clock pin's net to the pin, so that no stretch of
#   wire is longer. A BUFx16f drove 198 um to the southmost slice pin in
#   167 ps (run top-next-11).
proc repeat_clock_wire { iterm name master_name spacing } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  lassign [iterm_center [net_driver_iterm [$iterm getNet]]] x0 y0
  lassign [iterm_center $iterm] x1 y1
  set across [expr { abs($x1 - $x0) }]
  set length [expr { $across + abs($y1 - $y0) }]
  set count [expr { int(double($length) / $dbu / $spacing) }]
  for { set k 1 } { $k <= $count } { incr k } {
    set distance [expr { $length * $k / ($count + 1) }]
    if { $distance <= $across } {
      set x [expr { $x0 + ($x1 > $x0 ? $distance : -$distance) }]
      set y $y0
    } else {
      set x $x1
      set y [expr { $y0 + ($y1 > $y0 ? 1 : -1) * ($distance - $across) }]
    }
    set repeater [odb::dbInst_create $block $master "${name}_repeat$k"]
    place_beside $repeater $x $y
    set out [odb::dbNet_create $block "${name}_repeat${k}_net"]
    $out setSigType CLOCK
    set net [$iterm getNet]
    $iterm disconnect
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] != "SIGNAL" } {
        continue
      }
      if { [$mterm getIoType] == "INPUT" } {
        [$repeater findITerm [$mterm getName]] connect $net
      } else {
        [$repeater findITerm [$mterm getName]] connect $out
      }
    }
    $iterm connect $out
  }
}

# Takes a clock pin off its tap, with the tap buffer and its delay chain
proc remove_clock_tap { iterm } {
  set net [$iterm getNet]
  $iterm disconnect
  while { 1 } {
    set driver [net_driver_iterm $net]
    if { $driver == "" || ![regexp {^clk(tap|delay)_} [[$driver getInst] getName]] } {
      break
    }
    set inst [$driver getInst]
    set above [[clock_driver_input $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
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
#   registers already on the tree of its net, or a fourth element's ps after
#   it (LAG).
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
    lassign $entry iterm net insertion lag
    if { $lag == "" } {
      set lag 0.0
    }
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
    attach_on_early_tap $iterm $net $insertion [expr { [dict get $targets [$net getName]] + $lag }] $master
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

# insert_clock_delay ITERM COUNT MASTER ?X Y?
#   Puts a chain of COUNT buffers of MASTER ahead of a clock pin, beside it
#   or at X Y (DBU).
proc insert_clock_delay { iterm count master_name { x "" } { y "" } } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set core [$block getCoreArea]
  if { $x eq "" } {
    lassign [iterm_center $iterm] x y
  }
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

#-------------------------------------------------------------------------------
# Clock gates split by location
#-------------------------------------------------------------------------------

# split_clock_gates LIMIT SPAN EXCLUDE
#   Before the tree: a clock gate that drives more than LIMIT pins, or whose
#   pins spread over more than SPAN (um, half perimeter), is cloned, and its
#   pins are halved by location until every group is within both. Each
#   clone takes the gate's clock, enable and test inputs. Gates whose name
#   matches EXCLUDE are left alone. Four gates of 525 to 583 registers in
#   columns up to 326 um tall took 180 to 210 ps below the gate, and the
#   builder delayed every other branch to meet them (run top-slvt-cts-1).
proc split_clock_gates { limit span exclude } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gates 0
  set clones 0
  foreach inst [instances_of ICG*] {
    if { [string match $exclude [$inst getName]] } {
      continue
    }
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if { $net == "NULL" } {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [iterm_center $iterm] x y
        lappend sinks [list $iterm $x $y]
      }
    }
    set groups [clock_sink_groups $sinks $limit [expr { $span * $dbu }]]
    if { [llength $groups] < 2 } {
      continue
    }
    incr gates
    foreach group [lrange $groups 1 end] {
      set name "[$inst getName]_split[incr clones]"
      set clone [odb::dbInst_create $block [$inst getMaster] $name]
      foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if { $pin_net != "NULL" && [$iterm isInputSignal] } {
          [$clone findITerm [[$iterm getMTerm] getName]] connect $pin_net
        }
      }
      set clone_net [odb::dbNet_create $block "${name}_net"]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $clone_net
        incr sum_x $x
        incr sum_y $y
      }
      place_beside $clone [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
    }
    utl::info FLW 962 "Clock gate [$inst getName]: [llength $sinks] pins in [llength $groups] groups"
  }
  utl::info FLW 963 "Clock gates split: $gates gates, $clones clones."
}

# clock_sink_groups SINKS LIMIT SPAN
#   SINKS ({iterm x y}, DBU) halved at the median of the longer side until
#   each group has at most LIMIT pins within SPAN (DBU, half perimeter).
proc clock_sink_groups { sinks limit span } {
  set xs [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
  set ys [lsort -integer [lmap sink $sinks { lindex $sink 2 }]]
  set width [expr { [lindex $xs end] - [lindex $xs 0] }]
  set height [expr { [lindex $ys end] - [lindex $ys 0] }]
  if { [llength $sinks] < 2 || ([llength $sinks] <= $limit && $width + $height <= $span) } {
    return [list $sinks]
  }
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat \
    [clock_sink_groups [lrange $sorted 0 [expr { $half - 1 }]] $limit $span] \
    [clock_sink_groups [lrange $sorted $half end] $limit $span]]
}

# Places an instance at a point, kept inside the core
proc place_beside { inst x y } {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set core [$block getCoreArea]
  set x [expr { max([$core xMin], min([$core xMax] - [$master getWidth], $x)) }]
  set y [expr { max([$core yMin], min([$core yMax] - [$master getHeight], $y)) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

#-------------------------------------------------------------------------------
# Late leaves moved onto earlier nets
#-------------------------------------------------------------------------------

# advance_late_leaves ROOT TOLERANCE ROUNDS MASTER STEP
#   After the leaf balance: every leaf buffer or clock gate on ROOT's
#   ungated tree whose registers' mean lies more than TOLERANCE (ps) after
#   the balance's target
#   goes onto the net whose arrival, plus the leaf's own delay and a chain of
#   MASTER buffers of about STEP ps each ahead of it, comes nearest the
#   target, distance counting 1 ps a micron. A leaf behind a delay chain of
#   the balance first loses the chain's last buffer. Registers of a late net
#   that drives buffers as well get a leaf buffer of their own, which the
#   next round can move. The balance aims at the 95th percentile, so the
#   leaves above it set the insertion (run top-split-cts-1: 86.5 ps on one
#   leaf behind a long wire).
proc advance_late_leaves { root tolerance rounds master step } {
  set target $::clock_leaf_target
  for { set round 1 } { $round <= $rounds } { incr round } {
    set means [clock_leaf_means $root]
    set isolated 0
    foreach entry $::clock_mixed_nets {
      lassign $entry net mean
      if { $mean - $target > $tolerance } {
        isolate_clock_registers $net BUFx8_ASAP7_75t_SL
        incr isolated
      }
    }
    set arrivals [clock_net_arrivals $root]
    set moved 0
    set trimmed 0

    # One leaf a net and round, to keep the nets' slew
    set taken {}
    set late_gates [dict create]
    dict for {driver mean} $means {
      if { $mean - $target <= $tolerance } {
        continue
      }
      if { ![clock_buffer $driver] && ![string match ICG* [[$driver getMaster] getName]] } {
        continue
      }
      set input [clock_driver_input $driver]
      set net [$input getNet]
      set above_root [clock_root $net]
      if { $above_root != $root } {
        set gate [net_driver_iterm $above_root]
        if { $gate != "" && [string match ICG* [[[$gate getInst] getMaster] getName]] } {
          dict set late_gates [$gate getInst] 1
        }
        continue
      }

      # A chain of the balance that feeds this leaf alone loses a buffer
      set above [net_driver_iterm $net]
      if { $above != "" && [string match clkdelay_* [[$above getInst] getName]]
           && [llength [$net getITerms]] == 2 } {
        remove_clock_buffer [$above getInst]
        incr trimmed
        continue
      }
      set own [expr { $mean - [iterm_arrival $input] }]
      lassign [iterm_center $input] x y
      set best [clock_tap_choice $arrivals $x $y [expr { $target - $own }] $step \
        [concat $taken [list $net [inst_output_net $driver]]]]
      if { $best == "" } {
        continue
      }
      lassign $best best_net count cost
      if { $cost >= $mean - $target } {
        utl::info FLW 966 [format "Late leaf %s (%.1f ps) stays: the best net, %s, costs %.1f ps" \
          [$driver getName] $mean [$best_net getName] $cost]
        continue
      }
      $input disconnect
      $input connect $best_net
      if { $count > 0 } {
        insert_clock_delay $input $count $master {*}[iterm_center [net_driver_iterm $best_net]]
      }
      lappend taken $best_net
      utl::info FLW 965 [format "Late leaf %s (%.1f ps) onto %s with %d delay buffers (net %.1f ps)" \
        [$driver getName] $mean [$best_net getName] $count [dict get $arrivals $best_net]]
      incr moved
    }

    # Leaves behind a gate stay behind it, so the gate itself moves when its
    # registers' mean is late. The builder's subtrees below some gates held
    # the latest leaves (run top-next-8: 607.2 ps below one gate).
    foreach gate [dict keys $late_gates] {
      set input [clock_driver_input $gate]
      set net [$input getNet]
      if { [clock_root $net] != $root } {
        continue
      }
      set mean [mean [register_clock_arrivals [inst_output_net $gate]]]
      if { $mean - $target <= $tolerance } {
        continue
      }
      set own [expr { $mean - [iterm_arrival $input] }]
      lassign [iterm_center $input] x y
      set best [clock_tap_choice $arrivals $x $y [expr { $target - $own }] $step \
        [concat $taken [list $net]]]
      if { $best == "" } {
        continue
      }
      lassign $best best_net count cost
      if { $cost >= $mean - $target } {
        utl::info FLW 966 [format "Late gate %s (%.1f ps) stays: the best net, %s, costs %.1f ps" \
          [$gate getName] $mean [$best_net getName] $cost]
        continue
      }
      $input disconnect
      $input connect $best_net
      if { $count > 0 } {
        insert_clock_delay $input $count $master {*}[iterm_center [net_driver_iterm $best_net]]
      }
      lappend taken $best_net
      utl::info FLW 965 [format "Late gate %s (%.1f ps) onto %s with %d delay buffers (net %.1f ps)" \
        [$gate getName] $mean [$best_net getName] $count [dict get $arrivals $best_net]]
      incr moved
    }
    estimate_parasitics -placement
    set sorted [lsort -real [dict values [clock_leaf_means $root]]]
    utl::info FLW 964 [format "Late leaves round %d: %d moved, %d chains trimmed, %d nets isolated; leaves %.1f to %.1f ps" \
      $round $moved $trimmed $isolated [lindex $sorted 0] [lindex $sorted end]]
    if { $moved + $trimmed + $isolated == 0 } {
      break
    }
  }
}

# clock_net_arrivals ROOT
#   A dict from every net of ROOT's buffer tree that may take a tap (not the
#   output of a tap or a delay buffer) to its driver's arrival (ps).
proc clock_net_arrivals { root } {
  set arrivals [dict create]
  foreach net [clock_tree_nets $root] {
    set driver [net_driver_iterm $net]
    if { $driver == "" || [regexp {^clk(tap|delay)_} [[$driver getInst] getName]] } {
      continue
    }
    set arrival [iterm_arrival $driver]
    if { $arrival != "" } {
      dict set arrivals $net $arrival
    }
  }
  return $arrivals
}

# clock_tap_choice ARRIVALS X Y AIM STEP EXCLUDE
#   The net of ARRIVALS whose arrival, delayed by a chain of buffers of STEP
#   ps, comes nearest AIM (ps) at a pin at X Y (DBU), as {net count cost}.
#   A chain can only delay, so arriving after AIM costs twice as much as
#   before it. Distance to the net's driver costs UM_PS ps a micron, by
#   default 1, since a leaf's wire is not buffered after the tree (run
#   top-cts-2: 200 um cost a slice pin 80 to 260 ps).
proc clock_tap_choice { arrivals x y aim step exclude { um_ps 1.0 } } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  dict for {net arrival} $arrivals {
    if { $net in $exclude } {
      continue
    }
    set need [expr { $aim - $arrival }]
    set count [expr { $need > 0 ? int(round($need / $step)) : 0 }]
    set residual [expr { $need - $count * $step }]
    set error [expr { $residual < 0 ? -2.0 * $residual : $residual }]
    lassign [iterm_center [net_driver_iterm $net]] u v
    set cost [expr { $error + $um_ps * (abs($u - $x) + abs($v - $y)) / double($dbu) }]
    if { $best == "" || $cost < [lindex $best 2] } {
      set best [list $net $count $cost]
    }
  }
  return $best
}

# Takes a buffer out of a clock path, its loads onto its input net
proc remove_clock_buffer { inst } {
  set input [[clock_driver_input $inst] getNet]
  set output [inst_output_net $inst]
  set loads {}
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

#-------------------------------------------------------------------------------
# Clock port buffer
#-------------------------------------------------------------------------------

# buffer_clock_port PORT MASTER
#   Puts a buffer of MASTER beside a clock port, ahead of everything that
#   the port's net drives. The port's driving cell then sees one short load,
#   and the buffer drives the wire to the tree's root.
proc buffer_clock_port { port master_name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master clkport_$port]
  lassign [iterm_center $bterm] x y
  place_beside $buffer $x $y
  set out [odb::dbNet_create $block ${port}_buffered]
  $out setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $out
  }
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
  utl::info FLW 969 "Clock port $port buffered by $master_name."

  # The tree's root buffer sits among its sinks, far from the port. The wire
  # to it is repeated like a tap's, since unrepeated it routed 60 ps slower
  # than its estimate (run clean-signoff-6) and every branch after it with it.
  foreach iterm [$out getITerms] {
    if { [$iterm getInst] != $buffer } {
      repeat_clock_wire $iterm clkport_$port $master_name $::clock_tap_repeat_um
    }
  }
}
