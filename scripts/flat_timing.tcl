#-------------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of cre_top with its slices, in sta
#-------------------------------------------------------------------------------

set project [file normalize [file join [file dirname [info script]] ..]]
source $project/scripts/flat_load.tcl

#-------------------------------------------------------------------------------
# Inputs
#-------------------------------------------------------------------------------

# A generated clock's latency mixes corners when several are loaded, so each
# session takes one corner and one mode.
set mode      [setting FLAT_MODE]
set corner    [setting FLAT_CORNER]
set out       [file normalize [setting FLAT_OUT]]
set top_dir   [setting FLAT_TOP $project/build/signoff/cre_top]
set slice_dir [setting FLAT_SLICE $project/build/signoff/cre_slice]
file mkdir $out

set sdc_files [dict create \
  func       $project/constraints/cre_top_func.sdc \
  scan_shift $project/constraints/cre_top_scan.sdc]
if {![dict exists $sdc_files $mode]} {
  fail "FLAT_MODE $mode is neither func nor scan_shift"
}
if {$corner ni {SS FF}} {
  fail "FLAT_CORNER $corner is neither SS nor FF"
}

#-------------------------------------------------------------------------------
# Libraries, netlists and parasitics
#-------------------------------------------------------------------------------

load_libraries $corner $out

set slices [load_netlists $top_dir $slice_dir]
if {[llength $slices] != 4} {
  fail "expected 4 cre_slice instances in cre_top, found [llength $slices]"
}

load_parasitics $top_dir $slice_dir $corner $slices
report_parasitic_annotation -report_unannotated > $out/annotation.rpt

# A name that the reader could not place leaves its net unannotated without
# an error, so every driver of a loaded net must have parasitics. A driver
# with no load (a tie cell or a dummy clock load left without a net, an
# unused memory output) has no wire to extract, and is only counted.
set failures {}
set source [open $out/annotation.rpt]
set annotation [read $source]
close $source
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially} $annotation -> partial]} {
  fail "report_parasitic_annotation gave no counts ($out/annotation.rpt)"
}
set loaded {}
set unloaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fail "unannotated driver $name is not a pin of the design"
  }
  # A pin without a net gives the name NULL.
  set net [get_nets -quiet -of_objects $pin]
  set loads {}
  if {$net ne "" && $net ne "NULL"} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
  }
  if {[llength $loads] > 0} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
if {[llength $loaded] > 0} {
  lappend failures "[llength $loaded] loaded drivers with unannotated parasitics, first [lindex $loaded 0]"
}
if {[llength $loaded] + $unloaded != $unannotated} {
  fail "counted [expr {[llength $loaded] + $unloaded}] unannotated drivers of $unannotated"
}
if {$partial > 0} {
  lappend failures "$partial drivers with partial parasitics"
}

#-------------------------------------------------------------------------------
# Constraints
#-------------------------------------------------------------------------------

set ::clock_tree_built 1
source [dict get $sdc_files $mode]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

#-------------------------------------------------------------------------------
# Slack
#-------------------------------------------------------------------------------

set summary [open $out/summary.rpt w]
puts $summary [format "%-24s %s" mode $mode]
puts $summary [format "%-24s %s" corner $corner]
puts $summary [format "%-24s %10d" unloaded_unannotated $unloaded]

foreach {check side} {setup max hold min} {
  set slack [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set negative [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  set ends [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  puts $summary [format "%-24s %10.1f" ${check}_wns_ps $slack]
  puts $summary [format "%-24s %10.1f" ${check}_tns_ps $negative]
  puts $summary [format "%-24s %10d" ${check}_violations [llength $ends]]
  if {$slack < 0} {
    lappend failures "$check slack [format %.1f $slack] ps at $corner in $mode, [llength $ends] endpoints"
  }
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 1 > $out/${check}_paths.rpt
  report_checks -path_delay $side -through [get_pins u_slice*/*] \
    -group_path_count 20 -digits 1 > $out/${check}_boundary_paths.rpt
}

check_setup -verbose > $out/check_setup.rpt

#-------------------------------------------------------------------------------
# Slew, capacitance and fanout
#-------------------------------------------------------------------------------

# Every leaf pin of both levels is held to its limits. Inside a slice, the
# pins behind an input see the top's driver and wire, where the slice's own
# sign-off assumes its SDC's driving cell.
source $project/scripts/flat_electrical.tcl
lappend failures {*}[check_electrical $out $summary]

#-------------------------------------------------------------------------------
# Clock arrivals
#-------------------------------------------------------------------------------

# Early and late latency of the rising edge of CLOCK at a pin, in ps
proc clock_latency {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name]} {
        continue
      }
      if {$name ne $clock} {
        continue
      }
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
      if {![dict exists $found $side]} {
        dict set found $side $time
      } else {
        dict set found $side [expr "$side\([dict get $found $side], $time\)"]
      }
    }
    $paths finish
  }
  return $found
}

proc leaf_pins {net_name direction} {
  set pins {}
  foreach pin [get_pins -of_objects [get_nets $net_name]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
      lappend pins $pin
    }
  }
  return $pins
}

proc partition_of {name} {
  if {[regexp {^(u_slice\d+)/} $name -> slice]} {
    return $slice
  }
  return top
}

# Register clock pins and memory clock pins. Clock gates are no sinks.
set sinks {}
foreach pin [get_pins -hierarchical -filter "is_register_clock"] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks $pin flop
  }
}
foreach memory $memories {
  foreach cell [get_cells -hierarchical -filter "ref_name == $memory" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[string match *clk [get_property $pin lib_pin_name]]} {
        lappend sinks $pin macro
      }
    }
  }
}

set arrivals [open $out/clock_arrivals.tsv w]
puts $arrivals "clock\tpartition\tkind\tpin\tearly_ps\tlate_ps"
set latency {}
set early_latency {}
foreach {pin kind} $sinks {
  set name [get_full_name $pin]
  foreach clock [lmap item [all_clocks] { get_full_name $item }] {
    set times [clock_latency $pin $clock]
    if {![dict exists $times max]} {
      continue
    }
    set early [dict get $times min]
    set late [dict get $times max]
    puts $arrivals [format "%s\t%s\t%s\t%s\t%.1f\t%.1f" $clock [partition_of $name] $kind $name $early $late]
    dict lappend latency $clock,[partition_of $name] $late
    dict lappend early_latency $clock,[partition_of $name] $early
  }
}
close $arrivals

#-------------------------------------------------------------------------------
# Clock pin slew
#-------------------------------------------------------------------------------

# Every leaf pin of the clock network, buffers, gates, muxes and sinks alike
set slews [open $out/clock_slew.tsv w]
puts $slews "pin\tslew_ps"
foreach pin [get_pins -hierarchical -filter "is_hierarchical == 0" *] {
  if {[sta::is_clock $pin]} {
    puts $slews [format "%s\t%.1f" [get_full_name $pin] [get_property $pin slew_max]]
  }
}
close $slews

#-------------------------------------------------------------------------------
# Clock budget
#-------------------------------------------------------------------------------

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# A block's clock pin has no timing node of its own, so its latency is that
# of the nearest leaf pin on the net behind it.
proc pin_latency {pin_name clock} {
  set late {}
  foreach pin [leaf_pins $pin_name input] {
    set times [clock_latency $pin $clock]
    if {[dict exists $times max]} {
      lappend late [dict get $times max]
    }
  }
  if {![llength $late]} {
    fail "$clock does not reach $pin_name"
  }
  return [tcl::mathfunc::min {*}$late]
}

# Late latencies in ps at this corner. The slice figures are measured behind
# its clock pin, the top tree's from the clk port.
set budget [open $out/clock_budget.rpt w]
set core_clock [expr {$mode eq "func" ? "clk" : "scan_clk"}]
puts $budget "Clock budget, $core_clock, corner $corner, late latency in ps"
puts $budget ""
puts $budget [format "%-10s %10s %10s %10s %10s %10s" partition "to pin" "min behind" "mean behind" "max behind" "max total"]
foreach slice $slices {
  set at_pin [pin_latency $slice/clk $core_clock]
  if {![dict exists $latency $core_clock,$slice]} {
    fail "$core_clock reaches no register of $slice"
  }
  set sinks_late [dict get $latency $core_clock,$slice]
  set behind [lmap value $sinks_late { expr {$value - $at_pin} }]
  puts $budget [format "%-10s %10.1f %10.1f %10.1f %10.1f %10.1f" $slice $at_pin \
    [tcl::mathfunc::min {*}$behind] [mean $behind] [tcl::mathfunc::max {*}$behind] [tcl::mathfunc::max {*}$sinks_late]]
}
puts $budget ""
puts $budget [format "%-44s %10s" "top memory clock pin" "latency"]
foreach {pin kind} $sinks {
  set name [get_full_name $pin]
  if {$kind eq "macro" && [partition_of $name] eq "top"} {
    set times [clock_latency $pin $core_clock]
    if {[dict exists $times max]} {
      puts $budget [format "%-44s %10.1f" $name [dict get $times max]]
    }
  }
}
if {[dict exists $latency $core_clock,top]} {
  set top_late [dict get $latency $core_clock,top]
  puts $budget ""
  puts $budget [format "%-44s %10.1f %10.1f %10.1f" "top registers and memories, min mean max" \
    [tcl::mathfunc::min {*}$top_late] [mean $top_late] [tcl::mathfunc::max {*}$top_late]]
}
close $budget

#-------------------------------------------------------------------------------
# Slice port budgets
#-------------------------------------------------------------------------------

# Figures in ps against the mean arrival of the slice's own registers, which
# is the reference of the slice's port delays: the late arrival for setup at
# SS, and the early arrival for hold at FF, as the slice's own timing counts
# a -min delay from its reference pin's early arrival. (Against the late mean,
# the hold figures came out about 40 ps too early at FF, the derates' spread
# over the whole tree.) For an input, outside is
# the arrival at the first leaf pin inside the slice. For an output, outside
# is the output delay that would give the slice the flat slack.
set period [expr {[get_property [get_clocks $core_clock] period]}]
set side [expr {$corner eq "SS" ? "max" : "min"}]
set ports [open $out/port_budget.rpt w]
puts $ports "Slice port figures, $core_clock, corner $corner, [expr {$side eq "max" ? "setup" : "hold"}], ps"
puts $ports ""
puts $ports [format "%-10s %-16s %5s %10s %10s %10s" partition group bits outside \
  [expr {$side eq "max" ? "inside" : "needed"}] slack]

# scan_en has no row, because the slice's SDC holds it by case analysis in
# both modes.
set port_groups {
  contrib_*      input
  update_*       input
  result_read    input
  result_index*  input
  result_data*   output
  rst_n          input
  scan_in*       input
  scan_out*      output
}

foreach slice $slices {
  set reference [mean [dict get [expr {$side eq "max" ? $latency : $early_latency}] $core_clock,$slice]]
  foreach {group direction} $port_groups {
    set outside {}
    set inside {}
    set slacks {}
    set count 0
    foreach port [get_pins $slice/$group] {
      incr count
      set leaf [leaf_pins [get_full_name $port] $direction]
      foreach pin $leaf {
        set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] $side]
        if {$path eq "NULL"} {
          continue
        }
        set arrival [expr {[$path arrival] * 1e12 - $reference}]
        set slack [expr {[get_property $pin slack_$side] + 0.0}]
        if {$slack > 1e6} {
          continue
        }
        lappend slacks $slack
        if {$direction eq "input"} {
          lappend outside $arrival
          lappend inside [expr {$side eq "max" ? $period - $arrival - $slack : $arrival - $slack}]
        } else {
          lappend inside $arrival
          lappend outside [expr {$side eq "max" ? $period - $arrival - $slack : $slack - $arrival}]
        }
      }
    }
    if {![llength $slacks]} {
      puts $ports [format "%-10s %-16s %5d %10s %10s %10s" $slice $group $count - - unconstrained]
      continue
    }
    set pick [expr {$side eq "max" ? "max" : "min"}]
    puts $ports [format "%-10s %-16s %5d %10.1f %10.1f %10.1f" $slice $group $count \
      [tcl::mathfunc::$pick {*}$outside] [tcl::mathfunc::max {*}$inside] [tcl::mathfunc::min {*}$slacks]]
  }
}
close $ports

#-------------------------------------------------------------------------------
# Verdict
#-------------------------------------------------------------------------------

close $summary
foreach failure $failures {
  puts "FAIL  $failure"
}
if {[llength $failures]} {
  puts "FLAT FAIL $mode $corner"
  exit 1
}
puts "FLAT PASS $mode $corner"
