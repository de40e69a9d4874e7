# Heimaey-CRE

Heimaey-CRE is the collective reduction engine of an AI scale-up fabric switch. It takes one
512-bit contribution flit of 32 BF16 elements per cycle, sums the contributions of every peer of
a job in FP32 inside the network, and returns the BF16 result to each peer as one 512-bit flit per
cycle with an address expanded from the job's descriptor and peer table. The top level `cre_top`
holds ingress, match, egress, address generation and AXI4-Lite control, with four copies of the
hardened reduction slice `cre_slice` (eight FP32 lanes each) stacked between a west ingress strip
and an east egress strip. The design is built in ASAP7 at 1.0 GHz with 28 SRAM macros.

<img src="runs/cre_slice_route.png" width="450" alt="cre_slice routed"> <img src="runs/cre_top_route.png" width="300" alt="cre_top routed">

The pictures are the routed slice of run slice-route-5 (left, the flow's final routing image, scaled
to 900 pixels with ImageMagick) and the routed top of run top-final-5 (right, the flow's final
routing image with its four slices, reduced to 128 colours).

## Status

The design is **not signed off**. The slice `cre_slice` is signed off: `signoff run
signoff/cre_slice.toml` gives SIGNOFF PASS with 28 checks passed (run slice-route-5, setup +11.7 ps at
SS, hold +7.9 ps at FF, IR drop 1.91%, DRC and LVS clean, figures recorded in runs/signoff.csv; run
again as slice-signoff-6 at commit 36c871e with the same result). The top `cre_top` has reached GDS
(run top-final-5, detailed routing clean), and its whole sign-off run gives SIGNOFF OPEN (run
top-signoff-5, 25 checks passed, figures recorded in runs/signoff.csv): DRC, LVS, routing, gate-level
simulation, port skew and the level check pass, while setup (-28.7 ps at SS on 11 endpoints), hold
(-1.6 ps at FF in func, -4.4 ps in scan shift, 7 endpoints), slew (43 pins, worst 344.5 ps against
320), clock slew (67.9 ps at TT on 6 pins against 60) and the top's IR drop (1.03% on VDD against 1.0%)
miss by small margins. signoff/pending lists each miss with its figure and cause.

The previous top (run top-signoff-3) had missed by more: setup -35.9 ps, hold -29.3 ps on 1,050
endpoints, port skew 76.4 ps and IR drop 5.61%. Its misses were traced to the clock tree and supply
grid (runs/cre_top_clock_grid.rst). The tree builder balanced the clock gates' pins but not the
subtrees behind them, so the ingress registers that capture the input ports came 70 ps late and
missed hold, and one leaf net ran 105 um. The drop analysis draws each slice's current from the
middle of its M6 straps, 3.7 um from the nearest M7 strap. The flow now splits long leaf nets,
delays early clock leaves by chains of buffers, taps the slices 70 ps earlier, puts an M7 pair at
the slices' middle with a denser M8/M9 mesh, and repairs with larger margins. No repair after
detailed routing has been made, since on this flow an ECO there reroutes the whole top.

The builds of record were made stage by stage (`make cre_slice-finish`, `make cre_top-finish`); one
`make signoff` from a clean checkout, which the sign-off of the whole design needs, has not been run.

The RTL is frozen at commit ce1175e (runs/rtl_freeze.rst, with both levels' outlines).

## Targets and results

The table gives each target of the Heimaey-CRE statement of work (Requirements) against the latest
measured figure, with the run (runs/runs.csv) that measured it.

| target | limit | measured | source |
|---|---|---|---|
| contribution throughput | 990 flits per kcycle or more | 1000 | top-signoff-1 (bench on RTL) |
| result throughput | 990 flits per kcycle or more | 1000 | top-signoff-1 (bench on RTL) |
| first result latency | 14 cycles or less | 12 | top-signoff-1 (bench on RTL) |
| setup at SS, slice | 0 ps or more | +11.7 ps (sign-off) | slice-route-5 |
| hold at FF, slice | 0 ps or more | +7.9 ps (sign-off) | slice-route-5 |
| setup at SS, top | 0 ps or more | **-28.7 ps** on 11 endpoints (sign-off; the same in flat timing) | top-signoff-5, top-final-5 |
| hold at FF, top | 0 ps or more | **-1.6 ps** in func, -4.4 ps in scan_shift (sign-off) | top-signoff-5 |
| clock insertion, clk | 595 ps or less | **655.3 ps** at SS, flat (437.3 ps at FF) | top-final-5 |
| clock insertion, axi_clk | 714 ps or less | 525.9 ps at SS, flat | top-final-5 |
| clock arrival spread, flat | 100 ps or less | 92.5 ps (clk, SS), 81.6 ps (clk, FF), 17.4 ps (axi_clk, SS); **146.8 ps** (scan_clk in scan_shift, SS) | top-final-5 |
| channels between partitions | 12 um or less | 9.98 to 10.03 um | top-final-5 |
| hold buffer area | under 10% of cell area | **13.29%** over the top and four slices | top-final-5 |
| SLVT share | 28% of cells or less | 8.7% over the top and four slices | top-final-5 |
| partition utilization | 52% | **57.6%** routed (52.7% placed) | slice-route-5 |
| scan chain length | 600 flops or less | 301 (slice), 511 (top's own: 15 chains of 483 or 484 and the axi_clk chain of 511) | slice-route-5, top-final-3 |
| scan shift, every chain | flushes | 40 chains, 14,994 flops, pass | top-final-5 |
| static IR drop | slice 2.0%, top 1.0%, 3% per rail | slice 1.91% (VDD); top **1.03%** (VDD); both 2.94% | slice-route-5, top-signoff-5 |
| power at TT | | 291.5 mW (top with slices and memories), 60.1 mW a slice | top-signoff-5, slice-route-5 |
| coverage | 90% of lines and branches | slice 100% and 100%; top 100% and 99.2% | top-signoff-1 |

Figures in bold miss their targets. Flat figures come from scripts/flat_timing.tcl and
scripts/check_targets.py on the sign-off parasitics of both levels.

Cell counts: the slice synthesised to 16,096 cells with 1,806 flops at LANES = 8, the largest
accepted lane count, against an estimate of 27,000, and has 19,895 placed cells when routed. The
top's own logic synthesised to 31,789 cells with 7,770 flops (the sign-off's count in run top-signoff-1)
against an estimate of 18,000, and has 54,820 cells after global routing (run top-final-5).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: the sign-off's lock, design, bench, coverage and mutants checks of both levels, the slice flow through detailed placement with its gate, the slice's early check and the floorplan check |
| `make cre_slice-route`, `make cre_top-place` | one level to a stage (ORFS, build under `build/`); a level whose inputs' content changed since its build is built again from synthesis (scripts/level_inputs.sh) |
| `make cre_top-eco` | the top's repair on its routed database in two rounds (variants eco_1 and eco_2: timing, slew and clock slew repair with incremental routing, then the supply grid drawn again), whose last results are the top's final ones |
| `make cre_slice-views` | the slice to GDS and its hand-off views (LEF, GDS, netlist, and Liberty written one corner to a session) in `build/views/cre_slice`, which the top reads |
| `make signoff` | every level from a clean checkout to GDS and views, the sign-off command at each level, and the project's own checks; it runs every step and fails at the end if any failed |
| `make own-checks` | the project's own checks on the built levels: flat timing (one session a mode and corner), scan shift of both levels, the floorplan check, the targets that the sign-off does not measure, and the four-state simulation |
| `make model` | the Murphi models of the slot protocol and the match pipeline (outside CI, about six minutes) |
| `bash tests/four_state/run.sh` | the four-state Icarus simulation |

CI leaves out the top's early check, because the top needs the slice's abstract views, which only a
full slice run writes. CI took 19.5 minutes in a clean clone of commit 27cce52 with an empty HOME; the later commits change only documents, run records and signoff/pending.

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
