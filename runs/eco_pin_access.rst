Top repair round without access points
======================================

A repair round (flow/common/eco.tcl) keeps the wires of every net whose
pins and cells it left alone, removes the wires of the others and runs
detailed_route on the whole top. In run clean-signoff-6 the first round's
router stopped twice, each time early in its 2nd iteration, about 47
minutes in::

    [ERROR DRT-1231] Pin u_egress.address_e7\[21\]$_DFFE_PP_/SE does not have access point
    [ERROR DRT-1231] Pin u_config.window_limit\[60\]$_DFFE_PP_/SI does not have access point

Both pins belong to SDFHx1_ASAP7_75t_L flops in orientation FS, on nets
that the round had not changed. The router's own pin access of the same
attempts reported no pin without one (``#stdCellPinNoAp = 0``).

Run access-probe-1 looked for the cause without a detailed route. It took
the round's eco.tcl of commit f6cd0a6 up to the removal of wires, on
clean-signoff-6's routed top with the round's settings (ORFS ``run``,
ECO_ROUND 1, CORNERS slow, NUM_CORES 4, nice 19, in a scratch folder). The
repair matched the round's: 94 cells new, moved or resized, 298 nets to
route again, and setup 17.5 ps and hold 15.1 ps before routing. The probe
scripts are not kept. The listing in section 3 is repeated by the step of
section 4.


1. Pin access alone
-------------------

OpenROAD's pin_access was then run on the repaired top, with the layers
that the round sets (M2 to M7) and no other option, as the round's
detailed_route has none. It took 5 min 45 s and 2.4 GB. Every standard-cell
pin on a net then had a preferred access point. The 2,260 pins without one
are all pins of macros and of the slices, which the router reaches in
another way (``#macroNoAp = 0``). Both failing pins had one, and it was the
same point that the base route had stored in the database. The unrepaired
base (fillers removed) gave the same listing after its own pin_access: no
standard-cell pin without a preferred point, the same 2,260 macro and
slice pins, and the same points on both failing pins. This listing
therefore does not predict the stops.


2. Cause
--------

The kept wires of the two nets meet their pins far from the pins'
access points. An SDFHx1 has M2 shapes inside its SE, SI and D pins (SE's
runs 1.0 um along the cell), and the router had left M2 wire lying on the
far end of these shapes. The access points known for the pins' classes
(section 3) lay at the other end. The following table gives the positions
in um.

===================  ============  ================  ==================  ============
Pin                  Net (pins)    Access point x    Wire on the pin x   Gcell line x
===================  ============  ================  ==================  ============
address_e7[21]/SE    net8340 (28)  163.737           164.709 to 164.741  164.730
window_limit[60]/SI  _00672_ (6)   196.569           196.641 to 196.664  196.650
===================  ============  ================  ==================  ============

Gcells are 0.57 um square (grid from the origin). Both lines are gcell
columns of 2 modulo 7 (289 and 345). The router's workers are 7 gcells
wide, and if the 2nd iteration shifts them by 5 gcells, as OpenROAD's
default schedule is understood to do, its worker edges fall on exactly
these columns. A worker that begins there holds the end of the kept wire
on the pin but no access point. When a violation nearby makes it rip the
net up, the pin has nothing to be routed to, and the router stops. This
reading fits both stops, their iteration, and why removing the net's wire
let the next attempt past the same pin. It was not checked against the
router's source, which is not installed. The SE pin also lies across gcell
row 448 (0 modulo 7) from its access point, so a worker of the 0th
iteration could have stopped on it too, had it ripped net8340 up there.


3. Listing
----------

Every pin was listed whose kept wire lies on its metal (planar, not by a
via) beyond a gcell line from every access point known for its class. The
known points of a class are the preferred points that the database holds
for all its instances. The following table gives the counts.

==========================================  ======  =====  ==============
Database                                    Pins    Nets   Both stop pins
==========================================  ======  =====  ==============
After the repair, stored access points      1,790   1,230  yes
After the repair, the round's pin access    1,790   1,230  yes
Unrepaired base, stored access points       1,809   1,235  yes
Unrepaired base, fresh pin access           1,809   1,235  yes
==========================================  ======  =====  ==============

Every pin listed after the repair is also listed on the base, so the
hazard was left by the base route and the repair does not cause it. The
repair only makes the router rip up nets near the cells that it changed.
The pins are SDFHx1 SE (755), SI (724) and D (309), and two ICGx4 CLK pins.
224 of them, on 149 nets, lie within 5 um of a changed cell (origin to
origin).

A further 11,151 pins are flagged only for vias that lie beyond such a
line from every known point of their class. They are not listed, because the
router places its vias on access points, and a class can hold access
points that no instance took as its preferred one. A via on a pin whose
class changed between the base and the round would be missed.


4. Step
-------

With ECO_SPLIT_PINS set (to 1, in the environment of the round), eco.tcl
lists these pins after the repair and destroys the wires of their nets
with the others. It writes the pins to eco_split_pins.rpt and reports::

    [INFO FLW-0957] ECO: 1790 pins reached away from their access points (eco_split_pins.rpt); their 1230 nets routed again.

On the repaired top it took 20 s and raised the nets to route again from
298 to 1,528. It uses the access points that the source's last detailed
route stored, so no pin access is added to the round. With every stored
access point cleared, the step stops with FLW-0958 instead of passing.
The step is off in the flow.


5. Not run
----------

No detailed route was run, so it is not known whether the round with the
step routes in one attempt, nor what the 1,230 extra nets cost in time and
violations. The error path for a database without a gcell grid was not
exercised. The reach of ECO_NEIGHBOR_UM was not tried on the top.
