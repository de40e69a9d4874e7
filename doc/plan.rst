==========================================
Heimaey-CRE Implementation Specification
==========================================

1. Design
=========

Heimaey-CRE is the collective reduction engine of one port group of an AI
scale-up fabric switch. It sums the all-reduce contributions of the peers of a
job inside the network and returns the finished sum to every peer. A
contribution flit carries 32 BF16 elements (512 bits) and a 64-bit header. The
engine widens the elements to FP32, adds them into per-slot partial sums,
rounds the finished sum to BF16 and sends one 512-bit result flit to each peer,
each with its own fabric address.

The engine takes one contribution flit and gives one result flit in every core
cycle, which is 512 Gb/s each way at 1.0 GHz. The switch's arbiter interleaves
chunks, so contributions to one chunk arrive at least four cycles apart. A
chunk's completing contribution reaches the east edge as its first result flit
within 14 cycles when nothing contends. The engine is built in ASAP7 with 28
SRAM macros, closed for setup at SS (0.63 V, 100 C) and for hold at FF. The
requirements are those of the Heimaey-CRE statement of work. What is seen at
the ports and registers is specified in the Heimaey-CRE Interface Specification.

2. Levels and Units
===================

The design has two levels, whose names are also those of the sign-off
configurations (signoff/NAME.toml) and of the locked limits
(signoff/NAME.limits.toml).

=========  ==========  =====================  ================  ==========================================
Level      Module      Instances              Cells, estimate   Contains
=========  ==========  =====================  ================  ==========================================
top        cre_top     1                      18,000 own        ingress, match, egress, address generation,
                                                                AXI slave, clock divider, 4 macros
partition  cre_slice   u_slice0 to u_slice3   27,000 each       8 element lanes, 6 macros
=========  ==========  =====================  ================  ==========================================

Slice k carries elements 8k to 8k+7, which are bits [128k+127:128k] of each
flit. Slice 0 is the northmost. The slices are instantiated one by one with no
parameter override. The lane count is LANES in cre_pkg. The Heimaey-CRE
statement of work (Scope) accepts 4 to 8 lanes, and at 4 lanes each flit would
take two cycles and miss the throughput target, so LANES is 8. The first
synthesis of the slice at 8 lanes gives 16,102 cells, well below the estimate,
so 8 lanes, the most accepted, come nearest to it. The first synthesis of the
top gives 34,677 cells of its own (4,700 um2), about twice the estimate. The
cell counts of each synthesis of both levels are recorded in runs/ against the
estimates above.

The units are listed below, one module per file in rtl/.

======================  =====  ================================================================
Unit                    Level  Function
======================  =====  ================================================================
cre_reset               top    rst_n pin register and one local reset register for the core,
                               each slice and each quarter of the west strip
cre_ingress_queue       top    two-entry input queue with registered in_ready, four-cycle hold,
                               result entry reservation, slice data registers
cre_job_table           top    per-job enable, tenant, peer count and slot range in flops,
                               job end detection
cre_match               top    isolation check, state table read, match, write-back, slot flags,
                               slot release, drop pulses
cre_result_alloc        top    free list of the 64 result buffer entries
cre_completion_queue    top    completed chunks waiting for egress, 64 entries
cre_egress              top    descriptor read-modify-write, one flit per peer, output credits,
                               table access for the AXI side
cre_address_gen         top    stride expansion and peer address add
cre_window_check        top    the eight isolation windows
cre_axi_slave           top    AXI4-Lite protocol and staging registers (axi_clk domain)
cre_config              top    core-side register access, windows and counters
cre_clock_divider       top    axi_clk and axi_phase
cre_clock_gate          both   wrapper of the ICGx1 clock gate (ICGx4 at the top after synthesis)
cre_lane                slice  one element lane: BF16 widening, FP32 add, BF16 rounding
cre_lane_align          slice  operand order and alignment shifts (cycle 3)
cre_lane_add            slice  29-bit significand add (cycle 4)
cre_lane_normalize      slice  normalise and round to FP32 (cycle 5)
cre_state_ram           top    wrapper of the two state table macros
cre_descriptor_ram      top    wrapper of the descriptor macro
cre_peer_ram            top    wrapper of the peer table macro
cre_psum_ram            slice  wrapper of one partial sum macro
cre_result_ram          slice  wrapper of one result buffer macro
======================  =====  ================================================================

3. Memories
===========

Every memory is one of the platform's fake SRAM macros. Their use is listed
below.

==============================  ======================  =====  =====  =======  ===============
Use                             Macro                   Level  Each   Total    Ports
==============================  ======================  =====  =====  =======  ===============
reduction state, 128 x 128 bit  fakeregfile_128x64      top    2      2        1R1W
descriptors, 64 x 256 bit       fakeram7_64x256         top    1      1        single port
peer table, 256 x 64 bit        fakeram_256x64          top    1      1        single port
partial sums, 128 x 8 FP32      fakeregfile_128x64      slice  4      16       1R1W
result buffer, 64 x 8 BF16      fakeregfile_64x64       slice  2      8        1R1W
==============================  ======================  =====  =====  =======  ===============

Partial sum macro m of a slice holds lanes 2m and 2m+1 (lane 2m in bits
[31:0]). Result buffer macro r holds lanes 4r to 4r+3 (lane 4r in bits [15:0]).
The state word keeps the chunk, job, expected peer count, arrival count,
retired flag and 32-bit arrival mask of a slot. The slot valid flags are in
flops. Both clocks of each register file are tied to clk, and every write mask
is tied high because every write is a full word.

The macros have a typical Liberty view only, with a read access of 0.218 ns and
setup and hold of 0.050 ns. These are derated by 10% at every corner, to 240 ps
access and 55 ps setup and hold, and every figure in this document that rests
on them is an estimate.

The platform's simulation models of these macros cannot be used. The register
files OR each write into the stored word and have one port, fakeram7_64x256 has
an empty model and fakeram_256x64 also ORs its writes. Each macro therefore has
its own model in rtl/models/, a module named like the macro with the pins of
its Liberty view. The models follow three rules, so that any design that
relies on an undefined macro behaviour fails in simulation:

- a write replaces the whole word,
- read data is unknown in the cycle after an edge without a read,
- a read and a write of one address at the same edge give unknown read data.

Each model has a check of its own that shows it failing on a read and a write
of one address at one edge.

4. Pipeline
===========

4.1 Cycle Table
---------------

Edges are counted from E0, the clk edge at which the completing contribution
is transferred on the contribution port. A value registered at En is held
during cycle n. The table gives the work of each edge for a flit that finds
the input queue empty.

=====  ==========================================================  =========================================
Edge   Top                                                         Slice
=====  ==========================================================  =========================================
E0     flit into the input queue
E1     departure: state table and job table read, slice data
       registered beside each slice
E2     match result registered                                     contribution port register
E3     state write-back, slot flags, result entry taken, update    partial sum read
       sent, completion written to the completion queue
E4     completion registered in the east strip                     align, update port register
E5     descriptor read                                             add
E6     descriptor write-back, peer table read for flit 0           normalise, round to FP32, partial sum
                                                                   write
E7     flit address registered, result read sent to the slices     BF16 round, result buffer write
E8     window check registered                                     result port register
E9                                                                 result buffer read
E10                                                                result_data registered
E11    out_valid, out_addr and out_data registered
=====  ==========================================================  =========================================

The receiver takes the first result flit at E12, 12 cycles after the
completing contribution, as the latency run of the testbench measures. This
leaves two cycles of the 14-cycle limit for wire stages found in placement.
The completion crosses the slice column, about 150 um, in a register stage of
its own at E4, so that the descriptor address does not follow a long wire in
the same cycle. The slices read the result buffer at E9, two edges after they
wrote it. Flit p of a chunk follows flit 0 by p cycles, so a chunk of P peers
leaves the east edge in P consecutive cycles.

4.2 Slot and Partial Sum Loops
------------------------------

Two loops read state and write it back, and neither can be pipelined further.
Their spans are given below as the smallest spacing of two departures to one
slot at which the later one reads what the earlier one wrote.

============  ============  =============  ============  ===============
Loop          Read edge     Write edge     Later read    Least spacing
============  ============  =============  ============  ===============
slot state    E1            E3             E1 + d        3 cycles
partial sum   E3            E6             E3 + d        4 cycles
============  ============  =============  ============  ===============

A later read must fall strictly after the write, because a read and a write of
one address at one edge give unknown data. The partial sum loop needs exactly
four cycles, which is the arbiter's spacing, and the slot loop needs three. The
partial sum write therefore takes its data straight from the normalise and
round logic of the E5 to E6 stage, not from a register.

The input queue holds a flit or a slot release at its head while its slot
left the queue at any of the three previous edges. Departures to one slot are
then always at least four cycles apart, so the match and the slices never need
a bypass. The hold costs nothing when the arbiter keeps its spacing. When it
does not, the queue fills and in_ready falls until the held flit departs.

4.3 Result Entry Reservation
----------------------------

Whether a flit is a last arrival is known only at E2, after it has left the
queue, and a last arrival must take a result buffer entry at E3 with its data
already in the slices. Each flit therefore reserves an entry as it departs,
and the reservation is returned at E3 unless the flit was a last arrival. The
queue head is held while no unreserved entry is free. Egress frees entries
without any help from ingress, so this hold cannot deadlock. The completion
queue has 64 entries and every chunk in it owns a result entry, so it cannot
overflow. A slot release reserves no entry.

4.4 Egress
----------

Egress takes chunks in completion order. For each chunk it reads the
descriptor at E5 and writes the new last address back at E6 straight from the
stride adder. At a peer count of 2 a chunk completes every two cycles, so the
single-port descriptor macro is then busy in every cycle. An AXI access to the
descriptor or peer table is granted only between two chunks. A peer table
access costs one output cycle and a descriptor access three: after a
descriptor access egress starts no chunk for two cycles, so that the job
table has taken a commit before the next descriptor read. In
the cycle in which the job table takes a commit no flit leaves the input queue,
so each commit costs one input cycle.

Flit p reads peer table entry (base + p) mod 256 at E6 + p. A credit is taken
at that read and no peer read is made without one. The flit's address and the
result read to the slices are registered at E7, the window check runs from E7
to E8, and a dropped flit returns its credit at E8. The result buffer entry is
freed at E8 of the chunk's last flit. A flit that reserves it again departs
at the next edge at the earliest and writes the result buffer at its own E7,
at least six cycles after the slices have read the entry for that last flit at
E9. A chunk discarded by a job end is popped without a descriptor read and
frees its entry one cycle later.

5. Stage Margins
================

The stages below are the longest of the design at SS. Each is set out from
the macro figures of section 3, the 64-bit adder and comparator of the RVT
library, a flop setup of about 25 ps and the 30 ps setup uncertainty. Every
figure is an estimate until placed timing gives it.

==========================  =======================================================  =========  =========
Stage                       Path                                                     Sum (ps)   Left (ps)
==========================  =======================================================  =========  =========
descriptor, E5 to E6        access 240, adder 315, write select 30, macro setup 55,  670        330
                            uncertainty 30
peer address, E6 to E7      access 240, adder 315, setup 25, uncertainty 30          610        390
window check, E7 to E8      fan-out to 16 comparators 80, compare 285, tenant, mask  480        520
                            and OR 60, setup 25, uncertainty 30
partial sum, E5 to E6       normalise, round to FP32, macro setup 55, uncertainty    1,020      -20
                            30, as first planned
==========================  =======================================================  =========  =========

The descriptor stage leaves about 330 ps for wire and the 5% OCV derate, so the
new last address can go to the macro straight from the adder, as a chunk
every two cycles requires. The window check was split from the peer address add
because together they came to about 1,090 ps.

The partial sum stage as first planned, with a leading-zero count and a full
left shift ahead of the rounding, came to about 1,020 ps in RVT and 815 ps in
LVT. It is restructured so that the normalise stage computes three rounded
results side by side, for a leading one at bit 27, 26 or 25 of the sum, and
keeps the leading-zero count and left shift for an exact path that is reached
only when the exponents differ by at most one and needs no rounding. The align
stage (cycle 3) compares the operands and makes both alignment shifts, and the
add stage (cycle 4) is one 29-bit adder. The partial sum write data comes
combinationally from the E5 registers and is taken by the macro at E6. With
the three lane stages kept as their own modules through synthesis, the slice
gives slacks of +157 ps, +304 ps and +177 ps at SS in RVT for cycles 3, 4 and
5 before placement.

6. Floorplan
============

6.1 Outline
-----------

The die is a rectangle. Contributions enter at the west edge and results
leave at the east edge. The four slices stack north to south between a west
ingress strip and an east egress strip, and each slice takes its data on its
west edge and gives it on its east edge.

The slice outline was set from the first synthesis at 52% partition
utilization and is frozen with the RTL. Partition utilization is the area of
every instance of the slice except fillers (standard cells, tap cells and the
six macros) over the slice's core area, read on its final routed database.

The first synthesis of the slice at 8 lanes gives 16,102 cells and 3,494 um2
including the six macros (1,559 um2 by their Liberty area), with 1,806 flops.
Replacing the flops with scan flops adds 1,806 x 0.073 = 132 um2, so the
placed area is about 3,626 um2 and the core area at 52% is about 6,970 um2.
The core is made 96.336 um by 73.440 um (272 rows of 0.27 um, 7,074.9 um2),
and the outline adds 1.08 um on each side, which gives 98.496 um by
75.600 um (7,446.3 um2). The slice's limits hold its die area to 7,450 um2.

The outline stays fixed while the clock tree, the hold buffers and timing
repair add cells inside it. They add up to about 8% of the area at 52%
(52 x 1.08 = 56), so the routed slice may lie within 48% to 56%, and the
floorplan check holds the placed slice to the same range. A slice above 56%
needs a larger outline, and with it a new top floorplan.

The die follows from the slice outline, as listed below.

==================================  ===========  ===========
Item                                Width (um)   Height (um)
==================================  ===========  ===========
west ingress strip                  35.000
channel, west strip to slices       10.000
slice                               98.496       75.600
channel, slices to east strip       10.000
east egress strip                   60.000
channel between slices (3)                       10.000
margin, north and south (2)                      5.000
die                                 213.496      342.400
==================================  ===========  ===========

The die is 73,101.0 um2, and the top's limits hold it to 73,110 um2. The
core is 211.336 um by 340.240 um. Every channel is 10 um, within the limit of
12 um, and the slices are snapped to the row grid, so the channels measure
9.98 to 10.03 um (run clean-signoff-4). The slices stand at x = 45 um, and slice k has its
north edge 5 + 85.6k um below the north edge of the die, so slice 0 is the
northmost.

6.2 Top Level
-------------

The west strip holds the input queue and, for each slice, its slice data
registers at that slice's height, opposite in_data[128k+127:128k] on the west
edge. The header path, the job table, cre_match and the two state table
macros are at mid-height, and the update and control lines fan out north and
south from there. The east strip holds the descriptor and peer table macros at
mid-height with cre_egress, cre_address_gen and cre_window_check. The output
registers of each quarter are at the height of their slice, opposite
out_data[128k+127:128k] on the east edge. The AXI slave and the clock divider
are kept in a region at the north end of the east strip, under the AXI pins.

The three channels between slices carry the clock root, repeaters and hold
buffers, and no functional logic. During global placement, locked stand-in
cells cover 90% of each channel row, and they are removed before
legalization, so that the tree and the repairs can still use the rows. A
placement blockage cannot serve here, because the placer counts every
blockage into the fixed area of the AXI region and then diverges. Left open,
the channels drew 1,268 cells, and the result allocator was split over two
of them, which left global route 188 ps short (run clean-signoff-7).

The top pins are placed by edge as listed below. Pins of the west and east
edges are on M4 and pins of the north edge on M5.

=====  =====================================================  ======  ==========================================
Edge   Pins                                                   Count   Position
=====  =====================================================  ======  ==========================================
west   in_data[511:0]                                         512     bits [128k+127:128k] opposite slice k
west   in_valid, in_ready, in_header[63:0]                    66      within 20 um of mid-height
east   out_data[511:0]                                        512     bits [128k+127:128k] opposite slice k
east   out_valid, out_credit, out_addr[63:0]                  66      within 20 um of mid-height
north  s_axi_aresetn and the five AXI channels                115     over the east strip
north  clk, rst_n, axi_phase, scan_en, scan_in, scan_out      84      over the west strip and the slices,
                                                                      clk over the middle of the die
=====  =====================================================  ======  ==========================================

The north pins of the core side are spread evenly from the west corner to
the east side of the slice column, and clk takes the slot nearest the middle
of the die (x = 106.7 um), where the root of the clock tree lands. At the
west end of the edge the clock reached the root through 285 um of wire,
212.5 ps at SS (run top-next-7).

The top macros are placed as listed below, all in R0 with their pin edge,
which is the west edge, facing the logic that they serve.

==================  ==================  ===============================================  ===========
Macro               Wrapper             Position                                         Orientation
==================  ==================  ===============================================  ===========
state table, low    cre_state_ram       against the east side of the west strip,         R0
                                        2 um north of mid-height
state table, high   cre_state_ram       against the east side of the west strip,         R0
                                        2 um south of mid-height
descriptors         cre_descriptor_ram  6 um inside the east edge, 2 um north of         R0
                                        mid-height
peer table          cre_peer_ram        6 um inside the east edge, 2 um south of         R0
                                        mid-height
==================  ==================  ===============================================  ===========

The state table pins face the header pins and cre_match, and the descriptor
and peer table pins face cre_egress. Every macro has a keep-out of 2 um on
each side. Output data of the middle quarters passes over the east macros on
M5 to M7, which the macros do not obstruct, and the 6 um strip east of them
keeps room for the output pins.

6.3 Slice
---------

The slice pins are all on M4. The west edge holds contrib_data in two bands
of 64 pins, lanes 0 to 3 in the north band and lanes 4 to 7 in the south band,
with the update, contrib_valid, contrib_slot, clock, reset and scan input pins
between them within 4 um of mid-height. The east edge holds result_data in two
bands within the middle half of the edge, with result_read, result_index and
scan_out between them. Lanes 0 to 3 lie in the north half and lanes 4 to 7 in
the south half.

The slice macros are placed as listed below, all with their pin edge facing
west toward the incoming data. The south macros mirror the north ones, so the
two rows face each other.

=====================  ======================================================  ===========
Macro                  Position                                                Orientation
=====================  ======================================================  ===========
psum 0 (lanes 0, 1)    north edge, west edge at 27% of the core width          R0
psum 1 (lanes 2, 3)    north edge, west edge at 58% of the core width          R0
psum 2 (lanes 4, 5)    south edge, below psum 0                                MX
psum 3 (lanes 6, 7)    south edge, below psum 1                                MX
result 0 (lanes 0..3)  north edge, 6 um inside the east edge                   R0
result 1 (lanes 4..7)  south edge, 6 um inside the east edge                   MX
=====================  ======================================================  ===========

Every macro has a keep-out of 2 um on each side. The channel of about 6 um
between a north and a south partial sum macro is blocked for cells and kept
for routing. A strip of 4 um west of each macro's keep-out on its pin edge
is held to half density during global placement and released before
legalization, because each macro input needs about five hold buffers near
its pin.

6.4 Layers and Power Grid
-------------------------

The slice routes signals on M1 to M6, and its supply pins are its M6 straps.
The top routes signals on M1 to M7, and M8 and M9 carry power only. The top
supply pins are its M9 straps. The grid is made of the stripes listed below.

=====  =====================  ==========  ===========  =================================
Layer  Level                  Width (um)  Pitch (um)   Use
=====  =====================  ==========  ===========  =================================
M1     slice and top strips   0.018       0.54         rails along the cell rows
M2     slice and top strips   0.018       0.54         rails along the cell rows
M5     slice and top strips   0.120       5.4          straps, reach the macro M4 pins
M6     slice and top strips   0.288       5.4          straps, the slice supply pins
M7     top                    0.608       5.4          straps between M6 and the mesh
M8     top                    1.2         4.48         mesh over the whole die
M9     top                    1.2         4.48         mesh, the top supply pins
=====  =====================  ==========  ===========  =================================

The top M5 and M6 straps stop at the slices. M6 and M8 both run east to west,
so M7 straps join the M6 straps of the strips and of each slice to the M8 and
M9 mesh, because a direct stack from M6 to M9 left M6 channels that the grid
generator could not repair. M7 otherwise carries signals. The sign-off drop
analysis draws a slice's current from the middle of each of its M6 supply
straps, and these all lie at the middle of the column, so one VSS and one VDD
M7 strap stand either side of that line, 0.128 um apart, and the pair
repeats every 5.4 um. The M9 VSS and VDD straps are centred over that pair,
so that a slice's current crosses little M8 on its way up. The kit's deck
limits M7 to 0.64 um of width and wants 1 um between long M8 or M9 edges.
The macros obstruct
M1 to M4 and have their supply pins on M4 across the whole outline, which the
M5 straps crossing them reach.

7. Clocking
===========

The design has the clocks below. Their names are those of the SDC and of the
locked limits.

=========  ==========  ====================================================  ===========
Clock      Mode        Source                                                Period
=========  ==========  ====================================================  ===========
clk        func        port clk                                              1.000 ns
axi_clk    func        output of the divider's clock gate, generated from    2.000 ns
                       clk with edges 1, 2 and 5
scan_clk   scan_shift  port clk                                              5.000 ns
=========  ==========  ====================================================  ===========

The AXI clock comes from a cre_clock_gate whose enable is a phase flop that
toggles in every core cycle, also while the core is in reset. The gate passes
every second high phase of clk, so axi_clk is high for 0.5 ns of its 2 ns
period and only its rising edge is used. At the first edge at which the
core's local reset is seen released, the phase flop is forced to the closed
phase. An AXI period can then stretch to 3 ns but never shorten. The gate's
test enable is scan_en, so in scan shift every register of the design is
clocked by scan_clk. axi_phase is a core register that is high in the core
cycle before each rising edge of axi_clk.

7.1 Clock Trees
---------------

Insertion is counted from the clk pin of cre_top to a register or memory
clock pin. Spread is the largest difference of late arrival within one clock
across all flops and memory clock pins of the assembled design, read flat
with the extracted parasitics of both levels. The limits are 595 ps of
insertion for clk, 714 ps for axi_clk and 100 ps of spread in each clock, at
SS and at FF.

Both levels estimate clock wires on M5 while the tree is built, because the
platform's estimate of 51 ohm/um is that of the lower layers and the trunks
are routed on M5 at about 19 ohm/um. Both build their trees from SLVT
buffers (BUFx4 to BUFx24), which are about 14% faster than LVT over the same
row of the SS table (BUFx24: 27.6 to 105.9 ps against 32.4 to 121.7 ps).

Every register of the slice sits behind a clock gate. The slice's tree is the
tree builder's own, with the six register files on its macro tree, because
the only ungated registers are eight control flops far from the macros. The
slice's timing views give clock tree paths of 197.1 to 255.2 ps behind the
clk pin at SS and 132.9 to 177.7 ps at FF (run clean-signoff-6), and the top
reads the slow view when it taps the slice.

The top's tree is built in three steps. Before the tree
(flow/cre_top/clock.tcl), the following changes are made:

- Every clock gate is resized from ICGx1 to ICGx4, because the ICGx1
  subtrees were the slowest branches and the builder delays every other
  branch to match the slowest.
- A gate that drives more than 160 pins, or whose pins spread over more than
  85 um of half perimeter, is cloned, and its pins are halved by location
  until every group is within both. Four gates of 525 to 583 registers in
  columns up to 326 um tall had taken 180 to 210 ps below the gate (run
  top-slvt-cts-1). The AXI clock gate is never split, because it is the
  source of axi_clk.
- The six clock pins of the top memories, the four slice clk pins and the
  clock pin of the AXI clock gate are taken off the net, so that the builder
  balances only registers and gates.

The builder then places a buffer at least every 40 um and clusters the
sinks. After the tree (flow/common/post_clock.tcl), these steps follow in
order:

1. A BUFx16f is placed beside the clk port and drives the wire to the root.
   The port's driving cell (BUFx2) took 200.9 ps through that wire
   (run top-next-9).
2. Each memory clock pin goes on the nearest register leaf of the tree, never
   behind a clock gate.
3. Leaf nets whose pins spread over more than 50 um are split by a BUFx12f.
4. Leaves are balanced. Every leaf whose registers' mean arrives more than
   10 ps before the 95th percentile of the leaf means gets a chain of
   SLVT BUFx4 (about 24 ps each at SS) ahead of its driver, in three rounds.
   The chains are SLVT because an LVT chain scales from FF to SS by about
   2.0 against the tree's 1.5, so that a branch behind one comes early at
   FF. Registers on a
   net that also drives buffers first get a leaf buffer of their own.
5. Late leaves are advanced. A leaf buffer or clock gate whose registers'
   mean lies more than 15 ps after the balance's target moves onto the
   earlier net whose arrival, plus the leaf's own delay and a chain of BUFx4,
   comes nearest the target, each micron of distance counting as 1 ps. Up to
   three rounds are made, and the balance is repeated after them.
6. Early taps are made for the slice clk pins and the AXI gate. Each pin is
   driven by a new BUFx16f placed beside the driver of the net chosen for
   it, with a chain of BUFx4 ahead of it where that net is early. The net is
   chosen so that the pin's arrival plus the insertion behind it comes
   nearest the mean arrival of the core registers. The insertion taken for
   a slice is the mean of the minimum and maximum clock tree path of its
   slow view plus 20 ps, so that its pin is tapped 20 ps early, and that of
   the AXI gate is measured to its registers. The AXI gate aims 45 ps after
   the mean (::axi_tap_lag_ps), which takes a leaf net with no delay chain,
   so that its registers keep their place among the core registers at both
   corners (scan shift counts them in scan_clk's spread and times the AXI
   inputs from scan_clk's mean). The choice is tried up to four times with the lag that the
   last try measured, and the nearest try is kept. Each micron from the
   net's driver to the pin counts as 0.25 ps in the choice, since the
   measured lag already holds the wire's delay (run top-tap-1). The wire from the tap
   buffer to a far pin is repeated by a BUFx16f every 60 um or less, since
   a BUFx16f drove 198 um to the southmost slice pin in 167 ps
   (run top-next-11).
7. The balance and the late leaf advance are repeated, because the taps load
   the tree.
8. Each scan chain is ordered again so that flops on one leaf follow each
   other within 8 um (section 9), and hold is repaired against the port
   budgets, which are read again now that the mean register arrival exists.

The repair rounds on the routed database give a stronger driver to each
clock leaf whose slew exceeds 85 ps, and move no tap, so a tap keeps the net
that was chosen for it on estimated wires.

Each memory clock pin of the top sits on a register leaf and has no insertion
of its own. A memory clock pin that arrives later than the registers feeding
it adds to its 55 ps hold at FF, and one that arrives earlier takes from the
setup of its inputs. The axi_clk registers land near the mean arrival of the
core registers after routing, because the AXI and core domains exchange their
request and acknowledge as single-cycle synchronous paths.

7.2 Clock Budget
----------------

The budget of clk at SS is derived below, in late arrivals read flat. M is
the mean arrival of the top's own registers, which sets every other figure,
since the slices and the AXI gate are tapped to land on it. The estimates
are those of the tree stage of the build of record with estimated wires, of
an earlier routed run of the same flow and of the flat reading of the top
of record, and each names its run.

==================================================  ===========  ==================================================
Item                                                Budget (ps)  Estimate (run)
==================================================  ===========  ==================================================
clk pin to the mean of the top registers (M)        515          500.4 at the tree stage (clean-signoff-6),
                                                                 538.2 routed before repair (clean-signoff-5)
top registers and memory pins, latest above M       35           16.5 at the tree stage (clean-signoff-6),
                                                                 48.5 routed (clean-signoff-5)
top registers and memory pins, earliest below M     35           12.9 at the tree stage (clean-signoff-6),
                                                                 35.5 routed (clean-signoff-5)
slice tap aim, M less 226 (view mean) and 20        269
slice pin against its aim                           10           -2.9 to +9.7 at the tree stage
                                                                 (clean-signoff-6)
slice registers behind the pin, latest              273          255.2 in the view (clean-signoff-6) and 18
                                                                 more when read flat (top-eco-2-checks)
slice registers behind the pin, earliest            231          197.1 in the view (clean-signoff-6) and 34
                                                                 more when read flat (top-eco-2-checks)
==================================================  ===========  ==================================================

The latest top register then arrives at 515 + 35 = 550 ps and the latest
slice register at 269 + 10 + 273 = 552 ps, which is the insertion and leaves
43 ps to the limit of 595 ps. The earliest pins are the top's at
515 - 35 = 480 ps, against 269 - 10 + 231 = 490 ps in the slices, so the
spread is 552 - 480 = 72 ps and leaves 28 ps to the limit of 100 ps.

The margins must cover what routing changes after the tree stage. In run
clean-signoff-5, three slice pins were routed to 302.2 to 302.5 ps against
257.2 to 268.2 ps estimated, about 40 ps late, while u_slice0 kept 245.5 ps.
The build of record repeats this (246.6 ps against 303.3 to 303.5 ps, run
clock-budget-dry-1), because the three late taps hang below the tree's root
buffer, which takes 112.7 ps on its routed wire, while u_slice0's tap is
taken ahead of it.
Such a shift would still fit the insertion margin of 43 ps, but it would
take the spread to about 112 ps. The spread therefore binds, and the slice
pins must stay within 10 ps of their aim after routing. The flow does not
move a tap after routing, so only the flat reading of the routed design
shows whether they do.

The axi_clk registers are tapped to land on M, with a spread of their own
near 20 ps, so their insertion is about M + 20 = 535 ps against 714 ps.
Their latest arrival must also stay within the range of the core registers,
which the spread of scan_clk needs. At the tree stage the AXI gate's clock
pin came 10.7 ps after its aim (329.5 ps against 318.8 ps, clean-signoff-6),
and the routed AXI registers came out at 517.7 to 532.5 ps against
M = 538.2 ps (clean-signoff-5). Aimed at the mean, they routed 40 to 60 ps
before the core registers in clean-signoff-8 and trial top-tap-1; aimed
55 ps after it, they came to 515.7 to 535.1 ps against the top registers'
493.0 to 564.0 ps at SS, and scan_clk spread over 77.7 ps at SS and 95.7 ps
at FF (clean-signoff-10). Aimed 65 ps after it, on a leaf net with no
delay chain, they routed 44 ps (SS) and 47 ps (FF) after the top
registers' mean, and scan_clk spread over 107 ps (clean-signoff-13). Aimed
20 ps after it, the tap took a root net and a chain of 13 LVT delay
buffers, and the routed AXI registers came 18 ps before the top registers'
mean at SS and 59 ps before it at FF (clean-signoff-14, before its repair
rounds). Main aims 45 ps after the mean with SLVT delay cells, which takes
a leaf net with no chain (trial top-tap-slvt-2, not yet routed). AXI
registers that clock after the edge from which scan shift times the AXI
inputs need those inputs' hold repaired against it, which the repair
rounds do (flow/common/eco.tcl, ECO_SHIFT_HOLD_INPUTS).

In scan_shift every clock gate is open and scan_clk reaches every register
of the design from the clk pin through the same tree, the AXI registers
included. Its spread is that of clk widened by the AXI registers, so it
keeps the 28 ps of margin only while the AXI registers lie inside the core
registers' range. In the top of record the AXI registers arrived at 509.5
to 526.6 ps against the core's 564.0 to 656.4 ps, and the scan_clk spread was
146.9 ps at SS against 92.4 ps for clk (run top-eco-2-checks).

At FF the cells are faster but the wires are not, so paths with different
shares of wire delay drift apart, and the spread does not shrink with the
insertion. In clean-signoff-4 the clk insertion was 656.4 ps at SS and
438.2 ps at FF, and the spread 92.4 ps and 82.0 ps. In clean-signoff-6, read
before its repair rounds, u_slice0's pin led the other slices by 57 ps at SS
and by 68 to 81 ps at FF, and the spread grew from 106.6 ps at SS to
119.7 ps at FF (run clock-budget-dry-1). The FF spread is therefore
measured, not derived, and is held to the same 100 ps.

The clock budget is measured flat by scripts/clock_budget.tcl
(`make clock-budget`), at SS and FF in both modes. For each clock it gives
the arrival at each slice's clk pin, the latest, mean and earliest arrival at
the register and memory clock pins of each slice, also counted from its pin,
each top memory clock pin, the latest, mean and earliest arrival at the top's
own registers, and the insertion and spread of the clock. The measured
figures are in the Heimaey-CRE Integration Notes.

8. Resets
=========

Both resets are synchronous and active low, and only control state is reset.
The scan flop has no reset pin, so every reset costs a gate in front of D.
rst_n is registered at its pin, and the core logic, each slice and each quarter
of the west strip take their reset from local registers of their own, so that
every reset path is register to register within one cycle. in_ready and
out_valid are cleared straight from the pin at R0, so both links close two
edges before the logic behind them enters reset. s_axi_aresetn resets only the
AXI domain, whose registers take it directly.

The edges of each part are listed below for rst_n. R0 is the first edge that
samples rst_n low and R'0 is the first edge that samples it high again. A part
enters reset at the edge at which it takes its reset value and leaves it at
the first edge at which it updates normally.

===============================================  ===================  =======  =======
Part                                             Reset from           Enters   Leaves
===============================================  ===================  =======  =======
in_ready, out_valid                              rst_n pin            R0       R'2
pin register                                     rst_n pin            R0       R'0
core_reset_n, slice_reset_n[k], west_reset_n[k]  pin register         R1       R'1
top logic, slice logic and core_ready            local registers      R2       R'2
axi_clk phase flop                               not reset            toggles  R'2
===============================================  ===================  =======  =======

The phase flop is forced to the closed phase at R'2. in_ready can be high from
R'2, so the first transfer can be taken at R'3.

The minimum length of rst_n is four core cycles. The logic is in reset at
edges R2 to R'1, as many edges as rst_n was low, and core_ready is low for as
many cycles. Four cycles keep core_ready low across two rising edges of
axi_clk, so the AXI slave sees the core in reset even when an AXI edge falls
in the first of them, and ends a waiting core access with SLVERR before the
core runs again. One cycle would already clear every core pipeline and the
result link handshake.

The minimum length of s_axi_aresetn is two axi_clk cycles. At the first edge
the AXI domain withdraws any core request, and the core drops its acknowledge
one core cycle after the request falls. At the second edge the handshake is
idle, so the AXI domain leaves reset with no request or acknowledge pending.
In a four-state simulation axi_clk is unknown until rst_n is first released,
so s_axi_aresetn must then be held for two axi_clk cycles after that release.

9. Modes and Scan
=================

The design has two modes, func and scan_shift. In func scan_en is low and the
clocks are clk and axi_clk. In scan_shift scan_en is high, every clock gate is
open, and every register shifts on scan_clk at 200 MHz from the clk port.

Every register is a scan flop (SDFH, QN output only, so a chain inverts at
each flop). Registers with an enable are clock gated through clock gates that
synthesis infers as ICGx1 with scan_en on the test enable, and the AXI clock
gate is the one gate instantiated by hand. Chains are stitched by location
after synthesis and no chain is longer than 600 flops. At the top, once the
clock tree is built, each chain is ordered again so that flops on one leaf
clock net follow each other where they sit within 8 um, since a scan path
between leaves needs hold buffers for their skew (runs/scan_order.rst).

The first synthesis gives 1,806 flops in a slice, which its 6 chains hold at
about 300 each. The top has 7,761 flops of its own, most of them in the job
table (1,906), the input queue with the slice data registers (1,704), the
configuration registers with the windows and counters (1,380), egress (993) and
the completion queue (851), and these need at least 13 chains. The top
therefore keeps 16 chains of its own, about 490 flops each, and passes 24 more
through the slices, 6 to each. scan_in and scan_out are 40 bits wide, bits
[6k+5:6k] serving slice k and bits [39:24] the top's own chains.

10. Budgets
===========

The budgets below are derived from the Heimaey-CRE statement of work
(Requirements). Each is confirmed by measurement at sign-off.

=========================================  ===========================  =========================================
Budget                                     Value                        Basis
=========================================  ===========================  =========================================
contribution input delay                   450 ps                       requirement
result output delay                        500 ps                       requirement
in_ready, axi_phase output delay           500 ps                       same as the outputs of their edge
out_credit, rst_n input delay              450 ps                       same as the inputs of their edge
AXI input and output delay                 1.1 ns against axi_clk       requirement
slice input delay, setup                   350 ps, update_* 410 ps,     35% of the period, rebalanced flat
                                           result_read 470 ps,
                                           result_index* 390 ps
slice output delay, setup                  350 ps                       35% of the period
slice input delay, hold                    0 ps                         rebalanced flat
slice output delay, hold                   0 ps, result_data* -37 ps    rebalanced flat
static IR drop, slice                      2.0% (14 mV at 0.70 V)       3% per rail shared between the levels
static IR drop, top                        1.0% (7 mV at 0.70 V)        3% per rail shared between the levels
SLVT share of cells                        at most 28%                  requirement
hold buffer area                           under 10% of cell area       requirement
macro power for IR drop                    3 mW per 1R1W macro,         requirement
                                           6 mW per single-port macro
=========================================  ===========================  =========================================

Port delays at both levels are measured from the mean clock arrival at the
registers of the level. The two ends of every path between the top and a slice
are balanced to the same arrival, so the path has the whole period less setup
and uncertainty. The top side (clock to output and wire to the slice pin, or
wire from the slice pin and setup) takes 350 ps at first, and the slice keeps
the rest. The budgets are rebalanced against flat timing with extracted
parasitics of both levels.

The rebalance (scripts/port_budgets.py) gives each functional port group of
the slice the delay that would give the slice, timed alone, the worst slack
that flat timing gives it, since the slice counts its delays from one
register's arrival and flat timing has no exact counterpart of that
reference. It adds 20 ps for setup and 5 ps for hold, and keeps the first
budget where that already covers the figure. From the final layout of both
levels (flat run top-eco-2-checks), the sign-off of the slice now holds
update_* to 410 ps, result_read to 470 ps, result_index* to 390 ps and the
hold of result_data* to -37 ps (signoff/cre_slice_budgets.sdc and
signoff/cre_slice.toml); the other groups keep 350 ps and 0 ps. The slice's
flow constraints read the same file, so the slice is built against these
budgets. The scan shift mode's budgets (1.75 ns at 200 MHz) are not
rebalanced.

Synthesis maps both levels with the LVT, RVT and SLVT libraries, LVT first,
which gives LVT flops, and the clock trees are built from SLVT buffers. The
SLVT share is the number of SLVT cells over the number of standard cells of
the assembled design, with the top counted once and the slice four times.
Tap cells, fillers, decaps and macros are not counted. The share must be 28%
or less. The first synthesis of the slice gave 19.7% (run slice-base-synth),
and the placed slice 12.5% (run slice-base-place).

The drops of the two levels add, so the 3% of each rail is split into 2.0% for
the slice, from its M6 pins to its cells, and 1.0% for the top, from its M9
pins to the slice pins and the top cells. Each slice carries 18 mW of macro
power and the top 18 mW.

The hold buffer share is the area of the cells that hold repair inserts
(named hold<n> by the resizer, buffers and the delay cells HB1xp67 to
HB4xp67 alike) over the area of the standard cells of the assembled design,
counted as for the SLVT share. The clock trees' delay chains are not hold
buffers. The share must be under 10%.

Hold buffers are estimated from the macro inputs, whose hold is 55 ps at FF
because the typical view is used there too. Each macro input needs about five
of the smallest allowed buffers (BUFx2, 0.073 um2) to cover the hold less the
clock to output of its register. A slice has 476 macro inputs besides the tied
write masks, which come to about 174 um2, or about 8% of its 2,070 um2 of
cells, which leaves little of the 10% for the slice side of the buses to the
top. The top has 498, about 181 um2 or 4% of its 4,700 um2 of cells. If the
measured share comes near the limit, the macro clock pins are balanced up to
40 ps earlier than the registers that drive them, within the 100 ps spread,
which takes the same amount from the setup margin of the macro inputs and
gives it to the read data.

11. Verification
================

11.1 Reference Model and Testbench
----------------------------------

A bit-exact Python model in model/ implements the Interface Specification and generates
the vector files in tests/cases/, which are committed with their generator.
The self-checking testbench of cre_top is written from the Interface Specification by an
engineer who did not write the RTL, with its own scoreboard and the model's
vectors, and tests the slices where they stand. Each run has a watchdog, and
all twelve runs together take less than 40 seconds. The runs are listed
below.

============  ===========================================================================
Run           Checks
============  ===========================================================================
workload      one flit in and one out per cycle with 2-peer and 32-peer jobs over at
              least 2,000 steady cycles, prints FIGURE in_flits_per_kcycle and
              FIGURE out_flits_per_kcycle, gives the activity for power
latency       a chunk completed without contention, prints
              FIGURE first_result_latency_cycles (the largest measured)
drops         isolation violations, duplicates including late copies of older chunks,
              slot conflicts and window drops at the window edges, with their counters
spacing       same-slot contributions 1, 2, 3 and 4 cycles apart
credit        out_credit withheld until the result buffer is full, then returned, also
              with pairs of chunks whose last arrivals are one cycle apart
tables        every peer entry and every job with peer counts 2 to 32, a chunk and
              three kinds of isolation violation per job
axi_traffic   descriptor, peer entry and window writes during traffic with read-back,
              job end with queued chunks, every AXI response
release       slot release of a half-filled slot followed by reuse, and a release that
              races the completion of its chunk
fp_special    NaN, infinities, subnormals, signed zeros and rounding ties
reset_core    rst_n alone in mid-traffic, in each phase of a transfer, at minimum length,
              at both release parities with the AXI master following axi_phase, and an
              access in the first cycle after
reset_axi     s_axi_aresetn alone in mid-traffic and in each cycle of a transfer between
              the clocks, and an access in the first cycle after
reset_both    both resets at minimum length together from a random start state
============  ===========================================================================

On the RTL of both levels every run passes, and the workload run measures
1,000 flits in and 1,000 flits out per 1,000 cycles.

11.2 Protocol Models
--------------------

The contribution protocol and the match pipeline are model-checked in Murphi
(model/murphi/), with `make model` outside CI. The models are compiled by
rumur and its C output is built with -O2 -mcx16. Fields of an idle entry are
undefined to keep the state count down, and a run that takes longer than
300 s fails, because the model must then be cut down. The sizes are the
smallest at which requests collide, as listed below, where entries are result
buffer entries.

==================  =====  ====  =====  ======  =======  ====================================
Model               Slots  Jobs  Peers  Chunks  Entries  Other
==================  =====  ====  =====  ======  =======  ====================================
contribution        2      2     2      3       2        2 fabric places, one loss, one copy,
                                                         one job end, one new enable
match pipeline      2      1     2      3       2        queue of 2, hold of 3 departures
==================  =====  ====  =====  ======  =======  ====================================

The contribution model works at the level of messages. Peers send, resend and
lose contributions through a fabric that reorders and copies them, the engine
matches, releases and completes them, and egress delivers or discards the
chunks. It checks that a slot holds one chunk, that a result entry belongs to
one chunk, that a completed chunk holds every peer once and completes once and
in order, that no chunk of an ended job instance completes, that no open chunk
is dropped as an older duplicate, and that every chunk of an enabled job can
still be delivered or abandoned. The match pipeline model steps one core edge
at a time from the input queue through E1 to E6, with the state table, the slot
flags, the result entry reservation, the slice stages and one job end, and
only the hold and the reservation of section 4. It checks every match against
the rules applied in departure order, that no state or partial sum is read
with its write pending, that each completed sum holds each peer once, that a
last arrival always holds a reservation, that an ended job holds no slot, and
that the queue and pipeline can always drain. No bypass was needed.

Each model has planted faults, selected with FAULT=n, that show it failing, as
listed below.

==================  ============================================  =============================================
Model               Planted rule                                  Failure found
==================  ============================================  =============================================
contribution        retired slot a duplicate only for an equal    released chunk allocates its slot again
                    chunk
contribution        release frees a busy slot and ignores any     released chunk allocates its slot again
                    other
contribution        peers send without waiting for the previous   open chunk dropped as a duplicate
                    result of the slot
contribution        job enabled again with the same tenant while  chunk of an ended job instance completes
                    its old contributions are in the fabric
match pipeline      no four-cycle hold                            state read with its write-back pending
match pipeline      result entry taken at E3 without a            last arrival finds no result entry
                    reservation
match pipeline      write-back in flight at a job end still       ended job holds a slot
                    writes
==================  ============================================  =============================================

The models settled the rules below, which the Interface Specification states.

- A release leaves its slot retired with the released chunk rather than free,
  because a freed slot is reopened by a late copy of the released chunk, which
  then blocks every later chunk of the slot.
- A peer sends to a slot only after the result of the previous chunk of that
  slot has arrived or that chunk was released, and the host releases a chunk
  only after every earlier chunk of its slot is closed.
- An ended job is enabled again with the same tenant only when no contribution
  of the old instance is left in the fabric.
- A flit of an ended job that is still in the match at the job end writes no
  slot state.

The models leave out the element values (a partial sum is a count per peer),
peer counts other than 2, the peer index check, the descriptor, peer table,
window check and credits, resets, the AXI side and its timing. The pipeline
model has one job and one job end, and treats egress as freeing one entry in
any cycle. Releases in the contribution model name only the chunk whose
contribution was lost. The liveness check lets the host end a job on the way,
so before that job end it is weaker than after it. Each counterexample is a
directed case of the testbench.

11.3 Sign-off
-------------

Each level is signed off by `signoff run signoff/cre_slice.toml` and then
`signoff run signoff/cre_top.toml`. Short scripts of the project cover a scan
shift simulation through every chain, a four-state simulation in which no
control output is unknown after reset, flat timing across the hierarchy with
slew, capacitance and fanout at every pin of both levels, and the targets
that the command does not measure: clock insertion and flat spread, SLVT
share, hold buffer area, utilization, channel width and the IR drop split.
The clock budget of section 7.2 is read flat by a script of its own.
