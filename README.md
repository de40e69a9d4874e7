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
to 900 pixels with ImageMagick) and the routed top (right, the flow's final
routing image of the second repair round, run top-eco-2, with its four slices, reduced to 128 colours).

## Status

The design is **not signed off**: both levels pass their sign-off from a clean checkout, and the
project's own checks miss five targets. A clean `make signoff` of commit 5987e35 (run clean-signoff-4,
runs/clean_signoff.rst, section 7) rebuilt both levels from an empty build folder to GDS in one make
of 4 h 32 min, and gave **SIGNOFF PASS** at both levels:

| level | checks passed | setup at SS | hold at FF | IR drop | DRC, LVS |
|---|---|---|---|---|---|
| cre_slice | 27 | +11.7 ps | +4.4 ps | 1.91% | clean |
| cre_top | 29 | +15.0 ps | +6.2 ps (func and scan_shift) | 0.947% | clean |

The project's own checks in the same make pass flat timing across both levels in both modes (setup
+11.9 ps at SS, hold +6.2 ps in func and +0.8 ps in scan_shift at FF), the scan shift of all 46 chains,
the floorplan check and the four-state simulation. scripts/check_targets.py misses five targets, which
signoff/pending lists with their causes: clock insertion (656.4 ps against 595), the scan clock's spread
in scan shift (147.2 ps against 100 at SS, 108.0 at FF), hold buffer area (13.30% against 10%) and slice
utilization (57.6% against 56%).

The builds of record are the slice of slice-route-5 and the top of top-final-5 with its two repair rounds
(top-eco-2, runs/cre_top_eco.rst); clean-signoff-4 repeats them (the slice, the top's tree stage, global
routing and its 448,484 um of routed wire are the same, and the sign-off's record check passes at both
levels). Each repair round reads the routed parasitics, repairs clock slew, slew, setup and hold with
every unchanged cell held in place, reroutes only the nets that changed, and, at the top, draws the
supply grid again with the M9 straps centred over the slices' middle. The earlier clean runs and what
each of them fixed are in runs/clean_signoff.rst: the first two found the build check's handling of
dates and the top's first scan order, which changed 8 registers' logic, and the third was lost with
its machine.

Most of the hold buffers sat on scan paths between two leaf clock nets, since the chains are stitched
before the tree (runs/scan_order.rst, scripts/hold_cells.py). A routed slice trial with the order and
the platform's delay cells freed (slice-hb-order-1) passed every design check of the slice's sign-off
with 137.1 um2 of hold buffers against 232.0 and a utilization of 56.27%. The flow changes tried for the next rebuild of both levels (runs/next_rebuild.rst) stood on a branch
that was never merged, and its commits were lost with the machine that held them; the records of its
trials stand. Its changes have been made again on main (runs/next_rebuild.rst, section 9), so main's
flow is now ahead of the builds of record, which commit 5987e35 builds (clean-signoff-4). On main: the
slice's chains ordered by leaf behind a guard that stops the order if a functional pin would get
another source (tests/scan_order), the delay cells HB1xp67 to HB4xp67 freed, the rebalanced budgets
in the slice's flow constraints, SLVT buffers in both trees, a repair round for the slice as well
(flow/common/eco.tcl) with one corner to each top round, clock gates split by location, late leaves
and gates moved onto earlier nets, early taps with delay chains aimed at the pins' own arrival, and
two causes of the top's insertion that the trials found: the clock pin sat at the west end of the
north edge, 285 um from the tree's root, and the port's driving cell drove the whole wire to the root
(200.9 ps); the pin now sits over the die's middle with a BUFx16f beside it. A routed slice of main's
flow (slice-next-4, a scratch clone) passed every design check of its sign-off at 55.82% utilization
with 106.0 um2 of hold buffers (4.62%), and the top's tree stage on main read 536.4 ps at its latest
register at SS with estimated wires (top-next-10), where the top of record's tree stage reads 671.7
ps the same way. No top of main's flow has been routed yet.

The RTL is frozen at commit ce1175e (runs/rtl_freeze.rst, with both levels' outlines).

## Targets and results

The table gives each target of the Heimaey-CRE statement of work (Requirements) against the latest
measured figure, with the run (runs/runs.csv) that measured it.

| target | limit | measured | source |
|---|---|---|---|
| contribution throughput | 990 flits per kcycle or more | 1000 | top-signoff-1 (bench on RTL) |
| result throughput | 990 flits per kcycle or more | 1000 | top-signoff-1 (bench on RTL) |
| first result latency | 14 cycles or less | 12 | top-signoff-1 (bench on RTL) |
| setup at SS, slice | 0 ps or more | +11.7 ps (sign-off) | slice-route-5, clean-signoff-4 |
| hold at FF, slice | 0 ps or more | +4.4 ps (sign-off; +7.9 ps when slice-route-5 was signed off) | clean-signoff-4 |
| setup at SS, top | 0 ps or more | +15.0 ps (sign-off); +11.9 ps flat across both levels | clean-signoff-4 |
| hold at FF, top | 0 ps or more | +6.2 ps in func and scan_shift (sign-off); +6.2 ps func and +0.8 ps scan_shift flat | clean-signoff-4 |
| clock insertion, clk | 595 ps or less | **656.4 ps** at SS, flat (438.2 ps at FF) | top-eco-2-checks, clean-signoff-4 |
| clock insertion, axi_clk | 714 ps or less | 526.4 ps at SS, flat | clean-signoff-4 |
| clock arrival spread, flat | 100 ps or less | 92.4 ps (clk, SS), 82.0 ps (clk, FF), 17.2 ps (axi_clk, SS); **147.2 ps** and **108.0 ps** (scan_clk in scan_shift, SS and FF) | clean-signoff-4 |
| slew at every pin, flat | 320 ps or less (Liberty) | **554.1 ps** at a slice hold cell behind update_result[2], 31 slice pins over at SS, the top before its repair rounds | flat-electrical-1 (runs/flat_electrical.rst) |
| channels between partitions | 12 um or less | 9.98 to 10.03 um | clean-signoff-4 |
| hold buffer area | under 10% of cell area | **13.30%** over the top and four slices | top-eco-2-checks, clean-signoff-4 |
| SLVT share | 28% of cells or less | 8.7% over the top and four slices | clean-signoff-4 |
| partition utilization | 52% | **57.6%** routed (52.7% placed) | slice-route-5, clean-signoff-4 |
| scan chain length | 600 flops or less | 301 (slice), 511 (top's own: 15 chains of 483 or 484 and the axi_clk chain of 511) | slice-route-5, top-final-3 |
| scan shift, every chain | flushes | 40 chains, 14,994 flops, pass | clean-signoff-4 |
| static IR drop | slice 2.0%, top 1.0%, 3% per rail | slice 1.91% (VDD); top 0.947% (VDD); both 2.86% | clean-signoff-4 |
| power at TT | | 291.5 mW (top with slices and memories), 60.1 mW a slice | clean-signoff-4 |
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
| `make ci` | the test command: the sign-off's lock, design, bench, coverage and mutants checks of both levels, the slice flow through detailed placement with its gate, the slice's early check, the floorplan check, the scan order test and the flat electrical test |
| `make cre_slice-route`, `make cre_top-place` | one level to a stage (ORFS, build under `build/`); a level whose inputs' content changed since its build is built again from synthesis (scripts/level_inputs.sh) |
| `make cre_slice-eco`, `make cre_top-eco` | a level's repair on its routed database (flow/common/eco.tcl): one round for the slice (variant eco_1, both corners), two for the top (eco_1 at the slow corner alone, eco_2 at the fast corner alone, each then drawing the supply grid again); timing, slew and clock slew repair with incremental routing; the last round's results are the level's final ones; each round ends in its own round.done, so a stopped make takes up the round where it stopped, and a round whose router finds no access point on an untouched pin (DRT-1231) starts again with that pin's net routed again, at most three times |
| `make cre_slice-views` | the slice to GDS and its hand-off views (LEF, GDS, netlist, and Liberty written one corner to a session) in `build/views/cre_slice`, which the top reads |
| `make signoff` | every level from a clean checkout to GDS and views, the sign-off command at each level, and the project's own checks; it runs every step and fails at the end if any failed |
| `make signoff-continue` | takes up a `make signoff` that was stopped, without the clean: a level whose inputs' content is unchanged keeps its finished stages (the top counts the slice by the digest of the slice's inputs), the views are written again only from a new final database, and every later step runs again |
| `make own-checks` | the project's own checks on the built levels: flat timing with slew, capacitance and fanout (one session a mode and corner), the slice port budgets against it, scan shift of both levels, the floorplan check, the targets that the sign-off does not measure, and the four-state simulation |
| `make model` | the Murphi models of the slot protocol and the match pipeline (outside CI, about six minutes) |
| `bash tests/four_state/run.sh` | the four-state Icarus simulation |
| `bash tests/scan_order/run.sh` | the scan order by leaf on a four-flop chain in one OpenROAD session, whose last flop reaches scan_out[0] through a buffer that also feeds a NAND2. The gate must keep its driver after the order, and the guard must stop an order that moves the shared buffer (FLW-0931). The test is seen to fail with the guard taken out and with the old tail join |
| `bash tests/flat_electrical/run.sh` | the flat electrical check (scripts/flat_electrical.tcl) on a two-level netlist whose part has a SPEF of its own, in three OpenSTA sessions of under a second together. Short wires must pass, a 1 kOhm and 40 fF input wire inside the part must fail on the slews at both parts' hold cells and their driver, and tightened limits must fail slew, capacitance and fanout |

CI leaves out the top's early check, because the top needs the slice's abstract views, which only a
full slice run writes. CI passed in 13.6 minutes in a clean clone of commit 6bb907e, run with an empty HOME beside a top build of main's flow; the later commits change records only.

Each level's flow runs at a pinned thread count (NUM_CORES_cre_slice = 6, NUM_CORES_cre_top = 12 in the
Makefile), since the placer and the router repeat their results exactly only at the same count.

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
| tb/, tests/ | the top testbench, generated vectors (tests/cases/, by tests/gen_cases.py) and the flat electrical test netlist with its SPEF files (tests/cases/flat_electrical*), unit, scan and four-state benches |
| model/ | the bit-exact Python reference model and the Murphi models |
| constraints/ | SDC of each level by mode (func, scan_shift) |
| flow/ | the Tcl flow library and each level's setup, floorplan, power grid and clock scripts |
| signoff/ | sign-off configurations and the locked limits |
| scripts/ | the project's own checks: scan shift, flat timing with its electrical check (flat_electrical.tcl), floorplan and targets; the slice port budgets from flat timing (port_budgets.py); a report of where a database's hold buffers go (hold_cells.py) |
| doc/ | the specification (plan.rst), interface.rst, design_review.rst and integration.rst |
| runs/ | the run table and a record of each run that decided something |
