#-------------------------------------------------------------------------------
# final.tcl
# Before the final report: resistance of the top straps
#-------------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, and the final report's drop
# analysis stops on the M8 and M9 straps (PSM-0021). The values are the
# extraction rules' per-square figures.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
