Slice register file clocks
==========================

Three ways of clocking the six register files were tried on the same placed
slice, each followed by the same setup and hold repair (hold margin 5 ps,
10 ps in the first).

1. Attempts
-----------

In the first, the macro clock pins were taken off before the tree was built
and hung on the nearest leaf of the built tree. The nearest leaves were
behind clock gates (clknet_leaf_8__14663_, an ICG output), which would gate
the register files with an unrelated enable. Timing looked good, but the
netlist was wrong, and the procedure was changed to accept only leaves that
reach the macro's own net through buffers.

In the second, the only such leaves belong to the eight ungated control
flops, and all twelve macro clock pins landed on two leaves far from the
macros. The report showed the wire::

    26.0  165.7 ^ clkbuf_1_1__f_clk_regs/Y (BUFx24_ASAP7_75t_L)
   169.7  335.4 ^ g_result[1].u_result_ram.u_macro/wclk (fakeregfile_64x64)
                -123.8   slack (VIOLATED)

and repair stopped with RSZ-0062 and RSZ-0064.

In the third, the register files stay on the tree builder's macro tree,
which it balances against the gated register branches.

2. Result
---------

The table gives the tree stage (4_cts.odb, placement parasitics) of each.

=============================  =============  =============  =============
Item                           Gated leaves   Ungated leaf   Macro tree
=============================  =============  =============  =============
Setup WNS at SS                -0.5 ps        -53.0 ps       +0.3 ps
Setup TNS at SS                -0.5 ps        -1,293.8 ps    0 ps
Hold WNS at FF                 +6.3 ps        -136.2 ps      +2.0 ps
Hold buffers                   2,225          94             2,196
Usable                         no (gated)     no             yes
=============================  =============  =============  =============

The macro tree is kept (flow/cre_slice/clock.tcl). Its hold buffers take
160 um2, 6.6% of the cell area. Of their loads, 942 are D pins, 304 scan SI
pins and 266 register file inputs.

3. Open
-------

Register clock latency is 271 ps to 381 ps at SS, with 111 ps of spread
(81 ps at FF). The spread is over the specification's 100 ps, and the
latency is over the 220 ps planned inside the slice. Both come from the
tree under the eight clock gates, each of which drives up to 681 flops, and
are to be worked on next.
