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

The table compares the two routes.

=============================  ===============  ===============
Item                           First route      Second route
=============================  ===============  ===============
Router violations              637 (stopped)    0
Iterations                     13               14
Wire length                    not finished     94,582 um
Vias                           not finished     186,252
Hold buffers after the tree    2,196            903
Final report                   not reached      PSM-0069
=============================  ===============  ===============

Timing from extracted parasitics was not reached in either run.
