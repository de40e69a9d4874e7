The routed top of clean-signoff-6 before its repair rounds
==========================================================

scripts/clock_budget.tcl was first run on the build of record, clean-signoff-6
(commit f6cd0a6), while the top was still in its repair rounds (run
clock-budget-dry-1). It read the top's routed database as the flow's final
report wrote it before the rounds (base/6_final.v with the flow's own
extraction, 6_final.spef), and the slice's sign-off netlist and parasitics
of the same run. The kit has one set of extraction rules, so the one top
SPEF served both corners, as the slice's sign-off SPEF files at SS and FF
are also the same file. The constraints were the sign-off's
(cre_top_func.sdc, cre_top_scan.sdc), one mode and corner a session, at
4 threads and nice 19, about 75 s a session.

1. Result
---------

The script's report at SS in func, in ps::

                             at registers and memories         behind the clk pin
    partition       clk pin   latest     mean earliest   latest     mean earliest
    u_slice0          246.6    526.3    499.1    480.1    279.7    252.5    233.5
    u_slice1          303.5    582.7    555.6    536.6    279.2    252.0    233.1
    u_slice2          303.3    584.3    557.1    538.2    281.0    253.8    234.9
    u_slice3          303.5    583.1    555.9    537.0    279.6    252.4    233.4
    top registers         -    586.7    539.2    502.7

    insertion (latest of 14565 pins)                586.7
    spread (latest less earliest)                   106.6

The figures of all four sessions are listed below, in ps.

==========  ======  =========  ===========  ===========  ===========  ===============
Mode        Corner  Clock      Insertion    Spread       Slice pins   Top registers
==========  ======  =========  ===========  ===========  ===========  ===============
func        SS      clk        586.7        106.6        246.6-303.5  502.7-586.7
func        SS      axi_clk    532.5        14.9                      517.7-532.5
func        FF      clk        432.5        119.7        158.2-239.4  362.4-418.4
func        FF      axi_clk    388.4        14.7                      373.7-388.4
scan_shift  SS      scan_clk   586.7        106.6        246.6-303.5  502.7-586.7
scan_shift  FF      scan_clk   432.5        119.7        158.2-239.4  362.4-418.4
==========  ======  =========  ===========  ===========  ===========  ===============

The clk insertion is within 595 ps, and the axi_clk registers lie inside
the core registers' range, so scan_clk spreads no wider than clk. The clk
spread misses 100 ps at both corners, because u_slice0's pin arrives 57 ps
before the other three at SS (68 to 81 ps at FF). The tree stage had put
all four within -2.9 to +9.7 ps of their aim of 254.3 ps (FLW-0967 in the
tree stage's log), and the flat reading of the same flow in run
clean-signoff-5 had shown the same split (245.5 ps against 302.2 to
302.5 ps).

2. Cause
--------

The capture clock paths to one register in u_slice0 and in u_slice1 show
where the pins part, at SS::

    1026.4 ^ clkport_clk/Y (BUFx16f_ASAP7_75t_SL)
      25.0 1051.5 ^ delaybuf_106_clk/Y (BUFx24_ASAP7_75t_SL)
      ... six BUFx2 delay buffers ...
      17.3 1171.9 ^ clktap_u_slice0/Y (BUFx16f_ASAP7_75t_SL)

    1026.4 ^ clkport_clk/Y (BUFx16f_ASAP7_75t_SL)
     112.7 1139.2 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)
      ... three BUFx2 delay buffers ...
      17.7 1217.4 ^ clktap_u_slice1/Y (BUFx16f_ASAP7_75t_SL)

Traced back through the netlist, u_slice0's tap hangs through six delay
buffers on delaybuf_106_clk, a buffer that the tree builder put beside the
root on the port buffer's net. The taps of u_slice1 and u_slice2 hang
through three delay buffers, and that of u_slice3 directly, on the net of
the root buffer clkbuf_0_clk. The root buffer takes 112.7 ps on its routed
wire, and every top register lies below it. The top registers' mean moved
from 500.4 ps at the tree stage to 539.2 ps routed, the three slices behind
the root came about 49 ps after their aim with it, and u_slice0, which
bypasses the root, came 7.7 ps before its aim. The tap was chosen on
estimated wires, and no later step moves it (Heimaey-CRE Implementation Specification,
section 7.2).

Not done here: the flow was not changed. A tap that avoids the root's net
for one slice alone, or taps chosen again on the routed parasitics, are the
two ways this record points to.

3. The check seen to fail
-------------------------

The top's netlist was copied with u_slice2's clk left open
(`.clk()`), and the script run on it at SS in func ended::

    FAIL  clk reaches no register of u_slice2
    CLOCK BUDGET FAIL func SS

with exit status 1. Run with no sign-off output in build/, every session of
`make clock-budget` ended with ``FAIL  missing input
.../build/signoff/cre_top/layout/final.v``.

4. Cell shares on the same database
-----------------------------------

The layout part of scripts/check_targets.py (its own code, run alone in a
one-off session) read the same routed top and the slice's final database
(run layout-shares-dry-1)::

    PASS  SLVT share of cells, assembled                               13.0        <= 28.0 %
    PASS  hold buffer share of cell area, assembled                    5.42         < 10.0 %
          cre_top: 41823 cells, 4201 SLVT, 6594 um2 of cells, 432 um2 of hold buffers
          cre_slice: 17676 cells, 2596 SLVT, 2296 um2 of cells, 106 um2 of hold buffers
    PASS  cre_slice utilization                                        55.8       48 to 56 %
    PASS  channel u_slice0 to u_slice1                                 9.98      0 to 12.0 um
    PASS  channel u_slice1 to u_slice2                                10.03      0 to 12.0 um
    PASS  channel u_slice2 to u_slice3                                 9.98      0 to 12.0 um

Against the build of record before it (clean-signoff-4), the hold buffer
share fell from 13.30% to 5.42% and the slice's utilization from 57.6% to
55.8%, both now within their limits. The repair rounds add some cells, so
the final figures come from `make own-checks`.

5. Not read
-----------

The top's final database after its two repair rounds and the sign-off's
own extraction of it were not written when this record was made, so the
figures above are those of the routed top before the rounds. The rounds
strengthen clock leaves over 85 ps of slew and move no tap, so the split of
the slice pins is expected to remain, but only `make clock-budget` on the
final sign-off output measures it.
