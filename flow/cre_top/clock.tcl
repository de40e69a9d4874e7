#-------------------------------------------------------------------------------
# clock.tcl
# Top clock tree set-up before the tree is built
#-------------------------------------------------------------------------------

source $::env(FLOW_BLOCK_DIR)/setup.tcl

# The platform estimates clock wires at 51 ohm/um, while the tree's trunks are
# routed on M5 at about 19.
set_wire_rc -clock -layer M5

# The top memories would get a macro tree of their own, clocked well ahead of
# the registers around them. Their clock pins are taken off before the tree
# and hung on the register tree after it. The slices keep their clk pins, so
# that the builder allows for the insertion delay behind each slice pin.
set ::detached_clock_pins {}
foreach inst [instances_of fake*] {
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      continue
    }
    lappend ::detached_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
utl::info FLW 945 "Detached [llength $::detached_clock_pins] memory clock pins."
