=====================================
Heimaey-CRE Flat Results
=====================================

1. Build
========

The figures below are those of run clean-signoff-10, a clean `make
signoff` of commit e971393 from an empty build folder (runs/clean_signoff.rst,
section 13). Its slice gave SIGNOFF PASS and its top SIGNOFF FAIL on three
items: hold in scan shift at SS on 24 AXI write-data inputs, slew at SS on
one net, and clock pin slew at TT on one register. The design is therefore
not signed off, and these are the figures of the latest finished build of
main's flow. It builds
both levels with main's flow (SLVT clock trees, the slice's scan order by
leaf, the rebalanced slice port budgets in the flow, the split clock gates,
early taps with repeated tap wires, the repeated wire from the clock port to
the tree's root, the 320 ps slew limit at the top, the channels between
slices kept free of logic in global placement, the AXI clock gate aimed
55 ps after the core registers and buffer chains at far output ports in the
repair rounds).
The slice's final database is that of its one repair round
(results/asap7/cre_slice/eco_1/6_final.odb) and the top's that of its second
(results/asap7/cre_top/eco_2/6_final.odb).

Flat timing reads the final netlists of both levels from the sign-off's
output (build/signoff/LEVEL/layout/final.v), links cre_top with its four
slices, and reads each level's sign-off parasitics (parasitics/CORNER.spef),
the slice's once for each copy. Each mode and corner is a session of its
own (scripts/flat_timing.tcl, `make own-checks`), with clocks propagated,
5% OCV and the memories derated as section 7 says. The targets that the sign-off does
not measure are judged by scripts/check_targets.py on the final databases
and the flat reports, and the clock budget is read by
scripts/clock_budget.tcl (`make clock-budget`).

The slice's figures come from its sign-off in that run, which passed every
check. Its setup slack is +17.4 ps at SS and its hold slack +3.5 ps at FF,
timed alone.

2. Setup and Hold
=================

The worst slack of each mode and corner is given below, across both levels.

==========  ======  ==================  ==================  ==================  ==================
Mode        Corner  Setup WNS           Setup endpoints     Hold WNS            Hold endpoints
                                        under 0                                 under 0
==========  ======  ==================  ==================  ==================  ==================
func        SS      +3.9 ps             0                   +26.3 ps            0
func        FF      +228.8 ps           0                   +0.2 ps             0
scan_shift  SS      +3,201.4 ps         0                   -19.0 ps            24
scan_shift  FF      +3,477.9 ps         0                   +0.2 ps             0
==========  ======  ==================  ==================  ==================  ==================

The worst paths through a slice pin are listed below, setup at SS and hold
at FF in func.

=========  ==================  ===============================================  ==================
Check      Slack               Path                                             Slice pin
=========  ==================  ===============================================  ==================
setup, SS  +82.2 ps            u_match.update_result[3] to                      update_result[3]
                               u_slice0/update_result_q[3]                      of u_slice0
hold, FF   +0.2 ps             u_slice0/result_data[31] to                      result_data[31]
                               u_egress.out_data[31]                            of u_slice0
=========  ==================  ===============================================  ==================

How each of these slacks divides between the top and the slice was not
derived for this run.

The flat electrical check (scripts/flat_electrical.tcl, for slew,
capacitance and fanout across both levels) is written to electrical.rpt of
each session and fails the session on any violator. Its count of violators
is listed below.

==========  ======  ==================
Mode        Corner  Pins over a limit
==========  ======  ==================
func        SS      3
func        FF      0
==========  ======  ==================

3. Clocks
=========

Insertion is the latest arrival from the clk pin, and spread the latest
less the earliest, over every register and memory clock pin of one clock.
The figures are listed below in ps.

==================  ======  =========  ==================  ==================
Clock               Corner  Limit      Insertion           Spread
==================  ======  =========  ==================  ==================
clk                 SS      595, 100   570.7               77.7
clk                 FF      595, 100   408.7               79.0
axi_clk             SS      714, 100   535.1               19.4
axi_clk             FF      714, 100   330.8               17.8
scan_clk            SS      100        570.7               77.7
scan_clk            FF      100        408.7               95.7
==================  ======  =========  ==================  ==================

The figures are those of scripts/check_targets.py in the run's own checks.
The spread of scan_clk at FF (95.7 ps) is the closest to its limit: the
axi_clk registers still come about 17 ps (95.7 less clk's 79.0 ps) before
the earliest core register there, while at SS they lie inside the core's range. Earlier builds'
readings are in runs/clean_signoff.rst.

The clock budget of each slice and of the top's memories is given in the
Heimaey-CRE Integration Notes (section 5).

4. Power and IR Drop
====================

The static IR drop of each level is that of its own sign-off, with 3 mW for
each 1R1W memory and 6 mW for each single-port memory. The drops of the two
levels add, and their sum per rail is held to 3%, as listed below.

==========  ==================  ==================  ==================
Rail        Slice (2.0%)        Top (1.0%)          Sum (3.0%)
==========  ==================  ==================  ==================
VDD         1.91%               0.95%               2.87%
VSS         1.78%               0.91%               2.69%
==========  ==================  ==================  ==================

Power at TT is that of the testbench's workload run, read by each level's
sign-off on its final netlist and parasitics, as listed below.

==========================================  ==================
Power at TT, workload                       clean-signoff-10
==========================================  ==================
each slice                                  60.5 mW
top with four slices and memories           296.2 mW
==========================================  ==================

5. Cells and Floorplan
======================

The shares and the slice's utilization are defined in the Heimaey-CRE
Implementation Specification (sections 6.1 and 10). The figures are listed
below.

==========================================  ===============  ==================  ==================
Figure                                      Limit            clean-signoff-10    clean-signoff-8,
                                                                                 top before its
                                                                                 repair rounds
==========================================  ===============  ==================  ==================
SLVT share of cells, top and four slices    28% or less      12.8%               12.8%
hold buffer share of cell area              under 10%        5.61%               5.80%
slice utilization, routed                   48% to 56%       55.8%               55.8%
channels between slices                     12 um or less    9.98 to 10.03 um    9.98 to 10.03 um
==========================================  ===============  ==================  ==================

The clean-signoff-10 column is that of scripts/check_targets.py in the
run's own checks. The last column was read by the same script on
clean-signoff-8's routed top before its repair rounds and the slice's final database (run
clean8-dry-1, runs/clean_signoff.rst, section 11). The top then had 41,881
cells of 6,578 um2 with 490 um2 of hold buffers, and each slice 17,676
cells of 2,296 um2 with 106 um2.

6. Layout Checks
================

DRC and LVS are run by each level's sign-off on its final GDS, as listed
below.

==========  ==================  ==================
Level       DRC                 LVS
==========  ==================  ==================
cre_slice   0 violations        pass
cre_top     0 violations        pass
==========  ==================  ==================

The DRC deck ran on 36 of the slice's 80 windows, which the sign-off draws,
and found no violation. It also left 10,456 markers in 14 rules that stock
blocks break too, which the sign-off does not judge. The kit has no LVS
deck, so the sign-off traces the GDS's metal and vias to the cells' pins
and extracts no device. In the slice it found no short and no open net of
18,102, and every one of the 297 ports has its label on its pin.

7. Estimates and What Was Not Run
=================================

Every memory is one of the platform's fake macros with a typical view only,
which is used at SS and FF with a 10% derate. Every timing figure on a path
to or from a memory pin, and the hold repair at the memory inputs, is
therefore an estimate. So are the memories' share of the power at TT and
the memory currents of the IR drop analysis, which are set by rule.

The constraints of this run derated the memories' delays and setup checks
only. Every macro hold check, in the flow, its repair rounds, the sign-off
of both levels and flat timing, was timed at the library's 50 ps and not at
the 55 ps of the Heimaey-CRE Implementation Specification (section 3), and
flat timing left the slices' result buffers at the 5% OCV alone (about
229 ps of access in place of 240 ps, and no check derate). The hold figures
above therefore miss up to 5 ps at each macro input. The constraints now
time every macro hold at 55 ps at both levels and in flat timing (commit
e823131); no flat reading of a top built with them has been made yet.

The top's sign-off missed three items in this run (section 1), and the
slice's port budgets, checked by scripts/port_budgets.py, are short in nine
groups. The slice's scan shift budgets are not rebalanced against flat timing
(Heimaey-CRE Integration Notes, section 13). The credit loop of the result
link is derived from the pipeline and was not measured.
