Top floorplan bring-up
======================

The first runs of cre_top took the trial RTL through synthesis and placement
on the designed floorplan, with a provisional slice abstract (the slice's
planned outline, its pin plan on M4, M6 supply straps, and port budgets of
350 ps on the slice side at SS). They stopped three times in the flow before
the floorplan held. Figures from these runs rest on that provisional abstract
and on the typical-only memory models, so they are estimates.

1. Power grid channels
----------------------

The plan joins the M6 straps of the strips and the slices straight to the
M8 and M9 mesh by via stacks. pdngen refused this grid, because M6 and M8 both
run east to west, and the M6 straps between two M8 straps had no layer above
them to join::

    [WARNING PDN-0178] Remaining channel (1.0800, 1.4490) - (243.9180, 12.9210) on M6 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

Straps on M7 (0.544 um at a pitch of 10.8 um) now stand between M6 and M8.
The slices' M6 supply straps join the M7 straps above them, and the mesh
reaches them through M7. The grid then built without errors. 55 vias between
the peer table macro's M4 supply bars and M5 were left out where the bars end
under a strap edge (PDN-0110), which leaves the macro fed through its other
bars.

2. Pin placement
----------------

The floorplan script first set pin regions and fixed the pins that the pin
placer put there. The flow's own pin placement step then had no free pin
left and stopped on an assertion in the pin placer (signal 6 in
3_2_place_iop). Every pin is now placed in order by the floorplan script,
level with the slice or macro it serves, and the flow's pin step is skipped
by an empty footprint script.

3. AXI region
-------------

The AXI slave and the clock divider were first held to an inclusive region
that covered the whole east strip north of slice 0. Detailed placement then
failed on 122 cells, all of them outside the group::

    [INFO DPL-0034] Detailed placement failed on the following 122 instances:

=================================  ======
Cells that failed to legalize      Count
=================================  ======
out_data buffers of slice 0        83
AXI port buffers                   34
tie cells                          5
=================================  ======

The detailed placer keeps every cell that is not in a region's group out of
it, so the slice 0 output registers and the AXI pin buffers had no room. The
region is now 30 um tall and ends 6 um below the north edge and 25 um inside
the east edge, which leaves the pin buffers and the output register column
free.

4. Scan chains
--------------

The first synthesis of the top gave 7,761 flops in 34,677 cells. The eight
top chains of the first port plan came out at 970 and 971 flops, over the
limit of 600. The scan ports were widened to 40 bits, so the top now has 16
chains of its own on scan_in[39:24] and scan_out[39:24].

5. Not yet checked
------------------

These runs did not reach the clock tree, and no figure here has been seen by
sign-off.
