#-------------------------------------------------------------------------------
# black_box.tcl
# Black boxes without their RTL parameters
#-------------------------------------------------------------------------------

# The front end gives each black box instance the module's local parameters
# and loop variables as overrides, which the timer's netlist reader rejects
# (STA-0171). They are removed, since a black box has no body to set.
foreach module $::env(SYNTH_BLACKBOXES) {
  set text [tee -q -s result.string dump t:$module]
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}
