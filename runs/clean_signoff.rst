A clean make signoff
====================

`make signoff` takes every level from an empty build to GDS and views, runs
the sign-off command on both, and then the project's own checks. With the
top's routing (about two and a half hours) and two repair rounds (about two
hours each) it takes longer than one working session, so it was started in
one and is taken up in the next with `make signoff-continue`, which keeps
every finished stage of a level whose inputs' content is unchanged.

1. The run (clean-signoff-1)
----------------------------

A clone of commit 0b0100b, with build/ an empty folder, ran `make signoff`
from 23:25. The flow ran at the pinned thread counts: 6 for the slice, 12 for
the top, as the builds of record.

Slice. Every stage's database from synthesis to fill has the same SHA-1 as
that of run slice-route-5::

    1_synth.odb 7d6ad9f75161   2_floorplan.odb 33fef00758d1   3_place.odb 2a03f1e737af
    4_cts.odb fd6ef92be37a     5_1_grt.odb 22d9eb9eec29       5_2_route.odb 4960d7e4ea45
    5_3_fillcell.odb 97ed4dc5ea02

The hand-off views are byte for byte those of slice-route-5 except for the
dates written into the GDS (BGNLIB, BGNSTR) and the SPEF header. The slice's
sign-off then gave::

    SIGNOFF PASS cre_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

(lock is not applicable in a clone outside the project's own place; the runs
in the project's checkout compare it and pass.)

Top. Synthesis and floorplan to tap cells give the same SHA-1 as top-final-5.
The supply grid differs, as intended: top-final-5 was built before the M9
offset moved to 2.448 um, and took it only in its first repair round. The
instances, their masters, locations and connections are the same after
placement, the tree and global routing (a digest over all of them:
5de123f91b37abce, b656408b41c3aabe and c2b5d83fca45c981 in both runs).
Detailed routing went through the same first iterations (15,099 and 2,473
violations).
Detailed routing ended in 2 h 42 min with 0 violations, the same counts in
each iteration as top-final-5 (15,099, 2,473, 1,810, ... 10, 0) and the same
total wire length, 448,484 um. The top reached GDS at 04:50.

The extraction is not the same. The final report's SPEF of this run differs
from top-final-5's on some nets' capacitance (for example *D_NET *128,
1.7362 against 1.73342 fF, per 1000), since the M9 straps over the routing
moved. The first repair round, started at 04:53, read setup -54.994 ps in its
session where top-final-5's first round read -55.231 ps. The repair rounds of
this run therefore start from slightly different parasitics, and its final
database need not be the one of top-eco-2; it is judged by its own sign-off.

2. Where it stopped
-------------------

The session ended during the first repair round, which `make
signoff-continue` starts again from the routed database. Still to run: both
repair rounds (about two hours each on 12 threads), the top's views, its
sign-off, and the project's own checks.

Two faults that this run would have met later were found and fixed while it
ran, by running the top's views rule on the final database of top-eco-2 (run
top-views-1): the top's typical view needed a Liberty list that its
two-corner flow does not set, and a repair round has no 6_final.sdc. Both are
given in checks.mk, and the clone takes them up by a pull, since the later
commits change none of the level inputs (Makefile, flow/, constraints/, rtl/,
designs/).
