Slice port budgets rebalanced against flat timing
=================================================

The slice was built and first signed off against port budgets of 350 ps a
side for setup and 0 ps for hold (constraints/cre_slice_func.sdc). This
record gives the rebalance of its functional budgets against flat timing of
the final layout of both levels (top-eco-2 with the slice of slice-route-5).

1. Reading the flat figures
---------------------------

Flat timing (scripts/flat_timing.tcl, run top-eco-2-checks) writes, for each
slice copy and port group, the top side's figure against the mean register
arrival of that slice, and the flat worst slack of the group. Its first hold
figures counted from the mean late arrival. Against the slice's own sign-off
they were about 40 to 56 ps too early at FF: the slice counts a -min delay
from its reference register's early arrival, and the derates' spread over
the whole tree lies between the two. A trial budget built on them (contrib_*
at -60 ps) made the slice's own hold fail by 38.9 ps at FF on 136 endpoints
(`signoff run signoff/cre_slice.toml --only slack,...`, output
build/so_slice_budgets)::

    fail hold/func/FF: -0.038865 ns (at least 0), contrib_data[7] to contrib_data_q[7]$_DFFE_PP_/D; 136 of 4096 endpoints miss

flat_timing.tcl now counts the hold figures from the mean early arrival (run
again at FF in func: FLAT PASS, output build/checks_budget). Even so, the
flat session has no exact counterpart of the slice's reference register, and
the tree's common path earns flat timing a reconvergence credit that the
slice alone does not get. The budgets therefore come from the slacks, which
need no reference.

2. Method
---------

scripts/port_budgets.py takes, for each group, the flat worst slack over the
four copies (port_budget.rpt at SS and FF) and the slice's own worst slack on
paths from or to that group (the sign-off's timing/func/{SS,FF}/sta.tsv), and
gives the delay at which the two would be equal::

    setup:  equal = now + slack_alone - slack_flat
    hold:   equal = now + slack_flat - slack_alone

It adds 20 ps for setup and 5 ps for hold and keeps the first budget where
that covers the figure. The sign-off's table holds only each endpoint's worst
path, so a port path hidden behind a worse one is not seen, and the budget
then errs on the pessimistic side. The script fails on a missing file, an
unparsed line or a group without a figure; it was run once on each of a
missing folder, a corrupted line and a report without result_read, and
failed each time. A first version took registers named after a port
(result_data[83]$_DFFE_PP_) for the port, and gave result_data* a hold
figure of -3.5 ps; the run with budgets applied showed that the figure did
not move with the budget, and the script now takes only port names.

3. Result
---------

From the sign-off runs at the first budgets (with the trial values) and at
the new ones, the script gives the same equal figures, in ps::

    group            side       now    alone     flat    equal   budget
    contrib_*        max      350.0    306.4    357.0    299.4    350.0
    update_*         max      410.0    291.6    316.4    385.2    410.0
    result_read      max      470.0    236.3    258.0    448.3    470.0
    result_index*    max      390.0    372.3    400.7    361.6    390.0
    result_data*     max      350.0    448.3    641.1    157.2    350.0
    contrib_*        min        0.0     21.1     26.3      5.2      0.0
    update_*         min        0.0     24.2     89.4     65.2      0.0
    result_read      min        0.0     23.5    173.6    150.1      0.0
    result_index*    min        0.0     18.8     73.3     54.5      0.0
    result_data*     min      -37.0      4.4     10.4    -31.0    -37.0

The first budgets were short on three inputs for setup (update_*,
result_read, result_index*), and on result_data* for hold: the top's
registers need the slice's result_data held 31 ps longer than a 0 ps budget
asks. signoff/cre_slice_budgets.sdc sets the four new budgets after the
first SDC in the sign-off's func mode, and signoff/cre_slice.toml holds the
SDC to them. The slice's sign-off slack check passes with them on the slice
of slice-route-5 (run slice-budgets-1, output build/so_slice_budgets3)::

    PASS  slack        36 of 36 items passed, 76 s
    output_hold/func/FF 0.004443 ns (at least 0), result_data[83]$_DFFE_PP_/QN to result_data[83]
    hold/func/FF 0.007873 ns (at least 0), g_lane[7].u_lane.total[24]$_DFFE_PP_/QN to g_result[1].u_result_ram.u_macro/wdata_in[56]

Not done: the flow still builds the slice against the first budgets, since
changing the slice's SDC rebuilds both levels; the scan shift mode's budgets
are not rebalanced.

The whole sign-off run of the slice with these budgets (run
slice-signoff-7, output build/so_slice_whole7, without --record) ended::

    PASS  slack        36 of 36 items passed, 104 s
    PASS  drc          3 of 3 items passed, 444 s
    SIGNOFF PASS cre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

4. As a check
-------------

`make own-checks` runs scripts/port_budgets.py --check on the flat timing
and the slice's sign-off output, and fails where a delay in force does not
cover the budget. Run on the trial sign-off output (build/so_slice_budgets)
it failed on four groups::

    FAIL  slice port budget update_* -max 390.0 ps in force, 410.0 ps needed
    FAIL  slice port budget result_read -max 430.0 ps in force, 470.0 ps needed
    FAIL  slice port budget result_index* -max 350.0 ps in force, 390.0 ps needed
    FAIL  slice port budget result_data* -min 0.0 ps in force, -37.0 ps needed
    PORT BUDGETS FAIL

and on the output of run slice-budgets-1 it passed (PORT BUDGETS PASS).

5. Scan shift and the remaining ports
-------------------------------------

scripts/port_budgets.py now takes both of the slice's modes, func and
scan_shift, and three more groups: rst_n, scan_in* and scan_out*.
flat_timing.tcl writes their rows into port_budget.rpt in every session. The
table gives, per mode, group and side, the delay in force, the slack alone,
the flat slack, the equal figure, the budget and the margin, which is what
the delay in force leaves over the budget. --check fails on a negative
margin in either mode. clk has no I/O delay and is covered by the clock
budget, and scan_en is held by case analysis in both modes, so each gets a
note in place of a row. Any other port with a delay in the slice's SDC must
belong to a group.

The four flat sessions were run on the routed top of clean-signoff-6 before
its repair rounds, with that run's slice sign-off (run port-budgets-dry-1,
output build/dry). That top fails flat timing on setup, hold and slew, so its
figures set no budget. The func rows are the same figures that the script
gave before the change. On these inputs 11 groups are short in func, and in
scan_shift the hold of contrib_*, result_data*, rst_n and scan_out* is
short. Two of the scan_shift lines::

    FAIL  slice port budget result_data* -min (scan_shift) 0.0 ps in force, -51.0 ps needed
    FAIL  slice port budget scan_out* -min (scan_shift) 0.0 ps in force, -5.0 ps needed

The scan_shift SDC still gives every hold budget as 0 ps, because its
budgets have not been rebalanced.

Made-up flat reports with every flat slack 30 ps above the slice's own for
setup and 10 ps for hold give PORT BUDGETS PASS. Each of the following
changes to them, or to a copy of the slice's timing tables, made the script
exit 1: a row or a whole group removed, a line cut short, an unconstrained
row, the func report in place of the scan_shift one, a missing report or
sta.tsv, a delay on a port of no group, scan_en without its case analysis,
a flat setup slack of scan_in* 2500 ps lower in scan_shift, scan_in* -max at
1.5 ns and scan_out* -min at 10 ps in scan_shift.
