Slice hold repair on the routed database
========================================

The routed slice of run slice-route-4 missed hold at FF by 1.4 ps on one
write-data pin of the south result buffer (signoff, check slack)::

    fail hold/func/FF: -0.001379 ns (at least 0),
      g_lane[4].u_lane.total[26]$_DFFE_PP_/QN to
      g_result[1].u_result_ram.u_macro/wdata_in[10]; 1 of 4096 endpoints miss

Every other check of a whole signoff run of that database passed, except
record, which had no row yet (build/signoff output of run slice-full-1).

1. ECO on the routed database (run slice-eco-1)
-----------------------------------------------

A scripted stage read 5_2_route.odb, extracted it with OpenRCX, read the
parasitics for each corner, repaired hold with a 10 ps margin with every
present cell held in place, destroyed the wires of the nets of the new
buffers, and ran global_route -start_incremental / -end_incremental and
detailed_route. Its own lines::

    [INFO FLW-0950] ECO before slow: setup 0.2 ps, hold 23.2 ps
    [INFO FLW-0950] ECO before fast: setup 321.3 ps, hold -1.4 ps
    [INFO FLW-0951] ECO added 134 cells and reroutes 266 nets.
        Completing 100% with 511657 violations.
        elapsed time = 00:10:20, memory = 7550.70 (MB).
    Error2: bp.y() >= ep.y()( 6453 65295 ) ( 6453 65295 )
    Segmentation fault

The extracted figures equal sign-off's (setup +0.2 ps at SS, hold -1.4 ps
at FF). The detailed router did not keep the routed nets: its first
iteration laid new wires over the old ones (511,657 violations, against
3,704 in the first iteration of the slice's full route), and it stopped
with a segmentation fault. The stage was not taken into the flow, and the
fix went into the repair margins instead.

2. Margins from the tree on (runs slice-route-5 and on)
-------------------------------------------------------

Routing had taken 6.4 ps of hold at FF from the repair at global route
(a 5 ps margin there ended at -1.4 ps at sign-off), and hold inside a block
reads 4 to 6 ps worse in flat timing than alone. HOLD_SLACK_MARGIN is now
15 ps and SETUP_SLACK_MARGIN 10 ps in flow/cre_slice/config.mk, and the slice
is built again from the tree. Figures of the rebuilt slice are in
runs/runs.csv.

A first run with these margins (from the tree of run slice-route-4) routed
with no violation; its results were then removed by the build's input check
(scripts/level_inputs.sh), which found the flow library changed since the
slice's build, and the slice was built again from synthesis. Its figures at
the tree, from its console log: setup +6.7 ps at SS, hold +13.0 ps at FF,
1,425 hold buffers, 19,605 cells, utilization 57.3%.

3. A trial of incremental routing (run slice-eco-2)
---------------------------------------------------

To learn what an ECO on the routed top would cost, a scratch copy of the
slice's 5_route.odb (run slice-route-5) took five buffers (insert_buffer on
five flop output nets), detailed placement, odb::dbWire_destroy on the ten
nets touched, global_route -start_incremental and -end_incremental, and
detailed_route on 4 threads. The script was a scratch one and is not part of
the flow. The router read guides for every net (176,727) and assigned tracks
to all of them (83,011 vertical and 57,491 horizontal wires, as in the full
route), so it routed the whole slice again rather than the ten nets::

    [INFO DRT-0199]   Number of violations = 89.     (iteration 0, 12 min 19 s)

against 6,088 after the first iteration of the full route. The second
iteration was at 60% after 7.5 minutes when the trial's 25-minute time limit
ended it. An ECO on the routed top should therefore be planned at about the
time of a full detailed route (2 h 23 min on 12 threads in run top-final-3),
less the first iteration's violations.

4. A scripted repair stage on the routed slice (run slice-eco-3)
-----------------------------------------------------------------

A repair stage was tried on a scratch copy of the slice's 6_final.odb (run
slice-route-5) on 2 threads, with a hold margin of 25 ps so that it had work
to do. It extracted the routed wires with OpenRCX and read them for both
corners, removed the fill, held every present cell in place, and ran
global_route -start_incremental, repair_design, repair_timing for setup and
hold, detailed placement, odb::dbWire_destroy on every net whose pins
changed (1,774), global_route -end_incremental and detailed_route. Its own
lines::

    [INFO FLW-0950] ECO before: setup 11.7 ps, hold 0.1 ps
    [INFO RSZ-0046] Found 1684 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 15 hold buffers.
        Completing 100% with 471766 violations.
    [ERROR DRT-0206] checkConnectivity error.

The extracted setup figure equals the sign-off's. As in run slice-eco-1, the
router laid new wires over the kept ones (471,766 violations after its first
iteration) and then stopped on 2,927 broken nets, most of them through the
new hold buffers. The stage was not taken into the flow. An ECO on the
routed top is therefore still planned as a full detailed route from the
kept guides (2 h 23 min on 12 threads in run top-final-3).
