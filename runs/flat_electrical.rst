Flat slew at the slice inputs
=============================

Flat timing (scripts/flat_timing.tcl) reads both levels' netlists and
parasitics in one session, the top and its four slice copies, in each mode
and corner. In clean-signoff-4 its electrical report listed slews of up to
542.5 ps at hold cells inside the slices (u_slice3/hold5068/A), where the
kit's limit is 320 ps, and the session still passed, because it wrote the
report without judging it. The slice's own sign-off passed its electrical
check on the same slice. This record gives the check that now judges the
flat slews, the cause of the slews and the fix at the top.

1. The check
------------

scripts/flat_electrical.tcl holds every leaf pin of both levels to its
maximum slew, capacitance and fanout, at each corner and mode that flat
timing runs. The limits are those of Liberty and the SDC, as the sign-off's
electrical check takes them. The limits files set no electrical bar of
their own, and neither Liberty nor the SDC limits fanout, so fanout is noted
and not judged. The session fails with the ten worst pins of each check and
writes every violator to electrical.rpt. The report's count must equal the
timer's own count, and a line that the parser does not know stops the
session. FLAT_MAX_SLEW_PS, FLAT_MAX_CAP_FF and FLAT_MAX_FANOUT can tighten a
limit.

tests/flat_electrical/run.sh runs the check on a two-level netlist in
three cases, in under a second, and is part of `make ci`. The following
table gives its results.

==========================  ==============================  ===========
Case                        Worst pin                       Result
==========================  ==============================  ===========
Short wires                 u_part1/hold/A, 114.2 ps        pass
Part input 1 kOhm, 40 fF    u_part1/hold/A, 712.7 ps        fail, 3 pins
Limits 20 ps, 5 fF, 1       slew, capacitance and fanout    fail, 3 checks
==========================  ==============================  ===========

The long case fails only through the part's own SPEF, so it also shows
that a slice's wires are counted behind a boundary pin.

2. Parasitics across the boundary
---------------------------------

A boundary net has two SPEF parts, the top's from the driver to the slice
pin and the slice's from its port to its cells. OpenSTA joins them on the
hierarchical pin when the top's SPEF is read first. Read the other way, the
top's SPEF replaces the slice's part of the net, and the driver is reported
as partially annotated (the test netlist, with the parts read first).
flat_timing.tcl reads the top first and fails on any partially annotated
driver.

In the routed flat session of section 3 (run flat-electrical-1), each of
the 572 top nets that drive slice inputs (the clock aside) carries both
parts. The total capacitance of each driver's reduced load is the top's
SPEF total of the net plus the slice's total of each port net on it, plus
0.51 to 38.3 fF of load pins, the largest being the 36 loads of one scan_en
net. No loaded driver was unannotated or partially annotated. This was
counted by a one-off script, which was not kept.

3. Cause
--------

Every data input of the slice drives one hold cell (HB4xp67) placed 1 to
12 um from its pin. The slice is signed off with a BUFx2 driving each input
(constraints/cre_slice_func.sdc), which gives those cells 12 to 18 ps of
input slew at SS. The slice's timing view, written by write_timing_model,
gives each input a capacitance (0.80 fF at contrib_slot[0]) and scalar
setup and hold checks, but no max_transition, and the top's SDC set no
slew limit either. The top's repair and the top's sign-off therefore judged
only the driver's own output pin, never the far end of its wire at a slice
pin.

The worst nets are those that fan out to all four slices (update_*,
result_index*, result_read), each driven by one cell over the whole column,
and the top's scan inputs of u_slice3, driven from the north end of the
die. On the placed top of a clean build of commit f6cd0a6 (3_place.odb,
placement estimates, top alone with the slice's slow view, run
top-slew-trial-1 before its repair), 36 data pins of the slices were over
320 ps::

    slice pin                   driver               driver slew   pin slew   driver to pin
    u_slice0/update_result[2]   place7312/Y BUFx3    204.4 ps      472.7 ps   237.1 um
    u_slice3/scan_in[1]         wire3359/Y BUFx6f     78.9 ps      432.2 ps   246.6 um
    u_slice0/result_index[4]    _31926_/Y INVx3      269.9 ps      361.8 ps   171.0 um

The routed top of the same build (base/6_final, before its repair rounds,
with the flow's own extraction) was then read flat with the slice's final
layout (eco_1, with the parasitics of the slice's sign-off), with the SDC
before the fix (run flat-electrical-1). At SS in func it failed on 92 pins,
31 of them slice hold cells behind update_*, contrib_slot*, result_index*,
result_read and scan_in* pins, and 61 top pins that the top's repair rounds
take up::

    max slew pin                                   limit       slew      slack
    u_slice0/hold2967/A                            320.0      554.1     -234.1
    u_slice0/hold2962/A                            320.0      506.9     -186.9
    u_slice0/hold2960/A                            320.0      479.7     -159.7
    FAIL  max slew over the limit at 92 pins, worst u_slice0/hold2967/A at 554.1 ps against 320.0

The worst net is update_result[2]. Its driver, place7312 (BUFx3), sits at
the south end of the column beside u_slice3, and drives 264 um of routed
wire (47.5 fF in the top's SPEF) to the pins of all four slices. Its own
output slew passes, and the slew grows along the wire. The following table
gives the slew at each copy's hold cell.

=============  ==========================  ==========
Slice          Pin                         Slew (SS)
=============  ==========================  ==========
(driver)       place7312/Y                 218.0 ps
u_slice3       u_slice3/hold2967/A         218.5 ps
u_slice2       u_slice2/hold2967/A         340.6 ps
u_slice1       u_slice1/hold2967/A         456.5 ps
u_slice0       u_slice0/hold2967/A         554.1 ps
=============  ==========================  ==========

The first repair round of that build reads the same view and SDC, and its
log gives::

    [INFO FLW-0950] ECO before: setup -11.8 ps (4 endpoints under 0), hold 15.1 ps (0)
    [INFO RSZ-0034] Found 12 slew violations.

Its routing had not finished when this record was written, so whether the
round changed the drivers of the slice pins was not read.

Read with the new SDC of section 4, scan_shift at SS gave the same slice
pins, and FF in both modes gave 10 slice pins over, worst 496.5 ps at the
same pin. Slack failed as well, as it must before the repair rounds (setup
-11.8 ps at SS in func).

4. Fix
------

The top's SDC in both modes now sets the kit's 320 ps on the whole design
(set_max_transition 320 [current_design]). The timer takes the lowest limit
that applies to a pin, so the slice pins get 320 ps, and kit pins keep the
limit that Liberty already gives nearly all of them. The top's repair at
each stage and its sign-off's electrical check then judge the far end of
every net into a slice, and flat timing reads the same SDC.

A scratch repair_design on the same placed database, with the flow's 20%
margins, gave the following result (run top-slew-trial-1). A run on a small two-cell netlist had
shown the same before the trial: without a limit at a block's input pin,
repair_design only resized the driver, and the far end stayed at 811.7 ps.

======================================  ===========  ===========
Placed top of f6cd0a6, SS               Before       With limit
======================================  ===========  ===========
slice data pins over 320 ps             36           0
worst slice data pin                    472.7 ps     238.0 ps
buffers added by repair_design          0            67
nets repaired                           0            64
======================================  ===========  ===========

The top's early check (`signoff run signoff/cre_top.toml --early` on the
same 3_place.odb) passed sdc, constrained and exceptions with the new SDC.

The slice's side of the budget is still optimistic. It assumes a BUFx2 at
its pins, while the top may now deliver up to 320 ps less its repair
margin. A limit in the slice's own SDC does not reach its timing view, so
the budget would be stated in the view itself, by a max_transition on
every input that views.tcl writes, with the slice signed off at the same
input transition. That changes the slice's views and both levels' builds,
and is not done here.

With the new SDC, the same flat reading fails on 101 pins, the 92 above
and 9 scan_out ports of the top (up to 467.3 ps), which the SDC now limits
as well and the top's repair will then buffer.

5. Not run
----------

No top has been built with the new SDC, so the routed figures after the
fix are not known, and the trial above rests on placement estimates. That
build's repair rounds and its top's sign-off had not finished
when the flat readings were taken, so they judge the top before its repair
rounds. The flat readings used the flow's extraction for the top, where the
sign-off extracts its own. The slice's budget change of section 4 is not
made, and the scan shift budgets were not looked at.
