The channels between slices kept free in global placement
=========================================================

Run clean-signoff-7 (commit 417140c) stopped at the top's global route with
setup at -188.6 ps after repair, because global placement had put 1,268
cells into the channels between slices, the result allocator among them,
split over two channels 85 um apart (runs/clean_signoff.rst, section 10).
Trial top-channels-1 builds the same top netlist again from its floorplan
with the channels held free during global placement, and judges the result
at global route.

1. Change
---------

The first attempt, commit f447ee8, put a placement blockage of 10% density
over each of the three channels (inside the column's width) and released it
after global placement. The placer stopped at once::

    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

Its log shows why. The region north_east_control, which holds the AXI slave
and the clock divider, was given every blockage as fixed area of its own
(2,706 um2 in a region of 1,049 um2), so its target density became -0.10.
A hard blockage did the same (3,007 um2, density -0.08). Commit 0d21ce6
therefore covers 90% of each channel row with locked stand-in cells
(3,402 BUFx24 outlines, added after the scan stitch) and removes them after
global placement (flow/cre_top/place.tcl), so that the tree, the repairs and
legalization can still use the rows. The region then counts no fixed area,
as before.

2. Result
---------

The trial ran in a scratch folder at 12 threads, from clean-signoff-7's
synthesized netlist (which the RTL and the synthesis of main repeat) and
its slice views, through the floorplan, placement, the tree and global
route with commit 0d21ce6. The following table compares it with
clean-signoff-7.

===================================  ==================  ==================
figure                               clean-signoff-7     top-channels-1
===================================  ==================  ==================
cells in the channels, placed        1,268 (tree stage)  44 (26 repair, 17 clock, 1 logic)
setup at the tree stage              +2.9 ps             +5.0 ps
hold buffers at the tree stage       1,185               18
global route overflow                0                   0
global route wire                    502,856 um          494,696 um
setup at global route, before        -431.2 ps (921)     -160.0 ps (1,011)
setup at global route, repaired      -188.6 ps (97)      +10.0 ps (0)
hold at global route, repaired       not reached         +15.0 ps
===================================  ==================  ==================

The worst path before repair is now a scan enable fan-out
(u_axi_slave.stage_window_base[21]/SE), as in clean-signoff-6, whose global
route began at -144.7 ps and ended at +10.2 ps.

3. Clock arrivals at global route
---------------------------------

The late clk arrivals at SS were read on the global-route database of the
trial and of clean-signoff-6 with global-route parasitics (a scratch
session, not kept). clean-signoff-6's routed top, read flat (run
clock-budget-dry-1), came out 27 to 45 ps earlier at the slice pins and
65 ps earlier at the latest top sink than its global-route reading, so the
reading is pessimistic. The figures are in ps.

==========================  ==============================  ==============
pins                        clean-signoff-6, global route   top-channels-1
==========================  ==============================  ==============
slice clock pins            273.5 to 348.5                  315.8 to 354.7
top registers and memories  568.0 to 651.8                  up to 615.9
memory clock pins           620.5 to 651.8                  589.4 to 603.0
==========================  ==============================  ==============

The slice pins spread over 38.9 ps against 75.0 ps, since the root wire is
repeated. u_slice3 is the latest (354.7 ps); the tree stage already put it
34.4 ps after its aim of 238.0 ps (FLW-0967), against -2.7 to +8.6 ps for
the other three. With the slice's 233 to 281 ps behind its pin, the flat
clk insertion comes near 595 ps if u_slice3's pin routes about 45 ps
earlier than this reading, as clean-signoff-6's did, so the insertion
target is at risk in the build that follows. Only a routed build measures
it.

4. The far slice's tap
----------------------

The tap of each slice is chosen among the nets below the clock root by the
timing error of the pin against its aim plus 1 ps for each micron from the
net's driver to the pin. That weight stood for the unrepeated tap wire of
run top-cts-2. Tap wires are now repeated every 60 um, and each try measures
the lag from the tap net to the pin, so the weight counts the wire twice.
In top-channels-1 it kept u_slice3, the southmost, on the root's own net,
34.4 ps after its aim::

    [INFO FLW-0922] u_slice3/clk on clknet_0_clk through clktap_u_slice3 and 0 delay buffers (tap net 147.0 ps, pin 272.4 ps, own insertion 246.1 ps, target 484.1 ps)

Trial top-tap-1 repeats the tree stage and global route on the placement of
top-channels-1 (the same file as clean-signoff-8's) with the weight at
0.25 ps a micron for the slice taps alone (::clock_tap_um_ps; the moves of
late leaves keep 1 ps). u_slice3 then took a net ahead of the root::

    [INFO FLW-0922] u_slice3/clk on clkport_clk_repeat1_net through clktap_u_slice3 and 0 delay buffers (tap net 58.1 ps, pin 251.5 ps, own insertion 246.1 ps, target 484.1 ps)

The following table compares the two trials. The arrivals at global route
are read as in section 3.

===================================  ==================  ==================
figure                               top-channels-1      top-tap-1
===================================  ==================  ==================
slice pins at the tree stage         235.3 to 272.4 ps   235.3 to 251.5 ps
slice pins at global route           315.8 to 354.7 ps   320.4 to 334.7 ps
top registers at global route        up to 615.9 ps      555.3 to 618.1 ps
memory clock pins at global route    589.4 to 603.0 ps   584.5 to 599.5 ps
setup at global route, before        -160.0 ps (1,011)   -112.1 ps (479)
setup at global route, repaired      +10.0 ps            +10.5 ps
hold at global route, repaired       +15.0 ps            +15.0 ps
hold buffers, tree and global route  18 and 7            21 and 7
global route overflow                0                   0
===================================  ==================  ==================

The slice pins spread over 14.3 ps against 38.9 ps, and the latest is 20 ps
earlier. clean-signoff-8 was already past its placement with the weight of
1 ps, so the change is for the build after it. Neither trial was routed.

5. Output port buffers beside their pins
----------------------------------------

clean-signoff-8's first repair round left five slice scan output ports
over 320 ps (scan_out[11] at 472.4 ps). The buffer of scan_out[11]
(output1500, BUFx3) stood in the middle channel, 168 um from its pin on the
north edge, and no repair buffers the net from a port buffer to its pin.
Trial top-ports-1 moved every output port buffer farther than 20 um from
its pin beside the pin after global placement (57 buffers), from the same
floorplan as top-tap-1 and with its tap weight, at 12 threads. The
legalized placement that followed gave a different tree, whose registers
came 35 ps later before the early taps, and global route ended short of
both margins. The figures are listed below.

==========================================  ==================  ==================
figure                                      top-tap-1           top-ports-1
==========================================  ==================  ==================
core registers before the early taps, mean  484.1 ps            519.3 ps
slice tap aim                               238.0 ps            273.2 ps
slice pins at the tree stage                235.3 to 251.5 ps   264.9 to 283.8 ps
setup at the tree stage                     +5.5 ps             -1.6 ps
setup at global route, repaired             +10.5 ps            +1.7 ps
hold at global route, repaired              +15.0 ps            -7.3 ps (RSZ-0064)
==========================================  ==================  ==================

The port buffers do not reach the tree, so the 35 ps come from the tree
builder's answer to a slightly different placement: its leaf balance aims
at the 95th percentile of the leaves, and here the leaves before the
balance lay at 507.7 to 537.4 ps against 375.4 to 544.8 ps. The insertion
target cannot stand on a tree whose level moves that much with the
placement, which is the next thing to fix. The move was taken out of the
flow again, so main's flow is the one that top-tap-1 judged, and the five
port slews stay open (signoff/pending, flat_electrical).

6. The far slice's tap, routed
------------------------------

Trial top-tap-1 was then routed in its scratch folder (12 threads, 0
violations in 1 h 04 min, 426,609 um). Its routed database was extracted
with the kit's rules in a scratch session and read flat by
scripts/clock_budget.tcl with clean-signoff-8's slice sign-off netlist and
parasitics (the same slice), one mode and corner a session. At SS in func,
in ps::

                             at registers and memories         behind the clk pin
    partition       clk pin   latest     mean earliest   latest     mean earliest
    u_slice0          272.1    543.6    516.4    497.5    271.5    244.3    225.4
    u_slice1          266.6    545.4    518.2    499.3    278.8    251.6    232.7
    u_slice2          272.7    552.9    525.7    506.7    280.2    253.0    234.0
    u_slice3          275.6    556.2    529.0    510.0    280.5    253.4    234.4
    top registers         -    546.8    511.0    470.8

The figures of all four sessions are listed below beside those of
clean-signoff-8 before its rounds (run clean8-dry-1), in ps.

==========  ======  =========  ==================  ==================
Mode        Corner  Clock      clean-signoff-8     top-tap-1
==========  ======  =========  ==================  ==================
func        SS      clk        609.9, 121.3        556.2, 85.4
func        FF      clk        444.1, 124.3        403.1, 77.3
func        SS      axi_clk    469.5, 19.3         472.5, 19.1
scan_shift  SS      scan_clk   609.9, 159.6        556.2, 102.8
scan_shift  FF      scan_clk   444.1, 168.9        403.1, 126.3
==========  ======  =========  ==================  ==================

Each cell gives insertion and spread. The slice pins now lie within 9.0 ps
of each other routed (65.3 ps before), and clk meets both targets at both
corners. scan_clk in scan shift still misses, since the axi_clk registers
(453.4 to 472.5 ps at SS) land before the earliest core register
(470.8 ps) and well before the latest (556.2 ps). That is the AXI branch of
clean-signoff-8's reading, unchanged by the taps. Setup, hold and slew of
this routed trial were not read, and it had no repair round.
