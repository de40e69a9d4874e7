#-------------------------------------------------------------------------------
# clock_budget.tcl
# Flat clock arrivals per partition of cre_top, in sta
#-------------------------------------------------------------------------------

set project [file normalize [file join [file dirname [info script]] ..]]
source $project/scripts/flat_load.tcl

#-------------------------------------------------------------------------------
# Inputs
#-------------------------------------------------------------------------------

# One corner and one mode a session, as in flat_timing.tcl, since a generated
# clock's latency mixes corners when several are loaded.
set mode      [setting BUDGET_MODE]
set corner    [setting BUDGET_CORNER]
set out       [file normalize [setting BUDGET_OUT]]
set top_dir   [setting BUDGET_TOP $project/build/signoff/cre_top]
set slice_dir [setting BUDGET_SLICE $project/build/signoff/cre_slice]

set sdc_files [dict create \
  func       $project/constraints/cre_top_func.sdc \
  scan_shift $project/constraints/cre_top_scan.sdc]
set mode_clocks [dict create \
  func       {clk axi_clk} \
  scan_shift {scan_clk}]
if {![dict exists $sdc_files $mode]} {
  fail "BUDGET_MODE $mode is neither func nor scan_shift"
}
if {$corner ni {SS FF}} {
  fail "BUDGET_CORNER $corner is neither SS nor FF"
}
foreach level [list $top_dir $slice_dir] {
  need_file $level/layout/final.v
  need_file $level/parasitics/$corner.spef
}
file mkdir $out

#-------------------------------------------------------------------------------
# Libraries, netlists and parasitics
#-------------------------------------------------------------------------------

load_libraries $corner $out

set slices [load_netlists $top_dir $slice_dir]
if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
  fail "expected u_slice0 to u_slice3 in cre_top, found [join $slices {, }]"
}

load_parasitics $top_dir $slice_dir $corner $slices

# A clock net that the reader could not place would be timed as a bare pin,
# so every unannotated driver must be one without a load.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set source [open $out/annotation.rpt]
set annotation [read $source]
close $source
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated]} {
  fail "report_parasitic_annotation gave no count ($out/annotation.rpt)"
}
set loaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fail "unannotated driver $name is not a pin of the design"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && $net ne "NULL" &&
      [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr loaded
  }
}
if {$loaded > 0} {
  fail "$loaded loaded drivers have no parasitics ($out/annotation.rpt)"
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

# The path iterators below read arrivals that only a timing query computes.
sta::worst_slack_cmd max

#-------------------------------------------------------------------------------
# Clock arrivals
#-------------------------------------------------------------------------------

# Late latency (ps) of the rising edge of CLOCK at a pin, or "" where it
# does not arrive. A pin reached by two clocks keeps each apart.
proc late_latency {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set late ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name]} {
      continue
    }
    if {$name ne $clock} {
      continue
    }
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
    if {$late eq "" || $time > $late} {
      set late $time
    }
  }
  $paths finish
  return $late
}

proc partition_of {name} {
  if {[regexp {^(u_slice\d+)/} $name -> slice]} {
    return $slice
  }
  return top
}

# Register clock pins, clock gates left out, and memory clock pins
set sinks {}
foreach pin [get_pins -hierarchical -filter "is_register_clock"] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks $pin register
  }
}
foreach memory $memories {
  foreach cell [get_cells -hierarchical -filter "ref_name == $memory" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[string match *clk [get_property $pin lib_pin_name]]} {
        lappend sinks $pin memory
      }
    }
  }
}

# arrivals: clock,partition,kind -> late latencies; macro_pins: clock -> {name ps}
set arrivals [dict create]
set macro_pins [dict create]
set table [open $out/clock_arrivals.tsv w]
puts $table "clock\tpartition\tkind\tpin\tlate_ps"
foreach {pin kind} $sinks {
  set name [get_full_name $pin]
  set partition [partition_of $name]
  foreach clock [dict get $mode_clocks $mode] {
    set late [late_latency $pin $clock]
    if {$late eq ""} {
      continue
    }
    puts $table [format "%s\t%s\t%s\t%s\t%.1f" $clock $partition $kind $name $late]
    dict lappend arrivals $clock,$partition,$kind $late
    if {$partition eq "top" && $kind eq "memory"} {
      dict lappend macro_pins $clock [list $name $late]
    }
  }
}
close $table

#-------------------------------------------------------------------------------
# Budget
#-------------------------------------------------------------------------------

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc span {values} {
  return [list [tcl::mathfunc::max {*}$values] [mean $values] [tcl::mathfunc::min {*}$values]]
}

proc values_of {arrivals keys} {
  set values {}
  foreach key $keys {
    if {[dict exists $arrivals $key]} {
      lappend values {*}[dict get $arrivals $key]
    }
  }
  return $values
}

# A block's clock pin has no timing node of its own, so its arrival is that
# of the earliest leaf pin on the net behind it, inside the block.
proc block_pin_latency {pin_name clock} {
  set found {}
  foreach pin [get_pins -of_objects [get_nets $pin_name]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
      continue
    }
    set late [late_latency $pin $clock]
    if {$late ne ""} {
      lappend found $late
    }
  }
  if {![llength $found]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$found]
}

set report [open $out/clock_budget.rpt w]
proc say {text} {
  puts $::report $text
  puts $text
}

say "Clock budget, mode $mode, corner $corner, late arrival from the clk port in ps"
set empty {}
foreach clock [dict get $mode_clocks $mode] {
  set all [values_of $arrivals [lmap key [dict keys $arrivals $clock,*] { set key }]]
  if {![llength $all]} {
    fail "$clock reaches no register or memory clock pin"
  }

  say ""
  say "== $clock"
  say ""
  say [format "%-14s %8s %26s %26s" "" "" "at registers and memories" "behind the clk pin"]
  say [format "%-14s %8s %8s %8s %8s %8s %8s %8s" partition "clk pin" latest mean earliest \
    latest mean earliest]
  foreach slice $slices {
    set inside [values_of $arrivals [list $clock,$slice,register $clock,$slice,memory]]
    set at_pin [block_pin_latency $slice/clk $clock]
    if {![llength $inside] && $at_pin eq ""} {
      continue
    }
    if {![llength $inside] || $at_pin eq ""} {
      lappend empty "$clock reaches $slice/clk but none of its registers, or its registers but not the pin"
      continue
    }
    lassign [span $inside] latest average earliest
    say [format "%-14s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $slice $at_pin \
      $latest $average $earliest \
      [expr {$latest - $at_pin}] [expr {$average - $at_pin}] [expr {$earliest - $at_pin}]]
  }

  set own [values_of $arrivals [list $clock,top,register]]
  if {[llength $own]} {
    lassign [span $own] latest average earliest
    say [format "%-14s %8s %8.1f %8.1f %8.1f" "top registers" - $latest $average $earliest]
  }
  if {[dict exists $macro_pins $clock]} {
    say ""
    foreach entry [lsort -index 0 [dict get $macro_pins $clock]] {
      lassign $entry name late
      say [format "%-44s %8.1f" $name $late]
    }
  }

  lassign [span $all] latest average earliest
  say ""
  say [format "%-44s %8.1f" "insertion (latest of [llength $all] pins)" $latest]
  say [format "%-44s %8.1f" "spread (latest less earliest)" [expr {$latest - $earliest}]]
}

# The core clock must reach every slice and the top's own registers and
# memories in both modes.
set core_clock [expr {$mode eq "func" ? "clk" : "scan_clk"}]
foreach partition [concat $slices top] {
  if {![llength [values_of $arrivals [list $core_clock,$partition,register]]]} {
    lappend empty "$core_clock reaches no register of $partition"
  }
}
if {![dict exists $macro_pins $core_clock]} {
  lappend empty "$core_clock reaches no memory clock pin of the top"
}
close $report

foreach problem $empty {
  puts "FAIL  $problem"
}
if {[llength $empty]} {
  puts "CLOCK BUDGET FAIL $mode $corner"
  exit 1
}
puts "CLOCK BUDGET DONE $mode $corner"
