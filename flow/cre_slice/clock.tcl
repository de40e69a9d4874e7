#-------------------------------------------------------------------------------
# clock.tcl
# Slice clock tree set-up before the tree is built
#-------------------------------------------------------------------------------

source $::env(FLOW_BLOCK_DIR)/setup.tcl

# The platform estimates clock wires at 51 ohm/um, while the tree's trunks are
# routed on M5 at about 19.
set_wire_rc -clock -layer M5

# The register files stay on the tree builder's macro tree. Every slice
# register sits behind a clock gate, so the only ungated register tree is the
# one of eight control flops, too far from the macros to hang them on.
