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
- Detailed route: its first iteration ended at 9,335 violations after
  36 minutes on 12 threads, and the run was still in its next iterations
  when this record was written. It was stopped there, unfinished; the next
  build resumes from 5_1_grt.odb while the inputs are unchanged.

3. Open
-------

The top has no GDS, so the sign-off of the top, the flat timing of both
levels, the scan shift simulation of the top's netlist and the assembled
targets (flat insertion and spread, SLVT share and hold-buffer area counted
over the top and four slices, the top's share of IR drop) have not been run.
