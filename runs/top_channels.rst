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
