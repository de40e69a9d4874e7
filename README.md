# Heimaey-CRE

Heimaey-CRE is the collective reduction engine of an AI scale-up fabric switch. It takes one
512-bit contribution flit of 32 BF16 elements per cycle, sums the contributions of every peer of
a job in FP32 inside the network, and returns the BF16 result to each peer as one 512-bit flit per
cycle with an address expanded from the job's descriptor and peer table. The top level `cre_top`
holds ingress, match, egress, address generation and AXI4-Lite control, with four copies of the
hardened reduction slice `cre_slice` (eight FP32 lanes each) stacked between a west ingress strip
and an east egress strip. The design is built in ASAP7 at 1.0 GHz with 28 SRAM macros.

<img src="runs/cre_top_place.png" width="220" alt="cre_top placed: four slices between the ingress and egress strips">

The picture is the latest placement of `cre_top` (run top-base-place-c in runs/runs.csv), made on a
provisional slice abstract.

## Status

The design is **not signed off**. Both levels have their full RTL, which passes all twelve
testbench runs, the mutant and coverage checks of the sign-off command, the Murphi models and the
four-state simulation. The slice has been routed with no violation left by the router, meets setup by
5.0 ps and misses hold at FF by 0.6 ps at two endpoints in the sign-off's timing check (run
slice-route-3). The top has been placed on a provisional slice
abstract, and its first clock tree trials miss the insertion and skew targets. No level has reached
GDS, so no full `signoff run` has been made, and DRC, LVS, parasitic timing, power and IR drop are
unmeasured. signoff/pending lists each known miss with its figure.

## Targets and results

The table gives each target of the Heimaey-CRE statement of work (Requirements) against the latest
measured figure. Figures from placement or global routing use estimated parasitics and the
typical-only SRAM views, so they are estimates.

| target | limit | measured | source |
|---|---|---|---|
| contribution throughput | 990 flits per kcycle or more | 1000 | testbench workload run, commit ce1175e |
| result throughput | 990 flits per kcycle or more | 1000 | testbench workload run, commit ce1175e |
| first result latency | 14 cycles or less | 12 | testbench latency run, commit ce1175e |
| setup at SS, clk, slice | 0 ps or more | +5.0 ps (routed, sign-off timing) | slice-route-3 |
| hold at FF, slice | 0 ps or more | -0.6 ps at 2 result buffer write-data pins (routed) | slice-route-3 |
| setup at SS, clk, top | 0 ps or more | -29.8 ps (placement, ideal clocks, provisional slice abstract) | top-base-place-c |
| setup at SS, axi_clk, top | 0 ps or more | +165.8 ps (placement, ideal clocks) | top-base-place-c |
| clock arrival spread, flat | 100 ps or less | 85 ps within the slice alone (111 ps in slice-cts-c) | slice-route-3 |
| clock insertion delay | 595 ps (clk), 714 ps (axi_clk) | up to 651 ps (clk) and 1135 ps (axi_clk) in a trial tree before repair | top-cts-noinsertion |
| hold buffer area | under 10% of cell area | 6.6% (slice) | slice-cts-c |
| SLVT share | 28% of cells or less | 13.4% (slice), 4.1% (top) | slice-cts-c, top-base-place-c |
| partition utilization | 52% | 52.7% placed, 56.6% after the clock tree | slice-base-place, slice-cts-c |
| channels between partitions | 12 um or less | 9.98 um | top-base-place-c |
| scan chain length | 600 flops or less | 301 (slice), 486 (top's own) | slice-cts-c, top-base-synth |
| static IR drop | 3% per rail (slice 2.0%, top 1.0%) | not measured | |
| routing violations, slice | none | 0 after detailed routing (the kit's DRC and LVS not run) | slice-route-3 |

Cell counts: the slice synthesised to 16,102 cells with 1,806 flops at LANES = 8, the largest
accepted lane count, against an estimate of 27,000. The top's own logic synthesised to 31,906 cells
with 7,770 flops against an estimate of 18,000 (slice-base-synth, top-base-synth).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: the sign-off's lock, design, bench and mutants checks of both levels, the slice flow through detailed placement with its gate, the slice's early check and the floorplan check |
| `make cre_slice-route`, `make cre_top-place` | one level to a stage (ORFS, build under `build/`) |
| `make signoff` | every level from a clean checkout to GDS and views, the sign-off command at each level, and the project's own checks |
| `make model` | the Murphi models of the slot protocol and the match pipeline (outside CI, about six minutes) |
| `bash tests/four_state/run.sh` | the four-state Icarus simulation |

CI leaves out the top's early check, because the top needs the slice's abstract views, which only a
full slice run writes. That check was run by hand on the top's synthesized netlist with the
provisional abstract, and its lock, sdc, constrained and exceptions items passed in both modes.

`build/` is where every run writes. Keep it on a cache disk (a link is fine); nothing in it is
committed.

## Tools

The project needs the installed sign-off command `signoff`, which is the sign-off of both levels,
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with its SystemVerilog front end, Verilator,
Icarus Verilog, OpenSTA, KLayout and Python 3. `make model` needs the Debian package rumur.

## Contents

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, and the SRAM simulation models in rtl/models/ |
| tb/, tests/ | the top testbench, generated vectors (tests/cases/, by tests/gen_cases.py), unit, scan and four-state benches |
| model/ | the bit-exact Python reference model and the Murphi models |
| constraints/ | SDC of each level by mode (func, scan_shift) |
| flow/ | the Tcl flow library and each level's setup, floorplan, power grid and clock scripts |
| signoff/ | sign-off configurations and the locked limits |
| scripts/ | the project's own checks: scan shift, flat timing, floorplan and targets |
| doc/ | the specification (plan.rst), interface.rst, design_review.rst and integration.rst |
| runs/ | the run table and a record of each run that decided something |
