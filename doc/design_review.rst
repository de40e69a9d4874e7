======================================
Heimaey-CRE Design Review Findings
======================================

1. Findings
===========

The implementation plan was reviewed against the Heimaey-CRE statement of
work by three reviewers who had no part in it, each looking for one kind of
fault (ordinary operation, limits and errors, budgets). Each finding below
was shown with a failing case worked through the plan, and each is fixed in the Heimaey-CRE Implementation
Specification and the Heimaey-CRE Interface Specification. The last column names the testbench run, protocol model or
timing run that covers it.

======  ==========================================  ========  ==========================================  =============================
Id      Failing case                                Severity  Fix                                         Covered by
======  ==========================================  ========  ==========================================  =============================
DR-1    At a peer count of 2 a chunk completes      high      The new last address is written back at     workload (2-peer jobs),
        every two cycles, but the descriptor                  the edge after the read, straight from      axi_traffic (descriptor write
        write-back could come no earlier than two             the stride adder, and an AXI table access   in 2-peer traffic, read back),
        edges after its read, the edge of the next            is granted only between two chunks.         placement timing of the
        read. Output fell to 667 flits per 1000                                                           descriptor stage
        cycles, and an AXI write in the idle cycle
        was overwritten by the stale copy.
DR-2    With credits withheld and one entry free,   high      Each flit reserves a result entry as it     credit, match pipeline model
        two last arrivals a cycle apart both leave            leaves the queue, the reservation is
        the queue before either is known to be                returned at E3 if it was not last, and the
        last, so the second finds no result entry             queue head waits while no unreserved entry
        at E3 with its data already in the slices.            is free.
DR-3    A resent copy after completion reopened     high      A completed slot is retired and keeps its   drops (late copies), release,
        the freed slot and waited for a partner               job and chunk, so a late copy is a          contribution model
        that never came, so every later chunk on              duplicate. A slot release register
        the slot was a conflict. A lost flit or a             abandons a chunk that cannot complete.
        job disabled in mid-chunk did the same.
DR-4    Setting the AXI clock phase at the release  high      The phase is forced to the closed phase,    reset_core (both release
        of rst_n alone put two AXI edges 1 ns                 so a period can only stretch to 3 ns, and   parities, master following
        apart or shifted the phase by one core                axi_phase shows the phase to the master.    axi_phase)
        cycle, and the master could not see the
        phase.
DR-5    rst_n arrives 450 ps into the cycle and     high      rst_n is registered at its pin and reaches  reset_core (each phase of a
        had to reach registers 300 um away, and               the logic through local reset registers.    transfer, minimum length),
        in_ready stayed high in the cycle that                in_ready and out_valid are cleared from     reset_both, placement timing
        first sampled it, so a flit entered a                 the pin, so the links close two edges       of the reset paths
        queue being reset. Gating in_ready                    before the logic is reset, and only
        directly left 20 ps.                                  control state is reset.
DR-6    A core reset set the credit count to 16     medium    rst_n resets both links, and the result     reset_core (receiver resets
        while the receiver still held 10 flits,               receiver clears its buffers and credit      with rst_n), assertion that
        whose credits then raised it to 26 and                state with it.                              no more than 16 flits are
        let a 32-peer chunk overrun the receiver.                                                         outstanding
DR-7    Peer read, address add, fan-out, eight      medium    The flit address is registered after the    placement timing of the egress
        pairs of 64-bit compares and the window               add, the window check takes the next        stages, drops (first and last
        OR came to about 1,090 ps at SS in one                cycle, and limits are stored less 63 so     byte inside and just outside,
        cycle, before the carry chain for the                 that the check is two compares.             for a window at every bit and
        flit's last byte.                                                                                 random windows of all eight)
DR-8    The platform's models OR each write into    medium    Each macro has its own model from its       each model's own check on a
        the word and have one port, or are empty,             Liberty pins, with reads unknown without a  same-address read and write,
        so 1.0 plus 1.0 was stored as infinity.               read and for a read and write of one        every run on RTL and netlist
                                                              address at one edge.
R2-1    A chunk of tenant A waits for egress while  high      A commit that disables an enabled job or    axi_traffic (tenant change
        the host disables its job and commits it              changes its tenant ends the job. Its        with chunks queued behind
        for tenant B. Egress then reads B's                   queued chunks are discarded and counted,    withheld credits)
        descriptor and sends A's sum to B's peers,            and a chunk already begun keeps the
        and B's windows let it pass.                          descriptor it read.
R2-2    A job number given to a new tenant meets    high      The job end frees every slot of the old     axi_traffic (job reused by
        the old instance's retired slots with the             range.                                      another tenant), contribution
        same chunk numbers, so every contribution                                                         model
        is a duplicate, and a slot left busy adds
        the new tenant's data to the old sum.
R2-3    A copy of chunk 0 delayed until chunk 1     high      Chunk numbers rise within a slot, and a     drops (copy one chunk older),
        has retired the slot differs from the                 chunk of the same job that is not newer     contribution model
        retired chunk and allocates the slot, so              than the slot's is a duplicate, in a
        both contributions to chunk 2 are                     retired slot and in a busy one.
        conflicts and the job stalls.
R2-4    A window with limit 62, or 0, is stored as  high      The subtraction is made on all 64 bits,     drops (limits 0, 62, 63, 64),
        limit - 63 with a borrow, so its upper                and a window whose limit borrows is         axi_traffic (read-back of the
        compare passes every address and the                  stored disabled.                            stored window)
        tenant can write anywhere.
R2-5    A release meant for chunk 40 of slot 9      high      A release names slot, job and chunk, and    release (release racing the
        reaches the match after chunk 40 has                  has no effect on a slot that holds a newer  completion and the next
        completed and chunk 41 has taken the slot,            or completed chunk. It leaves the slot      chunk, late copy after a
        so it destroys a contribution of chunk 41,            retired with the released chunk, because    release), contribution model
        which can then never complete.                        the contribution model showed that a
                                                              freed slot is reopened by a late copy of
                                                              the released chunk.
======  ==========================================  ========  ==========================================  =============================

The first review also noted two estimates close to their limits without a
failing case: the partial sum normalise and write stage at about 1,020 ps in
RVT, since restructured (Implementation Specification, section 5), and hold buffers at about
9% of cell area. Both are watched at each placement and clock tree.

2. Later Changes
================

A later change to the architecture is reviewed in the same way before it is
built, and its findings are added to the table above.
