First full build of cre_top on the final slice views
====================================================

The top was built from synthesis on the views that `make cre_slice-views`
wrote from the signed-off slice (run slice-route-5), with the tree settings
of run top-cts-5 (runs/cre_top_clock_tree.rst). The flow's figures below
use both corners in one session and estimated parasitics; none is a
sign-off figure.

1. Hold repair out of buffers (run top-final-1)
-----------------------------------------------

After the tree, 7,188 endpoints missed hold within the 10 ps margin, most of
them SI pins fed straight from the previous flop's QN. The repair stopped::

    [INFO RSZ-0032] Inserted 8618 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
    Error: cts.tcl, 90 RSZ-0060

The repair's default limit is 20% of the instances. post_clock.tcl now takes
CTS_REPAIR_ARGS, which the top sets to -max_buffer_percent 40.

2. Run top-final-2
------------------

The change to the flow's inputs made scripts/level_inputs.sh build the top
again from synthesis. NUM_CORES was 12 throughout.

- Tree: the early taps put the four slice clk pins on delaynet_97_clk (tap
  arrival 298.9 to 301.0 ps, 257.9 ps behind each pin in the slow view) and
  the AXI gate on delaynet_40_clk (362.3 ps, 208.8 ps behind it), against a
  mean of 550.4 ps over the 7,259 core registers (486.6 to 609.6 ps).
- After the tree: 8,908 hold buffers in 743 s of repair; setup -16.4 ps at
  SS, hold +3.8 ps at SS and +5.6 ps at FF; 48,712 cells; SLVT 3.8%.
- Global route: no overflow, 12.44% of the routing resources, 511,665 um.
  Repair took setup from the route's estimate back to +0.9 ps and added 625
  hold buffers (614 s).
- Detailed route: its first pass ended at 9,335 violations after 36 minutes
  on 12 threads; the next iteration went from 12,997 to 4,165 violations
  (90% done), and the one after it stood at 1,816 at 40% when the session
  ended the run, unfinished. The flow's inputs have changed since (the
  slice's typical view, a shared scan procedure), so the input check builds
  the top again from synthesis next time.

3. Open
-------

The top has no GDS, so the sign-off of the top, the flat timing of both
levels, the scan shift simulation of the top's netlist and the assembled
targets (flat insertion and spread, SLVT share and hold-buffer area counted
over the top and four slices, the top's share of IR drop) have not been run.

4. The top's early check (runs top-early-1 and top-early-2)
-----------------------------------------------------------

`signoff run signoff/cre_top.toml --early` on the top's 3_5_place_dp.odb of
run top-final-2 could not time the top::

    ERROR sdc          0 of 1 items passed, 4 s
            error run: a macro's lib has no entry for TT, typical or typical

The sign-off times the top at SS, TT and FF, and the slice had views of SS
and FF only. `make cre_slice-views` now writes a typical view as well
(TYPICAL_LIB_FILES in flow/cre_slice/config.mk, VIEW_CORNERS in the
Makefile), and signoff/cre_top.toml names it. The typical view was written by
flow/common/views.tcl, in a session of its own, from the signed-off slice
database of run slice-route-5; the slice's next build runs again from
synthesis, since its flow inputs changed. With it, the early check passed
lock, placement, exceptions, constrained and sdc (43,056 timed endpoints,
one exception).

5. The slice rebuilt on the changed inputs (run slice-rebuild-6)
-----------------------------------------------------------------

The slice's flow inputs changed after run slice-route-5 (the typical view's
library list in flow/cre_slice/config.mk, and the shared net-driver lookup
in flow/common/scan.tcl). The slice was built again from synthesis at
NUM_CORES 6, as slice-route-5 was, in a variant of its own
(FLOW_VARIANT=rebuild make cre_slice-finish), and its files were compared
with those of slice-route-5 by checksum:

- every database from 1_synth.odb to 6_final.odb, 1_2_yosys.v, and
  6_final.v, 6_final.def and 6_final.sdc are byte for byte the same;
- 1_synth.sdc differs only in the order of three set_timing_derate lines;
- 6_final.spef differs only in its *DATE line;
- 6_final.gds differs in its bytes, and KLayout's LayoutDiff finds the two
  layouts identical.

The build of run slice-route-5, its views and its sign-off run therefore
stand for the present inputs, and its input stamp was set to theirs. A whole
`signoff run signoff/cre_slice.toml` on it at commit 36c871e (run
slice-signoff-6, in its own output folder) gave SIGNOFF PASS again with the
same figures (28 passed; setup +11.7 ps, hold +7.9 ps, 60.093 mW).

6. The top to GDS and its sign-off (runs top-final-3 and top-signoff-1)
-----------------------------------------------------------------------

`make cre_top-finish NUM_CORES=12` built the top again from synthesis on the
views of run slice-route-5 (section 5), started at 05:25 and wrote the GDS at
08:53. Tree, repair and global route repeated run top-final-2 exactly
(8,908 hold buffers after the tree, setup -16.4 ps and hold +3.8 ps at SS
after it, 625 hold buffers at global route). Detailed routing took 2 h 23 min
on 12 threads with a peak of 28 GB, and ended clean::

    [INFO DRT-0199]   Number of violations = 12997.   (after iteration 0)
    [INFO DRT-0199]   Number of violations = 2089.    (iteration 1)
    [INFO DRT-0199]   Number of violations = 1290.    (iteration 2)
    [INFO DRT-0199]   Number of violations = 18.      (iteration 6)
    [INFO DRT-0199]   Number of violations = 0.

The flow's final routing image of this run was committed as
runs/cre_top_route.png; that file now holds the image of a later run, which
the README names.

The whole `signoff run signoff/cre_top.toml` on it (run top-signoff-1, 32
minutes) ended::

    SIGNOFF FAIL cre_top (not signed off): 24 passed; failed: structure, ir,
    slack, clocks, electrical, record; not applicable: frozen, antenna,
    rebuilt, faults

DRC, LVS, routing, grid, macros, equivalence, RTL match, crossings, gate-level
simulation, power (289.9 mW at TT, 275.2 mW of it in the slices and memories)
and levels passed. The misses, each now a row of signoff/pending:

- structure: s_axi_bresp[0] and s_axi_rresp[0] are constant. Every response
  is OKAY or SLVERR by the interface specification, so bit 0 is always 0;
  signoff/cre_top.toml lists the two under [[allow]] with that reason.
- slack: setup -35.9 ps at SS (28 endpoints, from
  u_job_table.lookup_tenant to u_completion_queue.entry_discard); hold
  -29.3 ps at FF over 1,050 endpoints, -22.8 ps at TT and -12.9 ps at SS.
  In the worst hold path at FF the launching flop's clock arrives at 298.0 ps and
  the capturing flop's at 362.8 ps (behind a clock gate), and the path is
  QN straight to SI. The flow repaired hold with a 10 ps margin on
  global-route parasitics; the routed clock wires moved the arrivals.
- electrical: 34 pins over the 320 ps slew limit at SS, worst 377 ps.
- clocks: 410 to 488 of the 7,259 port registers arrive more than 50 ps from
  the mean (76.4 ps at SS), and 18 clock pins have 104 ps of slew at TT
  against 60 ps.
- ir: 5.15% on VDD and 5.61% on VSS, worst at the slices' nodes. The
  voltage file gives one node for each slice, at its centre, and the top's
  own cells at most 1.91% (mean 0.13%). Whether the figure is the slices'
  current entering at one point or the via stacks from M8 to the slices' M6
  pins has not been separated.
- record: the top had no row in runs/signoff.csv. A second whole run with
  --record (run top-signoff-2, after the [[allow]] above) wrote its 15
  figures, passed structure, and failed on ir, slack, clocks and electrical
  with the figures above; the pending rows were written while it ran, and a
  run reads them when it starts. A third whole run at commit b81008a (run
  top-signoff-3) ended::

      SIGNOFF OPEN cre_top (not signed off): 26 passed; open: ir, slack,
      clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

  with record passing 17 of 17 figures against runs/signoff.csv.

7. Flat timing, scan shift and the targets (run top-final-3)
-------------------------------------------------------------

- Scan shift (scripts/scan_shift.py on the final netlists of the top and the
  slice): ``SCAN PASS 40 chains, 0 failed``, 14,994 flops, 128 bits flushed
  through each chain.
- Flat timing (scripts/flat_timing.tcl, one session a mode and corner, the
  sign-off parasitics of the top and of each slice copy): setup -35.9 ps at
  SS in func (28 endpoints), hold -29.3 ps at FF in func (110 endpoints) and
  scan_shift (123), -10.1 ps at SS (1 endpoint). Paths through the slices'
  pins keep at least +18.4 ps of hold at FF and +109.8 ps of setup at SS.
  The endpoint counts differ from the sign-off's (1,050 at FF); that
  difference has not been explained.
- The first flat run failed on 986 unannotated drivers. All were drivers
  without a load: tie cells whose output net has no other pin, the tree
  builder's dummy clock loads, and unused memory outputs. The script now
  fails only on loaded drivers without parasitics and counts the others
  (986 in each session). Given a slice SPEF with 500 nets removed, it
  failed with ``2000 loaded drivers with unannotated parasitics`` (four
  copies of 500).
- Targets (scripts/check_targets.py): SLVT 8.4% of cells passes; channels
  9.98 to 10.03 um pass; axi_clk insertion 467.6 ps and spread 17.4 ps pass.
  Missed: hold-buffer area 11.9% of cell area (top 1,043 of 6,833 um2), clk
  insertion 648.9 ps at SS, clk spread 216.5 ps at SS and 142.3 ps at FF,
  slice utilization 57.6%, and the top's IR share.

The flat clock arrivals at SS show where the spread comes from: the top's
7,263 registers at 432.4 to 585.0 ps (mean 513.4), the slices' pins at 333.2
to 345.5 ps and their registers 264.5 to 303.4 ps behind the pin, so that
the slices' registers arrive at 597.6 to 648.9 ps. The tree was built to put
the slices' registers near the mean of the top's registers as the flow
estimated it after the tree (550 ps, with taps near 300 ps and 258 ps behind
the pin). After routing, the top's registers came about 37 ps earlier, the
slices' pins about 40 ps later, and the time behind the pin about 26 ps longer.

8. Next
-------

- Tap the slices' clock pins about 70 ps earlier on the top's tree, and
  judge the tap against the routed figures above rather than the estimate
  after the tree.
- Repair hold, setup and slew on the routed top as a scripted ECO stage,
  with the sign-off parasitics of each corner read for it; an earlier ECO on
  the routed slice crashed the detailed router (runs/slice_hold_eco.rst), so
  its incremental routing needs a trial on the slice first.
- Order each scan chain so that a flop's successor is clocked no later than
  itself where the tree allows, to cut the scan-path hold buffers.
- Separate the top's IR drop into the slices' lumped entry and the grid.
