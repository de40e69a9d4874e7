=====================================
Heimaey-CRE Flat Results
=====================================

1. Build
========

The figures below are to be read from the build of record. The latest clean
build, run clean-signoff-8 (commit b37ddfd), was stopped in its top's first
repair round, since its routed top missed the clock targets that the rounds
cannot change (runs/clean_signoff.rst, section 11), so the cells of its top
stay "not yet measured" and its readings before the rounds are given
beside them where they exist. It builds
both levels with main's flow (SLVT clock trees, the slice's scan order by
leaf, the rebalanced slice port budgets in the flow, the split clock gates,
early taps with repeated tap wires, the repeated wire from the clock port to
the tree's root, the 320 ps slew limit at the top and the channels between
slices kept free of logic in global placement).
The slice's final database is that of its one repair round
(results/asap7/cre_slice/eco_1/6_final.odb) and the top's that of its second
(results/asap7/cre_top/eco_2/6_final.odb).

Flat timing reads the final netlists of both levels from the sign-off's
output (build/signoff/LEVEL/layout/final.v), links cre_top with its four
slices, and reads each level's sign-off parasitics (parasitics/CORNER.spef),
the slice's once for each copy. Each mode and corner is a session of its
own (scripts/flat_timing.tcl, `make own-checks`), with clocks propagated,
5% OCV and the memories derated by 10%. The targets that the sign-off does
not measure are judged by scripts/check_targets.py on the final databases
and the flat reports, and the clock budget is read by
scripts/clock_budget.tcl (`make clock-budget`).

A cell marked "not yet measured" is one that the run had not written when
this report was last filled. The slice's figures come from its sign-off in
that run, which passed every check (runs/clean_signoff.rst, section 11).
Its setup slack is +17.4 ps at SS and its hold slack +3.5 ps at FF, timed
alone.

2. Setup and Hold
=================

The worst slack of each mode and corner is given below, across both levels.

==========  ======  ==================  ==================  ==================  ==================
Mode        Corner  Setup WNS           Setup endpoints     Hold WNS            Hold endpoints
                                        under 0                                 under 0
==========  ======  ==================  ==================  ==================  ==================
func        SS      not yet measured    not yet measured    not yet measured    not yet measured
func        FF      not yet measured    not yet measured    not yet measured    not yet measured
scan_shift  SS      not yet measured    not yet measured    not yet measured    not yet measured
scan_shift  FF      not yet measured    not yet measured    not yet measured    not yet measured
==========  ======  ==================  ==================  ==================  ==================

The worst paths through a slice pin are listed below, setup at SS and hold
at FF in func.

=========  ==================  ===============================================  ==================
Check      Slack               Path                                             Slice pin
=========  ==================  ===============================================  ==================
setup, SS  not yet measured    not yet measured                                 not yet measured
hold, FF   not yet measured    not yet measured                                 not yet measured
=========  ==================  ===============================================  ==================

The flat electrical check (scripts/flat_electrical.tcl, for slew,
capacitance and fanout across both levels) is written to electrical.rpt of
each session and fails the session on any violator. Its count of violators
is listed below.

==========  ======  ==================
Mode        Corner  Pins over a limit
==========  ======  ==================
func        SS      not yet measured
func        FF      not yet measured
==========  ======  ==================

3. Clocks
=========

Insertion is the latest arrival from the clk pin, and spread the latest
less the earliest, over every register and memory clock pin of one clock.
The figures are listed below in ps.

==================  ======  =========  ==================  ==================
Clock               Corner  Limit      Insertion           Spread
==================  ======  =========  ==================  ==================
clk                 SS      595, 100   not yet measured    not yet measured
clk                 FF      595, 100   not yet measured    not yet measured
axi_clk             SS      714, 100   not yet measured    not yet measured
axi_clk             FF      714, 100   not yet measured    not yet measured
scan_clk            SS      100        not yet measured    not yet measured
scan_clk            FF      100        not yet measured    not yet measured
==================  ======  =========  ==================  ==================

The routed top of clean-signoff-8 (commit b37ddfd) was read before its
repair rounds, with the flow's own extraction of the top and the slice's
sign-off parasitics of the same run (run clean8-dry-1,
runs/clean_signoff.rst, section 11). That reading is listed below in ps.
The rounds move no clock tap, so it stands for the clocks of that build.

==================  ======  ===========  ===========
Clock               Corner  Insertion    Spread
==================  ======  ===========  ===========
clk                 SS      609.9        121.3
clk                 FF      444.1        124.3
axi_clk             SS      469.5        19.3
axi_clk             FF      293.0        17.8
scan_clk            SS      609.9        159.6
scan_clk            FF      444.1        168.9
==================  ======  ===========  ===========

The clk figures miss because u_slice3's clk pin arrives 65 ps after
u_slice0's at SS, its tap hanging on the tree root's own net. scan_clk
spreads wider in scan shift because the axi_clk registers (450.2 to
469.5 ps) land before the core registers (from 488.6 ps).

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
VDD         1.91%               not yet measured    not yet measured
VSS         1.78%               not yet measured    not yet measured
==========  ==================  ==================  ==================

Power at TT is that of the testbench's workload run, read by each level's
sign-off on its final netlist and parasitics, as listed below.

==========================================  ==================
Power at TT, workload                       clean-signoff-8
==========================================  ==================
each slice                                  60.5 mW
top with four slices and memories           not yet measured
==========================================  ==================

5. Cells and Floorplan
======================

The shares and the slice's utilization are defined in the Heimaey-CRE
Implementation Specification (sections 6.1 and 10). The figures are listed
below.

==========================================  ===============  ==================  ==================
Figure                                      Limit            clean-signoff-8     clean-signoff-8,
                                                                                 top before its
                                                                                 repair rounds
==========================================  ===============  ==================  ==================
SLVT share of cells, top and four slices    28% or less      not yet measured    12.8%
hold buffer share of cell area              under 10%        not yet measured    5.80%
slice utilization, routed                   48% to 56%       55.82%              55.8%
channels between slices                     12 um or less    not yet measured    9.98 to 10.03 um
==========================================  ===============  ==================  ==================

The last column was read by scripts/check_targets.py on the top's routed
database before its repair rounds and the slice's final database (run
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
cre_top     not yet measured    not yet measured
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

The slice's scan shift budgets are not rebalanced against flat timing
(Heimaey-CRE Integration Notes, section 13). The credit loop of the result
link is derived from the pipeline and was not measured.
