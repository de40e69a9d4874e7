Top repair on the routed database
=================================

Run top-signoff-5 left the routed top of run top-final-5 open on small
margins: setup -28.7 ps at SS on 11 endpoints, hold -1.6 ps at FF in func
and -4.4 ps in scan shift on 7 endpoints, 43 pins over the slew limit, one
clock leaf over the clock slew limit (67.9 ps at TT against 60) and a drop
of 1.027% on VDD at the slices against 1.0%. A rebuild takes about four
hours, and each rebuild so far has moved the small misses rather than
removed them, so the top now ends with repair rounds on its routed
database (variants eco_1 and eco_2, flow/cre_top/eco.tcl and eco_grid.tcl,
run by `make cre_top-eco`).

1. The repair stage (run top-eco-1)
-----------------------------------

The first round reads the top's 6_final.odb and the final report's extraction of
it (6_final.spef) for each corner. Setup then read -28.7 ps on the path of
the sign-off, so the flow's extraction matches the sign-off's at SS. Earlier
trials on the slice (runs slice-eco-1 and slice-eco-3, runs/slice_hold_eco.rst)
had extracted with OpenRCX in the repair session itself, and the router then
laid every net again over the old wires. Without that extraction the router
kept the wires of the nets that the repair left alone, as in run slice-eco-2.

The stage upsizes the driver of each clock leaf whose slew exceeds 85 ps at
SS, repairs slew with a 10% margin, setup with a 15 ps margin and hold with
a 6 ps margin, and holds every unchanged cell in place while the new and
resized cells are legalised. The wires of every net whose pins or cells
changed are removed, and global and detailed routing then run
incrementally. Its own lines::

    [INFO FLW-0950] ECO before: setup -55.2 ps (17 endpoints under 0), hold -1.6 ps (2)
    [INFO FLW-0953] ECO: clkleaf_266 from BUFx8_ASAP7_75t_L to BUFx12f_ASAP7_75t_L, leaf slew 99.3 ps
    [INFO RSZ-0034] Found 17 slew violations.
    [INFO RSZ-0038] Inserted 9 buffers in 17 nets.
    [INFO RSZ-0094] Found 111 endpoints with setup violations.
    [INFO RSZ-0051] Resized 79 instances: 21 up, 0 up match, 0 down, 58 VT
    [INFO RSZ-0032] Inserted 27 hold buffers.
    [INFO FLW-0950] ECO repaired: setup 15.1 ps (0 endpoints under 0), hold 6.2 ps (0)
    [INFO FLW-0951] ECO: 110 cells new, moved or resized; 333 nets to route again.
    [INFO DRT-0199]   Number of violations = 2611.     (iteration 0)

The worst setup path in the session (-55.2 ps, from an axi_clk register to
a clk register) is not one that the sign-off reports. With both corners
loaded, the divided clock axi_clk takes a latency that mixes them, as the
flow's own reports have shown before, and the repair simply made that path
faster too.

2. The supply grid (run top-eco-1)
----------------------------------

A drop analysis of the routed grid, with the sign-off's resistances and
powers and each layer's resistance raised by 10% in turn, split the 7.19 mV
at u_slice2 as below. Half of it lies in the slice's own M6, between the
middle of each strap, where the analysis draws the current, and the M7 VDD
strap's vias 0.39 um away.

========  ===================  ====================
Layer     top-final-5 (mV)     M9 centred (mV)
========  ===================  ====================
M6        3.60                 3.45
V6        0.94                 1.00
M7        1.11                 1.13
V7        0.52                 0.58
M8        0.83                 0.26
V8        0.13                 0.15
other     0.06                 0.06
========  ===================  ====================

The VDD M9 straps stood 2.2 um either side of the M7 VDD strap at the
slices' middle, so the current crossed M8 sideways. With the M9 offset at
2.448 um in place of 4.0 um, the M9 VSS and VDD pair is centred over the M7
pair, and the worst VDD node fell to 6.63 mV (0.947%) and VSS to 6.30 mV
(0.900%) in that analysis. Denser V7 or V8 cuts made the figure worse
(7.58 mV), so they were not taken. The deck's rules M8.W.5, M9.W.5, M8.S.8,
M9.S.8, V8.S.1-2 and the V8 enclosures hold for the new straps, and a clip of
the deck around the slice's middle gave the same two classes and counts as
the unchanged grid.

Only M8, V8 and M9 move, and no signal uses them, so eco_grid.tcl removes
the supply wires of the routed database and runs the grid generator again
with the committed pdn.tcl. It fails if any supply shape below M8 differs
from the routed one. On the database of run top-final-5 it kept all 126,813
of them. Since pdn.tcl is also the floorplan's grid, a top built afresh has
the new grid from the start, and the stage then draws it again unchanged.
The M9 straps are the top's supply pins, so they move for chip integration
too (doc/integration.rst).

3. Sign-off of the first round (run top-signoff-6)
--------------------------------------------------

The whole sign-off run of the first round's database closed the drop, the
clock slew and most of the timing, and left three items about 1 ps short::

    OPEN  electrical   fail slew/func/SS: 1 pins over; worst _38366_/B 0.3259 ns (at most 0.32)
    OPEN  slack        fail setup/func/SS: -0.000986 ns, _53159_/QN to
                         u_completion_queue.completion_result[5]$_DFFE_PP_/D; 1 of 24873 endpoints miss
                       fail hold/func/FF: -0.000972 ns, scan_in[33] to
                         u_ingress_queue.entry_data[0][277]$_DFFE_PP_/SI; 1 of 24873 endpoints miss
                       fail hold/scan_shift/FF: -0.001812 ns, the same path
    FAIL  ir           fail pending/*: nothing fails under the pending row cre_top:ir: remove the row
    FAIL  clocks       fail pending/*: nothing fails under the pending row cre_top:clocks: remove the row

The verdict was SIGNOFF FAIL only because the pending rows of ir and clocks
no longer had a miss to cover. The table below compares the two runs.

==========================  ======================  ======================
Figure                      top-signoff-5           top-signoff-6
==========================  ======================  ======================
setup, SS                   -28.7 ps, 11 endpoints  -1.0 ps, 1 endpoint
hold, FF, func              -1.6 ps, 3 endpoints    -1.0 ps, 1 endpoint
hold, FF, scan_shift        -4.4 ps, 4 endpoints    -1.8 ps, 1 endpoint
slew over 320 ps, SS        43 pins                 1 pin (325.9 ps)
clock slew, TT              67.9 ps                 48.7 ps
IR drop, VDD                1.027% (7.19 mV)        0.947% (6.63 mV)
cell area                   7,330.1 um2             7,334.5 um2
power, TT                   291.5 mW                291.5 mW
DRC, LVS, routing           pass                    pass
==========================  ======================  ======================

The setup path and the slew pin are on nets that the round rerouted, whose
routed wires came out slightly longer than the repair's estimate. The
scan_in path was the one the round had been meant to cover. Sign-off times
scan_in from the clock arrival of the register at the mean arrival of its one
corner (u_completion_queue.entry_job[5][1] at 333.3 ps at FF), while the
repair session, with both corners loaded, picked a reference that read the
path about 22 ps more favourably. The 10 ps advance of the first round was
therefore too small.

The project's own checks on the first round's database, with the parasitics
of run top-signoff-6 (run top-eco-1-checks), gave flat timing setup -1.0 ps
at SS in func on the same endpoint, with hold passing at FF in both modes.
The scan shift through all 40 chains passed. The drop is 0.95% at the top
and 2.86% over both levels, within 1.0% and 3%. The clock insertion of clk
(656.5 ps at SS), the spread of scan_clk in shift mode (146.9 ps) and the
hold buffers' share of cell area (13.29%) still miss, as before the repair,
since a round changes too few cells to move them.

4. The second round (run top-eco-2)
-----------------------------------

The second round read the first round's database and extraction. Its
session found the setup path at -1.0 ps, as sign-off had, and, with scan_in
moved 25 ps earlier, the scan_in path at -3.9 ps::

    [INFO FLW-0950] ECO before: setup -1.0 ps (1 endpoints under 0), hold -3.9 ps (1)
    [INFO RSZ-0038] Inserted 1 buffers in 10 nets.
    [INFO RSZ-0051] Resized 5 instances: 2 up, 0 up match, 0 down, 3 VT
    [INFO RSZ-0032] Inserted 7 hold buffers.
    [INFO FLW-0950] ECO repaired: setup 15.0 ps (0 endpoints under 0), hold 6.2 ps (0)
    [INFO FLW-0951] ECO: 14 cells new, moved or resized; 32 nets to route again.
    [INFO DRT-0199]   Number of violations = 823.      (iteration 0)
    [INFO DRT-0199]   Number of violations = 0.        (iteration 6)

The detailed route took 1 h 58 min for 32 nets, as long as the first
round's for 333, because the router works over every tile of the die in
each of its iterations. A round therefore costs about two hours on 12
threads, against about four for a rebuild from synthesis.

5. Sign-off of the second round (run top-signoff-7)
---------------------------------------------------

A run of the sign-off's slack, electrical and clocks checks on the second
round's database (`signoff run signoff/cre_top.toml --only
slack,electrical,clocks`, run top-quick-7) passed all three::

    PASS  electrical   13 of 13 items passed, 237 s
    PASS  slack        36 of 36 items passed, 238 s
    PASS  clocks       13 of 13 items passed, 1159 s

Clock slew is 48.7 ps at TT against 60 ps.

The worst slacks, from the timer's tables of that run, are below.

==========  ==========  ==========  ==========  ==========
Mode        Setup SS    Hold SS     Setup FF    Hold FF
==========  ==========  ==========  ==========  ==========
func        +14.6 ps    +18.5 ps    +254.7 ps   +6.2 ps
scan_shift  +3,222 ps   +18.5 ps    +3,495 ps   +6.2 ps
==========  ==========  ==========  ==========  ==========

The whole sign-off run of the same database (run top-signoff-7, made
without --record, so its figures are not in runs/signoff.csv) ended::

    PASS  drc          3 of 3 items passed, 2143 s
    SIGNOFF PASS cre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks were not run on this database.

6. Own checks and recorded sign-off of the second round
-------------------------------------------------------

`make own-checks` on the second round's database, with the parasitics of
run top-signoff-7 (run top-eco-2-checks), gave::

    FLAT PASS func SS            setup +11.9 ps, hold +18.5 ps
    FLAT PASS func FF            hold +6.2 ps
    FLAT PASS scan_shift SS
    FLAT PASS scan_shift FF      hold +1.1 ps (s_axi_bresp[1], an output port)
    PASS  scan shift of cre_top: 40 chains, 14994 flops
    check_floorplan: PASS
    FAIL  hold buffer share of cell area, assembled      13.30   < 10.0 %
    FAIL  cre_slice utilization                          57.6    48 to 56 %
    FAIL  insertion clk func SS                          656.4   <= 595 ps
    FAIL  arrival spread scan_clk scan_shift SS          146.9   <= 100 ps
    FAIL  arrival spread scan_clk scan_shift FF          107.8   <= 100 ps
    FAIL  19 targets, 5 missed
    FOUR-STATE PASS

Flat timing now passes, and its row left signoff/pending. The four other
misses are those of the first round, and stay listed there.

The flat session's port figures led to the slice's port budgets being
rebalanced (runs/slice_port_budgets.rst).

The whole sign-off run of the same database with --record (run
top-signoff-8, output in build/signoff_rec8) ended::

    PASS  slack        36 of 36 items passed, 235 s
    PASS  ir           2 of 2 items passed, 962 s
    PASS  lvs          7 of 7 items passed, 1116 s
    PASS  drc          3 of 3 items passed, 2718 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and wrote the round's figures to runs/signoff.csv: setup +14.6 ps at SS,
hold +6.2 ps at FF, 7,335.3 um2 of cells and 291.5 mW at TT.
