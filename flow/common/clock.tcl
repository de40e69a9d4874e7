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
