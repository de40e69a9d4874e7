How the builds of record were reached
=====================================

This record gathers the history that the README used to carry: the builds
of record, the clean runs that repeated them, the branch that was lost and
the trials of main's flow. Each run has its own row in runs/runs.csv and
its own record where it decided something.

1. RTL freeze
-------------

The RTL is frozen at commit ce1175e (runs/rtl_freeze.rst, with both levels'
outlines).

Cell counts. The slice synthesised to 16,096 cells with 1,806 flops at
LANES = 8, the largest accepted lane count, against an estimate of 27,000,
and has 19,895 placed cells when routed. The top's own logic synthesised to
31,789 cells with 7,770 flops (the sign-off's count in run top-signoff-1)
against an estimate of 18,000, and has 54,820 cells after global routing
(run top-final-5).

2. Builds of record
-------------------

The builds of record are the slice of slice-route-5 and the top of
top-final-5 with its two repair rounds (top-eco-2, runs/cre_top_eco.rst).
Each repair round reads the routed parasitics, repairs clock slew, slew,
setup and hold with every unchanged cell held in place, reroutes only the
nets that changed, and, at the top, draws the supply grid again with the M9
straps centred over the slices' middle. When slice-route-5 was signed off,
its hold at FF was +7.9 ps. The slice read +4.4 ps at FF in clean-signoff-4,
with the rebalanced port budgets in its sign-off.

The pictures in runs/ are the flow's final routing images. cre_slice_route.png
is the routed slice of slice-route-5, scaled to 900 pixels with ImageMagick,
and cre_top_route.png the routed top of clean-signoff-14 with its four
slices, reduced to 128 colours.

3. Clean runs
-------------

The clean runs are recorded in runs/clean_signoff.rst. The first two found
the build check's handling of dates and the top's first scan order, which
changed 8 registers' logic, and the third was lost with its machine.

A clean `make signoff` of commit 5987e35 (run clean-signoff-4,
runs/clean_signoff.rst, section 7) rebuilt both levels from an empty build
folder to GDS in one make of 4 h 32 min, and gave SIGNOFF PASS at both
levels. It repeats the builds of record: the slice, the top's tree stage,
global routing and its 448,484 um of routed wire are the same, and the
sign-off's record check passes at both levels. The figures of both
sign-offs are listed below.

=========  =============  ===========  ==============================  ========  ==========
Level      Checks passed  Setup at SS  Hold at FF                      IR drop   DRC, LVS
=========  =============  ===========  ==============================  ========  ==========
cre_slice  27             +11.7 ps     +4.4 ps                         1.91%     clean
cre_top    29             +15.0 ps     +6.2 ps (func and scan_shift)   0.947%    clean
=========  =============  ===========  ==============================  ========  ==========

The project's own checks in the same make passed flat timing across both
levels in both modes (setup +11.9 ps at SS, hold +6.2 ps in func and
+0.8 ps in scan_shift at FF), the scan shift of all 46 chains, the floorplan
check and the four-state simulation. scripts/check_targets.py missed five
of its checks, which signoff/pending lists with their causes: clock
insertion (656.4 ps against 595), the scan clock's spread in scan shift
(147.2 ps against 100 at SS, 108.0 at FF), hold buffer area (13.30% against
10%) and slice utilization (57.6% against 56%).

CI passed in 13.6 minutes in a clean clone of commit 6bb907e, run with an
empty HOME beside a top build of main's flow. The commits after it up to
f6cd0a6 changed records and the locked limits only.

Clean runs 6 to 9 of main's flow each signed off the same slice (2,296.1
um2, setup +17.4 ps, hold +3.5 ps, eco_1 6_final.odb byte for byte the
same), and none finished its top (runs/clean_signoff.rst, sections 9 to 12):

- clean-signoff-6 (commit f6cd0a6) routed its top, and its first repair
  round was ended by the machine's stop after two restarts on DRT-1231.
- clean-signoff-7 (commit 417140c) stopped at the top's global route at
  -188.6 ps, because global placement had split the result allocator over
  two channels between slices. The flow since keeps those channels free of
  logic in global placement (runs/top_channels.rst).
- clean-signoff-8 (commit b37ddfd) routed its top to 0 violations. Read flat
  before its repair rounds, it missed the clk insertion (609.9 ps) and
  spread (121.3 ps, and 159.6 ps for scan_clk in scan shift), which the
  rounds cannot change, so it was stopped in its first round. Trial
  top-tap-1 then chose the slice taps so that the far slice was no longer
  34 ps late: routed, clk came to 556.2 ps of insertion and 85.4 ps of
  spread at SS (77.3 ps at FF), and only scan_clk in scan shift still
  spread over 100 ps (102.8 and 126.3 ps), from the early AXI branch. Five
  slice scan output ports kept 344 to 472 ps of slew after its first
  repair, and moving their port buffers beside the pins in placement moved
  the clock tree's level by 35 ps (trial top-ports-1), so that was not kept.
- clean-signoff-9 (commit b383dce) was stopped in its slice to free the
  machine.

4. Hold buffers and the scan order
----------------------------------

Most of the hold buffers sat on scan paths between two leaf clock nets,
since the chains are stitched before the tree (runs/scan_order.rst,
scripts/hold_cells.py). A routed slice trial with the order and the
platform's delay cells freed (slice-hb-order-1) passed every design check of
the slice's sign-off with 137.1 um2 of hold buffers against 232.0 and a
utilization of 56.27%.

5. The lost branch and main's flow
----------------------------------

The flow changes tried for the next rebuild of both levels
(runs/next_rebuild.rst) stood on a branch that was never merged, and its
commits were lost with the machine that held them. The records of its trials
stand. Its changes have been made again on main (runs/next_rebuild.rst,
section 9), so main's flow is ahead of the builds of record, which commit
5987e35 builds (clean-signoff-4). Main's flow has the following changes:

- the slice's chains ordered by leaf behind a guard that stops the order if
  a functional pin would get another source (tests/scan_order);
- the delay cells HB1xp67 to HB4xp67 freed;
- the rebalanced port budgets in the slice's flow constraints;
- SLVT buffers in both trees;
- a repair round for the slice as well (flow/common/eco.tcl), and one corner
  to each round of the top;
- clock gates split by location, late leaves and gates moved onto earlier
  nets, and early taps with delay chains aimed at the pins' own arrival;
- the clock pin over the die's middle with a BUFx16f beside it.

The last change removes two causes of the top's insertion that the trials
found. The clock pin sat at the west end of the north edge, 285 um from the
tree's root, and the port's driving cell drove the whole wire to the root
(200.9 ps).

A routed slice of main's flow (slice-next-4, a scratch clone) passed every
design check of its sign-off at 55.82% utilization with 106.0 um2 of hold
buffers (4.62%). The top's tree stage on main read 536.4 ps at its latest
register at SS with estimated wires (top-next-10), where the top of record's
tree stage reads 671.7 ps the same way. Run clean-signoff-5 (commit d096f37)
then routed main's top to 0 violations, and its routed clock arrivals before
the repair rounds are in runs/clean_signoff.rst, section 8.

6. Commands in detail
---------------------

These are the details of the make targets that the README lists in short.

- `make cre_slice-eco` runs one repair round at the slice (variant eco_1,
  both corners loaded), and `make cre_top-eco` two at the top (eco_1 at the
  slow corner alone, eco_2 at the fast corner alone, each then drawing the
  supply grid again). A round repairs timing, slew and clock slew with
  incremental routing, and the last round's results are the level's final
  ones. Each round ends in its own round.done, so a stopped make takes up
  the round where it stopped. A round whose router finds no access point on
  an untouched pin (DRT-1231) starts again with that pin's net routed again,
  at most three times.
- `make cre_slice-views` writes the slice's GDS and views (LEF, GDS,
  netlist, and Liberty written one corner to a session) in
  build/views/cre_slice, which the top reads.
- `make signoff-continue` counts the slice among the top's inputs by the
  digest of the slice's inputs. The views are written again only from a new
  final database, and every later step runs again.
- `bash tests/four_state/run.sh` runs the four-state Icarus simulation.
- `bash tests/scan_order/run.sh` runs the scan order by leaf on a four-flop
  chain in one OpenROAD session, whose last flop reaches scan_out[0] through
  a buffer that also feeds a NAND2. The gate must keep its driver after the
  order, and the guard must stop an order that moves the shared buffer
  (FLW-0931). The test was seen to fail with the guard taken out and with
  the old tail join.
