Top clock leaves and supply grid after the third sign-off run
=============================================================

Run top-signoff-3 left four checks open on the top: port skew and clock
slew, hold, slew and IR drop. The signoff report's items were read with the
timing tables of the FF corner. Of the 1,050 hold endpoints that missed, 983
were D pins of registers fed from in_data and in_header, 31 were SE pins fed
from scan_en, 8 were SI pins fed from scan_in and 26 were SI pins fed from a
register on another clock leaf. The scan links between registers are
therefore not the main cause. The ingress registers that capture the input
ports were among the latest of the top (u_ingress_queue.entry_data[0][103]
at 387.8 ps against a mean of 317.9 ps at FF), so an input that holds for
the port budget's minimum missed its hold check there.

The trials below were run on the placement of run top-final-3 (3_place.odb)
with the flow's tree step and a test hook that stops before repair. Their
arrivals are the timer's latest rise arrivals at SS on the flow's estimated
parasitics, so they are not sign-off figures.

1. Where the spread comes from (trial top-ctstrial-5)
-----------------------------------------------------

The builder puts the 229 clock gates on a tree of their own, balanced as
sinks, and the 380 ungated registers on a second tree, which it delays by a
chain of seven buffers to match. It does not see what lies behind a gate.
The gates' clock pins arrived from 347.8 to 574.9 ps, and their subtrees
added 18.7 to 198.7 ps, so that a gate driving one register landed at 498 ps
and subtrees of 28 registers with an H-tree of their own at 596 to 605 ps.

2. Trials that failed
---------------------

The table below lists the trials that did not narrow the spread.

=================  ===============================================  =====================
Trial              Change                                           Registers (ps)
=================  ===============================================  =====================
top-ctstrial-2     each gate more than 15 ps off moved to a tap     518.8 to 661.7
                   on the tree, four rounds
top-ctstrial-3     gates cloned to at most 32 pins each             574.6 to 691.3
top-ctstrial-4     gates cloned to at most 16 pins each             584.7 to 696.4
top-ctstrial-9     late leaves raised a level, early ones delayed   496.0 to 642.1
=================  ===============================================  =====================

Taps on the trunk loaded it and made every register below it later. Cloned
gates were balanced no better than the originals, and cost 70 ps of
insertion. Raising a leaf to the net above its buffer loaded that net, and
the rounds did not settle.

3. Leaf delay (trials top-ctstrial-8 and top-ctstrial-10)
---------------------------------------------------------

post_clock.tcl now balances the leaves after the tree and before repair
(balance_clock_leaves in flow/common/clock.tcl). A leaf is a buffer or gate
that drives register or memory clock pins. Each leaf whose registers' mean
arrival lies more than 10 ps before the 95th percentile of the leaf means
gets a chain of BUFx2 ahead of its driver, long enough for the difference.
Registers on a net that also drives buffers first get a BUFx8 of their own.
Three rounds measure again and take the delay of one buffer as measured
(20 to 21 ps). The slices and the AXI gate are then put on their taps, and
two more rounds follow, since the taps load the tree. Leaf nets whose pins
spread over more than 50 um are first split (48 buffers), which removes the
105 um leaf that broke the clock slew limit.

The next table gives the arrivals at the 7,311 clk registers and memory
clock pins below the core tree (the AXI registers, on their own tap, left
out) in trial top-ctstrial-10, which uses the committed settings, against
the tree as built (trial top-ctstrial-5), both after the early taps.

================================  ===================  ===================
Figure                            As built             Leaves balanced
================================  ===================  ===================
Leaf means (ps)                   486.6 to 658.6       575.1 to 652.7
Registers, all (ps)               498.0 to 635.1       545.3 to 652.7
Registers, 1st to 99th pct (ps)   511.8 to 622.5       575.0 to 616.0
Mean (ps)                         575.4                593.7
More than 50 ps from the mean     290                  2
More than 30 ps from the mean     1,132                51
Added buffers                     none                 938 BUFx2, 328 BUFx8
================================  ===================  ===================

The insertion rose by about 18 ps at the mean, since only delay is added.

The slices' clock pins are tapped 70 ps earlier than their slow view asks
(::slice_tap_advance_ps in flow/cre_top/setup.tcl). After routing in run
top-final-3, the tap nets came 40 ps later than estimated, the slice
registers sat 26 ps further behind the pin in flat timing than the view's
clock tree path gives, and the top's registers came 37 ps earlier.

4. Supply grid (trials top-grid-1 to top-grid-5)
------------------------------------------------

The drop analysis of run top-signoff-3 draws each slice's 60.1 mW from the
middle of every one of the slice's M6 supply straps. These all share one x
at the middle of the column (94.248 um), and the nearest M7 straps lay 3.4 um
(VDD) and 4.5 um (VSS) away. The currents of the analysis show 5.8 mA in
the 3.7 um of M6 between that point and the M7 strap at 90.524 um, which is
28 of the slice node's 36 mV.

Each trial rebuilt the M7 to M9 grid with pdngen on the same placement, set
each instance's power to that of run top-signoff-3 (with the slices' 60.1 mW),
fed the M9 straps, and solved with analyze_power_grid. For the committed
grid the slice nodes came within 0.2 mV of signoff's. The top's own cells
did not: this analysis put up to 11% of drop in the east strip, where the
signoff run gave at most 0.2%, so only the slice nodes are compared here.

=================  ===========================================  ==========  ==========
Trial              M7 to M9                                     VDD drop    VSS drop
=================  ===========================================  ==========  ==========
top-grid-1         as in run top-final-3: M7 10.8 um, M8, M9    5.17%       5.63%
                   20 um
top-grid-2         M7 5.4 um, M8 and M9 10 um                   2.24%       1.51%
top-grid-3         M7 pair at the slice middle, M8, M9 10 um    1.62%       1.00%
top-grid-4         0.8 um M7 pair, M8 and M9 5 um               0.63%       0.82%
top-grid-5         as top-grid-4, pair centred                  0.71%       0.70%
top-grid-6         0.544 um M7 pair, M8 and M9 1.6 um at 5.4    1.13%       0.88%
top-grid-7         0.608 um M7 pair, M8 and M9 1.6 um at 5.4    1.09%       1.12%
top-grid-8         0.608 um M7 pair, M8 and M9 1.2 um at 4.4    0.93%       0.90%
top-grid-9         as top-grid-7, M8 at 5.35 um about the       0.93%       0.98%
                   slices' strap pairs
top-grid-10        as top-grid-9, M9 1.2 um at 4.4              0.94%       0.87%
=================  ===========================================  ==========  ==========

The figures are the worst of the four slices. The grid of top-grid-5 broke
two rules of the kit's deck, found by reading it before the top was
routed: M7 may be at most 0.64 um wide (M7.W.2), and long M8 and M9 edges
need 1 um between them (M8.S.8, M9.S.8). The run built with it (top-final-4)
was stopped during placement. Trials 6 to 10 keep to those rules. Where the
M8 straps fall against each slice's M6 straps differs from slice to slice,
since the slices stand 85.6 um apart, which top-grid-9 tried to even out.

The committed grid (flow/cre_top/pdn.tcl) is that of top-grid-8, with
1.04 um between the M8 and M9 straps at a pitch of 4.48 um: a VSS and a VDD
M7 strap of 0.608 um either side of the slices' middle, 0.128 um apart,
repeated every 5.4 um. The top's limit is 1.0%, so the slice nodes keep
about 0.07 points.

5. Margins
----------

The flow's hold margin went from 10 to 15 ps and its setup margin from 0 to
10 ps, and repair_design aims 20% under the slew limit (SLEW_MARGIN), since
after routing in run top-final-3 long nets reached 377 ps of slew against
320 ps.

6. Run top-final-5
------------------

The top was built again from synthesis at commit f8c1940 (the grid of
top-grid-8), NUM_CORES 12, on the slice views of run slice-route-5. The
figures below are the flow's, with both corners in one session and
estimated parasitics until detailed routing, so none is a sign-off figure.

- Tree: the leaf balance split 40 long leaf nets, gave 357 register groups
  a leaf buffer of their own and added 1,383 delay buffers (20.3, 19.6 and
  18.7 ps each in its three rounds). The leaf means went from 531.8 to
  642.6 ps to a register spread of 611.7 to 649.0 ps (mean 627.6 ps). The
  slices were tapped at 297.1 to 299.2 ps and the AXI gate at 413.7 ps;
  after the taps the leaf means ran from 617.6 to 664.8 ps.
- Repair after the tree: 9,923 hold buffers in 987 s, setup +9.8 ps at SS,
  hold -32.4 ps at SS and -51.5 ps at FF left (RSZ-0064), 53,672 cells,
  7,422.8 um2 of cells, utilization 55.7%, SLVT 3.6%.
- Global route: no overflow, 13.0% of the resources, 529,153 um. Repair took
  setup from -109.6 ps (605 endpoints) to +9.7 ps and brought every hold
  endpoint within the 15 ps margin with 45 more buffers (1,363 s).
- Detailed route: 15,099 violations after its first iteration (35 min),
  2,473 after the second, 1,810 after the third, 195, 10 and then none, in
  2 h 30 min on 12 threads (top-final-3: 12,997, 2,089 and 1,290, 2 h 23 min).

Two checks of the global-route database in sessions of one corner each
gave register clock arrivals from 377.9 to 461.0 ps at FF with none more
than 50 ps from the mean. The SS session found setup at -98.6 ps, where the
flow's two-corner session gave +9.7 ps; the sign-off figure below (-28.7 ps)
lies between them.

7. Sign-off of the rebuilt top (run top-signoff-5)
--------------------------------------------------

`signoff run signoff/cre_top.toml --record` on the GDS of run top-final-5
gave SIGNOFF OPEN with 25 checks passed, DRC, LVS and routing among them.
The table below sets its figures against those of run top-signoff-3.

==========================  =====================  =====================
Figure                      top-signoff-3          top-signoff-5
==========================  =====================  =====================
Setup at SS                 -35.9 ps, 28 ends      -28.7 ps, 11 ends
Hold at FF, func            -29.3 ps, 1,050 ends   -1.6 ps, 3 ends
Hold at FF, scan_shift      -30.4 ps               -4.4 ps, 4 ends
Port skew, clk, SS          76.4 ps, 442 over      38.5 ps, none over
Clock slew at TT            104.3 ps, 18 pins      67.9 ps, 6 pins
Slew over 320 ps at SS      34 pins                43 pins
IR drop                     5.61% (VSS)            1.03% (VDD)
Power at TT                 289.9 mW               291.5 mW
Cell area                   6,832.9 um2            7,330.1 um2
==========================  =====================  =====================

Its own lines::

    fail setup/func/SS: -0.028682 ns (at least 0), u_egress.address_e7[48]$_DFFE_PP_/QN
      to u_egress.credit_count[1]$_SDFF_PN0_/D; 11 of 24873 endpoints miss
    fail slew/func/TT: 67.934 ps (at most 60), _53164_/CLK; 6 of 7770 pins over
    fail drop/VDD: 1.0273 % (at most 1), 7.19 mV at u_slice2 (94.23, 127.797)
    SIGNOFF OPEN cre_top (not signed off): 25 passed; open: ir, slack, clocks, electrical

The project's own checks on the same layout (make own-checks' steps, run one
by one): flat timing gives setup -28.7 ps at SS and hold -1.6 ps at FF; the
clk arrival spread is 92.5 ps at SS and 81.6 ps at FF (it was 216.5 and
142.3 ps), and passes; clk insertion is 655.3 ps against 595 ps; hold
buffers are 13.29% of the cell area; scan_clk in scan_shift spreads 146.8 ps
at SS; the scan shift simulation passes through all 40 chains; the floorplan
check passes.

8. Not done
-----------

No repair after detailed routing was made, since on this flow an ECO there
reroutes the whole top (runs/slice_hold_eco.rst). The remaining misses are
small: 11 setup endpoints, 7 hold endpoints, 43 slew pins, 6 clock pins and
0.03 points of drop. The top's figures were not rerun in a second whole
run after the pending rows were updated.
