Testbench mutants and coverage
==============================

The top testbench (tb/cre_top_tb.sv) drives cre_top with vectors that
tests/gen_cases.py makes from the reference model, in the twelve runs that
designs/cre_top.json names. The slice's sign-off runs the same bench, with each
slice tested where it stands, and since the second round also a bench at the
slice's own ports (tb/cre_slice_tb.sv). This record keeps the mutant and
coverage results of both rounds. The design was changed once after the second
round, in cre_egress (section 2.2).

1. First Round
--------------

The sign-off command's mutants check first caught 25 of 30 mutants over all
modules of cre_top, one short of the bar. Three tests were added inside the
existing runs, and the check then passed at both levels (commit 5c9ef95). The
table lists each survivor that a new test caught.

==========================================  ============  ==========================================
Survivor                                    Run           Stimulus
==========================================  ============  ==========================================
release hold, one slot bit stuck            release       chunk C released into a slot retired with
(cre_ingress_queue)                                       C-1, the next chunk's first flit sent 0 to
                                                          9 cycles after the write, six slots an
                                                          offset
wready held after a write (cre_axi_slave)   axi_traffic   wvalid and awvalid raised up to three AXI
                                                          edges apart
carry-path rounding (cre_lane_normalize)    fp_special    A + ulp/2 + A - 2A and A + 3ulp/2 + A - 2A
                                                          in every element
==========================================  ============  ==========================================

2. Resets in Transfers Between Clocks
-------------------------------------

2.1 Stimulus
~~~~~~~~~~~~

Three reachable branches of cre_axi_slave were not driven: bready held low,
rready held low, and a core read cut off by a core reset. The core-reset sweep
of a write also stopped at 10 delays, and no sweep covered a read. A core
access takes 12 core cycles from awvalid or arvalid to the response handshake
with egress idle (reset_axi, every PEER_HI write), so each sweep now places R0
or A0 at 16 delays from the access's first cycle, which covers every cycle of
the access and the first cycles after it. The AXI reset can only change at an
AXI edge, so its sweeps reach each of the eight AXI cycles twice.

The runs below were extended. No run was added to designs/cre_top.json, which
holds the twelve runs that the sign-off allows.

=============  ================================================  ===============================================
Run            Stimulus                                          Outcome checked
=============  ================================================  ===============================================
axi_traffic    bready or rready held low for 30 to 120 AXI       each response stays on the port, unchanged,
               edges on writes and reads of RELEASE_CHUNK,       until it is taken, and the access's result is
               PEER_LO, PEER_HI, a descriptor word, an address   the model's
               outside the map and a counter, in traffic
reset_core     core reset while the held response of a           OKAY with the new entry, and the read's data
               performed PEER_HI write, then of a PEER_HI        kept through the reset
               read, is on the port
reset_core     core reset in traffic while the slices hold       the chunk sums only the contributions sent
               partial sums of a 32-peer chunk, then all 32      after the reset
               contributions to the same slot and chunk
reset_core     descriptor read waiting while egress is held      SLVERR with rdata 0
               inside a 3-peer chunk for credits, cut off by a
               core reset
reset_axi      AXI reset at 16 delays in a PEER_HI read          abandoned, or OKAY with the entry
reset_axi      AXI reset while a performed write's response is   the write stays in effect
               held on the port
reset_both     core reset alone and both resets at 16 delays in  OKAY with the entry or SLVERR with 0, or
               a PEER_HI read, both resets at 16 delays in a     abandoned; after the write, the rule below
               PEER_HI write (10 before), core reset alone at
               16 delays in a PEER_HI write and in a descriptor
               commit (section 2.2)
=============  ================================================  ===============================================

The bench now checks the following in every run:

- A read that gets SLVERR returns rdata 0 (Heimaey-CRE Interface
  Specification, section 7.1). Before, a read whose response the specification
  leaves open had no data check when it got SLVERR.
- A response stays on the port with the same bresp, rresp and rdata until
  bready or rready takes it.
- Where the specification leaves a write's outcome open, the read that
  follows accepts exactly the outcomes allowed: the new data after OKAY, the old
  data after SLVERR, and either after a write abandoned by an AXI reset. A
  response that was already on the port when the AXI reset came decides as if
  it had been taken, because the write was then performed. Before, the read
  accepted old or new data whatever the response.
- A run whose case file cannot be read fails. Before, it ran empty and
  passed.
- Each run with such accesses says how they ended, for example
  ``bench reset_both: accesses whose outcome the specification leaves open: 20
  OKAY, 6 SLVERR, 22 abandoned``.

Each new check was seen to fail once on a copy of cre_axi_slave.sv changed to
break it, which was not committed: bvalid and then rvalid dropped without a
ready (axi_traffic, ``write 0020: response withdrawn or changed before
bready``, and likewise for rready), and a read cut off by a core reset given
the core's read data (reset_both, ``read 27d4: SLVERR with rdata e670d7f0, not
0``). The outcome rule failed on the RTL itself (section 2.2), and the
missing-file check on ``+test=nosuch``.

2.2 A Write Performed at R2 Gets SLVERR
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the stricter check, the core-reset sweep of a PEER_HI write failed at one
delay. The same sweep on a descriptor commit fails at the same delay::

   BENCH FAIL reset_crossing cycle 647: read 25ac after the write of cycle 609 with SLVERR: expected 00000105, got 00000205
   BENCH FAIL reset_crossing cycle 3002: read 1298 after the write of cycle 2978 with SLVERR: expected 01000005, got 02000005

The write started at cycle 609 and R0 is edge 615. cre_config starts the table
access at R1 (edge 616), because its start condition uses core_ready, which
follows core_reset_n one edge late. Egress grants the access in the next cycle,
so the peer memory is written at R2 (edge 617), where table_busy and
table_grant are reset. No acknowledge follows, so the slave sees core_ready
low and raises bvalid with SLVERR at edge 619. The commit of job 20 fails the
same way, with R0 at edge 2984 and the descriptor memory written at edge 2986.
The Heimaey-CRE Interface Specification, section 7.1, says that a write that
gets SLVERR has no effect, and section 9.1 gives OKAY to an access that the
core performed. The RTL is frozen, so it was not changed. Gating the start, or
the request to egress, with core_reset_n would close the window.

A failing run stops the sign-off's coverage and mutants checks as well as
failing bench (run so_top_try1)::

   ERROR coverage     1 of 2 items passed, 43 s
           error run: run test=reset_both of cre_top_tb does not pass: BENCH FAIL reset_both cycle 1650: ...
   ERROR mutants      0 of 1 items passed, 114 s
           error run: with no mutant on, run test=reset_both of cre_top_tb does not pass on the RTL as Yosys reads it: ...

The core-reset sweep of a write was therefore moved out of reset_both into its
own run, reset_crossing, which tests/reset_crossing/run.sh built and ran with
the same bench, RTL and memory models, and which make own-checks ran. It
failed, which was its one seen failure, and it stood in signoff/pending
under reset_crossing.

The RTL was then changed after freeze (runs/rtl_freeze.rst). cre_egress gates
the table write of the descriptor and peer memories with core_reset_n, so a
grant in the cycle before R2 reads instead of writing, and reset_crossing
passes. Both sweeps went back into reset_both, which fails on the frozen RTL at
the same two delays::

   BENCH FAIL reset_both cycle 1692: read 25ac after the write of cycle 1654 with SLVERR: expected 00000105, got 00000205
   BENCH FAIL reset_both cycle 4047: read 1298 after the write of cycle 4023 with SLVERR: expected 01000005, got 02000005

and passes on the changed RTL with the same outcome counts, ``bench
reset_both: accesses whose outcome the specification leaves open: 40 OKAY, 18
SLVERR, 22 abandoned``. The run reset_crossing, its script, its call in make
own-checks and its row in signoff/pending were removed, so the sign-off's
bench, coverage and mutants checks now run the sweep. Only the stimulus file
of reset_both changed when tests/gen_cases.py was run again.

3. Mutant Survivors
-------------------

The table gives the answer to each survivor of the mutants check at either
level, before and after this round.

==========================================  ==========================================================
Survivor                                    Answer
==========================================  ==========================================================
result_alloc's available without its        Not shown at any port. available is loaded from unreserved_next
reset (cre_top, 5)                          at every edge, so without the reset it can be low only after R2,
                                            when the buffer was fully reserved before the reset. The queue
                                            is emptied at R2 and in_ready is low, so pop, which needs a
                                            queued flit, cannot use it, and from R3 on unreserved is 64 and
                                            available is high again.
a slice's result_read_q loaded with 1       Not shown at cre_top's ports. The slice then reads its result
(cre_top, 10)                               buffer in every cycle and reloads result_data, but egress loads
                                            out_data from result_data only at send_e10, which comes with the
                                            slice's own fetch_valid three edges after a read, where both
                                            designs have read the same entry. The slice bench would see it,
                                            but it runs only in the slice's sign-off.
west_reset_n[0] stuck high (cre_top, 14)    Not shown at any port. The new reset_core stimulus (a core reset
                                            in traffic with partial sums held) does not catch it, as
                                            expected: contrib_valid[0] then takes pop at R2, while the queue
                                            still holds flits, but slice 0's own reset (slice_reset_n[0],
                                            low from R1 to R'1) drops it at the slice's port register, and
                                            only update_valid, which the match drives and which is reset
                                            with the core, writes a partial sum.
bit 12 of the exact-zero constant           Not shown at any port. The word 0x00001000 (or 0x80001000) has
(cre_top, 23)                               exponent 0, which cre_lane_align takes as zero whatever its
                                            fraction, and the BF16 rounding reads bits [14:0] only when bit
                                            15 is set, so the result is the same signed zero.
the lanes' add_valid enable stuck at 1 on   Not shown at any port. The sum registers are read only by the
the sum registers (cre_top, 99; cre_slice,  partial sum write and the final rounding, which are enabled by
91, 102, 108, 110)                          write_valid and write_last, both loaded from add_valid at the
                                            edge that loads the sum registers. A reset clears add_valid and
                                            both enables at the same edge. The enable saves power only, but
                                            the proof did not end within the check's time.
table_grant_select loaded in every cycle    Not shown at any port. It is read only while table_grant is high
(cre_top, 100)                              (the read data mux, descriptor_settle and chunk_start), which is
                                            exactly the cycle after a grant, and both designs load it from
                                            that grant.
the slice's write_last without its reset    Not shown at any port. It can rise only at the first edge of a
(cre_slice, 99)                             reset, from the update_valid_q of before the reset. The next
                                            edge clears store_valid, the only enable that writes the result
                                            buffer, because the slice's reset lasts as long as rst_n, at
                                            least four edges. Every later store loads write_last again.
the slice's result_data reloaded without a  Caught by the slice bench (cre_slice_tb, both seeds), which
read (cre_slice, 101)                       checks in every cycle that result_data holds between reads.
==========================================  ==========================================================

4. Toggle Coverage
------------------

The sign-off printed no toggle figure for cre_window_check and
cre_address_gen, and it cannot print one for this design. Both modules are
continuous assignments only. The coverage check builds the bench with
Verilator's line coverage (the commands in coverage/line0/build.log.cmd and
coverage/alone/build.log.cmd of each run folder), which gives a continuous
assignment no point, so the two modules add nothing to the line and branch
figures: the twelve runs' coverage data of run so_top_before hold 936 points in
cre_egress and none in either module. The check holds only emitted Verilog,
and RTL with no procedure or branch at all, to toggles (``signoff help
function`` and ``signoff help limits``, where toggles_percent reads "toggles
covered, where the Verilog is emitted"). cre_top is hand-written RTL with
procedures, so it is judged on lines and branches as a whole. The figure could
appear only if designs/cre_top.json declared the RTL emitted, which it is not,
or if the two modules were rewritten with procedures, which the RTL freeze
rules out. Neither was done.

The toggles of both modules were therefore measured outside the sign-off.
The bench was built as in the sign-off with ``--coverage-toggle`` in place of
the line coverage, each of the twelve runs wrote its coverage data with
``+verilator+coverage+file+``, and a bit counts as covered when its 0->1 and
1->0 points are both non-zero over the twelve runs. The table gives the result
before and after the window stimulus that drops gained in this round.

==================  ==========  ================  =================
Module              Bits        Bench of fb9ede0  Bench of b7f2fe7
==================  ==========  ================  =================
cre_window_check    1,209       12.7%             99.0%
cre_address_gen     384         75.3%             100%
==================  ==========  ================  =================

Before, every window's base, limit and tenant were written once in a run and
never fell, and flit addresses used few of the high bits. drops now walks
window 0 over [2^b, 2^(b+1) - 1] for every bit b and gives each window eight
random ranges, with flits to the first and last flit of the window and just
outside it, from a job with a random stride and last address. The 12 bits
still missed are base and limit bits of single windows. These are hand
measurements, and no check holds them.

5. Results
----------

The figures below come from signoff runs with ``--only
bench,coverage,mutants`` at each level: so_top_before and so_slice_before on
commit f6cd0a6, and so_top_after and so_slice_after on commit b7f2fe7. The RTL
is the same in both, so the draw is too.

=========================  ==============  ==============  ==============  ==============
Item                       cre_top before  cre_top after   slice before    slice after
=========================  ==============  ==============  ==============  ==============
bench runs passed          12 of 12        12 of 12        12 of 12        12 of 12
mutants caught, all        26 of 30        26 of 30        30 of 30        30 of 30
mutants caught, control    18 of 20        18 of 20        14 of 20        15 of 20
lines covered              100%            100%            100%            100%
branches covered           99.2%           100%            100%            100%
=========================  ==============  ==============  ==============  ==============

The slice bench's two runs count in the slice's coverage and mutants checks.
The mutants check's own lines follow, first so_top_before and so_top_after,
which read the same::

   pass all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
   pass control: 90 % (at least 70), 18 of 20 caught (5 others proved equivalent)

then so_slice_before::

   pass all: 100 % (at least 85), 30 of 30 caught (4 others proved equivalent)
   pass control: 70 % (at least 70), 14 of 20 caught (1 others proved equivalent)

and so_slice_after::

   pass all: 100 % (at least 85), 30 of 30 caught (4 others proved equivalent)
   pass control: 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)
   note: control: 70.0% by the design's own bench alone, which is what binds at a release

A release counts the design's own bench alone, which gives the slice 14 of 20
control mutants, exactly on the bar, as before.

After the RTL change, ``make ci-signoff`` ran the sign-off's lock, design,
bench, coverage and mutants checks at both levels, with the core-reset sweeps
inside reset_both. It ran twice, on the first form of the change (commit
4c1587e, run ci-rtlfix-1, table_request gated in cre_config) and on the final
one (commit 5ce7290, run ci-rtlfix-2, the table write enables gated in
cre_egress). Every check passed in both, with the same figures. The table
compares ci-rtlfix-2 with so_top_after and so_slice_after, which ran the frozen
RTL without those sweeps.

=========================  ==============  ==============  ==============  ==============
Item                       cre_top before  cre_top after   slice before    slice after
=========================  ==============  ==============  ==============  ==============
bench runs passed          12 of 12        12 of 12        12 of 12        12 of 12
mutants caught, all        26 of 30        26 of 30        30 of 30        30 of 30
mutants caught, control    18 of 20        18 of 20        15 of 20        15 of 20
lines covered              100% (778)      100% (778)      100% (129)      100% (129)
branches covered           100% (358)      100% (358)      100% (71)       100% (71)
=========================  ==============  ==============  ==============  ==============

The survivors are the mutants of section 3, and the mutants check's lines at
the top read as before::

   pass all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
   pass control: 90 % (at least 70), 18 of 20 caught (5 others proved equivalent)

No mutant of the new gate was drawn. The frozen cre_egress is the same as that
gate stuck at 1, and reset_both fails on it (section 2.2). In ci-rtlfix-2 the
top's bench check took 39 s and its mutants check 448 s.

6. Not Run or Open
------------------

- The new runs were not simulated on the synthesised and final netlists
  (gatesim), because this branch has no netlists. drops now takes 23,361
  cycles, about 40% more than tables, the longest run before, so gatesim's
  time is worth watching at the next make signoff.
- reset_both, with the core-reset sweeps of section 2.2, has not been
  simulated on netlists either, since the changed top has not been built. The
  run now takes 10,077 cycles.
- The survivors in section 3 were reasoned about, not proved, and six remain at
  the top and five in the slice.
- The toggle figures in section 4 are hand measurements that no check holds.
