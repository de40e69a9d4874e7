# ------------------------------------------------------------------------------
# cre_top.toml
# Sign-off configuration of the top level
# ------------------------------------------------------------------------------

include = "signoff/cre_top.limits.toml"
design  = "designs/cre_top.json"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# ------------------------------------------------------------------------------
# Hardened slice
# ------------------------------------------------------------------------------
[[macro]]
name = "cre_slice"
lef  = "build/views/cre_slice/cre_slice.lef"
gds  = "build/views/cre_slice/cre_slice.gds"
lib  = { slow = "build/views/cre_slice/cre_slice_slow.lib", typical = "build/views/cre_slice/cre_slice_typical.lib", fast = "build/views/cre_slice/cre_slice_fast.lib" }

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
[files]
synth = "build/cre_top/results/asap7/cre_top/base/1_2_yosys.v"
odb   = "build/cre_top/results/asap7/cre_top/eco_2/6_final.odb"
gds   = "build/cre_top/results/asap7/cre_top/eco_2/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cre_top_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/cre_top_scan.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own chains are stitched after placement, onto scan ports that the RTL ties low"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
# Every AXI response is OKAY (0) or SLVERR (2) (Heimaey-CRE Interface
# Specification, section 7.1), so bit 0 of each response is low by design.
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY or SLVERR only, so bit 0 of bresp and rresp is always 0"

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's
# ------------------------------------------------------------------------------
# Scan ports carry no functional traffic, so in functional mode they have all
# but 50 ps of the period, and in shift every port has a fifth of the shift
# period.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.05]
output_ns = [0.0, 0.05]

[[timing.port]]
name      = "*"
modes     = ["scan_shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------
[[coverage.exclude]]
module = "cre_axi_slave"
text   = ["default: begin"]
reason = "state is reset to STATE_IDLE and assigned only its six defined codes, so no input reaches codes 6 and 7"
