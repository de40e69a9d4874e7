Slice first detailed routes
===========================

The first two detailed routes of cre_slice each found a fault of the
floorplan. Both were fixed in the floorplan scripts and the flow was run
again from the floorplan.

1. Pin shapes across the track
------------------------------

The first route stalled at 637 violations from its fourth iteration to its
thirteenth and was stopped. All but one were on the slice's own pins::

    violation type: Rect Only
        srcs: net:contrib_data[62]
        bbox = (0.0240, 42.4680) - (0.0480, 42.5040) on Layer M4

The pins had been drawn 0.048 um along the edge and 0.144 um deep, that is
across the M4 track, so that each wire joining a pin made a shape that was
not a rectangle. place_pins_along now draws a pin 0.144 um along its layer
at the layer's minimum width. The second route then converged.

2. Rows without supply
----------------------

The second route was clean, but the final report stopped at its grid check::

    [WARNING PSM-0038] Unconnected shape on net VDD at (93.420um, 1.341um) - (97.416um, 1.359um), layer: M1.
    [ERROR PSM-0069] Check connectivity failed on VDD.

The 112 rows in the 4 um strip east of the two result macros had rails but no
M5 strap, because the strap that would have fallen there lay inside the
macros' 2 um halo and was left out. The result macros are now placed from the
strap grid, so that the last M5 strap stays in the strip. The CI gate reads
check_power_grid's error file as well, and was seen to fail on this database.

3. Figures
----------

The table compares the three routes. The third has both fixes. Its timing is
read from 6_final.odb with the flow's extraction (OpenRCX) loaded at each
corner, setup at SS and hold at FF.

=============================  =============  =============  =============
Item                           First          Second         Third
=============================  =============  =============  =============
Router violations              637 (stopped)  0              0
Wire length                    not finished   94,582 um      not recorded
Final report                   not reached    PSM-0069       clean grid
Setup WNS at SS                not reached    not reached    +5.0 ps
Setup TNS at SS                not reached    not reached    0 ps
Hold WNS at FF                 not reached    not reached    -0.6 ps
Hold buffers                   2,196          903 at CTS     2,040
Utilization                    56.6%          56.2%          56.4%
=============================  =============  =============  =============

The hold miss of the third route is at a result buffer write data pin
(g_result[1] wdata_in[56]), against the macro's 50 ps hold time. The flow's
hold margin of 5 ps held at global route and was lost in detailed routing.
The sign-off timing checks (signoff run --only timing) agree with the flow::

    FAIL  slack        34 of 36 items passed, 63 s
            fail hold/func/FF: -0.000605 ns (at least 0), g_lane[7].u_lane.total[24]$_DFFE_PP_/QN to g_result[1].u_result_ram.u_macro/wdata_in[56]; 2 of 4096 endpoints miss, by 0.000925 ns in all
    figures: period_ns=1 setup_slack_ns=0.004957 hold_slack_ns=-0.000605

Clocks, electrical, port budgets and constraints passed in both modes.

4. Hold margin of 10 ps
-----------------------

A fourth run took the hold margin from 5 ps to 10 ps from the tree onwards.
It did not close the miss, and cost 572 more hold buffers::

    fail hold/func/FF: -0.001379 ns (at least 0), g_lane[4].u_lane.total[26]$_DFFE_PP_/QN to g_result[1].u_result_ram.u_macro/wdata_in[10]; 1 of 4096 endpoints miss
    figures: period_ns=1 setup_slack_ns=0.000194 hold_slack_ns=-0.001379

The table compares the third and fourth runs, both read by the sign-off
timing checks.

=============================  =============  =============
Item                           Margin 5 ps    Margin 10 ps
=============================  =============  =============
Setup WNS at SS                +5.0 ps        +0.2 ps
Hold WNS at FF                 -0.6 ps        -1.4 ps
Hold endpoints missed          2              1
Hold buffers                   2,040          2,612
Hold buffer share of cells     6.2%           7.8%
Utilization                    56.4%          57.0%
=============================  =============  =============

Both misses are at the write data of the south result buffer, which the
macro tree clocks last (352 ps at SS, against 266 ps for the earliest
register). Routing adds to that clock after the last hold repair at global
route, so a margin does not reach it. The fix to try next is a hold repair on
the routed database (an ECO round) or a shorter macro clock branch, not a
larger margin. The other sign-off checks were not run. The picture of the
routed slice (third run) is cre_slice_route.png.
