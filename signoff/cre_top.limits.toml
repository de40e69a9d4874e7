# cre_top: Heimaey-CRE top level with four cre_slice partitions
kind = "block"
kit = "asap7"
cells = 36000                     # twice the planned 18,000 cells of the top's own logic

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["scan_shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "axi_phase"
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[limits]
ir_drop_pct = 1.0                 # the top's share of 3% per rail; each slice has 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 3.0, fakeram7_64x256 = 6.0, fakeram_256x64 = 6.0 }

[[goal]]
figure = "bench_in_flits_per_kcycle"
min = 990

[[goal]]
figure = "bench_out_flits_per_kcycle"
min = 990

[[goal]]
figure = "bench_first_result_latency_cycles"
max = 14

# Outline at RTL freeze: 213.496 x 342.400 um, four slices with channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 73110
