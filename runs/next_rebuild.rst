Trials for the next rebuild of both levels
==========================================

The flow changes for the next rebuild stood on branch next-rebuild, apart
from main, so that the clean run clean-signoff-2 (commit e06f2de) stayed the
flow of record until it was recorded. The branch was never merged, and its
commits were lost with the machine that held them (its last commit was
e643bb0): the commits named below are not in this repository, and their
changes are made again on main (section 9). These trials ran the branch in a
scratch clone with its own build folder; none is a build of record, and no
figure here is a sign-off of the project's design.

1. The slice of the branch (slice-next-1)
-----------------------------------------

Commit 5da4b6f (the slice's scan chains ordered by leaf with a reach of
8 um, the delay cells HB1xp67 to HB4xp67 freed, the rebalanced port budgets
read by the flow's SDC) was built from an empty folder with `make
cre_slice-views` at 6 threads: synthesis to GDS in about an hour (detailed
routing 30 min). The tree stage ordered the chains (FLW-0909: 951 scan
paths between leaf clock nets before, 253 after). Global routing's repair
stopped short on one memory write-data pin::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
        final |  1 |  10 |  0 | +0.5% | -11.204 | -11.204 | g_psum[1].u_psum_ram.u_macro/wdata_in[23]

and `signoff run signoff/cre_slice.toml --out build/so_nr` on the final
database failed on that pin alone::

    FAIL  slack        34 of 36 items passed
        fail hold/func/FF: -0.010498 ns (at least 0), g_lane[2].u_lane.sum_exponent[0]$_DFFE_PP_/QN
             to g_psum[1].u_psum_ram.u_macro/wdata_in[23]; 1 of 4096 endpoints miss
        fail hold/scan_shift/FF: -0.010498 ns (the same path)
    SIGNOFF FAIL cre_slice (not signed off): 25 passed; failed: slack, record

The launching flop sits behind a clock gate (clock arrival 155.6 ps at FF),
and the memory's write clock behind six delay buffers of the tree builder
(219.2 ps), with the memory's 50 ps hold time. The path's setup slack at SS
is 154.7 ps, so setup did not stop the repair. In a scratch session on the
routed database with its own parasitics, `repair_timing -hold -hold_margin
5` mended it with one buffer (hold +16.2 ps). Setup +10.5 ps; hold buffers
1,490 cells of 152.0 um2, 6.48% of the slice's 2,346.5 um2 of cells
(scripts/hold_cells.py; slice-route-5: 232.0 um2, 9.57%).

2. A repair round for the slice (slice-next-eco-1)
--------------------------------------------------

The top's repair round (eco.tcl) moves to flow/common and the slice gets one
round (commit 20c67ac on the branch). Run on the database of slice-next-1 by
the round's commands with the slice's margins::

    [INFO FLW-0950] ECO before: setup 10.5 ps (0 endpoints under 0), hold -10.5 ps (1)
    [INFO FLW-0950] ECO repaired: setup 15.2 ps (0 endpoints under 0), hold 7.5 ps (0)
    [INFO FLW-0951] ECO: 3 cells new, moved or resized; 12 nets to route again.

The router then stopped in its first pass::

    [ERROR DRT-1231] Pin g_lane\[7\].u_lane.align_exponent\[2\]$_DFFE_PP_/SE does not have access point

on a flop whose net the round had not touched, 6.8 um from the nearest new
cell. A first version caught the error, destroyed that net's wires and ran
the router again in the same session: it ended with 47 violations, all on
untouched clock nets against the supply rails, so the round instead starts
again from the beginning with the pins that its log names
(ECO_REROUTE_PINS, at most three attempts). The second attempt routed to 0
violations (13 nets routed again). `signoff run signoff/cre_slice.toml
--out build/so_nr_eco` on the round's database::

    SIGNOFF FAIL cre_slice (not signed off): 26 passed; failed: record

with setup +12.4 ps, hold +7.1 ps, DRC, LVS, IR drop and gate simulation
passing; record fails only because the figures recorded for slice-route-5
(cell area 2,424.6 um2, wire 98,371 um) differ from this design's (2,346.7
um2, 95,889 um), as they must until the next rebuild is recorded.

3. The AXI gate's tap (top-next-1, top-axi-1)
---------------------------------------------

The branch first tapped the AXI gate 80 ps later than measured, since the
routed AXI registers had come 87 ps before the core's (signoff/pending,
clock_spread_top). The top of the branch, built on the slice of
slice-next-1, reached the tree stage (top-next-1)::

    [INFO FLW-0922] u_clock_divider.u_gate.u_icg/CLK on delaynet_7_clk through clktap_... (tap arrival 482.5 ps, own insertion 128.2 ps, target 595.4 ps)
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
        final |  1 | 845 |  0 | +2.0% | -118.941 | -3738.205 | u_axi_slave.stage_release_chunk[11]$_SDFFE_PN0P_/SI
    [INFO RSZ-0032] Inserted 845 hold buffers.

and global routing's repair went on with hold misses of 30 to 52 ps at AXI
registers; it was stopped there. The cause of the early AXI registers was
then sought in single-corner sessions on the databases of record
(top-axi-1, scripts not kept):

- Routed (top-eco-2, SS, its own parasitics): the gate's clock pin at
  344.6 ps, its 511 registers at 509.5 to 526.6 ps (mean 518.1), the top's
  other registers at a mean of 591.7 ps.
- The tree stage's database of top-final-5, estimated afresh with the
  clock wires on M5: the tap's driver (delaybuf_49_clk/Y) at 320.4 ps, the
  gate at 390.1 ps, its registers at a mean of 567.5 ps against 634.7 ps for
  the rest: the AXI registers were 67 ps early already at the tree stage,
  though the flow had tapped the gate where the tree read 413.7 ps.
- The slices' tap (delaybuf_106_clk/Y) read 300.8 ps afresh against the
  flow's 299.2 ps, so only the AXI tap was misread.
- The flow measures the gate's own insertion by connecting it to the root
  net, estimating, and disconnecting it, and then chooses its tap. Repeated
  on the same database: the tap's driver read 320.4 ps, then 417.1 ps with
  the gate on clk, 417.1 ps after the disconnect, and 320.4 ps once the
  parasitics were estimated again. The root net kept the gate's wire until
  the next estimate, which slowed the whole tree below it.

The branch now estimates the parasitics again after the measurement (commit
9da566a) and drops the 80 ps.

4. The tree stage again, and the divided clock at two corners (top-next-2)
--------------------------------------------------------------------------

The tree stage of top-next-1 was run again by hand (ORFS do-4_1_cts on the
same placement) with commit 9da566a's clock scripts. The AXI gate's tap now
reads as it does afresh::

    [INFO FLW-0922] u_clock_divider.u_gate.u_icg/CLK on delaynet_7_clk through clktap_... (tap arrival 385.7 ps, own insertion 208.2 ps, target 595.4 ps)

It is the same net as in top-next-1, where the 80 ps had offset the misread
almost exactly, so the stage's database came out with the same SHA-1
(b671c9fe8346) and the same repair (845 hold buffers, hold -118.9 ps,
RSZ-0064). The fix changes the tap only where the misread and the 80 ps
differ, as on the tree of record (413.7 against 320.4 ps).

The hold miss itself was then read on that database with the flow's
constraints, once with both corners loaded, as the flow repairs, and once
with the fast corner alone, as the sign-off times hold::

    CORNERS = slow fast: hold -122.9 ps, 76 endpoints under 0; worst group axi_clk
        u_axi_slave.stage_release_chunk[11]$_SDFFE_PN0P_/SI  -122.9
        u_axi_slave.s_axi_rdata[7]$_SDFFE_PN0P_/D            -100.1
        u_axi_slave.s_axi_rdata[27]$_SDFFE_PN0P_/D            -96.5
    CORNERS = fast:      hold -35.0 ps, 41 endpoints under 0; axi_clk group's worst +13.9 ps

On the worst path the AXI gate's output reads 468.0 ps at the fast corner
with both corners loaded, and 299.8 ps with the fast corner alone: the
generated clock axi_clk takes the slow corner's latency up to its divider at
the fast corner too. Every stage of the flow that repairs hold with both
corners loaded (the tree stage, global routing and each repair round) thus
repairs hold misses into the axi_clk registers that the sign-off does not
see, and the later the AXI gate sits in the tree, the larger they are. On
the top of record (top-eco-2), whose AXI gate was tapped early, a one-off
odb script (not kept) traced each hold buffer through further buffers to the
registers that it feeds, with the 511 registers below the AXI gate counted
as axi_clk's: 388 of the 18,341 hold buffers (28.3 of 1,337.2 um2) lead to
axi_clk registers, so there it accounts for little; on the tree of
top-next-1 it stopped the repair. The next rebuild needs the flow's hold
repair to time axi_clk as the sign-off does before the AXI gate is tapped
where it belongs (signoff/pending, clock_spread_top and hold_buffer_area).

5. The scan order's guard, one corner a repair round, SLVT trees
-----------------------------------------------------------------

Three more changes went onto the branch; each was tried on the databases
named here, in single sessions or single stages, not in a build.

The scan order's guard (commit 0bde4b8). scan_order_by_leaf now records,
before it reorders, the first driver that is not a buffer or delay cell of
every functional input pin (every input of a cell other than a buffer,
delay cell or filler, except a scan flop's SI) and of every output port
other than the scan outputs, and compares them after it: any difference
stops the stage with FLW-0931 and names the pins (FLW-0933). On
clean-signoff-2's top after the tree (4_cts.odb) it read 79,388 pins and
ports in 3.3 s. tests/scan_order/run.sh builds a four-flop chain on two
leaves whose last flop reaches scan_out[0] through a buffer that also feeds
a NAND2, as in clean-signoff-2, and runs the order twice. With the branch's
chain walk::

    scan_order: good case reordered to f0 f3 f1 f2, g/A still from f3/QN (FLW-0930)

and with the walk of commit e06f2de, which joined the new last flop at the
shared buffer::

    scan_order: bad case stopped: [WARNING FLW-0933] Functional source changed by the scan order: g/A: f3/QN -> f2/QN

The test is part of `make ci` on the branch. With the guard in place, the
top's chains are ordered by leaf again on the branch (commit b960ad1).

One corner a repair round (commit 7ba402c). The top's first repair round
now loads the slow corner alone and its second the fast corner alone
(ECO_CORNERS_cre_top in the Makefile), so that neither session mixes
axi_clk's latency across corners (section 4). The top of record's routed
database (top-eco-2) was read with the flow's constraints and the sign-off's
parasitics (a one-off script in the round's set-up, not kept)::

    CORNERS = fast:      setup +246.3 ps, hold +6.2 ps, 0 hold endpoints under 0
        worst hold clk -> axi_clk  +160.7 ps  u_axi_slave.stage_release_chunk[11]$_SDFFE_PN0P_/SI
        worst hold axi_clk -> clk   +37.1 ps  u_egress.u_peer_ram.u_macro/wd_in[22]
    CORNERS = slow fast: setup +14.6 ps, hold +6.2 ps, 0 hold endpoints under 0
        worst hold clk -> axi_clk   +40.4 ps  u_axi_slave.state[2]$_DFF_P_/D
        worst hold axi_clk -> clk    +9.7 ps  scan_out[39]

The fast corner alone reads hold +6.2 ps, the figure that the top's
sign-off of that database (top-signoff-8) recorded. The tree stage and global routing
still repair hold with both corners loaded, and so still add hold buffers
into the axi_clk registers that the sign-off does not need; the second
round, at the fast corner alone, is the one that repairs what the sign-off
sees. A hold buffer of that round is judged for setup at the fast corner
only.

SLVT buffers in the trees (commit e3813c3). The tree builder chose
BUFx24_ASAP7_75t_L for most of both trees. The SS library gives
BUFx24_ASAP7_75t_SL 27.6 to 105.9 ps where the LVT cell gives 32.4 to
121.7 ps over the same row of its table (about 14% less). Both levels'
tree stages were run again (ORFS do-cts, by hand) on the placements of
slice-next-1 and top-next-2 with the SLVT buffers as the tree's list, and
the clock arrivals at the register and memory clock pins read at SS with
estimated parasitics (one-off scripts, not kept)::

    slice, 1,812 pins        max     min    mean
      slice-next-1 (LVT)    360.7   319.3   338.7
      slice-slvt-cts-1      328.7   287.3   304.7
    top, 7,770 register pins
      top-next-2 (LVT)      676.8   581.0   599.8
      top-slvt-cts-1        639.6   563.7   579.8
    top, the four slice clock pins
      top-next-2 (LVT)      404.6   386.2   395.4
      top-slvt-cts-1        375.4   358.5   367.0

The top's trial ran on slice-next-1's views, whose insertion behind the pin
(323.4 ps) is still that of an LVT tree. The clock insertion measured flat
on the top of record is 656.4 ps against 595 ps (signoff/pending,
clock_insertion_top); the two trials suggest about 30 ps from each level,
which only a routed rebuild of both can show. SLVT cells stay far under
their 28% share (8.7% on the top of record). The top's repair after the
tree inserted 556 hold buffers against top-next-2's 845 and ended at
setup +9.1 ps against -17.5 ps at the slow corner, still with the mixed
axi_clk latency (hold -116.0 ps at the fast corner with both loaded).

6. The top's clock insertion at the tree stage
-----------------------------------------------

The flat insertion of the top of record is 656.4 ps against 595 ps
(signoff/pending, clock_insertion_top). The tree stage was run again by hand
(ORFS do-cts at NUM_CORES 4, each in a folder of its own, on top-next-2's
placement and slice-next-1's views) with each change below on the branch.
Each database was then read at SS alone with the flow's constraints and
clock wires estimated on M5, by one-off scripts (not kept): the latest
rising arrival at the 7,770 register and four memory clock pins of the top,
and at the four slice clock pins. These are estimates before routing; the
same reading of the top of record's tree stage (top-final-5) gives a
maximum of 671.7 ps and a register mean of 630.3 ps, where the routed
flat figures are 656.4 ps and 611.2 ps.

Where the time goes. On the SLVT tree (top-slvt-cts-1) the clock port
reaches the tree's root through three wire buffers at 150 ps; the register
clock gates' pins then arrive between 293 and 499 ps. Four gates of 525 to
583 registers, in columns 24 to 65 um wide and 295 to 326 um tall, took 180
to 210 ps below the gate, and the tree builder delayed every other branch
to meet them (104 delay buffers, CTS-0036: a median register's path holds
six of them, 120 ps). With the gates split (top-split-cts-1), the latest
registers were ungated ones on the builder's separate register tree, which
the builder had delayed by 160 ps as a whole (eight delay buffers at its
root), behind a leaf buffer that a repair buffer reached through a long
wire (86.5 ps for the wire and the leaf buffer together).

Changes, each a commit on the branch:

- split_clock_gates (a085df2): before the tree, a gate of more than 160
  registers or spread over more than 85 um is cloned, its registers halved
  by location until each group is within both; eight gates got 29 clones.
- advance_late_leaves (1509110, 427ea49, aa7e1bc, cf8c0eb): after the
  leaf balance, a leaf buffer on ungated nets whose registers' mean lies
  more than 15 ps after the balance's target goes onto the net whose
  arrival plus the leaf's own delay comes nearest the target (distance at
  1 ps a micron); a leaf that the balance delayed too far loses the last
  buffer of its chain; the leaves are balanced again after.
- Early taps (6b50e83, 0bdb87a, b888bf1): a slice or AXI gate pin whose
  nearest nets arrive early gets a chain of BUFx2 ahead of its tap buffer;
  the pin's own arrival, measured with the tap in place, is aimed at,
  where the tap net's arrival stood for it before (the pins followed it by
  112 to 131 ps in top-next-2); the slice advance is recalibrated from 70
  to -30 ps for that.

Readings (ps; registers and memories, then the four slice pins)::

    run                 commit   target   max    mean   95th   slice pins    hold bufs
    top-final-5 (rec.)  -        627.6    671.7  630.3  649.8  410.3-428.8  -
    top-next-2 (LVT)    9da566a  593.0    676.8  599.8  -      386.2-404.6  845
    top-slvt-cts-1      e3813c3  576.1    639.6  579.8  604.4  358.5-375.4  556
    top-split-cts-1     a085df2  543.9    650.4  561.1  589.2  172.2-326.4  945
    top-advance-cts-1   427ea49  543.9    618.1  560.0  586.1  -            -
    top-advance-cts-2   aa7e1bc  543.9    613.6  558.7  584.4  276.0-452.7  261
    top-advance-cts-3   0bdb87a  543.9    627.8  554.1  571.6  259.9-437.3  758
    top-advance-cts-4   cf8c0eb  543.9    609.6  554.0  571.3  259.9-378.6  30
    top-advance-cts-5   b888bf1  543.9    615.2  546.2  567.5  318.8-352.2  1086

(target: the 95th percentile of the leaf means that the leaf balance aims
at; hold buffers: the tree stage's repair, with axi_clk's latency still
mixed across corners, so that its count swings with the AXI gate's tap.)
In top-advance-cts-1 a run of commit 1509110 was still writing into the
same folder when 427ea49's started; the figures are those of 427ea49's
database, written last. In top-advance-cts-3 the late leaves were kept off
other leaves' nets, and the latest leaf, which top-advance-cts-1 had moved
onto a leaf net, stayed 83 ps after the target; that rule was taken back.
In top-advance-cts-2 and -3 the taps went by the tap net's arrival, and
the slice pins spread over 177 ps; aimed at the pin (top-advance-cts-5)
they lie within 34 ps, 5 to 28 ps from the aim of 323.0 ps.

On top-advance-cts-3's database, `signoff run signoff/cre_top.toml --only
equiv,rtl,structure,crossings` (in the scratch clone, with [files] odb set
to the tree stage's database) passed all four: the cloned gates keep every
register's clock, edge and enable.

In top-advance-cts-5 the latest registers (609 to 615 ps) hung on nets of
the ungated tree that drive buffers as well, which advance_late_leaves did
not see (the leaf means leave such nets out). Commit 7f88048 gives the
registers of a late net of that kind a leaf buffer of their own, which the
next round can move (top-advance-cts-6): five such nets of 589 to 615 ps
were found. Commit ebd85fe then measured the AXI gate's registers on its
tap and put delay buffers ahead of the tap for what they lacked of the
target (top-advance-cts-7)::

    run                 commit   max    mean   95th   earliest registers
    top-advance-cts-6   7f88048  574.2  545.7  567.0  AXI registers, 497.9 to about 508
    top-advance-cts-7   ebd85fe  599.3  551.6  584.7  AXI registers 581.6 to 599.3 (mean 588.0)

In top-advance-cts-7 the flow's own measurement read the AXI registers at
509.7 ps and, after two delay buffers, at 553.8 ps against the target of
546.4 ps; the constraints' reading at SS put them at 581.6 to 599.3 ps, the
latest of the top. The two readings differ for the generated clock axi_clk
by about 35 ps after the change and agreed before it; the cause was not
found in this session, so the change was taken out again (commit e1d73d0).
top-advance-cts-6 is the best tree of these trials: 574.2 ps at the latest
register, 97.5 ps below the same reading of the top of record's tree
stage, with the AXI registers about 45 ps before the core's mean (497.9
to 508 against 545.7 ps), within the 100 ps of spread. Only a routed build
of both levels with these changes shows the flat insertion and spread.

7. The slice with SLVT trees (slice-next-2)
--------------------------------------------

A scratch clone of the branch at commit e3813c3 ran `make cre_slice-views`
from an empty folder (NUM_CORES 6, at nice 10 beside clean-signoff-3): to
GDS, its repair round (0 violations after routing) and views. The tree
changes after e3813c3 are the top's alone, so these views stand for the
branch's slice. Its sign-off in the same clone::

    SIGNOFF FAIL cre_slice (not signed off): 26 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

record fails against slice-route-5's recorded figures (cell area 2,328.6
against 2,424.6 um2, among others); every design check passes. From its
report.json: setup +17.9 ps at SS, hold +6.3 ps at FF, clock latency
269.3 ps, skew 37.2 ps, utilization 56.28%, 60.6 mW. scripts/hold_cells.py
on its final database::

    hold buffers 1354, 138.1 um2 of 2328.6 um2 of cells (5.93%)

against 232.0 um2 on slice-route-5. The utilization is still 0.28 points
over the specification's 56% (partition_utilization).

The slice's 0.28 points over its utilization target were tried against
repair_timing -recover_power 100 in a second repair round on slice-next-2's
database (slice-recover-1, commit baa2579, stopped in its routing): it
resized 1,393 cells with no change of area (the tool's area column read
-0.0%, the changes being Vt swaps) and took setup from +17.9 to +9.0 ps.
The option went out again (commit reverted on the branch).

8. The branch's top to global routing (top-next-3)
---------------------------------------------------

A scratch clone of the branch at commit b888bf1 (before the late mixed
nets of section 6) ran the top through ORFS from synthesis to global
routing (NUM_CORES 4, beside clean-signoff-3) on slice-next-2's views
(SLVT slice trees, whose timing view gives 227.3 ps behind the pin). Its
tree stage::

    [INFO FLW-0909] Scan paths between leaf clock nets: 5523 before ordering by leaf, 1838 after; 32 buffers removed.
    [INFO FLW-0930] Scan order left the sources of 79669 functional pins and ports unchanged.
    [INFO FLW-0925] Leaves below clk: 819, 506.4 to 608.2 ps, target 550.1 ps; 56 nets that drive buffers as well

The slice pins came 349.9 to 357.9 ps against their aim of 355.6 ps (one
slice behind 12 delay buffers, whose nearest nets arrive early). The tree
stage's repair inserted 3,026 hold buffers and global routing's 511
(setup +10.4 ps, hold +15.0 ps with both corners loaded, no overflow);
the top of record's tree stage inserted 9,923 and its global routing 45,
and so did clean-signoff-3's, which repeats it. The stage counts are the
flow's, before routing and the repair rounds; hold_buffer_area is judged
on the routed result.

The tree stage was then run again on top-next-3's placement with the
branch's head (commit e1d73d0, with the late mixed nets) and
slice-next-2's views (top-next-4, ORFS do-cts by hand, NUM_CORES 4), and
read at SS as in section 6::

    registers and memories: 629.1 ps at most, mean 551.3, 95th 565.3, 99th 568.8
    the latest: u_ingress_queue.contrib_valid[3], u_reset.west_reset_n[3] and
      u_reset.slice_reset_n[3], one leaf, 629.1 ps
    slice pins 353.5 to 369.8 ps; AXI registers 505.8 to 520.8 ps (mean 512.6)
    2,976 hold buffers; setup +4.6 ps, hold +9.4 ps (slow) and +13.2 ps (fast)

All but one leaf of three registers lie at or under 572 ps; that leaf
found no net that met the move's cost (the target of 550.1 ps with
distance at 1 ps a micron) in three rounds, so the maximum depends on the
placement: 574.2 ps on top-next-2's placement (top-advance-cts-6) and
629.1 ps here. A leaf that the move cannot place is the next item for the
tree.

Commit b7b066c lets a late leaf go onto an earlier net with a chain of
delay buffers that makes up the difference, as an early tap does. The
same tree stage again (top-next-5)::

    registers and memories: 574.0 ps at most, mean 551.5, 95th 565.4, 99th 568.2
    slice pins 353.5 to 369.8 ps; AXI registers 505.8 to 520.8 ps (mean 512.6)
    902 delay buffers of the balance and the moves (623 in top-next-4)
    3,088 hold buffers; setup +6.8 ps, hold +9.4 ps (slow) and +13.2 ps (fast)

The leaf of top-next-4 went onto a net of 435.3 ps with its chain, and
the leaves ended at 537.1 to 573.4 ps against the target of 550.1 ps.
On this reading the latest register lies 97.7 ps under the top of
record's tree stage (671.7 ps). The AXI registers stay about 39 ps before
the core's mean. This is the tree of the branch's head.

Commit e643bb0 then gave the early taps and the late-leaf moves one
procedure for their candidate nets and one for their cost (clock_taps,
clock_tap_cost). The same tree stage run again with it wrote a database
with the same SHA-1 as top-next-5's (146e81a28da7), so the branch's head
builds the tree read above.

9. The branch made again on main
--------------------------------

The branch's commits were lost before they were merged. Its changes were
made again on main from the records above and tried again in scratch
clones, each run named in runs/runs.csv. None of these is a build of
record.

The slice. Commit 05a942e (SLVT tree buffers, chains ordered by leaf
within 8 um behind the guard of section 5, the delay cells freed, the
rebalanced budgets in the flow's constraints) built from synthesis to
views as slice-next-3. The order read::

    [INFO FLW-0909] Scan paths between leaf clock nets: 945 before ordering by leaf, 243 after; 0 buffers removed.
    [INFO FLW-0930] Scan order left the sources of 41917 functional pins and ports unchanged.

Its sign-off failed on record alone, at 56.29% utilization against the
limit of 56%. The repair round now shared by both levels
(flow/common/eco.tcl, with a restart on DRT-1231 that no run has yet
met) mends what routing takes of hold on routed parasitics, so the
slice's hold margin before routing went from 15 to 8 ps, with 8 ps in the
round (slice-next-4)::

    [INFO FLW-0950] ECO before: setup 16.9 ps (0 endpoints under 0), hold 0.9 ps (0)
    [INFO FLW-0950] ECO repaired: setup 16.9 ps (0 endpoints under 0), hold 8.0 ps (0)

The following table gives the slices from `signoff run
signoff/cre_slice.toml` in each clone and scripts/hold_cells.py on the
final database.

=====================  ===========  ===========  ============
figure                 slice-route  slice-next   slice-next
                       -5 (record)  -3           -4
=====================  ===========  ===========  ============
setup at SS (ps)       +11.7        +13.2        +17.4
hold at FF (ps)        +7.9         +7.4         +3.5
utilization (%)        57.6         56.29        55.82
clock latency (ps)     -            274.1        272.2
hold buffers (um2)     232.0        139.5        106.0
hold buffers (%)       9.57         5.99         4.62
sign-off               PASS         record only  record only
=====================  ===========  ===========  ============

The worst hold of slice-next-4 at FF is a scan path inside a lane that the
round read at 8 ps or more; the sign-off's own extraction reads it at
3.5 ps. How flat timing reads it is not yet known.

The top's tree. The tree stage was run on one placement after each change
(ORFS do-4_1_cts by hand) and read at SS with estimated wires, as in
section 6. The first run of the early taps with delay chains
(top-next-6) took trunk nets near the root and hung the wire to the slice
pin on them, and every leaf came 60 ps later; the tap buffer and its
chain now sit beside the source net's driver. On the later placements the
latest leaves sat below clock gates, which now move as a whole. Two
causes outside the tree then showed in the path to the latest register:
the clock pin sat at the west end of the north edge, 285 um from the
tree's root, and the port's driving cell (BUFx2 in the constraints)
drove the whole wire to the root buffer::

    READING path    200.9 BUFx24_ASAP7_75t_SL          clkbuf_0_clk (5 loads)
    READING path  port clk

The clock pin now sits over the die's middle on the north edge, and a
BUFx16f beside the port drives the wire to the root. The following table
gives the readings, in ps, at the top's register and memory clock pins
and at the slice pins.

=============  ========  ======  =====  =====  ============  =========
run            commit    max     mean   99th   slice pins    hold bufs
=============  ========  ======  =====  =====  ============  =========
top-final-5    record    671.7   630.3  -      410.3-428.8   9,923
top-next-6     2daedad   667.6   622.2  650.3  350.9-396.3   3,651
top-next-7     0cac1c4   607.9   566.2  582.8  319.5-330.3   3,541
top-next-9     907cc58   618.9   590.4  606.4  344.8-364.3   3,742
top-next-10    45dce68   536.4   509.3  522.7  260.5-282.4   3,292
=============  ========  ======  =====  =====  ============  =========

top-next-6 and -7 share a placement, as do -9 and -10. In top-next-10 the
AXI registers arrive at 493.6 to 507.6 ps against the core's mean of
509.3 ps. The slices' timing view (slice-next-3) gives clock tree paths of
197.4 to 258.6 ps behind the pin at SS, and flat timing put the top of
record's latest slice register 18 ps after its view's latest, so the
slices' registers would come at about 458 to 559 ps. These are estimates
before routing; only flat timing of a routed build shows the insertion
and spread.

The slice pins then came 251.4 to 264.0 ps against an aim of 254.3 ps
once a tap's wire to a far pin was repeated every 60 um (top-next-12; the
southmost slice had come 33 ps late through 198 um of unrepeated wire in
top-next-11), and `signoff run --only equiv,rtl,structure,crossings` on
that tree stage passed all four, so the split and moved gates keep every
register's clock and enable and the scan order keeps every functional
source. top-next-12 reached global routing without overflow, at setup
+10.2 ps and hold +15.0 ps after repair, with 431.8 um2 of hold buffers at
the top (6.55% of its cells).

Not yet run on main's flow: detailed routing and the repair rounds of the
top, with one corner to each round (the scan_in hold advance of 10 and
25 ps was set for rounds with both corners loaded and has not been set
again); the restart of a round on DRT-1231, which no run has met (it was
tried with a stand-in for the flow only); flat timing and the targets on
a routed top, which alone show whether the insertion, the spread and the
hold buffer share now meet their limits.
