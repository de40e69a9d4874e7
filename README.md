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

The picture is the routed top of run top-eco-2 with its four slices (the flow's final routing
image, reduced to 128 colours).

## Status

The design is **not signed off**. The latest finished build of record is run clean-signoff-4, a
clean `make signoff` of commit 5987e35, in which both levels gave SIGNOFF PASS and the project's
own checks missed four targets (in bold below). runs/history.rst tells how the builds of record
were reached, and runs/clean_signoff.rst gives each clean build.

Since then, three clean builds of main's flow have each signed off the same slice (2,296.1 um2,
setup +17.4 ps, hold +3.5 ps, byte for byte the same database), and none has finished its top:

- clean-signoff-6 (commit f6cd0a6) routed its top, and its first repair round was ended by the
  machine's stop after two restarts on DRT-1231.
- clean-signoff-7 (commit 417140c) stopped at the top's global route at -188.6 ps, because global
  placement had split the result allocator over two channels between slices. Main keeps those
  channels free of logic in global placement (runs/top_channels.rst).
- clean-signoff-8 (commit b37ddfd) routed its top to 0 violations. Read flat before its repair
  rounds, it misses the clk insertion (609.9 ps) and spread (121.3 ps, and 159.6 ps for scan_clk in
  scan shift), which the rounds cannot change, so it was stopped in its first round. Main chooses
  the slice taps so that the far slice is no longer 34 ps late: routed in trial top-tap-1, clk
  came to 556.2 ps of insertion and 85.4 ps of spread at SS (77.3 ps at FF), and only scan_clk in
  scan shift still spreads over 100 ps (102.8 and 126.3 ps), from the early AXI branch. Five slice scan
  output ports kept 344 to 472 ps of slew after its first repair, and moving their port buffers
  beside the pins moved the clock tree's level by 35 ps (trial top-ports-1), so that is not in
  the flow.

## Targets and results

The table gives each target of the Heimaey-CRE statement of work (Requirements) against the
measured figure. The measured column is that of run clean-signoff-4 (commit 5987e35) unless the
run column names another.

| target | limit | measured | run (commit) |
|---|---|---|---|
| contribution throughput | 990 flits per kcycle or more | 1000 | top-signoff-1 (bench on the frozen RTL, ce1175e) |
| result throughput | 990 flits per kcycle or more | 1000 | top-signoff-1 (ce1175e) |
| first result latency | 14 cycles or less | 12 | top-signoff-1 (ce1175e) |
| setup at SS, slice | 0 ps or more | +11.7 ps (sign-off) | clean-signoff-4 (5987e35) |
| hold at FF, slice | 0 ps or more | +4.4 ps (sign-off) | clean-signoff-4 (5987e35) |
| setup at SS, top | 0 ps or more | +15.0 ps (sign-off), +11.9 ps flat | clean-signoff-4 (5987e35) |
| hold at FF, top | 0 ps or more | +6.2 ps (sign-off); flat +6.2 ps in func, +0.8 ps in scan_shift | clean-signoff-4 (5987e35) |
| clock insertion, clk | 595 ps or less | **656.4 ps** at SS (438.2 ps at FF), flat | clean-signoff-4 (5987e35) |
| clock insertion, axi_clk | 714 ps or less | 526.4 ps at SS, flat | clean-signoff-4 (5987e35) |
| clock arrival spread, flat | 100 ps or less | clk 92.4 ps at SS and 82.0 ps at FF, axi_clk 17.2 ps at SS; scan_clk in scan_shift **147.2 ps** at SS and **108.0 ps** at FF | clean-signoff-4 (5987e35) |
| slew at every pin, flat | 320 ps or less (Liberty) | **472.4 ps** at scan_out[11], five slice scan output ports over at SS after the first repair round's repair (139 pins before it); the slice inputs' 554.1 ps of flat-electrical-1 are gone | clean-signoff-8 before its rounds (b37ddfd), runs/clean_signoff.rst, section 11 |
| channels between partitions | 12 um or less | 9.98 to 10.03 um | clean-signoff-4 (5987e35) |
| hold buffer area | under 10% of cell area | **13.30%** over the top and four slices | clean-signoff-4 (5987e35) |
| SLVT share | 28% of cells or less | 8.7% over the top and four slices | clean-signoff-4 (5987e35) |
| partition utilization | 52%, routed within 48% to 56% | **57.6%** routed (52.7% placed) | clean-signoff-4 (5987e35) |
| scan chain length | 600 flops or less | 301 in the slice, 511 at the top | slice-route-5, top-final-3 |
| scan shift, every chain | flushes | 40 chains, 14,994 flops | clean-signoff-4 (5987e35) |
| static IR drop | slice 2.0%, top 1.0%, 3% per rail | slice 1.91%, top 0.947%, both 2.86% (VDD) | clean-signoff-4 (5987e35) |
| power at TT, workload | | 291.5 mW with slices and memories, 60.1 mW a slice | clean-signoff-4 (5987e35) |
| coverage | 90% of lines and branches | slice 100% and 100%, top 100% and 100% | ci-rtlfix-2 (runs/bench_mutants.rst) |
| die area | slice 7,450 um2, top 73,110 um2 | 7,446.3 and 73,101.0 um2 | clean-signoff-4 (5987e35) |

Flat figures come from scripts/flat_timing.tcl and scripts/check_targets.py on the sign-off
parasitics of both levels. signoff/pending gives the cause of each miss.

## Closed and open

Closed in clean-signoff-4: both levels' sign-off (SIGNOFF PASS, 27 checks at the slice and 29
at the top, DRC and LVS clean), flat setup and hold in both modes at SS and FF, throughput and
latency, the axi_clk insertion, channels, SLVT share, scan, IR drop and coverage. The testbench
now drives every reset in every cycle of a transfer between clocks and holds AXI responses off on
both channels, with 100% of lines and branches at both levels (runs/bench_mutants.rst).

Open, each with its cause in signoff/pending:

- clk insertion, 656.4 ps at SS against 595 ps (clean-signoff-4);
- clk and scan_clk spread, 147.2 ps at SS and 108.0 ps at FF against 100 ps (clean-signoff-4);
- hold buffer area, 13.30% against 10% (clean-signoff-4);
- slice utilization, 57.6% against 56% (clean-signoff-4);
- slew at every pin, flat: 554.1 ps at slice inputs (flat-electrical-1, since removed by the top's
  slew limit), and 344 to 472 ps at five slice scan output ports after clean-signoff-8's first
  repair (run clean8-dry-1);
- the slice's port budgets in scan shift, not rebalanced against flat timing (port-budgets-dry-1).

Read before its repair rounds, the routed top of clean-signoff-8 (commit b37ddfd, run
clean8-dry-1) has a hold buffer share of 5.80%, a slice utilization of 55.8% and an SLVT share of
12.8%, all within their limits, and misses clk insertion (609.9 ps at SS) and spread (121.3 ps at
SS, 124.3 ps at FF; scan_clk 159.6 and 168.9 ps in scan shift). Two causes show in that reading: the
southmost slice's tap hung on the tree root's own net, and the axi_clk registers landed before
the core registers although the tree stage had put their gate on its aim. The slice's own registers
spread over 46 ps behind its pin, so the slice pins must land within about 44 ps of each other
after routing (Heimaey-CRE Implementation Specification, section 7.2). Only the own checks of a
finished build of main close these rows.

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
beside the top's detailed routing, the script of commit 06bf7f7 passed in 1,106 s (run ci-full-3).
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
