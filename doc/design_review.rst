======================================
Heimaey-CRE Design Review Findings
======================================

1. Findings
===========

The implementation plan was reviewed against the Heimaey-CRE statement of
work by three reviewers who had no part in it, each looking for one kind of
fault (ordinary operation, limits and errors, budgets), which gave DR-1 to
DR-8. A second review of the plan gave R2-1 to R2-5. Each finding below
was shown with a failing case worked through the plan, and each is fixed in
the Heimaey-CRE Implementation Specification and the Heimaey-CRE Interface
Specification. The last column names the testbench run, unit check, protocol
model or timing run that covers it.

======  ==========================================  ========  ==========================================  ====================================
Id      Failing case                                Severity  Fix                                         Covered by
======  ==========================================  ========  ==========================================  ====================================
DR-1    At a peer count of 2 a chunk completes      high      The new last address is written back at     workload (2-peer jobs, throughput
        every two cycles, but the descriptor                  the edge after the read, straight from      goal of 990 flits per kcycle),
        write-back could come no earlier than two             the stride adder, and an AXI table access   credit (a 2-peer job's chunks two
        edges after its read, the edge of the next            is granted only between two chunks.         cycles apart), axi_traffic
        read. Output fell to 667 flits per 1000                                                           (descriptor write in 2-peer traffic,
        cycles, and an AXI write in the idle cycle                                                        read back), top sign-off timing
        was overwritten by the stale copy.
DR-2    With credits withheld and one entry free,   high      Each flit reserves a result entry as it     credit (last arrivals one cycle
        two last arrivals a cycle apart both leave            leaves the queue, the reservation is        apart as the result buffer fills),
        the queue before either is known to be                returned at E3 if it was not last, and the  match pipeline model
        last, so the second finds no result entry             queue head waits while no unreserved entry
        at E3 with its data already in the slices.            is free.
DR-3    A resent copy after completion reopened     high      A completed slot is retired and keeps its   drops (late copies), release,
        the freed slot and waited for a partner               job and chunk, so a late copy is a          contribution model
        that never came, so every later chunk on              duplicate. A slot release register
        the slot was a conflict. A lost flit or a             abandons a chunk that cannot complete.
        job disabled in mid-chunk did the same.
DR-4    Setting the AXI clock phase at the release  high      The phase is forced to the closed phase,    reset_core (both release parities,
        of rst_n alone put two AXI edges 1 ns                 so a period can only stretch to 3 ns, and   master following axi_phase),
        apart or shifted the phase by one core                axi_phase shows the phase to the master.    reset_both
        cycle, and the master could not see the
        phase.
DR-5    rst_n arrives 450 ps into the cycle and     high      rst_n is registered at its pin and reaches  reset_core (rst_n at its minimum of
        had to reach registers 300 um away, and               the logic through local reset registers.    four cycles in traffic, in_ready and
        in_ready stayed high in the cycle that                in_ready and out_valid are cleared from     out_valid watched from R0),
        first sampled it, so a flit entered a                 the pin, so the links close two edges       reset_both (rst_n in each cycle of
        queue being reset. Gating in_ready                    before the logic is reset, and only         an AXI write, commit and read), top
        directly left 20 ps.                                  control state is reset.                     sign-off timing
DR-6    A core reset set the credit count to 16     medium    rst_n resets both links, and the result     reset_core (receiver cleared with
        while the receiver still held 10 flits,               receiver clears its buffers and credit      rst_n, link out of credits at the
        whose credits then raised it to 26 and                state with it.                              reset), assertion that no more than
        let a 32-peer chunk overrun the receiver.                                                         16 flits are outstanding
DR-7    Peer read, address add, fan-out, eight      medium    The flit address is registered after the    top sign-off timing, drops (first
        pairs of 64-bit compares and the window               add, the window check takes the next        and last byte inside and just
        OR came to about 1,090 ps at SS in one                cycle, and limits are stored less 63 so     outside, for a window at every bit
        cycle, before the carry chain for the                 that the check is two compares.             and random windows of all eight)
        flit's last byte.
DR-8    The platform's models OR each write into    medium    Each macro has its own model from its       tests/units/regfile_model/run.sh
        the word and have one port, or are empty,             Liberty pins, with reads unknown without a  (same-address read and write, three
        so 1.0 plus 1.0 was stored as infinity.               read and for a read and write of one        planted defects),
                                                              address at one edge.                        tests/units/ram_model/run.sh, every
                                                                                                          bench run on RTL and on both
                                                                                                          netlists (gatesim)
R2-1    A chunk of tenant A waits for egress while  high      A commit that disables an enabled job or    axi_traffic (tenant change with
        the host disables its job and commits it              changes its tenant ends the job. Its        chunks queued behind withheld
        for tenant B. Egress then reads B's                   queued chunks are discarded and counted,    credits)
        descriptor and sends A's sum to B's peers,            and a chunk already begun keeps the
        and B's windows let it pass.                          descriptor it read.
R2-2    A job number given to a new tenant meets    high      The job end frees every slot of the old     axi_traffic (job reused by another
        the old instance's retired slots with the             range.                                      tenant), contribution model
        same chunk numbers, so every contribution
        is a duplicate, and a slot left busy adds
        the new tenant's data to the old sum.
R2-3    A copy of chunk 0 delayed until chunk 1     high      Chunk numbers rise within a slot, and a     drops (copy one chunk older),
        has retired the slot differs from the                 chunk of the same job that is not newer     contribution model
        retired chunk and allocates the slot, so              than the slot's is a duplicate, in a
        both contributions to chunk 2 are                     retired slot and in a busy one.
        conflicts and the job stalls.
R2-4    A window with limit 62, or 0, is stored as  high      The subtraction is made on all 64 bits,     drops (limits 0, 62, 63, 126 and
        limit - 63 with a borrow, so its upper                and a window whose limit borrows is         2^32 + 10, each read back)
        compare passes every address and the                  stored disabled.
        tenant can write anywhere.
R2-5    A release meant for chunk 40 of slot 9      high      A release names slot, job and chunk, and    release (release racing the
        reaches the match after chunk 40 has                  has no effect on a slot that holds a newer  completion and the next chunk, late
        completed and chunk 41 has taken the slot,            or completed chunk. It leaves the slot      copy after a release), contribution
        so it destroys a contribution of chunk 41,            retired with the released chunk, because    model
        which can then never complete.                        the contribution model showed that a
                                                              freed slot is reopened by a late copy of
                                                              the released chunk.
======  ==========================================  ========  ==========================================  ====================================

Top sign-off timing is the slack check of the top's sign-off on its routed
database, at SS and FF in both modes, which times every path of the
descriptor, reset and egress stages. Run clean-signoff-10 (commit e971393,
with the RTL change after freeze in cre_egress, runs/rtl_freeze.rst) timed
the routed top with setup +3.9 ps at SS and hold +6.4 ps at FF in
functional mode. Its slack check failed on hold in scan shift at SS,
-17.0 ps on 24 s_axi_wdata inputs, none of them a path of those stages.

The review also noted two estimates close to their limits without a failing
case. The table below gives the run that measured each.

================================  ==============  ======================================  =========================
Item                              At review       Measured                                Covered by
================================  ==============  ======================================  =========================
partial sum normalise and write   about 1,020 ps  restructured (Implementation            slice sign-off timing
stage                             in RVT          Specification, section 5), slice setup  (clean-signoff-10)
                                                  +17.4 ps at SS
hold buffers                      about 9% of     5.61% over the top and four slices,     scripts/check_targets.py
                                  cell area       under the limit of 10%                  (clean-signoff-10)
================================  ==============  ======================================  =========================

2. Checks of the Table
======================

Every bench run, unit check and model named above exists and passes on
commit eafff7d (run review-check-1, runs/design_review_check.rst). The timing
runs and gatesim were not run again. For every finding but DR-1, a fault of
the kind that it describes was planted in a scratch copy of the RTL or its
macro models, and a named run failed on it. The late write-back of DR-1 was not
planted, so the descriptor write in axi_traffic has not been seen to fail on
that fault. Before commit eafff7d the credit run did not reach the failing
case of DR-2, and its planted fault passed every bench run.

3. Later Changes
================

A later change to the architecture is reviewed in the same way before it is
built, and its findings are added to the table above.
