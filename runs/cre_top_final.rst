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
