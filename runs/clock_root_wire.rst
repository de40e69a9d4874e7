Top clock root wire
===================

The top's clock tree is built with its root buffer among its sinks, near
the die's middle, and the clock port on the north edge is buffered by a
BUFx16f beside the pin. Slice 0's tap is taken from the port buffer's net,
ahead of the root, and the other three slices and every top register
follow the root. The trials below were read at SS with the flow's
constraints by a scratch script (OpenROAD, clock arrival at every register,
memory and slice clock pin, with the parasitics named in each table). The
script is not kept.

1. Cause
--------

In run clean-signoff-6 (commit f6cd0a6) the tree stage placed every slice
tap within 10 ps of its aim, with the flow's own estimate, which takes
clock wires at M5's resistance::

    [INFO FLW-0967] u_slice0/clk arrives at 255.0 ps against its aim of 254.3 ps
    [INFO FLW-0967] u_slice1/clk arrives at 259.9 ps against its aim of 254.3 ps
    [INFO FLW-0967] u_slice2/clk arrives at 264.0 ps against its aim of 254.3 ps
    [INFO FLW-0967] u_slice3/clk arrives at 251.4 ps against its aim of 254.3 ps

Read with global-route parasitics, slices 1 to 3 came 54 to 72 ps after
slice 0, as the routed top of run clean-signoff-5 had shown (slice 0 at
245.5 ps, the others at 302 ps). The clock path to slice 3 showed where the
time went. The root buffer's line, which carries the wire from the port
buffer, grew by 60 ps::

    estimate   2   32.8   20.8   22.4 1029.3 ^ clkport_clk/Y (BUFx16f_ASAP7_75t_SL)
               5   12.8   25.9   75.2 1104.5 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)
    global     2   49.4   18.7   21.5 1028.6 ^ clkport_clk/Y (BUFx16f_ASAP7_75t_SL)
    route      5   13.8   38.1  135.9 1164.5 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_SL)

The port buffer stands at (107.0, 341.0) and the root buffer at
(109.3, 173.9), so one unrepeated wire of 167 um runs south over slices 0
and 1. The slice's abstract blocks M1 to M6, and the top's clock nets are
routed on M4 to M7, so over the slices the wire has M7 alone, with a via
stack at each end. The tap segments after the root read the same in both
estimates (21 to 27 ps a repeater).

2. Fix
------

The wire from the port buffer to each of its far loads is repeated like a
tap's wire, with a BUFx16f every 60 um at most (commit 06e0f7a,
buffer_clock_port in the common clock script). The two repeaters fall over
slice 0 and are legalized into the channel between slices 0 and 1.

3. Result
---------

Run top-root-1 took clean-signoff-6's placed top through the tree stage and
global routing with the fix (ORFS do-4_1_cts and do-5_1_grt, NUM_CORES 4,
in a scratch folder). It is a trial and not a build of record. The table
gives both runs read the same way with global-route parasitics.

=========================  =================  =================
Figure (SS, global route)  clean-signoff-6    top-root-1
=========================  =================  =================
slice pins                 255.6 to 326.6 ps  309.6 to 328.4 ps
top registers              532.5 to 589.0 ps  548.1 to 590.6 ps
top register mean          548.5 ps           566.3 ps
top memory clock pins      583.3 to 612.5 ps  577.0 to 608.4 ps
AXI registers              532.2 to 546.3 ps  551.1 to 566.0 ps
overflow                   0                  0
setup after repair         +10.2 ps           +10.0 ps
hold after repair          +15.0 ps           +15.0 ps
hold buffers added         407                274
=========================  =================  =================

The spread of the slice pins fell from 71 to 19 ps. Every slice pin still
reads about 60 ps after its aim (260.2 ps at top-root-1's tree stage), and
the top's registers read later than the tree stage's estimate as well, so
the global-route reading is later than the estimate throughout. The routed
top of clean-signoff-5 read 302 ps at the late slice pins and 502.7 to
586.7 ps at the top's registers and memories, so the global-route reading
is taken as an upper bound. The fix has not been routed, nor run through
flat timing. The memory clock pins remain the latest top sinks.
