=====================================
Heimaey-CRE Interface Specification
=====================================

1. Operation
============

Heimaey-CRE takes contribution flits on its west port, sums the contributions
of the peers of each chunk, and sends the finished sum on its east port as one
result flit per peer of the job. A flit carries 32 BF16 elements in 512 bits.
The host configures jobs, peer addresses and isolation windows over a 32-bit
AXI4-Lite port and reads the drop counters there.

Each contribution names its job, its peer, a reduction slot and a chunk
number. The first contribution of a chunk takes the slot, later ones add into
it, and the one that brings the count of arrivals to the job's peer count
completes the chunk. The completed chunk is rounded to BF16 and sent to peers
0 to P-1 of the job in turn, each flit to an address formed from the job's
descriptor and the peer table. A flit that fails a check is dropped and
counted, and nothing else of the engine changes.

In steady traffic that keeps contributions to one slot four or more cycles
apart, and with credits returned promptly, the engine takes one contribution
flit and gives one result flit in every core cycle.

2. Ports
========

2.1 cre_top
-----------

The ports of cre_top are listed below. Every port is synchronous to clk or to
axi_clk, which the block generates from clk.

=============  ===  =====  =========  ========================================================
Port           Dir  Width  Clock      Description
=============  ===  =====  =========  ========================================================
clk            in   1                 core clock, 1.0 GHz
rst_n          in   1      clk        core reset, synchronous, active low
axi_phase      out  1      clk        registered, high in the clk cycle before each rising
                                      edge of axi_clk
in_valid       in   1      clk        a contribution flit is offered
in_ready       out  1      clk        registered, the engine can take a flit
in_header      in   64     clk        contribution header, section 3
in_data        in   512    clk        element e (BF16) in bits [16e+15:16e]
out_valid      out  1      clk        registered, a result flit is on out_addr and out_data
out_credit     in   1      clk        one credit returned in each cycle in which it is high
out_addr       out  64     clk        registered, fabric address of the flit
out_data       out  512    clk        registered, element e (BF16) in bits [16e+15:16e]
s_axi_aresetn  in   1      axi_clk    AXI reset, synchronous, active low
s_axi_awvalid  in   1      axi_clk    write address valid
s_axi_awready  out  1      axi_clk    write address ready
s_axi_awaddr   in   16     axi_clk    write byte address
s_axi_wvalid   in   1      axi_clk    write data valid
s_axi_wready   out  1      axi_clk    write data ready
s_axi_wdata    in   32     axi_clk    write data
s_axi_wstrb    in   4      axi_clk    write strobes, all four must be set
s_axi_bvalid   out  1      axi_clk    write response valid
s_axi_bready   in   1      axi_clk    write response ready
s_axi_bresp    out  2      axi_clk    write response, OKAY or SLVERR
s_axi_arvalid  in   1      axi_clk    read address valid
s_axi_arready  out  1      axi_clk    read address ready
s_axi_araddr   in   16     axi_clk    read byte address
s_axi_rvalid   out  1      axi_clk    read data valid
s_axi_rready   in   1      axi_clk    read data ready
s_axi_rdata    out  32     axi_clk    read data
s_axi_rresp    out  2      axi_clk    read response, OKAY or SLVERR
scan_en        in   1                 scan shift enable, also the test enable of every clock
                                      gate
scan_in        in   40     scan_clk   scan chain inputs, [6k+5:6k] through slice k
scan_out       out  40     scan_clk   scan chain outputs, [6k+5:6k] through slice k
=============  ===  =====  =========  ========================================================

A contribution is transferred at a rising clk edge at which in_valid and
in_ready are both high. in_ready does not depend on in_valid, and the sender
may raise or drop in_valid in any cycle. in_header and in_data are sampled
only at a transfer. A result flit is transferred at every rising clk edge that
samples out_valid high, and the receiver cannot refuse it. out_addr and
out_data are meaningful only while out_valid is high. All AXI outputs are
registers and the AXI port has no awprot or arprot.

2.2 cre_slice
-------------

The ports of cre_slice are listed below with the edges at which they are
driven and sampled. Edges are counted from E0, the clk edge that transfers a
contribution on in_*, for a flit that finds the input queue empty. Slice k
takes in_data[128k+127:128k] and gives out_data[128k+127:128k].

=============  ===  =====  ===================  ===================  ===========================
Port           Dir  Width  Driven at            Sampled at           Description
=============  ===  =====  ===================  ===================  ===========================
clk            in   1                                                core clock
rst_n          in   1      top reset register                        slice reset, from
                           (R1)                                      slice_reset_n[k]
scan_en        in   1                                                scan shift enable
scan_in        in   6                                                scan chain inputs
scan_out       out  6                                                scan chain outputs
contrib_valid  in   1      top register, E1     slice, E2            contribution present
contrib_slot   in   7      top register, E1     slice, E2            slot of the contribution
contrib_data   in   128    top register, E1     slice, E2            element l in bits
                                                                     [16l+15:16l]
update_valid   in   1      top register, E3     slice, E4            write the partial sum
update_first   in   1      top register, E3     slice, E4            first arrival, write the
                                                                     widened value
update_last    in   1      top register, E3     slice, E4            last arrival, also write
                                                                     the result entry
update_result  in   6      top register, E3     slice, E4            result entry of a last
                                                                     arrival
result_read    in   1      top register, E7     slice, E8            read a result entry
result_index   in   6      top register, E7     slice, E8            result entry to read
result_data    out  128    slice register, E10  top register, E11    element l in bits
                                                                     [16l+15:16l]
=============  ===  =====  ===================  ===================  ===========================

The contribution and update groups enter on the west edge and the result
group on the east edge. update_valid low means that the contribution is
dropped and nothing is written. When contrib_valid is low (a bubble or a slot
release), update_valid is low two cycles later. A contribution with
update_first high writes its widened value in place of an add. result_data is
loaded only after a result buffer read and holds its value otherwise. It is
unknown before the first read after power-up.

3. Contribution Header
======================

The header is laid out as below. Every bit is used.

=======  ======  ===================================
Bits     Field   Meaning
=======  ======  ===================================
63:56    tenant  tenant of the sender
55:50    job     job, 0 to 63
49:45    peer    peer index within the job, 0 to 31
44:38    slot    reduction slot, 0 to 127
37:0     chunk   chunk number
=======  ======  ===================================

A flit is an isolation violation, and is dropped and counted in
COUNT_ISOLATION, if its job is disabled, its tenant differs from the job's,
its slot lies outside the job's slot range [slot first, slot last], or its peer
index is not below the job's peer count. An isolation violation changes no
slot. Only a flit that passes the check is matched.

4. Matching
===========

4.1 Slot States
---------------

Each of the 128 slots is free, busy or retired. A busy or retired slot holds a
job, a chunk number, an expected peer count, a count of arrivals and a 32-bit
arrival mask. The expected peer count is the job's peer count when the slot
was taken. A core reset makes every slot free.

A flit of job J, chunk C and peer p to slot s has the outcome listed below.
"Older" and "newer" compare C with the chunk held by the slot as unsigned
38-bit numbers, without wrap.

========  ==========================================  ========================================  ================
Slot      Flit against the slot                       Outcome                                   Counter
========  ==========================================  ========================================  ================
free      any                                         allocate                                  none
retired   same job, C equal or older                  duplicate, dropped                        COUNT_DUPLICATE
retired   other job, or same job and C newer          allocate                                  none
busy      same job and chunk, peer bit clear          merge                                     none
busy      same job and chunk, peer bit set            duplicate, dropped                        COUNT_DUPLICATE
busy      same job, C older                           duplicate, dropped                        COUNT_DUPLICATE
busy      same job and C newer, or other job          slot conflict, dropped                    COUNT_CONFLICT
========  ==========================================  ========================================  ================

An allocation makes the slot busy with job J and chunk C, one arrival and only
bit p of the mask set, and writes the flit's widened value as the partial sum.
A merge sets bit p, adds one to the count and adds the flit into the partial
sum. A merge that brings the count to the expected peer count is the last
arrival. It retires the slot, which keeps its job and chunk so that a late copy
of any contribution is still a duplicate, and the chunk takes a result buffer
entry and joins the egress queue. An allocation is never a last arrival,
because a peer count is at least 2. A dropped flit writes nothing.

The duplicate rules for older chunks rely on the chunk numbers of a job rising
within each slot (section 4.5).

4.2 Spacing
-----------

The arbiter sends contributions to one slot at least four cycles apart. A flit
that comes closer is not dropped. The engine holds it in the input queue until
it is four cycles behind the earlier one, and in_ready may fall meanwhile.
Flits are matched in the order in which they were transferred, and the
outcome is the same as with the full spacing.

4.3 Slot Release
----------------

A chunk that can never complete, for example because a contribution was lost,
is abandoned with a write to RELEASE, which names a slot, a job and a 38-bit
chunk. A release is checked like a flit. If its job is disabled or its slot
lies outside the job's slot range, it has no effect. Otherwise it retires the
slot with its job and chunk in the cases below, and has no effect in every
other case:

- the slot is busy with that job and chunk,
- the slot is free,
- the slot is retired with another job, or with that job and an older chunk.

A released chunk sends no result, and the contributions already summed are
lost. Because the slot is left retired with the released chunk, a copy of any
of its contributions that arrives later is a duplicate, and the next chunk of
the slot allocates it as usual. A release of a chunk that has completed, or
one that finds the slot busy with a newer chunk, changes nothing. The release
itself is counted nowhere.

A release enters the match like a flit. It is matched ahead of any flit still
in the input queue, and it is held like a flit while its slot left the queue
in the previous three cycles. The write response comes after the release has
entered the match. Every flit transferred after the response is matched after
the release. For a flit transferred between the acceptance of the RELEASE
write and its response, the order is free.

4.4 Job End
-----------

A descriptor commit ends the current instance of an enabled job if it writes
enable 0 or a different tenant. A commit to a disabled job, or one that keeps
the job enabled with its tenant, ends nothing. A job end has three effects:

- every slot of the job's old range [slot first, slot last] becomes free,
- every completed chunk of the job that egress has not begun is discarded,
  which frees its result entry, sends no flit and adds one to COUNT_DISCARD,
- a flit of the job that had already entered the match leaves its slot free,
  and a chunk that it completes is discarded and counted in the same way.

The chunk that egress is sending when the commit takes effect is finished with
the descriptor that egress read for it. A commit needs the descriptor port,
which egress gives up only between two chunks, so a commit waits while egress
is held inside a chunk for credits and completes only after the receiver
returns them. A flit is checked against the job table as it leaves the input
queue. Every flit transferred at or after the edge at which the master takes
the commit's write response is checked against the new entry, so a flit of the
old tenant is then an isolation violation, and for a flit transferred before
that edge the order is free.

4.5 Rules for Senders and Host
------------------------------

The outcomes above are those of a system that keeps the rules below. The
engine does not check them.

- The chunk numbers of a job rise within each slot until the job ends or the
  core is reset.
- A peer sends a contribution to a slot only after it has received the result
  of the previous chunk of that slot, or that result was dropped by the window
  check, or that chunk has been released.
- The host releases a chunk only after the previous chunk of its slot has
  completed or been released, and no peer sends the released chunk again.
- The slot ranges of enabled jobs are disjoint.
- The slot range of an enabled job is changed only by disabling the job first,
  because a commit that keeps the job enabled with its tenant does not free
  the slots of the old range.
- A job whose instance has ended is enabled again with the same tenant only
  after no contribution of the old instance is left in the fabric, because
  such a contribution passes the isolation check of the new instance.

5. Arithmetic
=============

Each lane adds in IEEE 754 binary32 with round to nearest even, with the
exceptions below. Sums are taken in arrival order, which is the order of
transfer on in_*.

- A BF16 element is widened to FP32 by appending 16 zero bits.
- A subnormal input is replaced by zero of the same sign.
- The first arrival writes its widened value after these two steps, and a NaN
  input is then stored as 0x7FC00000.
- Each later arrival is added to the partial sum, rounded to nearest even.
- A sum whose magnitude is below 2^-126 is replaced by zero of its own sign.
  An exact zero from operands of opposite sign is +0.
- A sum that overflows is infinity of its sign, and infinity plus the
  opposite infinity is NaN.
- Every NaN result is the canonical quiet NaN 0x7FC00000.

The finished FP32 sum is rounded to BF16 to nearest even, using bits [15:0]
as the discarded part. A sum that rounds past the largest finite BF16 gives
infinity, and a NaN gives 0x7FC0. The BF16 result is never subnormal.

6. Result Delivery
==================

6.1 Addresses
-------------

Egress takes completed chunks in completion order. For each chunk it reads the
job's descriptor, forms new_last = last address + stride (mod 2^64) and writes
new_last back as the job's last address. The first chunk after the host writes
the last address is therefore sent at last address + stride.

Flit p of the chunk, for p = 0 to P-1 with P the descriptor's peer count, goes
to peer table entry e = (peer table base + p) mod 256. Its address is entry
e + new_last (mod 2^64), and its data is the chunk's BF16 result.

6.2 Isolation Windows
---------------------

A flit is sent only if its 64 bytes lie inside a window that the job may use.
It passes if, for some window w:

- bit w of the job's window mask is set,
- window w is enabled and its tenant equals the job's tenant,
- address >= base w and address <= limit w - 63.

The limit is the address of the last byte of the window. A flit that passes no
window is dropped and counted in COUNT_WINDOW. It takes its cycle on the link
with out_valid low and uses no credit.

6.3 Order and Latency
---------------------

Chunks leave in completion order, and the flits of a chunk leave in ascending
peer order, one per cycle. A chunk discarded by a job end sends nothing.

The latency of a chunk is counted from the edge that transfers its completing
contribution to the first edge that samples out_valid high with its first
flit. Without contention it is 12 cycles, and it must not exceed 14.

6.4 Credits
-----------

The engine holds 16 credits after a core reset. Each flit sent takes one, and
each cycle in which out_credit is high returns one. No flit is read for
sending without a credit, and a flit later dropped by the window check gives
its credit back. The receiver must never return more credits than the flits it
has taken since the last core reset, so at most 16 flits are ever outstanding.

7. Registers
============

7.1 Access Rules
----------------

Registers are 32 bits wide at byte addresses of 16 bits, and an address whose
bits [1:0] are not zero is outside the map. The slave takes a write only when
awvalid and wvalid are both high, and performs one access at a time. Between a
read and a write that are offered together the order is free, and a read made
after a write's response sees that write.

Every response is OKAY (0) or SLVERR (2). The cases that give SLVERR are listed
below. A write that gets SLVERR has no effect, and a read that gets SLVERR
returns rdata 0.

======================================================  ==============
Case                                                    Access
======================================================  ==============
wstrb other than 4'b1111                                write
address not in the map                                  read or write
read-only register                                      write
write-only register                                     read
commit with enable 1 and either a peer count outside    write
2 to 32 or slot first above slot last
core reset while the access waits for the core          read or write
======================================================  ==============

Some registers are staging registers in the AXI domain. One staging set is
shared by all jobs, windows and peer entries: descriptor words 0 to 6, one
window base and limit, one peer low word and RELEASE_CHUNK. A commit takes
whatever the staging set holds, so the host must not interleave the staging
writes of two commits. Staging is kept after a commit and is cleared to 0 by
s_axi_aresetn.

7.2 Register Map
----------------

The register map is given below, with w the window (0 to 7), j the job (0 to
63), k the descriptor word (0 to 7) and e the peer entry (0 to 255).

========================  ===================  ======  ===================================================
Address                   Name                 Access  Function
========================  ===================  ======  ===================================================
0x0000                    COUNT_ISOLATION      RO      isolation violations
0x0004                    COUNT_DUPLICATE      RO      duplicates
0x0008                    COUNT_CONFLICT       RO      slot conflicts
0x000C                    COUNT_WINDOW         RO      flits dropped by the window check
0x0010                    COUNT_DISCARD        RO      chunks discarded by a job end
0x0020                    RELEASE_CHUNK        RW      chunk[31:0] of the next release, staging
0x0024                    RELEASE              WO      [6:0] slot, [13:8] job, [21:16] chunk[37:32],
                                                       the write issues the release
0x0100 + 0x20w            WINDOW_BASE_LO       RW      write stages base[31:0], read gives the stored
                                                       base[31:0] of window w
0x0104 + 0x20w            WINDOW_BASE_HI       RW      base[63:32], likewise
0x0108 + 0x20w            WINDOW_LIMIT_LO      RW      write stages limit[31:0], read gives the stored
                                                       limit - 63, bits [31:0]
0x010C + 0x20w            WINDOW_LIMIT_HI      RW      limit[63:32], likewise
0x0110 + 0x20w            WINDOW_CONTROL       RW      [0] enable, [15:8] tenant, the write commits the
                                                       staged base and limit to window w
0x1000 + 0x20j + 4k       DESCRIPTOR           RW      word k of job j, words 0 to 6 stage on write,
                                                       a write of word 7 commits all eight words,
                                                       read gives the stored word
0x2000 + 8e               PEER_LO              RW      write stages entry[31:0], read gives the stored
                                                       entry[31:0]
0x2004 + 8e               PEER_HI              RW      entry[63:32], the write commits the 64-bit entry
========================  ===================  ======  ===================================================

Every other address is outside the map. Bits of RELEASE and WINDOW_CONTROL
that are not listed are ignored on write and read as 0. The descriptor and
peer tables and the window base, limit and tenant are unknown until they are
first written. After a core reset a window reads its stored base and limit
with enable 0.

7.3 Descriptor
--------------

A descriptor is one 256-bit word of the descriptor table, and word k is bits
[32k+31:32k]. A commit writes all eight words at one edge. Its fields are
listed below.

====  =======  ================================================================
Word  Bits     Field
====  =======  ================================================================
0     0        enable, reads back the job's current enable, which a core reset
               clears
0     15:8     tenant
0     21:16    peer count, 2 to 32 when enabled
0     31:24    peer table base
1     6:0      slot first
1     14:8     slot last
1     23:16    window mask, bit w allows window w
2     31:0     stride[31:0]
3     31:0     stride[63:32]
4     31:0     last address[31:0], updated by egress for every chunk
5     31:0     last address[63:32]
6, 7  31:0     reserved, stored as written
====  =======  ================================================================

The other bits of words 0 and 1 are reserved and stored as written. A read of
word 4 or 5 gives the last address after the chunks that egress has begun. The
match uses a copy of the enable, tenant, peer count and slot range in the job
table, which takes a commit one edge after the descriptor memory.

7.4 Peer Entry
--------------

A peer entry is a 64-bit value that is added to new_last to form the address
of a flit. Entry e is written by PEER_LO and then PEER_HI, and is read in two
halves.

7.5 Window
----------

A window is committed by its WINDOW_CONTROL write with the staged base and
limit. The limit is stored less 63, computed on all 64 bits. If the
subtraction borrows (a limit below 63), the window is stored disabled
whatever the enable bit, and its limit reads back as (limit - 63) mod 2^64.
Base, limit, tenant and enable of a window change together at one core edge.

7.6 Drops and Counters
----------------------

Every drop is counted by exactly one counter, as listed below. A counter is
32 bits wide, wraps, and is cleared only by a core reset.

==========================================  ======================  ================
Drop                                        Unit                    Counter
==========================================  ======================  ================
isolation violation                         per flit                COUNT_ISOLATION
duplicate                                   per flit                COUNT_DUPLICATE
slot conflict                               per flit                COUNT_CONFLICT
flit outside every allowed window           per flit                COUNT_WINDOW
completed chunk discarded by a job end      per chunk               COUNT_DISCARD
==========================================  ======================  ================

Nothing else is counted. A flit whose effect a job end undoes, the arrivals of
a released chunk and the flits lost in a core reset are not counted. A counter
read made after the engine has been idle (no contribution in the input queue
or the match, and no chunk waiting for egress or in it) for 20 cycles includes
every drop.

8. Clocks and axi_phase
=======================

axi_clk is generated from clk by a clock gate and rises on a rising edge of
clk. Its period is 2 ns, and one period can stretch to 3 ns when the core
leaves reset. axi_phase is high in the clk cycle before each rising edge of
axi_clk. An AXI master clocked by clk treats every clk edge that samples
axi_phase high as an edge of axi_clk. It samples the slave's outputs there and
changes its own outputs only there. The AXI ports are timed at 1.1 ns in and
out against axi_clk. The phase is not reset, so in a four-state simulation
axi_clk and axi_phase are unknown until R'2 of the first release of rst_n.

9. Resets
=========

9.1 Core Reset
--------------

rst_n alone resets the core: the contribution and result ports, the match, the
slices and egress. R0 is the first clk edge that samples rst_n low, and R'0 is
the first edge that samples it high again. The minimum length of rst_n is four
clk cycles, so that at least four edges sample it low.

The port events of a core reset are listed below.

====================================================  ============================
Event                                                 Edge or cycles
====================================================  ============================
in_ready and out_valid low                            from R0
last contribution transferred, then discarded         R0
core state takes its reset value                      R2
no core access taken by the AXI slave                 second axi_clk edge after R2
                                                      to first axi_clk edge after R'2
in_ready high again, at the earliest                  R'2
first contribution transferred, at the earliest       R'3
axi_clk phase set closed, one period of 2 or 3 ns     R'2
====================================================  ============================

Every contribution transferred at R0 or before is lost unless its chunk has
already been sent in full. A result flit on the port in the cycle before R0 is
transferred at R0. The receiver resets with rst_n, so it discards that flit,
empties its buffers, and keeps out_credit low while rst_n is low. Credits are
counted again from R'2, and the receiver returns credits only for flits taken
after the reset.

The core reset clears the state below. Everything else keeps its value.

- the input queue, the match and slice pipelines and egress,
- every slot, which becomes free,
- every job enable, so every job is disabled,
- the result buffer allocation and the egress queue,
- the credit count, which becomes 16,
- the five counters, which become 0,
- every window enable.

The contents of the state table, partial sum, result buffer, descriptor and
peer table memories survive a core reset, as do the other job fields and the
window base, limit and tenant. A job or window is enabled again by a full
commit, because a descriptor commit writes all eight staged words and a
WINDOW_CONTROL write commits the staged base and limit. The AXI domain is not
reset and axi_clk keeps running. A core access that the core performed before
R2 takes effect, and gets OKAY, although control state that it set is then
cleared at R2. A core access to the descriptor or peer table is performed at R1
at the latest, and one that has not been performed by then gets SLVERR and
leaves the table unchanged. A core access that is still waiting when the slave
sees the core in reset gets SLVERR. The slave takes a core access at an axi_clk
edge only if the core was out of reset in the clk cycle before the previous
axi_clk edge. A core access can therefore still be taken at the first axi_clk
edge after R2. It then gets SLVERR if the slave sees the core in reset while it
waits, and is otherwise performed after the core leaves reset. Meanwhile
awready and arready stay low for a core access, which waits until the slave
takes it. Accesses that the AXI domain serves alone go on: the staging writes
(RELEASE_CHUNK, the window base and limit words, descriptor words 0 to 6 and
PEER_LO), the read of RELEASE_CHUNK, and every access that gets SLVERR for its
address, its strobes, a write of a read-only register or a read of a
write-only register.

9.2 AXI Reset
-------------

s_axi_aresetn alone resets the AXI domain, which holds the AXI protocol logic,
the staging registers and the read data register. A0 is the first axi_clk edge
that samples s_axi_aresetn low, and A'0 is the first that samples it high
again. The minimum length of s_axi_aresetn is two axi_clk cycles, so that at
least two axi_clk edges sample it low. In a four-state simulation it must
also last two axi_clk cycles after rst_n is first released, because axi_clk is
unknown before that.

Every AXI-domain register takes its reset value at A0, so awready, wready,
arready, bvalid and rvalid are low from A0, and the AXI master, which takes the
same reset, abandons any transfer of that edge. An access that the core has not
performed at or before A0 is abandoned and has no effect. An access that the
core has performed stays in effect, and its response is lost. The staging
registers become 0. The ready outputs can be high again from A'0, so the first
AXI transfer can be taken at the next axi_clk edge. The core, its tables,
counters and traffic are not affected.

9.3 Both Resets
---------------

When both resets are asserted, each has the effect above, and each must meet
its own minimum length. The order of release is free.

10. Requests That Meet
======================

The outcome wherever two requests meet on one address or resource is listed
below. Where the order is free, each order gives a result allowed by the rules
above.

===========================================  ========================================================================
Requests                                     Outcome
===========================================  ========================================================================
two contributions to one slot less than      the later one is held in the input queue until it is four cycles
four cycles apart                            behind, then matched as usual
slot release and contributions to its slot   a flit in the input queue is matched after the release and a flit
                                             that has left the queue before it, so the order is free for flits
                                             transferred between the write's acceptance and its response
slot release and the completion of its       if the chunk completes first, or the next chunk has taken the slot,
chunk                                        the release has no effect, otherwise the slot is retired with the
                                             released chunk
AXI access and egress on the descriptor or   the AXI access is performed between two chunks, never inside one, so it
peer table                                   waits while egress is held inside a chunk for credits; a peer table
                                             access costs one output cycle and a descriptor access three
descriptor commit during traffic             a chunk whose descriptor egress read before the commit uses the old
                                             words for all its flits, every later chunk the new ones, and egress
                                             never writes back over a commit, and no flit leaves the input queue
                                             in the cycle in which the job table takes the commit
peer entry commit during traffic             the peer reads of one chunk all come before the commit or all after
window commit during traffic                 each flit is checked against the windows as they stand at its check,
                                             so a commit can take effect between two flits of one chunk
result buffer entry reuse                    an entry is taken again only after its last flit has been read, so
                                             every flit carries its own chunk's result
job end and flits in flight                  as in section 4.4, with no flit of the old instance sent except the
                                             chunk that egress has begun
job end and slot release                     a release written before the commit is matched before the job end,
                                             because the slave performs one access at a time, and one written
                                             after it applies to the new instance
core reset and a core access                 performed before R2 gives OKAY, still waiting when the slave sees the
                                             core in reset gives SLVERR, taken later is performed after the reset
AXI reset and a core access                  performed before A0 stays in effect, otherwise abandoned
staging writes for two commits               the commit takes what the staging set holds at that time
===========================================  ========================================================================
