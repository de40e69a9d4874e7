#-------------------------------------------------------------------------------
# flat_electrical.tcl
# Slew, capacitance and fanout limits in a flat session
#-------------------------------------------------------------------------------

# Limits are those of Liberty and the SDC. FLAT_MAX_SLEW_PS, FLAT_MAX_CAP_FF
# and FLAT_MAX_FANOUT can tighten them, never loosen them, since the timer
# takes the lowest limit that applies to a pin.
proc electrical_limits {} {
  foreach {name command} {
    FLAT_MAX_SLEW_PS set_max_transition
    FLAT_MAX_CAP_FF  set_max_capacitance
    FLAT_MAX_FANOUT  set_max_fanout
  } {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      if {![string is double -strict $::env($name)] || $::env($name) <= 0} {
        error "$name is not a positive number: $::env($name)"
      }
      $command $::env($name) [current_design]
      puts "NOTE  $command $::env($name) from $name"
    }
  }
}

# Items of a report_check_types report as a dict from check to a list of
# {pin limit value slack}. A fanout line has no slack, which is computed.
proc electrical_items {path} {
  set source [open $path]
  set text [read $source]
  close $source

  set items [dict create]
  set check ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s} $line]} {
      continue
    }
    if {$line in {"max slew" "max capacitance" "max fanout"}} {
      set check [lindex $line 1]
      dict set items $check {}
      continue
    }
    if {$check ne "" && [regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)?\s*\((VIOLATED|MET)\)$} \
          $line -> pin limit value slack]} {
      if {$slack eq ""} {
        set slack [expr {$limit - $value}]
      }
      dict lappend items $check [list $pin $limit $value $slack]
      continue
    }
    error "unparsed line in $path: $line"
  }
  return $items
}

# Returns a list of failures, empty when every pin is within its limits.
proc check_electrical {out summary} {
  electrical_limits
  set units {slew ps capacitance fF fanout {}}

  # Worst pin of each check, met or not
  report_check_types -max_slew -max_capacitance -max_fanout -no_line_splits > $out/electrical_worst.rpt
  set worst [electrical_items $out/electrical_worst.rpt]

  # Every pin over its limit
  report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 1000000 \
    -no_line_splits > $out/electrical.rpt
  set violators [electrical_items $out/electrical.rpt]

  # The timer's own counts are taken after the reports, because the fanout
  # count of this OpenSTA crashes until a report has set up its checks.
  set counts [dict create \
    slew        [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout      [sta::max_fanout_violation_count]]

  set failures {}
  foreach check {slew capacitance fanout} {
    set unit [dict get $units $check]
    if {![dict exists $worst $check]} {
      if {$check ne "fanout"} {
        lappend failures "no max $check limit on any pin, so the $check check cannot run"
        continue
      }
      # ASAP7's Liberty gives no fanout limit, and the SDC sets none.
      puts $summary [format "%-24s %10s" max_fanout_limit none]
      puts "NOTE  no fanout limit in Liberty or the SDC, fanout not judged"
      continue
    }
    set items {}
    if {[dict exists $violators $check]} {
      set items [lsort -real -index 3 [dict get $violators $check]]
    }
    set count [dict get $counts $check]
    if {[llength $items] != $count} {
      lappend failures "max $check report lists [llength $items] pins over the limit, the timer counts $count"
    }
    set worst_pin [lindex [dict get $worst $check] 0]
    puts $summary [format "%-24s %10d" max_${check}_violations [llength $items]]
    puts $summary [format "%-24s %10.1f %s" max_${check}_worst [lindex $worst_pin 2] [lindex $worst_pin 0]]
    if {![llength $items]} {
      continue
    }
    lassign [lindex $items 0] pin limit value
    lappend failures [format "max %s over the limit at %d pin%s, worst %s at %.1f%s against %.1f" \
      $check [llength $items] [expr {[llength $items] == 1 ? "" : "s"}] $pin $value \
      [expr {$unit eq "" ? "" : " $unit"}] $limit]
    puts [format "%-64s %10s %10s %10s" "max $check pin" limit $check slack]
    foreach item [lrange $items 0 9] {
      lassign $item pin limit value slack
      puts [format "%-64s %10.1f %10.1f %10.1f" $pin $limit $value $slack]
    }
    if {[llength $items] > 10} {
      puts "... [expr {[llength $items] - 10}] more in $out/electrical.rpt"
    }
  }
  return $failures
}
