# Heimaey-CRE

Heimaey-CRE is the collective reduction engine of an AI scale-up fabric switch. It takes one
512-bit contribution flit of 32 BF16 elements per cycle, sums the contributions of every peer of
a job in FP32 inside the network, and returns the BF16 result to each peer as one 512-bit flit per
cycle with an address expanded from the job's descriptor and peer table. The top level `cre_top`
holds ingress, match, egress, address generation and AXI4-Lite control, with four copies of the
hardened reduction slice `cre_slice` (eight FP32 lanes each) stacked between a west ingress strip
and an east egress strip. It is built in ASAP7 at 1.0 GHz with 28 SRAM macros, on a die of
213.496 um by 342.400 um.

<img src="runs/cre_top_route.png" width="260" alt="cre_top routed">

The picture is the routed top of run clean-signoff-15 (commit 5387fcc) with its four slices, after
its second repair round (the flow's final routing image, reduced to 128 colours with ImageMagick).

## Status

The design is **not signed off**. Every macro hold check is timed at 55 ps, the library's 50 ps
with the 10% derate of the Heimaey-CRE Implementation Specification (section 3, Memories), at
both levels, in the flow, its repair rounds and flat timing, since commit e823131. Every build
before it timed the macros' hold at 50 ps and left the slices' result buffers underated in flat
timing.

The latest top build, run clean-signoff-15 (commit 5387fcc: a `make signoff-continue` whose top
was built from synthesis on clean-signoff-14's slice build, runs/clean_signoff.rst, section 18),
gave SIGNOFF PASS at cre_slice and SIGNOFF FAIL at cre_top on slack alone: setup at SS -37.2 ps
on 29 endpoints. Hold is met at every corner and in both modes (+6.1 ps at FF, sign-off and
flat), and every other check of the top passed, as did all 19 of the own targets, among them
scan_clk's flat spread (90.9 ps at SS, 86.8 ps at FF). The setup miss stands after three recorded
builds at the 55 ps macro holds (clean-signoff-13 to 15) and is listed as a miss: the worst path
runs from s_axi_awaddr[11] behind a hold buffer that the fast repair round laid for the AXI
inputs' scan-shift hold, and the next group, from _53358_ into u_job_table, lost its margin
between round 1's reading (+31.3 ps before routing) and sign-off, which was not read in between.
The only build with SIGNOFF PASS at both levels is clean-signoff-4 (commit 5987e35, macro holds
at 50 ps), whose own checks missed the clock, hold-buffer and utilization targets that main's
flow now meets. runs/clean_signoff.rst gives every clean build, runs/history.rst how they were
reached.

## Targets and results

The table gives each target of the Heimaey-CRE statement of work (Requirements) against the
measured figure of run clean-signoff-15 (commit 5387fcc) unless the run column names another.
Figures in bold miss their target. Every macro hold check of these runs is timed at 55 ps. The
slice of clean-signoff-15 is clean-signoff-13's slice build, carried over through
clean-signoff-14 and signed off again in each.

| target | limit | measured | run (commit) |
|---|---|---|---|
| contribution throughput | 990 flits per kcycle or more | 1000 | clean-signoff-15 (5387fcc) sign-off bench |
| result throughput | 990 flits per kcycle or more | 1000 | clean-signoff-15 (5387fcc) |
| first result latency | 14 cycles or less | 12 | clean-signoff-15 (5387fcc) |
| setup at SS, slice | 0 ps or more | +16.3 ps (sign-off) | clean-signoff-13 (e823131), signed off again in clean-signoff-15 |
| hold at FF, slice | 0 ps or more | +6.8 ps (sign-off), macro holds at 55 ps | clean-signoff-13 (e823131), signed off again in clean-signoff-15 |
| setup at SS, top | 0 ps or more | **-37.2 ps** (sign-off and flat), 29 endpoints, AXI inputs and u_job_table; a miss after three builds, best **-32.7 ps** in clean-signoff-14 (e48fbf0) with hold short | clean-signoff-15 (5387fcc) |
| hold, top | 0 ps or more | +6.1 ps at FF in func and scan shift (sign-off and flat), +28.8 ps at SS (sign-off; +27.7 ps flat) | clean-signoff-15 (5387fcc) |
| clock insertion, clk | 595 ps or less | 583.6 ps at SS, 435.8 ps at FF, flat | clean-signoff-15 (5387fcc) |
| clock insertion, axi_clk | 714 ps or less | 564.2 ps at SS, 400.1 ps at FF, flat | clean-signoff-15 (5387fcc) |
| clock arrival spread, flat | 100 ps or less | clk 90.9 ps at SS and 86.8 ps at FF, axi_clk 18.4 and 14.7 ps; scan_clk in scan shift 90.9 and 86.8 ps | clean-signoff-15 (5387fcc) |
| clock pin slew at TT | 60 ps or less (sign-off) | 57.4 ps | clean-signoff-15 (5387fcc) |
| slew at every pin, flat | 320 ps or less (Liberty) | 303.9 ps at SS, no pin over | clean-signoff-15 (5387fcc) |
| channels between partitions | 12 um or less | 9.98 to 10.03 um | clean-signoff-15 (5387fcc) |
| hold buffer area | under 10% of cell area | 5.81% over the top and four slices | clean-signoff-15 (5387fcc) |
| SLVT share | 28% of cells or less | 14.6% over the top and four slices | clean-signoff-15 (5387fcc) |
| partition utilization | 52%, routed within 48% to 56% | 55.99% routed (the slice's sign-off figure) | clean-signoff-13 (e823131) |
| scan chain length | 600 flops or less | 301 in the slice, 511 at the top | clean-signoff-15 (5387fcc) |
| scan shift, every chain | flushes | the slice's 6 chains (1,806 flops) and the top's 40 with the slices' (14,994 flops) | clean-signoff-15 (5387fcc) |
| static IR drop | slice 2.0%, top 1.0%, 3% per rail | slice 1.91%, top 0.98%, both 2.89% | clean-signoff-15 (5387fcc) |
| power at TT, workload | | 298.2 mW with slices and memories, 60.5 mW a slice | clean-signoff-15 (5387fcc) |
| coverage | 90% of lines and branches | slice 100% and 100%, top 100% and 100% | clean-signoff-15 (5387fcc) |
| DRC and LVS | clean | clean at both levels | clean-signoff-15 (5387fcc) |
| die area | slice 7,450 um2, top 73,110 um2 | 7,446.3 and 73,101.0 um2 | clean-signoff-15 (5387fcc) |

Flat figures come from scripts/flat_timing.tcl and scripts/check_targets.py on the sign-off
netlists and parasitics of both levels (`make own-checks` inside `make signoff`). signoff/pending
gives the cause of each miss.

## Closed and open

Closed in clean-signoff-15, with every macro hold at 55 ps: the slice's sign-off (SIGNOFF PASS,
28 checks), and at the top every sign-off check but slack (27 passed), among them DRC, LVS, IR
drop, power, clocks, electrical, bench, coverage and mutants; hold at every corner in both modes,
sign-off and flat; flat slew, clock insertion, the spread of clk, axi_clk and scan_clk, hold
buffer area, SLVT share, slice utilization, channels and scan. The testbench drives every reset
in every cycle of a transfer between clocks and holds AXI responses off on both channels, with
100% of lines and branches at both levels (runs/bench_mutants.rst).

Open, each with its cause in signoff/pending:

- the top's setup at SS, -37.2 ps on 29 endpoints, a miss after three recorded builds at the
  55 ps macro holds (runs/clean_signoff.rst, sections 16 to 18): the fast repair round, which
  loads FF alone and whose guard scales data delays only, laid a 120 ps (SS) hold buffer on an
  AXI input for scan shift, and the u_job_table paths lost their margin after round 1;
- the slice's port budgets, not rebalanced against flat timing: four groups short in
  clean-signoff-15 (update_* and scan_out* setup in func, result_data* hold by 20 ps in func and
  57 ps in scan shift).

## Tools and setup

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7
platform, Yosys with its built-in SystemVerilog front end, Verilator, Icarus Verilog, OpenSTA
(`sta`), KLayout and Python 3.11 or later (the four-state simulation reads TOML with tomllib).
`make model` needs the Debian package rumur and gcc.

FLOW_HOME names the flow folder of OpenROAD-flow-scripts, the one that holds its Makefile and
platforms/asap7. make falls back to /opt/orfs/flow when it is not set and passes it on to every
script, but the three test scripts below read it from the environment when run on their own, and
fail without it. Note that a FLOW_HOME that is set but empty defeats make's default. No other variable is needed, and an empty HOME is enough (run new-user-1,
runs/new_user_trial.rst). CI starts `make ci` through .ci/run, which also sets TMPDIR to /tmp
because Yosys's ABC can hang on a long TMPDIR.

`build/` is where every run writes. Keep it on a cache disk (a link is fine), and nothing in it is
committed. A fresh clone is set up and built from its root:

```
export FLOW_HOME=/opt/orfs/flow
mkdir -p /path/on/a/cache/disk
ln -s /path/on/a/cache/disk build
make views
```

## Build and check

| command | what it does |
|---|---|
| `make signoff` | every level from a clean checkout to GDS and views, the sign-off command at each level, and the project's own checks; it runs every step and fails at the end if any failed |
| `make signoff-continue` | takes up a stopped `make signoff` without the clean, keeping every finished stage of a level whose inputs' content is unchanged (scripts/level_inputs.sh) |
| `make views` | both levels' hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) in `build/views/LEVEL`. It takes about five and a half hours on 15 cores, and the top's detailed routing alone took 1 h 25 min on 12 threads with a peak of 28 GB (run clean-signoff-6) |
| `make cre_slice-route`, `make cre_top-place` | one level to a stage; a level whose inputs' content changed since its build is built again from synthesis. The top is built on the slice's views, so `make cre_slice-views` must have run before any `cre_top-` stage |
| `make cre_slice-eco`, `make cre_top-eco` | a level's repair rounds on its routed database (flow/common/eco.tcl): one for the slice, two for the top |
| `make own-checks` | flat timing with slew, capacitance and fanout in both modes at SS and FF, the slice port budgets, scan shift of both levels, the floorplan check, the targets that the sign-off does not measure, and the four-state simulation |
| `make clock-budget` | the clock budget read flat in both modes at SS and FF, in `build/checks/clock_budget` |
| `make ci` | the test command: the sign-off's lock, design, bench, coverage and mutants checks of both levels, the slice flow through detailed placement with its gate, the slice's early check, the top's synthesis and its early check, the floorplan check, the scan order test and the flat electrical test |
| `make model` | the Murphi models of the slot protocol and the match pipeline (outside CI, about six minutes) |
| `bash tests/four_state/run.sh` | the four-state Icarus simulation |
| `bash tests/scan_order/run.sh` | the scan order by leaf and its guard on a four-flop chain |
| `bash tests/flat_electrical/run.sh` | the flat electrical check (scripts/flat_electrical.tcl) on a two-level netlist whose part has a SPEF of its own, in three OpenSTA sessions of under a second together. Short wires must pass, a 1 kOhm and 40 fF input wire inside the part must fail on the slews at both parts' hold cells and their driver, and tightened limits must fail slew, capacitance and fanout |

The top's early check runs on a netlist that CI synthesizes with the top's flow in `build/ci/cre_top`.
The slice is a black box there, with its RTL's ports and no timing arcs, because only a full slice
run writes its views, so paths into and out of the slices are not judged (runs/ci_top_early.rst).

CI's own run of commit 294b505, the whole `.ci/run` with the top's synthesis and early check,
passed in 1,083 s (18.1 minutes), within the aim of 20 minutes. Held to four cores at nice 19
beside a top build, the script passed in 1,106 s for commit 06bf7f7 (run ci-full-3) and in 978 s
for commit 68ad260 (run ci-full-4).
An earlier measurement on four cores took 36.3 minutes (run ci-full-1, commit 68d7cd0), of
which the sign-off's checks of both levels took about 17 (the top's mutants 14.9), the slice flow
with its gate and early check about 15.5, and the top's synthesis and early check 3.7.

Each level's flow runs at a pinned thread count (NUM_CORES_cre_slice = 6, NUM_CORES_cre_top = 12 in the
Makefile), since the placer and the router repeat their results exactly only at the same count.

## Contents

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, and the SRAM simulation models in rtl/models/ |
| tb/, tests/ | the top and slice testbenches, generated vectors (tests/cases/, by tests/gen_cases.py) and the flat electrical test netlist with its SPEF files (tests/cases/flat_electrical*), unit, scan and four-state benches |
| model/ | the bit-exact Python reference model and the Murphi models |
| constraints/ | SDC of each level by mode (func, scan_shift) |
| flow/ | the Tcl flow library and each level's setup, floorplan, power grid and clock scripts |
| signoff/ | sign-off configurations, the locked limits and the list of open items |
| scripts/ | the project's own checks (scan shift, flat timing with its electrical check, floorplan, targets, slice port budgets), the clock budget, and a report of where a database's hold buffers go |
| doc/ | the implementation specification (plan.rst), interface.rst, design_review.rst, integration.rst and flat_results.rst |
| runs/ | the run table, a record of each run that decided something, and the project's history |
