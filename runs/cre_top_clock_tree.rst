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
