Scan chains ordered by leaf clock net
=====================================

The hold buffer target (under 10% of cell area over the top and four
slices, Heimaey-CRE statement of work) missed at 13.30% in run
top-eco-2-checks. This record finds where the hold buffers go, and tries an
order of the scan chains that needs fewer of them.

1. Where the hold buffers go
----------------------------

scripts/hold_cells.py follows each of the resizer's hold buffers (instances
named hold<n>) through any further buffers to what it leads to, and splits
the scan paths (QN of one flop to SI of the next) by whether both flops sit
on one leaf clock net. On the final databases of the builds of record::

    top, run top-eco-2: hold buffers 18341, 1337.2 um2 of 7335.3 um2 of cells (18.23%)
      flop SI                             8234     600.3 um2
      flop D                              4909     357.9 um2
      logic                               2721     198.4 um2
      flop SI + logic                     1794     130.8 um2
      memory                               445      32.4 um2
    scan paths into SI:
      within one leaf                 2410,    303 through hold buffers
      between leaves                  5344,   4931 through hold buffers

    slice, run slice-route-5: hold buffers 3182, 232.0 um2 of 2424.6 um2 of cells (9.57%)
      logic                                816      59.5 um2
      flop SI + logic                      748      54.5 um2
      flop D                               639      46.6 um2
      flop SI                              613      44.7 um2
      memory                               337      24.6 um2
    scan paths into SI:
      within one leaf                  774,     80 through hold buffers
      between leaves                  1026,    730 through hold buffers

Over half of the top's hold buffer area sits on scan paths, and nearly all
of it on paths between two leaves: 92% of those took hold buffers, against
13% of the paths within one leaf. The flop's clock-to-QN at FF (about 29 ps
for SDFHx1) covers the SI pin's hold (about -3 ps) and the flow's 15 ps hold
margin when both flops share a leaf, but not the skew between two leaves.
The chains are stitched by location before the tree exists (flow/cre_top/
stitch.tcl), so about two thirds of the top's scan paths ran between leaves.

The resizer's own count understates the buffers: top-final-5's tree stage
reports 'Inserted 9923 hold buffers' (RSZ-0032), while its database holds
16,760 instances named hold<n> after that stage. The figures here count the
instances.

2. Trials
---------

Each trial starts from the placed database of a build of record (top-final-5
or slice-route-5): the stage results 1_* to 3_* and the objects folder of
its base variant were copied into a variant of a scratch clone's build, and
the flow's tree stage (for the slice, global routing too) ran on them::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/LEVEL/config.mk \
      WORK_HOME=$PWD/build/LEVEL NUM_CORES=N FLOW_VARIANT=VARIANT do-cts do-5_1_grt

with the ordering in post_clock.tcl, between the tree's own edits and the
repair. The slice trials set ::scan_out_ports to scan_out* and
::scan_leaf_reach_um to 8.0 in the slice's setup.tcl; the grouping trials
ordered as runs/scan_order_trial.tcl gives. None is a build of record.
Two orders were tried:

- grouping: each leaf's flops follow each other, the leaves in the order in
  which the stitched chain first meets them;
- reach (committed, scan_order_by_leaf in flow/common/scan.tcl): the chain is
  walked in stitched order, and after each flop comes the nearest flop of the
  same leaf not yet taken if one lies within the reach, else the next one not
  yet taken in stitched order.

The flow's log line gives the scan paths between leaves before and after,
for example::

    [INFO FLW-0909] Scan paths between leaf clock nets: 5344 before ordering by leaf, 1333 after; 40 buffers removed.

(the 40 buffers had fed only an old SI pin).

================== ====== ======== ============ ============== =============== ============ ================
run                level  order    paths        hold buffers   cell area um2   scan path    timing
                                   between      um2 (stage)                    length um
                                   leaves
================== ====== ======== ============ ============== =============== ============ ================
top-final-5        top    stitched 5,344        1,221.9 (tree) 7,190.6         26,681       setup +9.8 ps,
                                                                                            hold -32.4 ps SS
                                                                                            and -51.5 ps FF
                                                                                            left (RSZ-0064)
top-scan-order-1   top    grouping 1,333        782.0 (tree)   6,748.1         39,716       setup +8.0 ps,
                                                                                            hold +4.3 ps SS,
                                                                                            +11.3 ps FF
top-scan-order-2   top    reach 8  1,702        799.4 (tree)   6,764.4         33,189       setup +10.2 ps,
                                                                                            hold -41.7 ps SS
                                                                                            and -51.5 ps FF
                                                                                            left (RSZ-0064)
slice-route-5      slice  stitched 1,026        232.0 (grt)    2,424.6         4,234        setup +9.5 ps
slice-scan-order-1 slice  grouping 216          185.5 (grt)    2,378.8         5,422        setup -3.6 ps
slice-scan-order-2 slice  reach 8  250          190.6 (grt)    2,382.6         3,936        setup -2.6 ps
================== ====== ======== ============ ============== =============== ============ ================

Timing is the flow's own after its repair at that stage (estimated
parasitics; the tree stage's report for the top, FLW-0009 at global route
for the slice), not a sign-off figure. The scan path length is the Manhattan
distance between successive flops' centres.

At the top, grouping took 36% off the hold buffer area after the tree
(1,221.9 to 782.0 um2) and let the tree's hold repair finish, at 1.8 ps of
setup; it also lengthened the scan paths by half, since a leaf's flops are
spread along the stitched order. The reach of 8 um took nearly as much
(799.4 um2) and lengthened the scan paths by a quarter; its repair stopped
with misses left, as top-final-5's did (RSZ-0064, the same -51.5 ps at FF),
which that build's repair at global route went on to close. At the slice
the reach left 250 paths between leaves against grouping's 216, with shorter
scan paths than stitched.

Counted at the tree stage, the top's 423 um2 less would take the assembled
share from 13.30% to about 11% if routing and repair add what they added in
top-final-5 and top-eco-2; that is an estimate, and the clean run's own
check gives the figure.

At the slice both orders cut the hold buffer area by about a fifth (232.0 to
185.5 and 190.6 um2), but setup at global route fell by 12 to 13 ps (see
'Routed' below). In both
trials the worst path starts with a hold buffer straight after a register's
QN, ahead of functional logic (hold4164 and hold3922), which slice-route-5's
worst path does not have; whether the new order caused that repair, or only
changed which path it fell on, was not traced, and neither trial was routed.

Routed. slice-scan-order-2 was taken on through detailed routing, fill and
the final report (slice-scan-order-3, the same scratch clone, 3 threads:
detailed routing 1 h 04 min to 0 violations), and the sign-off command was
run on its final database in another scratch clone whose build points at it,
with the slice's sign-off configuration of commit ba6f26c::

    figures: ... cell_area_um2=2382.6 wire_length_um=97743 power_mw=60.009 period_ns=1
             setup_slack_ns=0.017407 hold_slack_ns=0.003746 ...
    SIGNOFF PASS cre_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

Setup is +17.4 ps against slice-route-5's +11.7 ps, and hold +3.7 ps against
+4.4 ps (slice-signoff-7, the same port budgets): the 12 to 13 ps lost at
global route did not survive routing. The hold buffers stay at 190.6 um2
(8.00% of the slice's 2,382.6 um2 of cells, against 9.57%), and the slice's
utilization by check_targets.py's count falls from 57.64% to 57.04%.

With the delay cells. A third slice trial (slice-hb-order-1, another scratch
clone, 3 threads) took the same order with the platform's delay cells
HB1xp67 to HB4xp67 taken off DONT_USE_CELLS (every other *xp* cell still
barred, as in slice-hb-1) through the whole flow from slice-route-5's
placement. Detailed routing ended at 0 violations; the flow's final setup
was +13.79 ps. The sign-off command on its final database::

    figures: ... cell_area_um2=2328.2 wire_length_um=94904 power_mw=59.751 period_ns=1
             setup_slack_ns=0.013786 hold_slack_ns=0.003611 ...
    FAIL  record       15 of 17 items passed, 0 s
            fail cell_area_um2: 2328.2, recorded as 2424.6 (within 48.5)
            fail wire_length_um: 94904, recorded as 98371 (within 1.97e+03)
    SIGNOFF FAIL cre_slice (not signed off): 26 passed; failed: record; ...

Every check of the design passes, DRC, LVS and the gate-level simulation
with the delay cells among them; only the comparison with the recorded
figures of slice-route-5 fails, as it must for a different database. Its hold
buffers (scripts/hold_cells.py) are 1,344 cells of 137.1 um2, 5.89% of its
2,328.2 um2 of cells, and its utilization 56.27%.

At the top, the delay cells were tried at the tree stage only
(top-hb-order-1, a scratch clone, 3 threads, the reach order of commit
e06f2de with HB1xp67 to HB4xp67 taken off the top's DONT_USE_CELLS): hold
buffers after the tree fell to 4,753 cells of 484.7 um2 (against 799.4 um2
with the order alone), but the repair left setup at -16.6 ps at SS (against
+10.2 ps), with hold +17.6 ps at SS and -1.6 ps at FF. Why setup fell was not
traced; the top does not take the delay cells until a trial routes them.

3. Decision
-----------

The top orders its chains with a reach of 8 um (flow/cre_top/setup.tcl,
commit e06f2de), which the clean run clean-signoff-2 builds. The reach was
committed and the clean run started before top-scan-order-2 had ended; that
trial ran alongside, on the same commit. The slice keeps
its stitched order in that run, which had built the slice before the routed
trial ended; slice-scan-order-3 shows that the order passes the slice's
sign-off with better setup, so the slice takes it (with a reach of 8 um) at
the next rebuild of both levels, with the delay cells (slice-hb-order-1).
Counted with the top's 423 um2 less at the tree stage, four such slices
would put the assembled share near 9%; that is an estimate from trials, not
a measurement of a build.
