#-------------------------------------------------------------------------------
# gate.tcl
# CI gate on a placed database: constraints, macros, supplies
#-------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

#-------------------------------------------------------------------------------
# Constraints that match nothing
#-------------------------------------------------------------------------------

# Each mode is read in a session of its own, through queries that note an
# empty match, since one mode's case analysis would leave the next untimed.
if { [info exists ::env(GATE_SDC)] } {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$::env(GATE_STAGE).odb
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::gate_$query
    proc ::$query { args } [string map [list QUERY $query] {
      set found [::gate_QUERY {*}$args]
      if { [llength $found] == 0 } {
        puts "GATE EMPTY QUERY $args"
      }
      return $found
    }]
  }
  source $::env(GATE_SDC)
  exit 0
}

set failures {}
foreach sdc $::env(MODE_SDC_FILES) {
  set ::env(GATE_SDC) $sdc
  if { [catch { exec $::env(OPENROAD_EXE) -exit -no_init -threads 1 [info script] 2>@1 } log] } {
    lappend failures "[file tail $sdc] could not be read: [lindex [split $log \n] end]"
  }
  foreach line [split $log \n] {
    if { [string match "GATE EMPTY*" $line] } {
      lappend failures "[file tail $sdc]: constraint matches nothing: [string range $line 11 end]"
    }
  }
}
unset ::env(GATE_SDC)

load_design $::env(GATE_STAGE).odb 2_floorplan.sdc

#-------------------------------------------------------------------------------
# Unconstrained endpoints
#-------------------------------------------------------------------------------

estimate_parasitics -placement
with_output_to_variable report {
  check_setup -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay
}
foreach line [split $report \n] {
  if { [string trim $line] ne "" } {
    lappend failures "check_setup: [string trim $line]"
  }
}

#-------------------------------------------------------------------------------
# Macros
#-------------------------------------------------------------------------------

set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend failures "macro $name is not fixed"
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
       [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    lappend failures "macro $name lies outside the die"
  }
  lassign [$inst getLocation] x y
  if { $x % $grid || $y % $grid } {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

#-------------------------------------------------------------------------------
# Supplies
#-------------------------------------------------------------------------------

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  set errors $::env(REPORTS_DIR)/gate_grid_$net.rpt
  file delete $errors
  if { [catch { check_power_grid -net $net -error_file $errors } message] } {
    lappend failures "power grid $net: $message"
  } elseif { [file exists $errors] && [file size $errors] > 0 } {
    lappend failures "power grid $net: unconnected shapes or pins, see $errors"
  }
}

#-------------------------------------------------------------------------------
# Verdict
#-------------------------------------------------------------------------------

foreach failure [lrange $failures 0 49] {
  puts "GATE FAIL $failure"
}
if { [llength $failures] } {
  puts "GATE FAIL: [llength $failures] problems"
  exit 1
}
puts "GATE PASS"
exit 0
