Slice hold room beside the macros
=================================

The first placement of cre_slice stopped in detailed placement. The
floorplan held global placement to half density in a 6 um strip beside the
pin edge of each register file, to keep room for the hold buffers that the
macro inputs will need. The detailed placer treats such a blockage as
blocked, so it found the row-end cells that the tap step had put inside the
strips, and four taps inside the blocked channel between facing macros.

The tool's own lines (build/flow/try1, 3_5_place_dp.log)::

    [WARNING DPL-0004] Placed in rows check failed (713).
    [ERROR DPL-0033] detailed placement checks failed.

Of the 713 cells, 709 were right row-end caps (PHY_EDGE_ROW_*_Right) and 4
were taps (TAP_TAPCELL_ROW_133 to 138).

1. Fix
------

The channel between two facing partial sum macros now has its rows cut as
well as a hard blockage, so the tap step leaves it empty. The strips are
4 um wide and are released after global placement (flow/cre_slice/place.tcl),
so that the detailed placer sees no partial blockage and the room that global
placement left stays free for hold repair after the clock tree.

2. Result
---------

The table compares the two placements of the same floorplan. The second run
used the RTL with the lane split into align, add and normalise stages.

=========================  ===============  ===============
Item                       Before           After
=========================  ===============  ===============
Stage reached              3_4 resized      3_5 detailed
Detailed placement         DPL-0033         clean
Setup WNS at SS (ideal)    not reported     -1.5 ps
Setup TNS at SS (ideal)    not reported     -1.5 ps
Utilization                52.8%            52.7%
=========================  ===============  ===============

Hold repair into the released strips is not judged yet. It is seen only
after the clock tree.
