RTL freeze
==========

The RTL is frozen at commit ce1175e ("Steer the job table lookup from a core
register, not the AXI request"): rtl/, rtl/models/ and designs/ have
changed since only as listed under Changes After Freeze. An RTL change needs a
reason from a report, a review or a failing test, given in its commit message
and in a record here.

At freeze the bench passes all twelve runs at both levels, and the
sign-off's coverage and mutant checks give (CI run of commit 9803835 in a
clean clone, `.ci/run`):

=========  ==============  ==================  =========================  ==========================
Level      Lines           Branches            Mutants, all               Mutants, control logic
=========  ==============  ==================  =========================  ==========================
cre_slice  100% (129/129)  100% (71/71)        100% (30 of 30)            70% (14 of 20)
cre_top    100% (778/778)  99.2% (355/358)     86.7% (26 of 30)           90% (18 of 20)
=========  ==============  ==================  =========================  ==========================

The three branches left at the top are in cre_axi_slave (bready or rready
held low, a core read cut by a core reset), and the survivors are listed in
runs/bench_mutants.rst.

Outlines
--------

=========  ===================  ===================  ================================
Level      Die (um)             Core (um)            Utilization, measured
=========  ===================  ===================  ================================
cre_slice  98.496 x 75.600      96.336 x 73.440      57.6% of the core, routed
                                                     (slice-route-5, cells and macros)
cre_top    213.496 x 342.400    211.336 x 340.240    55.2% of the core with the slices
                                                     and macros, routed (sign-off
                                                     figure of run top-signoff-1);
                                                     54.9% at global route, where the
                                                     top's own cells fill 22.9% of
                                                     the rest (run top-final-2)
=========  ===================  ===================  ================================

The slice was placed at 52.7% (check_floorplan.py on 3_place.odb of run
slice-route-5); the tree, its hold buffers and timing repair took it to 57.6%,
over the specification's 52% by more than the 4 points that the project's
floorplan check allows, which signoff/pending lists.

The top's figures were read from 5_1_grt.odb of run top-final-2 with the
OpenDB Python module: 49,461 instances other than blocks and fillers, of 6,832.9 um2, 2,820.1 um2 of
top memories and 29,785.2 um2 of slices in a core of 71,884.9 um2.

The routed top of run top-final-3 has the same cells (49,461, 6,832.9 um2 of
cells in the sign-off's count); the sign-off's placement check gives 55.19%
utilization over the core that it reports, 211.302 x 340.2 um.

Changes After Freeze
--------------------

No table write in a core reset (cre_egress)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench run reset_crossing places a core reset in each cycle of a PEER_HI
write and of a descriptor commit (runs/bench_mutants.rst, section 2.2). On the
frozen RTL it failed at one delay of each sweep::

   BENCH FAIL reset_crossing cycle 647: read 25ac after the write of cycle 609 with SLVERR: expected 00000105, got 00000205
   BENCH FAIL reset_crossing cycle 3002: read 1298 after the write of cycle 2978 with SLVERR: expected 01000005, got 02000005

In the first, R0 is edge 615. A trace of a scratch build (not committed)
gives the sequence below, each signal as it stands in the cycle before the
edge.

=====  =====  ============  ==========  ===========  ==========  ==========  =================
Edge   rst_n  core_reset_n  core_ready  start_table  table_busy  peer_grant  peer memory write
=====  =====  ============  ==========  ===========  ==========  ==========  =================
615    0      1             1           0            0           0           0
616    0      1             1           1            0           0           0
617    0      0             1           0            1           1           1
618    0      0             0           0            0           0           0
=====  =====  ============  ==========  ===========  ==========  ==========  =================

The access starts in the cycle before R1, while core_reset_n is still high,
so table_busy rises at R1. Egress grants it in the next cycle and the peer
memory is written at R2 (edge 617), where table_busy and table_grant are
reset. No acknowledge follows, and the slave answers SLVERR when it sees
core_ready low. The commit of job 20 fails the same way, with the descriptor
memory written at edge 2986. Both break the Heimaey-CRE Interface
Specification, section 7.1 (a write that gets SLVERR has no effect) and
section 9.1. Gating the start with core_reset_n would not close the window,
because the start comes before core_reset_n falls. The write in the cycle
before R2 is what must go.

In cre_egress the table's write enable of both memories is now gated with
core_reset_n. A grant in the cycle before R2 then reads the entry instead of
writing it, its grant is cleared at R2 as before, and the access gets SLVERR
with the table unchanged. In the same trace the peer memory write at edge 617
reads 0. An access granted in the cycle before R1 is written at R1 and
acknowledged at R2 with OKAY, as before, and the egress write-back of a
descriptor is not gated. Outside a core reset core_reset_n is high and nothing
changes. The release needs no gate. A release taken in the cycle before R2 is
acknowledged at R2 with OKAY, and the match stage that holds it is reset at the
same edge, where every slot becomes free in any case.

The first form of the fix (commit 01d527f) held table_request low instead.
It was replaced because it puts core_reset_n into the scheduling logic of
egress behind table_busy, which is the tighter path. The top's global-route
database of the clean build of commit f6cd0a6 (5_1_grt.odb, frozen RTL,
placement parasitics at SS, run rtlfix-sta-1) gives the figures below.

==================================================  ======================
Point                                               Value
==================================================  ======================
table_busy output, arrival                          637.3 ps
core_reset_n register output, arrival               644.7 ps
core_reset_n at the logic beside table_busy         955.1 ps
core_reset_n at the logic beside table_grant        994.7 ps
worst slack from table_busy (result_alloc)          +108.6 ps
slack at the descriptor memory's we_in              +206.9 ps
slack at the peer memory's we_in                    +125.2 ps
required time at the two we_in pins                 1,423.2 and 1,426.3 ps
==================================================  ======================

On its present buffer tree core_reset_n reaches the config side about 320 ps
after table_busy, against 108.6 ps of slack on table_busy's worst path. Beside
egress it arrives 428 ps before the write enables' required time. These are
estimates from a database that has not been through its repair rounds.

The change is in cre_egress alone, which only cre_top instantiates. The
slice's RTL (cre_slice and the lane, partial sum and result memory modules
that it instantiates) is unchanged, so only cre_top must be rebuilt. make will
still build the slice again, because scripts/level_inputs.sh counts every
``rtl/*.sv`` file as an input of both levels, but the slice's synthesis reads none
of the changed files. The builds of record and clean-signoff-4 were made from
the frozen RTL.

The table gives the runs before and after the change. The bench runs were
built with the commands of tests/reset_crossing/run.sh (commit 01d527f), and
the frozen column of the other eleven runs is that of so_top_after
(runs/bench_mutants.rst, section 5). The sweeps of reset_crossing have since
moved into reset_both, and the script has been removed.

==================================  ====================  ====================
Run                                 Frozen RTL            Changed RTL
==================================  ====================  ====================
reset_crossing                      FAIL, 2 errors        PASS
reset_both with the core-reset      FAIL, 2 errors        PASS
sweep of a write and a commit
the other eleven bench runs         PASS                  PASS
four-state simulation               PASS                  PASS
egress unit bench                   not run               PASS
top synthesis and early check       PASS (ci-full-1)      PASS (top-early-6)
==================================  ====================  ====================

Both forms passed make ci-signoff (runs ci-rtlfix-1 and ci-rtlfix-2,
runs/bench_mutants.rst, section 5).
