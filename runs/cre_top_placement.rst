First placement of cre_top
==========================

The top was synthesized from the trial RTL with 40 scan ports, stitched into
16 chains of its own and placed at 1.0 GHz on the designed floorplan, with
both corners loaded. The slice is read through a provisional abstract (its
outline of 98.496 um by 75.6 um, its pin plan on M4, M6 supply straps, and
350 ps on the slice side of every port at SS), because the hardened slice had
no views yet. Clocks are ideal. Every figure here rests on that abstract and
on the typical-only memory models, so it is an estimate.

1. Design
---------

Synthesis and placement gave the figures below.

=============================  ===========
Item                           Value
=============================  ===========
cells after synthesis          31,906
flops                          7,770
clock gates                    232
scan chains (top)              16, 485 or 486 flops each
cells after placement          33,549
standard cell area             5,482.5 um2
die                            213.5 um by 342.4 um
utilization (cells, macros     53.0%
and slices over the core)
Vt share L / R / SL            35.8 / 60.5 / 3.8%
=============================  ===========

2. Scan enable and scan ports
-----------------------------

The first timing of the placed design failed on 5,255 endpoints at clk and
223 at axi_clk, almost all of them the SE pins of the scan flops::

    setup_wns_slow               -266.3 ps
    setup_tns_slow            -568622.7 ps
    u_axi_slave.stage_descriptor[208]$_SDFFE_PN0P_/SE  1915.42 1985.47  -70.06 (VIOLATED)

The functional SDC had given scan_en, scan_in and scan_out the 450 ps and
500 ps budgets of the functional ports, which leaves the scan enable tree to
7,770 flops and 232 clock gates about 450 ps, and the slices' scan feeds from
the north edge to slice 3 about 200 ps. The scan ports carry no functional
traffic, and scan_en changes only while the clock is stopped between shift
and capture, so in functional mode they now have all but 50 ps of the
period. Their
shift timing is that of the scan_shift mode, at 1.0 ns of the 5 ns period.
scan_en stays free in functional mode, so the flow still repairs the shift
paths. The figures below are the same placed database timed with both
constraint sets.

=====================  ==============  ==============
Item at SS             Scan ports at   Scan ports at
                       450 / 500 ps    50 ps
=====================  ==============  ==============
setup WNS, clk         -266.3 ps       -196.5 ps
setup TNS, clk         -558,417 ps     -4,798 ps
failing endpoints, clk 5,255           36
setup WNS, axi_clk     -70.1 ps        +296.6 ps
setup TNS, axi_clk     -10,205 ps      0
hold WNS at FF         -11.9 ps        -11.9 ps
=====================  ==============  ==============

3. Remaining setup misses
-------------------------

Of the 36 failing endpoints, 29 are lookup registers of cre_job_table at E1
(lookup_tenant, lookup_peer_count, lookup_enable and the job end slot range).
The worst path starts at the AXI request flop and reaches the 64-way read of
the job table through the choice between a slot release and the queue head::

    u_axi_slave.access_request$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)     109.3
    ...                                                                   620.1  fan-out 10, 13, 18
    u_job_table.lookup_tenant[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)       1137.2
    data required time                                                    940.8
    slack (VIOLATED)                                                     -196.5

The other seven are within 27 ps: the credit counter of cre_egress (-15.9 ps),
one descriptor write data bit (-12.2 ps) and the completion queue's result
field (-26.7 ps). The job table lookup is an RTL stage to restructure; the
rest is left to repair after the clock tree.

4. Floorplan check
------------------

scripts/check_floorplan.py passed on this database and on the slice's
placement. Run on a copy with u_slice3 moved 4 um south, the descriptor
macro mirrored and a top routing layer of M8 in the settings, it failed as
it should::

    FAIL  channel u_slice2 to u_slice3 is 13.98 um, limit 12.0
    FAIL  u_egress.u_descriptor_ram.u_macro: orientation MY, not in the east strip
    FAIL  3912 cells in all inside macro keep-outs
    FAIL  pin in_data[384] at y 80.46, outside u_slice3
    FAIL  top MAX_ROUTING_LAYER is M8, expected M7
    check_floorplan: FAIL (21)

The command was::

    python3 scripts/check_floorplan.py --levels cre_top \
      --top-odb build/topflow/bad_place.odb --top-config build/topflow/bad_config.mk

5. Second placement
-------------------

The whole flow was run again from synthesis on the RTL in which the job table
lookup is steered from a core register instead of the AXI request, with the
AXI region's corners on the row grid and the scan ports at 50 ps. Detailed
placement was clean with the region in place, and the floorplan check passed
on the top (16 chains, longest 486 flops). The table compares it with the
first placement under the same constraints.

=========================  ===============  ===============
Item                       First            Second
=========================  ===============  ===============
cells after synthesis      31,906           31,797
cells after placement      33,549           33,765
standard cell area         5,482.5 um2      5,497.7 um2
setup WNS at SS, clk       -196.5 ps        -29.8 ps
setup TNS at SS, clk       -4,798 ps        -664 ps
failing endpoints, clk     36               57
setup WNS at SS, axi_clk   +296.6 ps        +165.8 ps
hold WNS at FF             -11.9 ps         -11.9 ps
AXI region                 removed before   kept
                           legalization
=========================  ===============  ===============

The worst endpoints are now the slot valid flops of cre_match (-29.8 ps) and
the job table lookup (-28.3 ps), all within 30 ps and left to repair after
the clock tree. The picture in runs/cre_top_place.png is of this placement.

6. Not run or not checked
-------------------------

In the first placement the AXI region left 38 of its own cells failing the
region check at detailed placement (DPL-0008). Its corners were off the row
grid, so rows crossed its edges. The region was removed from that database
after global placement, so its AXI logic was legalized without it. The
floorplan script now puts the corners on the row grid, and the second
placement kept the region. The slice abstract is provisional, so no path into
or out of a slice is final. Hold at FF (-11.9 ps at the state table
inputs) is before any hold repair. Sign-off has not seen this database.
