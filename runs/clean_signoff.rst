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

3. Taken up, and the top's build removed
----------------------------------------

The clone was brought to commit fa83298 by a pull and `make
signoff-continue` was started at 05:20 of the next session. Its log shows
the chain that ended the run:

- `make cre_slice-views` ran the flow's finish again, which merged the
  slice's GDS again: the flow goes by file dates, and the technology file
  that the merge reads (objects/.../klayout.lyt) bore a later date than the
  GDS (00:34:18 of the first session, after the slice's finish; which step
  wrote it again was not traced). No stage database changed.
- The views rule went by the GDS's date, so it wrote the slice's views
  again. Their content is that of the run before except for the dates that
  the GDS, the SPEF and the Liberty carry.
- The slice's sign-off ran and passed (SIGNOFF PASS cre_slice, 27 passed).
- The top's build check (scripts/level_inputs.sh) counted the views among
  the top's inputs by content, so the new dates changed the top's digest::

      cre_top: inputs changed since the last build, building again from synthesis

  and the check removed the top's routed build, as it is meant to when an
  input changes. The run was stopped at 05:31, in the top's synthesis.

The build check was right by its own terms and wrong in what it counted: a
view's date is no input. Fixed in commit e06f2de:

- The top's inputs count the slice by the digest of the slice's own inputs
  (build/cre_slice/inputs_base.sha), from which the slice's build repeats
  byte for byte at its pinned thread count (section 1), not by the views.
- The views rule goes by the final database (6_final.odb), which only a
  stage that runs again writes, and not by the GDS.
- Each repair round ends in a file of its own (round.done), so that a stopped
  round is taken up at that round, not from the first; each round copies its
  6_final.sdc itself, and the top's typical Liberty list is in its flow
  configuration, so checks.mk no longer gives either.

The record of this run ends here: its top is gone, and the clone's commit
predates the fix. Its slice figures stand (section 1).

4. The second run (clean-signoff-2)
-----------------------------------

A new clone of commit e06f2de, with build/ an empty folder, ran `make
signoff` from 06:02. That commit also orders the top's scan chains by leaf
clock net after the tree (runs/scan_order.rst), so its top is a new design
and not a repeat of top-final-5; the slice's flow runs the same commands as
before, since the slice sets no reach for the ordering.

Slice. Every stage's database again has the SHA-1 of slice-route-5 (1_synth
7d6ad9f75161 to 5_3_fillcell 97ed4dc5ea02, as in section 1); detailed
routing took 36 min. Its sign-off::

    SIGNOFF PASS cre_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

Top. Synthesis to global routing ran from 07:22. The tree stage ordered the
scan chains (5,344 scan paths between leaves before, 1,702 after, 40 buffers
removed) and its repair ended at setup +10.2 ps and hold -41.7 ps at SS and
-51.5 ps at FF (RSZ-0064), the same figures as the trial top-scan-order-2 on
the same commit. Global routing's repair ended at setup +9.35 ps with 300
more hold buffers (top-final-5: +9.73 ps and 45). Detailed routing started
at 08:51; its first pass left 10,640 violations (top-final-5: 15,099).

Detailed routing ended at 11:42 with 0 violations after 3 h 07 min (slower
than top-final-5's 2 h 30 min, since trials and CI ran beside it), with
451,828 um of wire (top-final-5: 448,484 um), and the top reached GDS at
11:52; the first repair round then started.

At this record's commit the run is in the first repair round. It is taken up with
`make signoff-continue` in the same clone, without a pull: a pull that
changed the Makefile or the flow would change both levels' digests. Still to
run: both repair rounds, the top's views, its sign-off and the project's
own checks.

5. The second run taken up
--------------------------

The session that ran it ended in the first repair round. `make
signoff-continue` was started in the same clone, without a pull, at 12:16 of
the next session. As the rules of commit e06f2de intend:

- The slice's finish merged its GDS again (the technology file's date), and
  nothing else ran again at the slice: its views were kept, since they go by
  the final database. Its sign-off ran again::

      SIGNOFF PASS cre_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

- The top's build check found the digest of the top's inputs unchanged and
  kept the routed top. Since the first round had no round.done, it started
  again from the flow's final database.

The repair rounds (flow/cre_top/eco.tcl, 12 threads)::

    round 1  [INFO FLW-0950] ECO before: setup -45.0 ps (13 endpoints under 0), hold -10.1 ps (1)
             [INFO FLW-0953] ECO: clkleaf_266 from BUFx8_ASAP7_75t_L to BUFx12f_ASAP7_75t_L, leaf slew 100.1 ps
             [INFO FLW-0950] ECO repaired: setup 15.3 ps (0 endpoints under 0), hold 6.0 ps (0)
             [INFO FLW-0951] ECO: 53 cells new, moved or resized; 140 nets to route again.
             detailed routing 2 h 31 min to 0 violations, 451,888 um
    round 2  [INFO FLW-0950] ECO before: setup 12.3 ps (0 endpoints under 0), hold 5.5 ps (0)
             [INFO FLW-0950] ECO repaired: setup 15.9 ps (0 endpoints under 0), hold 6.0 ps (0)
             [INFO FLW-0951] ECO: 6 cells new, moved or resized; 17 nets to route again.
             detailed routing 1 h 57 min to 0 violations, 451,921 um
             [INFO FLW-0961] Grid below M8 unchanged: 126813 shapes.

The first round of top-final-5 (the top of record) had started from setup
-55.2 ps. Each round's router spends most of its time in the first two
passes over the whole top, however few nets changed; trials in other clones
ran beside the first round, which took longer than the second.

Hold buffers on the second round's database (scripts/hold_cells.py): 12,127
cells of 884.2 um2, 12.84% of the top's 6,883.6 um2 of cells, against 18,341
cells of 1,337.2 um2 (18.23%) on the top of record; scan paths between leaf
clock nets 1,702 (1,467 of them through hold buffers), against 5,344 (4,931).
With four slices of slice-route-5 (232.0 of 2,424.6 um2 each), that comes to
1,812.2 of 16,582.0 um2, 10.93%, by this count; the project's target check
(scripts/check_targets.py) runs in the own checks at the end of the run.

The top's views were written from the second round's database, and the
top's sign-off ran from about 17:24 to 18:02::

    FAIL  equiv        5 of 6 items passed, 728 s
            fail registers: 8 of 7770 registers' next states differ from the synthesised netlist:
                 u_config.access_read_data[7], u_egress.count_window, u_egress.credit_count[0],
                 u_egress.credit_count[1], u_egress.credit_count[2] and 3 more
    FAIL  rtl          5 of 6 items passed, 1813 s
            fail registers: 8 of 7795 registers' next states differ from the RTL (the same 8)
    FAIL  levels       0 of 1 items passed, 0 s
            fail cre_slice: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       15 of 17 items passed, 0 s
            fail cell_area_um2: 6883.6, recorded as 7335.3 (within 147)
            fail power_mw: 50.837, recorded as 291.48 (within 5.83)
    SIGNOFF FAIL cre_top (not signed off): 25 passed; failed: equiv, rtl, levels, record

Slack (setup +15.8 ps, hold +4.1 ps), electrical, clocks, DRC, LVS, routing
and IR drop pass. The top of this run is not signed off, and the top of
record stays top-eco-2.

equiv and rtl. The fan-in of u_config.access_read_data[7]'s D pin lost the
register u_config.window_limit[359] between the placed database and the tree
stage's (a one-off odb script, not kept, compared the registers and ports
that each D pin's fan-in reaches). On the placed database that register's
QN drove a buffer, place8054, whose output fed two gates of functional logic
and the output buffer of a scan_out port: the register ended a chain, and
the placement's repair had shared one buffer between the chain's output and
the logic. scan_order_by_leaf walks a chain back from its port, takes the
reader nearest the last register (here place8054's input) as the point to
move to the new last register, and so moved the functional logic's input
too. The slice sets no ordering and is not affected; its trial with the
ordering (slice-scan-order-3) passed equiv.

levels. The slice's views were kept from the first session, since they go by
the final database, while its finish merged the GDS again, and a merged GDS
carries the date of its writing (the two files differ from byte 18): the
slice's sign-off judged the new GDS and the top placed the old one. record
then counts no slice power (50.8 mW, against 291.5 mW with the slices' own
runs) and the new top's smaller cell area.

Fixes at this record's commit: the top no longer orders its chains (flow/
cre_top/setup.tcl), until scan_order_by_leaf moves only what serves the scan
path alone, and the views' GDS follows the level's final GDS by content
(Makefile). The project's own checks were still running when this record was
written, on this failed top.

6. The third run (clean-signoff-3)
----------------------------------

A clone of commit 8da1a2c, with build/ an empty folder, ran `make signoff`
from 18:30 (slice 6 threads, top 12), beside the branch trials of
runs/next_rebuild.rst. The slice's sign-off::

    SIGNOFF PASS cre_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The top, with its ordering off, repeats top-final-5's stages: the tree
stage inserted 9,923 hold buffers and global routing 45, as top-final-5's
logs give, and detailed routing's first passes left 15,099 and then 2,473
violations, as in top-final-5. It was in detailed routing when this record
was written, and was stopped there at the session's end. The machine was
then replaced, and the clone and its build folder were lost with it; the
run was not taken up.

7. The fourth run (clean-signoff-4)
-----------------------------------

A clone of commit 5987e35 (the flow of clean-signoff-3; the commits between
change only records), with build/ an empty folder on a new machine, ran
`make signoff` from 2026-12-26 23:51 (slice 6 threads, top 12). This
machine runs the flow about twice as fast as the one before: the slice
reached its sign-off in 30 minutes, and the top's detailed routing took
1 h 03 min (2 h 42 min in clean-signoff-1). The slice's sign-off::

    SIGNOFF PASS cre_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The top repeats top-final-5 again: 9,923 hold buffers at the tree stage,
45 at global routing, and detailed routing to 0 violations with 448,484 um
of wire, the figure of top-final-5 and clean-signoff-1. The first repair
round read::

    [INFO FLW-0950] ECO before: setup -55.0 ps (17 endpoints under 0), hold -1.6 ps (2)
    [INFO FLW-0950] ECO repaired: setup 15.6 ps (0 endpoints under 0), hold 6.2 ps (0)
    [INFO FLW-0951] ECO: 108 cells new, moved or resized; 327 nets to route again.

Routing took the round to 0 violations in about 50 minutes. The second
round read setup -0.8 ps and hold -3.9 ps (one endpoint each), repaired
14 cells to setup +15.0 ps and hold +6.2 ps, and routed 32 nets to 0
violations. The top's views were written and its sign-off ran in the same
make::

    SIGNOFF PASS cre_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The following table gives the figures of both sign-offs (report.json of
each level).

==================  ==========  ==========
figure              cre_slice   cre_top
==================  ==========  ==========
setup at SS (ps)    +11.7       +15.0
hold at FF (ps)     +4.4        +6.2
cell area (um2)     2,424.6     7,335.3
utilization (%)     57.64       55.88
wire (um)           98,371      448,590
IR drop (%)         1.91        0.947
power at TT (mW)    60.1        291.5
==================  ==========  ==========

The project's own checks then ran (`make own-checks`): flat timing passed
in both modes at SS and FF (setup +11.9 ps at SS, hold +6.2 ps in func and
+0.8 ps in scan_shift at FF), the port budgets, the scan shift of all 6
slice chains and 40 top chains (14,994 flops), the floorplan check and the
four-state simulation passed. scripts/check_targets.py missed five of its
19 targets, with the figures of the top of record::

    FAIL  hold buffer share of cell area, assembled                   13.30         < 10.0 %
    FAIL  cre_slice utilization                                        57.6       48 to 56 %
    FAIL  insertion clk func SS                                       656.4         <= 595 ps
    FAIL  arrival spread scan_clk scan_shift SS (15076 pins)          147.2         <= 100 ps
    FAIL  arrival spread scan_clk scan_shift FF (15076 pins)          108.0         <= 100 ps
    FAIL  19 targets, 5 missed

The make therefore ended in an error, as it must while a target misses.
Both levels reached GDS from an empty build folder, and both sign-offs
passed, so the flow of record is reproducible from a clean checkout; the
design is not signed off, since the project's own checks miss the five
targets above (signoff/pending). The flat session's electrical report
lists input slews of up to 542.5 ps at hold buffers inside the slices
(u_slice3/hold5068/A), which the slice's own sign-off, whose electrical
check passes, does not show; flat timing does not judge slew, and the
cause was not looked into.


8. The fifth run (clean-signoff-5)
----------------------------------

A clone of commit d096f37, main's flow with the branch's changes made
again (runs/next_rebuild.rst, section 9), with build/ an empty folder, ran
`make cre_slice-views` and `make cre_top-grt` and then `make
signoff-continue`, at nice 19 beside clean-signoff-4. Its slice is the
slice of slice-next-4 byte for byte (the round's final database has the
same SHA-1), and the slice's sign-off failed on record alone::

    SIGNOFF FAIL cre_slice (not signed off): 26 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

as it must until the new slice's figures are recorded. The top's tree
stage and global routing came out as in top-next-12. Detailed routing
reached 0 violations in 1 h 06 min with 437,828 um of wire. Its routed
database, before the repair rounds, was read at SS with the flow's
constraints and the flow's own extraction (a one-off script, not kept),
beside the same reading of the top of record (eco_2 of clean-signoff-4).
The following table gives the clock arrivals in ps.

=============================  ===============  ===============
pins                           top of record    clean-signoff-5
=============================  ===============  ===============
top registers and memories     509.2 to 631.7   502.7 to 586.7
their mean                     586.9            538.2
slice clock pins               338.8 to 352.0   245.5 to 302.5
AXI registers                  509.2 to 526.4   517.7 to 532.5
=============================  ===============  ===============

Three slice pins came out at 302.2 to 302.5 ps against 257.2 to 268.2 ps
estimated at the tree stage, while u_slice0 kept 245.5 ps, so the slices'
registers would spread over about 57 ps more than the estimate gave; with
the slice's view (197.1 to 255.2 ps behind the pin) the flat insertion
would come near 580 ps and the flat spread over 100 ps. Only flat timing
of the finished run measures them. The first repair round was under way
when this record was written.


9. The sixth run (clean-signoff-6)
----------------------------------

A clone of commit f6cd0a6 (main's flow of clean-signoff-5 with the locked
die-area goals), with build/ an empty folder on a new machine, ran `make
signoff` from 2026-12-27 05:51 (slice 6 threads, top 12). The slice took
68 minutes to its views, and its final database is that of slice-next-4
and clean-signoff-5 byte for byte (eco_1 6_final.odb, SHA-1 f88a4bcef934).
Its sign-off failed on record alone, since runs/signoff.csv still held the
slice of clean-signoff-4::

    fail cell_area_um2: 2296.1, recorded as 2424.6 (within 48.5)
    fail wire_length_um: 94357, recorded as 98371 (within 1.97e+03)

`signoff run signoff/cre_slice.toml --record` in the same clone then gave::

    SIGNOFF PASS cre_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check is not applicable in the clone, which has no locked limits
beside it; the lock check of main passes (`signoff lock`).

The top's global routing had no overflow (setup +10.2 ps, hold +15.0 ps
after repair, 407 hold buffers added), and detailed routing reached 0
violations in 1 h 25 min with 437,828 um of wire, the figure of
clean-signoff-5. The first repair round read::

    [INFO FLW-0950] ECO before: setup -11.8 ps (4 endpoints under 0), hold 15.1 ps (0)
    [INFO FLW-0950] ECO repaired: setup 17.5 ps (0 endpoints under 0), hold 15.1 ps (0)
    [INFO FLW-0951] ECO: 94 cells new, moved or resized; 298 nets to route again.

The round's incremental routing stopped once on a pin without an access
point on a net that the round had not touched::

    [ERROR DRT-1231] Pin u_egress.address_e7\[21\]$_DFFE_PP_/SE does not have access point

and the round started again with that net routed again, as the flow
provides (FLW-0955, 299 nets). The routed top before the rounds was read
flat with the slice's sign-off parasitics by scripts/clock_budget.tcl (run
clock-budget-dry-1, runs/clock_budget.rst): clk insertion 586.7 ps at SS,
and a spread of 106.6 ps at SS and 119.7 ps at FF, since u_slice0's tap
hangs ahead of the tree's root and the unrepeated wire from the clock
port's buffer to the root routed about 60 ps slower than estimated
(runs/clock_root_wire.rst). The same database gave a hold buffer share of
5.42% and a slice utilization of 55.8%. The whole CI of commit a1ad809 ran
beside it with an empty HOME and passed in 24 min 51 s (run ci-full-2).

The second attempt of the first round stopped the same way, about 50
minutes in, on another untouched pin::

    [ERROR DRT-1231] Pin u_config.window_limit\[60\]$_DFFE_PP_/SI does not have access point

and the third and last attempt was routing when this record was written.
Each attempt costs about 50 minutes at the top, so the round can take
2.5 hours, and a fourth stop would end it. Both stops came on scan pins of
registers whose own nets the round had not changed, which points at cells
that the round placed beside them. Commit e6c3c08 adds ECO_NEIGHBOR_UM to
the rounds, which destroys ahead of routing the wires of every signal net
on a cell within that reach of a changed one. It is off unless set. Its
first trial (eco-neighbor-1) on the slice's routed database of this run,
with a reach of 1.0 um, took the slice's round from 84 nets to route again
to 1,952 and was in its routing when this record was written, so it is
neither judged nor set in either level's flow.

The top's repair rounds, its views, its sign-off and the project's own
checks had not finished when this record was written, so no figure of the
finished top is given here.


10. The seventh run (clean-signoff-7)
-------------------------------------

After clean-signoff-6 started, main changed in ways that its top must be
built again for: the RTL change in cre_egress (runs/rtl_freeze.rst), the
top's 320 ps slew limit on every pin (runs/flat_electrical.rst) and the
repeated wire from the clock port's buffer to the tree's root
(runs/clock_root_wire.rst). A clone of commit 417140c with an empty build
folder started `make signoff` at nice 19 beside clean-signoff-6 at 10:24.
Its slice should repeat the slice of clean-signoff-6, since neither the
slice's RTL nor any step that the slice runs changed, but its inputs'
digest counts every RTL file, so it is built again.

The machine stopped every run at 11:45, when the slice's repair round was
routing. The folder survived, and `make signoff-continue` took the build up
again in the same clone at 12:07, with the slice 6 threads and the top 12,
as in every build of record; the round was started again from its
beginning, since a round keeps nothing until it ends. The slice's final
database is that of clean-signoff-6 byte for byte (eco_1 6_final.odb,
SHA-1 f88a4bcef934), and its sign-off again failed on record alone, since
the clone's runs/signoff.csv holds the slice of clean-signoff-4.
`signoff run signoff/cre_slice.toml --record` in the same clone then gave::

    SIGNOFF PASS cre_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with setup +17.4 ps at SS, hold +3.5 ps at FF, 2,296.1 um2 of cells and
94,357 um of wire, the rows already in main's runs/signoff.csv.

The top's flow started at 12:27. At the tree stage the four slice pins
arrived at 231.7 to 257.4 ps against their aim of 238.5 ps (FLW-0967), and
the stage's repair added 1,185 hold buffers, with setup at +2.9 ps. Global
routing had no overflow, but its timing repair began at -431.2 ps on 921
endpoints and ended short::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -431.202 |   -17911.2 |   -68570.8 |    921 | u_result_alloc.free\[33\]$_SDFF_PN1_/D
    final |       5 |    1294 |       41 |      5 |    71 |    +0.0% | -188.638 |    -3819.7 |    -4906.8 |     97 | u_result_alloc.free\[32\]$_SDFF_PN1_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 2453 endpoints with hold violations.

clean-signoff-6 had begun its repair at global route at -144.7 ps and ended
at +10.2 ps. The path to u_result_alloc.free[33], read on the tree stage's
database with global-route parasitics in a scratch session (-498.0 ps
there, -31.3 ps with placement parasitics), runs from free[27] through
17 cells whose locations alternate between y = 170.4 to 172.5 um and
y = 254.9 to 257.6 um, so it crosses slice 1 four times. Its long nets
read 91.7, 54.5, 119.7, 103.5 and 160.0 ps of wire delay at slews up to
481.8 ps. The 64 free registers lie at y = 169.8 to 258.1 um, in the
channel between slices 1 and 2 and in the one between slices 0 and 1. A
count of the cells placed in the channels between slices (inside the
column's width) gives the following, in cells.

========================  ================  ================
channel                   clean-signoff-6   clean-signoff-7
========================  ================  ================
slice 0 to slice 1        28                336
slice 1 to slice 2        611               926
slice 2 to slice 3        10                6
u_result_alloc in them    0                 64
========================  ================  ================

In clean-signoff-6 the free registers lay together in the east strip
(x = 156.1 to 161.7 um). The floorplan leaves the channels open to global
placement, and the timing-driven placement of this netlist, which differs
from clean-signoff-6's by the RTL change in cre_egress, split the allocator
between two of them. The build was stopped by hand at 13:13, during the
hold repair of global route, since no repair round could recover 188 ps.
Commit f447ee8 holds global placement to 10% density over the three
channels and releases the blockages before legalization, as the slice does
beside its macro pins.


11. The eighth run (clean-signoff-8)
------------------------------------

A clone of main at commit f447ee8, with an empty build folder, started
`make signoff` at 13:15 (slice 6 threads, top 12). That commit held the
channels between slices by placement blockages, which trial top-channels-1
then found to stop global placement (runs/top_channels.rst), so the clone
was moved to commit b37ddfd, which holds them by stand-in cells, while the
slice was still building and before the top started. The two commits differ
only in flow/cre_top/, the specification and the records, none of them an
input of the slice (scripts/level_inputs.sh), so the slice's inputs and
their digest are the same for both, and the build is that of commit
b37ddfd.

The slice's final database is that of clean-signoff-6 and clean-signoff-7
byte for byte (eco_1 6_final.odb, SHA-1 f88a4bcef934), and its sign-off
passed on the figures recorded in runs/signoff.csv::

    SIGNOFF PASS cre_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The top's flow started at 14:13 from its synthesis. Its synthesized
netlist, floorplan and placement are the files of trial top-channels-1
(SHA-1 of 3_place.odb b9e467a1affb), and its tree stage and global route
gave the trial's figures: 18 and 7 hold buffers, no overflow, setup
+10.0 ps and hold +15.0 ps after repair. Detailed routing reached
0 violations in 1 h 14 min with 427,566 um of wire.

The routed top before its repair rounds (base 6_final.v with the flow's
6_final.spef) was read flat with the slice's sign-off netlist and
parasitics of this run by scripts/clock_budget.tcl and
scripts/flat_timing.tcl of commit b383dce (run clean8-dry-1, one mode and
corner a session). The clock budget at SS in func, in ps::

                             at registers and memories         behind the clk pin
    partition       clk pin   latest     mean earliest   latest     mean earliest
    u_slice0          263.3    534.7    507.6    488.6    271.5    244.3    225.3
    u_slice1          263.9    542.8    515.6    496.7    278.9    251.7    232.8
    u_slice2          288.0    568.0    540.8    521.9    280.1    252.9    233.9
    u_slice3          328.6    609.9    582.7    563.7    281.2    254.0    235.1
    top registers         -    566.5    527.4    489.6

The readings of all four sessions are listed below.

==========  ======  ==================  ==================  =========  =========  ============
Mode        Corner  Insertion (ps)      Spread (ps)         Setup      Hold       Pins over a
                                                            (ps)       (ps)       slew limit
==========  ======  ==================  ==================  =========  =========  ============
func        SS      clk 609.9           clk 121.3           -32.7      +20.4      139
func        FF      clk 444.1           clk 124.3           +219.4     -28.4      90
scan_shift  SS      scan_clk 609.9      scan_clk 159.6      +3173.4    +20.4      139
scan_shift  FF      scan_clk 444.1      scan_clk 168.9      +3488.6    -28.4      90
==========  ======  ==================  ==================  =========  =========  ============

scripts/check_targets.py on the same flat reports, the routed top before
its rounds and the slice's final database gave::

    PASS  SLVT share of cells, assembled                               12.8        <= 28.0 %
    PASS  hold buffer share of cell area, assembled                    5.80         < 10.0 %
          cre_top: 41881 cells, 3999 SLVT, 6578 um2 of cells, 490 um2 of hold buffers
          cre_slice: 17676 cells, 2596 SLVT, 2296 um2 of cells, 106 um2 of hold buffers
    PASS  cre_slice utilization                                        55.8       48 to 56 %
    PASS  channel u_slice0 to u_slice1                                 9.98      0 to 12.0 um

with the clock lines of the table below and a failure for the top's
sign-off report, which did not exist yet.

axi_clk came to 469.5 ps at SS with a spread of 19.3 ps. Setup, hold and
slew are those before the repair rounds, which the rounds are there to
close. The clock figures are not: the rounds move no tap. Two causes show.
u_slice3's pin arrives 65 ps after u_slice0's, since its tap hangs on the
root's own net, 34.4 ps after its aim at the tree stage (trial top-tap-1
moves it, runs/top_channels.rst, section 4), and the axi_clk registers
(450.2 to 469.5 ps) now land before the core registers (from 488.6 ps),
which widens scan_clk's spread in scan shift. At the tree stage the AXI
gate was put within 1.0 ps of its aim, so routing made the AXI branch
earlier than its estimate while it made the core tree and the slice taps
later (the top registers' mean is 527.4 ps routed against a target of
484.1 ps).

The first repair round read setup -32.7 ps (30 endpoints) and hold
+20.4 ps before repair and +15.5 ps and +20.4 ps after it. Its pin step
(ECO_SPLIT_PINS) marked 1,779 pins on 1,185 nets, so 1,407 nets were to be
routed again. Its electrical report after repair left five pins over
320 ps, all output ports of slice scan chains (scan_out[11] at 472.4 ps):
the port buffer of scan_out[11] stands in the middle channel, 168 um from
its pin on the north edge, and no repair buffers the net from a port
buffer to its pin. The build was stopped by hand at 16:14, in the round's
detailed routing, to give the machine to a routed trial of the slice taps,
since the clock figures above could not be closed by the rounds.


12. The ninth run (clean-signoff-9)
-----------------------------------

A clone of commit b383dce (main with the slice taps' distance weight of
trial top-tap-1) and an empty build folder started `make signoff` at
16:13. It was stopped by hand at 16:36 in the slice's detailed routing, to
give the machine to the routed trial of the slice taps, and since
clean-signoff-8's reading had shown that the top's clock needs more work
than the taps (runs/top_channels.rst, section 5). No figure of it is used.


13. The tenth run (clean-signoff-10)
------------------------------------

A clone of commit e971393 and an empty build folder started `make signoff`
at 17:57 (slice 6 threads, top 12). Against clean-signoff-8 the commit
aims the AXI clock gate 55 ps after the core registers' mean at the tree
stage (::axi_tap_lag_ps in flow/cre_top/setup.tcl), keeps the slice taps'
distance weight of trial top-tap-1, and lets the repair rounds lay a chain
of buffers from a far output-port driver to its pin (ECO_PORT_REACH_UM).

The slice's final database is again that of clean-signoff-6 to 8 byte for
byte (eco_1 6_final.odb, SHA-1 f88a4bcef934), and its sign-off passed::

    SIGNOFF PASS cre_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The top's tree stage put the slice pins at 235.3 to 251.5 ps against an aim
of 238.0 ps and the AXI gate at 360.6 ps against its aim of 357.4 ps (the
core registers' mean of 484.1 ps plus 55 ps, less the branch's measured
insertion). Global route ended with setup +10.1 ps and hold +7.6 ps after
repair (RSZ-0064 left the hold margin of 15 ps unmet on one scan path),
with no overflow. Detailed routing took 1 h 12 min to 0 violations and
424,799 um of wire.

The routed top before its rounds (base 6_final.v with the flow's
6_final.spef for both corners) was read flat with this run's slice
sign-off netlist and parasitics (run clean10-dry-1, scripts of commit
e971393, one mode and corner a session). Clock figures, in ps::

                              SS func   FF func   SS scan_shift   FF scan_shift
    clk insertion               566.1     405.2
    clk spread                   81.0      79.3
    axi_clk insertion           529.1     325.6
    axi_clk spread               19.9      17.8
    scan_clk insertion                              566.1           405.2
    scan_clk spread                                  81.0            97.4

At SS the axi_clk registers (509.2 to 529.1 ps) now lie inside the core
range (485.1 to 566.1 ps); at FF they still come 18 ps before the
earliest core register, so scan_clk's spread in scan shift is 97.4 ps
against 100. Timing before the rounds: setup -48.5 ps at SS (16
endpoints), hold -9.1 ps at FF (2 endpoints, a scan path in u_config and
result_data[31] into u_egress), and in scan shift at SS hold -19.8 ps on
24 endpoints, all s_axi_wdata inputs into u_axi_slave. The AXI registers
now clock after the edge from which scan shift times every functional
input (the top's scan shift constraints), while the flow's SDC, which the
rounds load, times the AXI inputs from axi_clk alone, so no round sees
those 24 misses. Slew: scan_out[11] at 435.8 ps (five pins over 320 ps at
SS), before the rounds' port chains.

Round 1 (slow corner) read setup -48.5 ps and hold +22.1 ps before repair
and +15.2 ps and +22.1 ps after it. Its port step laid 75 buffers on 34
scan_out ports between 60.3 and 166.3 um from their drivers (FLW-0959,
FLW-0960), its leaf step strengthened one clock leaf (102.2 ps of slew),
and ECO_SPLIT_PINS marked 1,752 pins on 1,190 nets; 1,449 nets were routed
again.
Its detailed routing ended at 0 violations with 425,100 um of wire.

Round 2 (fast corner) read hold -10.0 ps on 4 endpoints and repaired it
to +6.2 ps, strengthened the same clock leaf again (clkleaf_432 to
BUFx16f, 99.1 ps read at FF) and laid no port buffer, the chains of round
1 standing within 60 um of their pins. Its routing ended at 0 violations
with 425,092 um. The rounds ran beside clean-signoff-11's flow, so their
times are not those of a machine to itself.

The top's sign-off gave SIGNOFF FAIL on three checks, each by items that
the rounds could not see:

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 3 pins over; worst _38564_/A2 0.4167 ns (at most 0.32), wire12877/Y 0.4119 ns (at most 0.32)
          fail slew/scan_shift/SS: the same 3 pins
    FAIL  slack        35 of 36 items passed
          fail hold/scan_shift/SS: -0.016962 ns (at least 0), s_axi_wdata[12] to u_axi_slave.access_write_data[12]$_DFFE_PP_/D; 24 of 16932 endpoints miss
    FAIL  clocks       11 of 13 items passed
          fail slew/func/TT: 60.533 ps (at most 60), u_ingress_queue.recent_slot[0][1]$_DFF_P_/CLK; 1 of 7770 pins over
          fail slew/scan_shift/TT: the same pin

- Hold in scan shift at SS: the 24 s_axi_wdata inputs that clean10-dry-1
  had read before the rounds. Scan shift times every functional input from
  scan_clk's mean arrival, and the AXI registers now clock after it, while
  the rounds time the AXI inputs from axi_clk alone. Commit 4ae72d7 has the
  slow round repair their hold from the core edge as well
  (ECO_SHIFT_HOLD_INPUTS); run shift-hold-1 showed that round reading the
  same 24 endpoints at -19.8 ps and repairing them with 24 hold buffers.
- Slew at SS: round 1's repair_design repeated a long net with an
  HB1xp67 (wire12877), the weakest delay cell, which the placement estimate
  of the new net passed and which came to 411.9 ps routed. Round 2, at the
  fast corner alone, could not see it. Commit 6b3e5e8 keeps the HB cells
  for hold repair only in the rounds (ECO_HOLD_ONLY_CELLS). Not yet run.
- Clock pin slew at TT: clkleaf_432 drives 22 registers within 7.4 by
  28.6 um and was strengthened twice (BUFx8 to BUFx12f in round 1, to
  BUFx16f in round 2), the pin still 0.5 ps over 60 ps. The leaf hangs at
  the end of a chain of BUFx2 delay buffers (clkdelay_1138), so each larger
  leaf buffer also loads that chain's last BUFx2 more and slows its own
  input; that is a reasoned cause, not yet measured. Not yet fixed.

The project's own checks in the same make read flat timing on both levels'
sign-off netlists and parasitics: setup +3.9 ps at SS, hold +26.3 ps at SS
and +0.2 ps at FF in func; in scan shift hold -19.0 ps at SS on the same 24
AXI inputs and +0.2 ps at FF; the three slew pins at SS in both modes.
Every target of scripts/check_targets.py passed (19 of 19)::

    PASS  SLVT share of cells, assembled                               12.8        <= 28.0 %
    PASS  hold buffer share of cell area, assembled                    5.61         < 10.0 %
    PASS  cre_slice utilization                                        55.8       48 to 56 %
    PASS  channel u_slice0 to u_slice1                                 9.98      0 to 12.0 um
    PASS  insertion clk func SS                                       570.7         <= 595 ps
    PASS  arrival spread clk func SS (14565 pins)                      77.7         <= 100 ps
    PASS  insertion clk func FF                                       408.7         <= 595 ps
    PASS  arrival spread clk func FF (14565 pins)                      79.0         <= 100 ps
    PASS  insertion axi_clk func SS                                   535.1         <= 714 ps
    PASS  arrival spread scan_clk scan_shift SS (15076 pins)           77.7         <= 100 ps
    PASS  arrival spread scan_clk scan_shift FF (15076 pins)           95.7         <= 100 ps
    PASS  IR drop, both levels                                         2.87         <= 3.0 %

(excerpt; the other channels, axi_clk at FF and each level's IR drop
passed too). Scan shift flushed the slice's 6 chains (1,806 flops) and the
top's 40 with the slices' (14,994 flops), the floorplan check and the
four-state simulation passed, and scripts/port_budgets.py failed on nine
groups of slice ports (signoff/pending, slice_port_budgets). The top's
sign-off figures: cell area 6,554.7 um2, 425,093 um of wire, power at TT
296.2 mW with the workload, IR drop 0.95%, DRC 0 and LVS clean. `make
signoff` ran from 17:57 to 23:10, partly beside clean-signoff-11.

The clock targets, hold-buffer area and slice utilization, missed by every
earlier build of record, are met in this build. The top is not signed off
on the three items above; fixes for two are in main (commits 4ae72d7 and
6b3e5e8) and the clock pin slew at TT is open.


14. The eleventh run (clean-signoff-11)
---------------------------------------

A clone of commit 4ae72d7 (the AXI inputs' shift hold repaired in the slow
round, the AXI gate aimed 65 ps late) and an empty build folder started
`make signoff` at 21:07, beside clean-signoff-10's rounds. Its slice is
built from the same inputs but flow/common/eco.tcl, which the slice's round
runs without the new setting. Its top's detailed routing was held (SIGSTOP
by a watch script) from 22:31 to 22:37, until clean-signoff-10's second
round had finished routing, since two top detailed routings do not fit in
the machine's memory (run portbuf-eco-1 was killed so). Its slice's final
database is again f88a4bcef934 and its sign-off passed (28 checks); its
top's global route ended at +15.0 ps hold. The top's detailed routing was
then killed by the kernel's out-of-memory handler at 23.5 GB, during
clean-signoff-10's top sign-off and flat checks, which the watch script
had not guarded against. It was not taken up, since main had moved on to
commit 6b3e5e8 (clean-signoff-12).


15. The twelfth run (clean-signoff-12)
--------------------------------------

A clone of commit e4eac7f (main with commits 4ae72d7 and 6b3e5e8: the AXI
inputs' shift hold repaired in the slow round, the AXI gate aimed 65 ps
late, and the delay cells kept to hold repair in the rounds) and an empty
build folder started `make signoff` at 23:12. A whole build takes longer
than the rest of the session, so it is to be taken up with `make
signoff-continue` in its clone. The clock pin slew at TT of
clean-signoff-10 is not addressed in it.

CI's whole script of commit 68ad260 (main with documents only changed since
e4eac7f) ran in a clone with an empty HOME, at nice 19 on four cores beside
this build's slice and top flow, and passed in 978 s (run ci-full-4).

The session stopped while the slice was in detailed routing. The build was
not taken up: the machine was replaced before the next session, and the
clone and its build folder went with it. Main's constraints had changed by
then (section 16), so every level was built again.


16. The thirteenth run (clean-signoff-13)
-----------------------------------------

Commit e823131 adds the early check derate of 1.10 on the memories to all
four SDCs, so that every macro hold check is timed at the 55 ps of the
implementation specification (section 3, Memories) and not at the
library's 50 ps: OpenSTA scales a hold check by the early check derate,
which none of the SDCs set before. The top's SDCs also derate the slices'
result buffers (fakeregfile_64x64) where the slices' netlists are linked
with the top, in flat timing. The flow, its repair rounds and the views
read these SDCs or the flow's copies of them, which keep the lines (the
sign-off's effective SDC of the slice lists set_timing_derate -cell_check
-early 1.1 on both slice memories). Against clean-signoff-10 the build
also carries commits 4ae72d7 (the AXI inputs' shift hold repaired in the
slow round, the AXI gate aimed 65 ps late) and 6b3e5e8 (the delay cells
kept to hold repair in the rounds), neither yet in a finished build.

A clone of commit e823131 and an empty build folder started `make
signoff` at 06:05 (slice 6 threads, top 12).

Slice
~~~~~

The slice's flow, its repair round and views ran from 06:05 to 07:00
(detailed routing 1,089 s). Its first sign-off failed on one check only::

    ERROR mutants      0 of 1 items passed, 70 s
            error run: the bench did not start: prlimit: failed to execute
            .../signoff/cre_slice/mutants/bench0/test=release.sh: Text file busy
    SIGNOFF FAIL cre_slice (not signed off): 27 passed; failed: mutants

The sign-off command could not start its mutant bench (the kernel's
ETXTBSY on a script that it had just written), so that check did not run.
The same command on the same build folder, run again at once beside the
top's flow, passed::

    PASS  mutants      2 of 2 items passed, 297 s
    SIGNOFF PASS cre_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The slice's final database (eco_1 6_final.odb, SHA-1 214e69bf1667) is a
new one, since hold is now repaired to 55 ps at the macros: its figures
are setup +16.3 ps at SS, hold +6.8 ps at FF, cell area 2,307.9 um2,
utilization 55.99%, power 60.5 mW at TT and IR drop 1.91%. The round's
first reading (the flow's 6_report before it) had -6.8 ps of hold at a
partial sum macro's wdata_in, against a library hold time of 55.00 ps.

One macro input's hold check, from the sign-off's own report
(timing/func/FF/hold.rpt, in ns), is its worst hold path::

    Endpoint: g_result[1].u_result_ram.u_macro   (wdata_in[59])
                                  0.0080    0.2101   clock uncertainty
                                 -0.0059    0.2041   clock reconvergence pessimism
                                  0.0550    0.2591   library hold time
                                            0.0068   slack (MET)

The build before (clean-signoff-10) could not be read again: its
databases went with the replaced machine. The same path on this build's
sign-off netlist and FF parasitics, timed in OpenSTA once under the slice
SDC of this commit and once under that of commit d206a30 (the commit
before, without the early check derate), gives (ps)::

    SDC of e823131:  55.00  259.12   library hold time    6.82   slack (MET)
    SDC of d206a30:  50.00  254.12   library hold time   11.82   slack (MET)

The first line agrees with the sign-off's report; the 5 ps that the
earlier constraints left out are the difference.

Top
~~~

The top's flow ran from 07:09 (detailed routing 4,389 s, 0 violations,
peak 27.3 GB). Global route's repair ended at -15.0 ps of setup on one
clock gate's SE pin (the flow's reading with its margin; a scratch reading
of 5_1_grt.odb at SS with global-route parasitics gave +1.7 ps on the same
path from scan_en) and at +14.8 ps of hold.

The first repair round (slow corner) read setup -22.8 ps (20 endpoints)
and hold -94.6 ps (76 endpoints, with 74 AXI inputs also timed from the
core edge), strengthened two clock leaves (clkleaf_413 and clkleaf_448,
BUFx8 to BUFx12f, leaf slews 108.2 and 91.6 ps at SS), laid 75 buffers on
33 far scan_out ports, and ended at setup +13.5 ps and hold +6.0 ps (its
own readings). Its routing of 1,989 nets took 81 minutes, since the
router's first pass left 8,667 violations. The second round (fast corner)
read hold -47.4 ps (120 endpoints) and ended at +6.2 ps, with 1,555 nets to
route again.

A scratch reading of the first round's database (eco_1 6_final.odb with
that round's SPEF, TT libraries, the functional SDC) put the worst register
clock pin at 50.3 ps at TT, on clkleaf_413's registers, and the slice clk
pins of u_slice1 and u_slice3 at 68.4 and 66.0 ps. It is a reading of the
flow's single extraction, not a sign-off, and was made to see whether the
clock pin slew of clean-signoff-10 would recur.

The build ran to its end (views, the top's sign-off and the own checks)
after the session's landing time. The top's sign-off::

    SIGNOFF FAIL cre_top (not signed off): 25 passed; failed: slack, clocks, electrical; open: record

    fail setup/func/SS: -0.44276 ns, s_axi_wstrb[2] to u_axi_slave.kind[0]$_DFF_P_/D; 30 of 25003 endpoints miss
    fail setup/func/TT: -0.00145 ns, same path, 1 endpoint

The clock pin slew at TT, the slew at SS and the hold in scan shift at SS
of clean-signoff-10 pass here: the sign-off reported their pending rows as
unused, and they were removed. The own checks failed on flat setup
(-442.8 ps at SS in func), flat hold at FF (-5.7 ps func, 47 endpoints;
-2.7 ps scan shift, 20), scan_clk spread (107.0 ps SS, 107.6 ps FF) and
six slice port budget groups. The setup miss on the AXI inputs follows
the slow round's hold repair of those inputs from the core edge (a
reasoned cause, not yet read from the paths). These figures were read from
the make's log only; the reports were not read further in this session.
