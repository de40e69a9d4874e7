#-------------------------------------------------------------------------------
# clock.tcl
# Top clock tree set-up before the tree is built
#-------------------------------------------------------------------------------

source $::env(FLOW_BLOCK_DIR)/setup.tcl

# The platform estimates clock wires at 51 ohm/um, while the tree's trunks are
# routed on M5 at about 19.
set_wire_rc -clock -layer M5

# Synthesis maps every clock gate to ICGx1, which drives the root buffer of
# its subtree slowly; the gates' subtrees then set the whole tree's latency,
# since the builder delays every other branch to match them. The gates are
# taken to the LVT x4 cell before the tree is built.
set resized 0
foreach inst [instances_of ICGx1_*] {
  $inst swapMaster [[ord::get_db] findMaster $::clock_gate_master]
  incr resized
}
utl::info FLW 947 "Clock gates resized to $::clock_gate_master: $resized"

# The top memories would get a macro tree of their own, clocked well ahead of
# the registers around them. Their clock pins are taken off before the tree
# and hung on the register tree after it.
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

# Gates of many or far-spread registers are cloned by location, so that no
# gate's subtree sets the whole tree's latency. The AXI gate roots axi_clk
# and stays one.
lassign $::clock_gate_split limit span
split_clock_gates $limit $span $::axi_clock_gate

# The slices carry their own tree behind the clk pin, and the divider's clock
# gate roots the whole AXI tree. The builder would balance the registers
# against the slices by delaying every register branch (run top-cts-3: 188
# delay buffers and a register mean of 801 ps), and would count the AXI gate
# as a sink with nothing behind it. Both go on early taps after the tree
# (attach_early_pins), so that the registers behind them land on the mean
# arrival of the top's core registers. The slice's insertion is the one its
# slow timing view gives.
set slice_insertion [liberty_clock_tree_path $::env(SLICE_LIB_SLOW) clk]
set ::early_clock_pins {}
foreach inst [instances_of cre_slice] {
  set iterm [$inst findITerm clk]
  lappend ::early_clock_pins [list $iterm [$iterm getNet] [expr { $slice_insertion + $::slice_tap_advance_ps }]]
  $iterm disconnect
}
foreach inst [instances_named $::axi_clock_gate] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set iterm [$inst findITerm CLK]
    lappend ::early_clock_pins [list $iterm [$iterm getNet] measure $::axi_tap_lag_ps]
    $iterm disconnect
  }
}
if { [llength $::early_clock_pins] != 5 } {
  error "expected four slice clock pins and the gate matching $::axi_clock_gate, found [llength $::early_clock_pins]"
}
utl::info FLW 946 [format "Detached four slice clock pins (insertion %.1f ps, tapped %.1f ps early) and the AXI clock gate (aimed %.1f ps late)." \
  $slice_insertion $::slice_tap_advance_ps $::axi_tap_lag_ps]
