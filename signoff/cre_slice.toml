# ------------------------------------------------------------------------------
# cre_slice.toml
# Sign-off configuration of the reduction slice
# ------------------------------------------------------------------------------

include = "signoff/cre_slice.limits.toml"
design  = "designs/cre_slice.json"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------------------
# Slice bench
# ------------------------------------------------------------------------------
# The top's bench samples result_data only after its own reads, so a bench at
# the slice's ports checks that result_data holds between reads.
[[extra_bench]]
top       = "cre_slice_tb"
files     = ["tb/cre_slice_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+seed=1", "+seed=2"]

# ------------------------------------------------------------------------------
# Layout and modes
# ------------------------------------------------------------------------------
[files]
synth = "build/cre_slice/results/asap7/cre_slice/base/1_2_yosys.v"
odb   = "build/cre_slice/results/asap7/cre_slice/eco_1/6_final.odb"
gds   = "build/cre_slice/results/asap7/cre_slice/eco_1/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/cre_slice_func.sdc", "signoff/cre_slice_budgets.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/cre_slice_scan.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
stage  = "synthesis"
reason = "synthesis ties every clock gate's test pin to scan_en"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained by location after synthesis"

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Every slice port is registered on the cre_top side one cycle away, and each
# side gets about 35% of the period at first.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Rebalanced against flat timing of both levels (scripts/port_budgets.py,
# signoff/cre_slice_budgets.sdc): each group whose top side the first budget
# does not cover with 20 ps for setup and 5 ps for hold.
[[timing.port]]
name      = "update_*"
modes     = ["func"]
input_ns  = [0.0, 0.41]

[[timing.port]]
name      = "result_read"
modes     = ["func"]
input_ns  = [0.0, 0.47]

[[timing.port]]
name      = "result_index*"
modes     = ["func"]
input_ns  = [0.0, 0.39]

[[timing.port]]
name      = "result_data*"
modes     = ["func"]
output_ns = [-0.037, 0.35]

[[timing.port]]
name      = "*"
modes     = ["scan_shift"]
input_ns  = [0.0, 1.75]
output_ns = [0.0, 1.75]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4
