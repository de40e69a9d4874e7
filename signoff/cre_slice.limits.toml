# cre_slice: reduction slice partition, placed four times in cre_top
kind = "block"
kit = "asap7"
cells = 54000                     # twice the planned 27,000 cells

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

[limits]
ir_drop_pct = 2.0                 # the slice's share of 3% per rail; the top has 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_128x64 = 3.0, fakeregfile_64x64 = 3.0 }

# Outline at RTL freeze: 98.496 x 75.600 um, sized for 52% partition utilization
[[goal]]
figure = "die_area_um2"
max = 7450
