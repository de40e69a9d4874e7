# Heimaey-CRE

Heimaey-CRE is the collective reduction engine of an AI scale-up fabric switch. It takes one
512-bit contribution flit of 32 BF16 elements per cycle, sums the contributions of every peer of
a job in FP32 inside the network, and returns the BF16 result to each peer as one 512-bit flit per
cycle with an address expanded from the job's descriptor and peer table. The top level `cre_top`
holds ingress, match, egress, address generation and AXI4-Lite control, with four copies of the
hardened reduction slice `cre_slice` (eight FP32 lanes each) stacked between a west ingress strip
and an east egress strip. The design is built in ASAP7 at 1.0 GHz with 28 SRAM macros.

<img src="runs/cre_slice_route.png" width="450" alt="cre_slice routed">

The picture is the routed slice of run slice-route-5 (the flow's final routing image, scaled to
900 pixels with ImageMagick). runs/cre_top_place.png shows an earlier placement of the top, made
on a provisional slice abstract (run top-base-place-c).

## Status

The design is **not signed off**. The slice `cre_slice` is signed off: `signoff run
signoff/cre_slice.toml` gives SIGNOFF PASS with 28 checks passed (run slice-route-5, setup +11.7 ps at
SS, hold +7.9 ps at FF, IR drop 1.91%, DRC and LVS clean, figures recorded in runs/signoff.csv).
The top `cre_top` has been built from synthesis through the clock tree and global routing on the
slice's final views (run top-final-2: setup +0.9 ps at global route, no overflow) and was in detailed
routing when this revision was made, so it has no GDS and no sign-off run yet; flat timing across
the hierarchy has not been run either. Its early check on the placed database passes (run
top-early-2), and its lock, design, bench, coverage and mutants checks pass in CI. signoff/pending lists each known miss with its figure.

The RTL is frozen at commit ce1175e (runs/rtl_freeze.rst, with both levels' outlines).

## Targets and results

The table gives each target of the Heimaey-CRE statement of work (Requirements) against the latest
measured figure, with the run (runs/runs.csv) that measured it.

| target | limit | measured | source |
|---|---|---|---|
| contribution throughput | 990 flits per kcycle or more | 1000 | testbench workload run, commit ce1175e |
| result throughput | 990 flits per kcycle or more | 1000 | testbench workload run, commit ce1175e |
| first result latency | 14 cycles or less | 12 | testbench latency run, commit ce1175e |
| setup at SS, slice | 0 ps or more | +11.7 ps (sign-off) | slice-route-5 |
| hold at FF, slice | 0 ps or more | +7.9 ps (sign-off) | slice-route-5 |
| setup at SS, top | 0 ps or more | +0.9 ps after global route (estimate) | top-final-2 |
| hold at FF, top | 0 ps or more | met within the repair margin after global route (estimate) | top-final-2 |
| clock insertion, clk | 595 ps or less | core registers up to 609.6 ps after the tree (estimate, before routing) | top-final-2 |
| clock insertion, axi_clk | 714 ps or less | not measured on the final tree | |
| clock arrival spread, flat | 100 ps or less | 123 ps over the top's core registers after the tree (estimate); flat not measured | top-final-2 |
| channels between partitions | 12 um or less | 9.98 um | top-base-place-c (same floorplan in top-final-2) |
| hold buffer area | under 10% of cell area | slice: 1,425 hold buffers after the tree; assembled figure not measured | slice-route-5 |
| SLVT share | 28% of cells or less | top 3.8% after the tree; assembled figure not measured | top-final-2 |
| partition utilization | 52% | 57.6% routed (52.7% placed) | slice-route-5 |
| scan chain length | 600 flops or less | 301 (slice), 511 (top's own: 15 chains of 483 or 484 and the axi_clk chain of 511) | slice-route-5, top-final-2 |
| static IR drop | slice 2.0%, top 1.0%, 3% per rail | 1.91% (slice, VDD); top not measured | slice-route-5 |
| coverage | 90% of lines and branches | slice 100% and 100%; top 100% and 99.2% | CI, commit 9803835 |

Cell counts: the slice synthesised to 16,096 cells with 1,806 flops at LANES = 8, the largest
accepted lane count, against an estimate of 27,000, and has 19,895 placed cells when routed. The
top's own logic synthesised to 31,906 cells with 7,770 flops against an estimate of 18,000.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: the sign-off's lock, design, bench, coverage and mutants checks of both levels, the slice flow through detailed placement with its gate, the slice's early check and the floorplan check |
| `make cre_slice-route`, `make cre_top-place` | one level to a stage (ORFS, build under `build/`); a level whose inputs' content changed since its build is built again from synthesis (scripts/level_inputs.sh) |
| `make cre_slice-views` | the slice to GDS and its hand-off views (LEF, GDS, netlist, and Liberty written one corner to a session) in `build/views/cre_slice`, which the top reads |
| `make signoff` | every level from a clean checkout to GDS and views, the sign-off command at each level, and the project's own checks |
| `make model` | the Murphi models of the slot protocol and the match pipeline (outside CI, about six minutes) |
| `bash tests/four_state/run.sh` | the four-state Icarus simulation |

CI leaves out the top's early check, because the top needs the slice's abstract views, which only a
full slice run writes. CI took 22 minutes in a clean clone of commit 458b5a4 with an empty HOME.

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
