First clock tree of cre_top
===========================

The placed top of the first placement was taken through clock tree
synthesis twice, with the flow's stock tree settings and then without
insertion delay for macros. The memory clock pins were taken off before the
tree and hung on the nearest register leaf after it. Neither run went on to
timing repair, so the slack below is before any repair. The slice abstract is
still the provisional one, with no insertion delay behind its clk pin, and the
figures are estimates.

1. Delay chain in front of the AXI clock gate
---------------------------------------------

The tree builder counted the 232 clock gates and the four slices as macros
(234 sinks on the macro net) and balanced them against the register tree. It
put 23 delay buffers in front of the divider's clock gate, so axi_clk came
out about 600 ps late::

    clkbuf_leaf_35_clk/Y (BUFx24_ASAP7_75t_L)               494.4
    delaybuf_26_clk/Y ... delaybuf_25_clk/Y (23 buffers)    1084.4
    u_clock_divider.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)   1137.7

Repair after that tree stood at -745 ps for 900 iterations and was stopped.
With -no_insertion_delay the chain is gone. The flow now builds the tree that
way (CTS_ARGS in flow/cre_top/config.mk).

2. Figures
----------

The latencies below are from report_clock_latency with both corners loaded,
so the minimum may come from the fast corner. The skew of each clock is the
spread of its register clock pins only, without the slices and memories.

===============================  ==============  ===================
Item                             Stock tree      No insertion delay
===============================  ==============  ===================
axi_clk source latency           590 to 1076 ps  261 to 460 ps
axi_clk latency at registers     1255 to 2324    579 to 1135 ps
axi_clk register skew            1070 ps         556 ps
clk latency at registers         287 to 657 ps   196 to 651 ps
clk register skew                370 ps          456 ps
worst setup slack at SS          -749 ps         -354.5 ps
===============================  ==============  ===================

The specification's limits are 595 ps of insertion for clk, 714 ps for
axi_clk and 100 ps of arrival spread in each clock, so both trees miss all
three. The worst path in both is the job table lookup from the AXI request
flop, which the RTL has since moved onto a core register.

3. Open
-------

The gated branches are balanced only coarsely against the free ones, and
the AXI domain hangs below a second level of clock gates. A tree built to a
plan (a trunk to the slice pins with their insertion delay, the divider's gate
placed at the trunk's tap so that axi_clk lands on the core edges, and the
clock gates' subtrees balanced) is still to be done, together with the real
slice abstract. Hold repair, the re-read port budgets and the flat timing
across both levels were not run on these trees.

Second tree: early taps and a planned register tree
===================================================

The five trials below were run on one placement of the top (domain-aware
chains from the second on), with the slice views of run slice-route-3. Each
built the tree, hung the memories on the register tree, put the early-tap
pins on the tree (flow/common/clock.tcl, attach_early_pins) and repaired
setup and hold (flow/common/post_clock.tcl). Figures are the flow's own,
with both corners loaded and clock wires estimated on M5; the register
arrivals are those of the 7,259 core-clock registers at SS before the early
taps.

1. Trials
---------

==========  ===========================================  ===============  =====  ==========================
Run         Change                                       Registers (ps)   Mean   Result after repair
==========  ===========================================  ===============  =====  ==========================
top-cts-1   insertion delay on; slices and AXI gate on   502.1 to 654.1   586.9  hold -159 ps on SI pins
            early taps; chains mixing clk and axi_clk                            of mixed chains; stopped
top-cts-2   clock gates ICGx4; chains split by clock     497.3 to 603.3   550.4  setup +0.6, hold -85.1
                                                                                 (SS) after 7,035 buffers
top-cts-3   slices left on the net                       730.4 to 885.7   801.3  stopped: 188 delay
                                                                                 buffers before registers
top-cts-4   clusters of 16 sinks, 20 um                  534.4 to 683.5   592.3  hold -85.9 after repair
top-cts-5   builder's clusters, buffers every 40 um      499.4 to 604.6   553.3  setup -0.1, hold +4.6
                                                                                 (SS), +4.2 (FF); 5,675
                                                                                 hold buffers
==========  ===========================================  ===============  =====  ==========================

2. What each one showed
-----------------------

- top-cts-1 first stopped with a crash of the timer in
  Genclks::copyGenClkSrcPaths while it measured the AXI gate's insertion:
  the gate's clock pin had been cut and joined again under the generated
  clock axi_clk. attach_early_pins now deletes the generated clocks before it
  measures (the core clock then runs through the gate) and the constraints
  are read again after it. The run then showed the chains: stitched by
  location alone, chains passed from clk to axi_clk registers, and hold
  repair stood at -159 ps on their SI pins. scan_stitch now gives each
  clock chains of its own (the 511 axi_clk flops one chain, the 7,259 core
  flops 15).
- Synthesis maps every clock gate to ICGx1, which drives the root buffer of
  its subtree slowly; the builder then delays every other branch to match
  the slowest gate. With ICGx4 (top-cts-2) the latest register came 50 ps
  earlier and the AXI gate's own insertion fell from 299 to 210 ps.
- In the worst hold paths of top-cts-2 (report_checks -format
  full_clock_expanded, slow corner alone), the clock port reached the root
  buffer through three wire buffers that -repair_clock_nets added (180 to
  210 ps), leaves of the ingress queue's 576-flop entries took 114 to 181 ps,
  and the southmost slice's tap hung on a net 200 um away (563 ps at the
  slice pin). The tap choice now weighs distance at 1 ps a micron.
- Left on the net (top-cts-3), the slices made the builder delay the
  register tree to match their 256 ps behind the pin: 188 delay buffers and
  a register mean of 801 ps.
- Smaller clusters (top-cts-4) made the tree deeper, and a leaf 8 um across
  still took 152 ps: the branch feeding it ran about 150 um unbuffered. With
  -distance_between_buffers 40 (top-cts-5) the register arrivals came back
  to those of top-cts-2 and hold repair closed.

The flow keeps the settings of top-cts-5. The insertion (605 ps at the
latest core register against 595) and the spread (105 ps against 100) are
figures before routing on the old slice views; the flat figures of the final
layout are in the README's targets table.
