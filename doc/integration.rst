=====================================
Heimaey-CRE Integration Notes
=====================================

1. Block
========

Heimaey-CRE is delivered as one hard block, cre_top, with the four cre_slice
partitions inside it. The switch places eight copies, one per port group.
The block is a rectangle of 213.496 um by 342.400 um. It takes contributions
on its west edge and gives results on its east edge, and has its control,
clock, reset and scan pins on the north edge. Its ports, registers and
behaviour are specified in the Heimaey-CRE Interface Specification, and its
implementation in the Heimaey-CRE Implementation Specification.

The views are handed over from the build of record. The latest clean
build, run clean-signoff-10 (commit e971393), finished both levels: its
slice passed sign-off and its top failed it on three items (hold in scan
shift at SS on 24 AXI write-data inputs, slew at SS on one net, clock pin
slew at TT on one register), so the block is not signed off and its views
are not handed over as signed off. Every measured figure below names the
run that made it. A cell marked "not yet measured" is one that the run had
not written when these notes were last filled. The README gives the
sign-off status of the block.

2. Hand-off Views
=================

`make views` builds both levels from a clean checkout and writes their views
to build/views/LEVEL/, where LEVEL is cre_slice or cre_top. `make
cre_slice-views` and `make cre_top-views` build one level, and the top's
build needs the slice's views. None of the files is kept in the repository.
The files of each level are listed below.

=============================  =======================================================  ======================
File                           Contents                                                 Make target
=============================  =======================================================  ======================
LEVEL.gds                      layout, with the slices and memories in place at the     make LEVEL-views
                               top
LEVEL.lef                      abstract, with signal pins on M4 and M5 and supply       make LEVEL-views
                               pins on M9 at the top, on M4 and M6 in the slice
LEVEL_slow.lib                 timing view at SS, written in a session of its own       make LEVEL-views
LEVEL_fast.lib                 timing view at FF, written in a session of its own       make LEVEL-views
LEVEL_typical.lib              timing view at TT, written in a session of its own       make LEVEL-views
LEVEL.v                        final netlist                                            make LEVEL-views
LEVEL.spef                     parasitics extracted by the flow from the final layout   make LEVEL-views
LEVEL.sdc                      the flow's final constraints                             make LEVEL-views
LEVEL_func.sdc,                sign-off constraints of the functional and scan shift    make LEVEL-views
LEVEL_scan.sdc                 modes, copied from constraints/
clock budget reports           section 5, one folder a mode and corner under            make clock-budget
                               build/checks/clock_budget/
=============================  =======================================================  ======================

The timing views are written with no driving cell on the inputs, because
the top's own constraints give the driver. The slice's functional budgets of
section 7 are set by signoff/cre_slice_budgets.sdc, which the slice's
sign-off reads after cre_slice_func.sdc.

3. Pins and Edges
=================

Pins of the west and east edges are on M4, and pins of the north edge on M5.
The pins are placed by edge as listed below. k is the slice, 0 to 3 from
north to south.

=====  =====================================================  ======  ===========================================
Edge   Pins                                                   Count   Position
=====  =====================================================  ======  ===========================================
west   in_data[511:0]                                         512     bits [128k+127:128k] level with slice k,
                                                                      lowest bit northmost
west   in_valid, in_ready, in_header[63:0]                    66      within 20 um of mid-height
east   out_data[511:0]                                        512     bits [128k+127:128k] level with slice k,
                                                                      lowest bit northmost
east   out_valid, out_credit, out_addr[63:0]                  66      within 20 um of mid-height
north  s_axi_aresetn and the five AXI channels                115     over the east strip
north  clk, rst_n, axi_phase, scan_en, scan_in[39:0],         84      from the west corner to the east side of
       scan_out[39:0]                                                 the slices, clk over the die's middle
=====  =====================================================  ======  ===========================================

Every output is driven by a register, and no input reaches an output without
passing a register.

4. Clocks
=========

The block needs one clock, clk, at 1.0 GHz on its north edge, and has no
asynchronous clock. The AXI clock, axi_clk, is made inside the block by
passing every second pulse of clk, and the AXI master follows it on
axi_phase (section 9). Scan shift runs on clk at 200 MHz (scan_clk).

The limits are given below. Insertion is counted from the clk pin to every
register and memory clock pin, and spread is the largest difference of late
arrival within one clock, both read flat over the top and its four slices.
The figures of run clean-signoff-10 come from flat timing
(scripts/flat_timing.tcl, scripts/check_targets.py) on the sign-off
parasitics of both levels.

==========================================  ===========  ==================  ==================
Figure                                      Limit        SS                  FF
==========================================  ===========  ==================  ==================
clk insertion                               595 ps       570.7 ps            408.7 ps
axi_clk insertion                           714 ps       535.1 ps            330.8 ps
clk spread                                  100 ps       77.7 ps             79.0 ps
axi_clk spread                              100 ps       19.4 ps             17.8 ps
scan_clk spread in scan shift               100 ps       77.7 ps             95.7 ps
==========================================  ===========  ==================  ==================

5. Clock Budget
===============

The clock budget gives, for each slice, the top tree's delay to its clk pin
and the insertion behind the pin, and the arrival at each top memory. It is
read flat by scripts/clock_budget.tcl (`make clock-budget`), in late
arrivals from the clk pin, and is derived in the Heimaey-CRE Implementation
Specification (section 7.2). The budget of clk at SS in func is given below,
in ps.

==========  ================  ================  ================  ================  ================
Slice       clk pin           latest register   mean register     earliest          latest behind
                                                                  register          the pin
==========  ================  ================  ================  ================  ================
budget      269 +- 10         552                                 490               273
u_slice0    277.5             549.0             521.8             502.8             271.5
u_slice1    275.2             555.8             528.6             509.7             280.5
u_slice2    290.7             570.7             543.5             524.5             280.0
u_slice3    280.5             560.9             533.8             514.8             280.4
==========  ================  ================  ================  ================  ================

The top's own registers and memory clock pins are listed below for clk at SS
in func, in ps.

=================================================  ================  ================
Pins                                               Budget            clean-signoff-10
=================================================  ================  ================
top registers, latest                              550               564.0
top registers, mean                                515               529.0
top registers, earliest                            480               493.0
state table, low half (rclk, wclk)                 480 to 550        524.3, 523.5
state table, high half (rclk, wclk)                480 to 550        539.1, 539.1
descriptor memory (clk)                            480 to 550        526.3
peer table memory (clk)                            480 to 550        536.6
axi_clk registers, latest                          at most 550       535.1
=================================================  ================  ================

The figures are those of `make clock-budget` on run clean-signoff-10's
sign-off netlists and parasitics. u_slice0's and u_slice1's clk pins lie
within the budget's 269 +- 10 ps, u_slice3's 1.5 ps and u_slice2's 11.7 ps
after it; the slices' latest register lies up to 7.5 ps after the 273 ps
behind the pin, and the top registers lie 13 to 14 ps after their budget.
The latest register (u_slice2's, 570.7 ps) is thus 18.7 ps over the
budget's 552 ps, while the insertion stays within 595 ps. The same tables at FF and
for scan_clk in scan shift are written to
build/checks/clock_budget/MODE_CORNER/clock_budget.rpt.

The routed top of clean-signoff-6, read before its repair rounds with the
flow's own extraction (run clock-budget-dry-1), put u_slice0's clk pin at
246.6 ps and the other three at 303.3 to 303.5 ps at SS, with the top
registers at 502.7 to 586.7 ps. Both groups of pins lie outside the budget
of 269 +- 10 ps, and the clk spread is 106.6 ps (runs/clock_budget.rst).

6. Resets
=========

The block has two synchronous, active-low resets, listed below. Either can
be asserted alone, and when both are asserted the order of release is free.

==============  ===========  ========================================  ============================
Reset           Clock        Resets                                    Minimum length
==============  ===========  ========================================  ============================
rst_n           clk          the core, both data links                 4 clk cycles
s_axi_aresetn   axi_clk      the AXI domain alone                      2 axi_clk cycles
==============  ===========  ========================================  ============================

The block keeps its table contents and window addresses through both, but a
core reset disables every job and window, so the host enables them again
after it. After power-up, rst_n is asserted first, and s_axi_aresetn is held
until two axi_clk cycles after rst_n is released, because axi_clk starts in
a known phase only then. s_axi_aresetn is timed against axi_clk like the
other AXI inputs, so it must change only at the clk edges that sample
axi_phase high.

7. Port Budgets
===============

7.1 Block
---------

The port budgets of the block are listed below. Each is the largest
external delay, measured from the mean clock arrival at the block's
registers.

===========================================  =====  ========  ===========  ============
Ports                                        Edge   Clock     Input delay  Output delay
===========================================  =====  ========  ===========  ============
in_valid, in_header, in_data                 west   clk       450 ps
in_ready                                     west   clk                    500 ps
out_valid, out_addr, out_data                east   clk                    500 ps
out_credit                                   east   clk       450 ps
rst_n                                        north  clk       450 ps
axi_phase                                    north  clk                    500 ps
s_axi_*                                      north  axi_clk   1.1 ns       1.1 ns
scan_en, scan_in, scan_out in func           north  clk       50 ps        50 ps
scan_in, scan_out in scan shift              north  scan_clk  1.0 ns       1.0 ns
===========================================  =====  ========  ===========  ============

Every minimum delay is 0 ps. In func the scan ports carry no traffic, and
scan_en changes only while the clock is stopped, so they are given all but
50 ps of the period.

7.2 Slice
---------

The slice's budgets are those of its functional sign-off, counted from the
mean clock arrival at the slice's registers. A setup budget is the delay
outside the slice, and a hold budget the least delay outside it. The
budgets were rebalanced against flat timing of both levels, as recorded in
runs/slice_port_budgets.rst. In scan shift every port has 1.75 ns either
way. The flat worst slack of each group over the four copies comes from
scripts/flat_timing.tcl (port_budget.rpt), setup at SS and hold at FF.

===============  ====  ======  ======  ======  ==================  ==================
Group            Bits  Dir.    Setup   Hold    Flat setup slack    Flat hold slack
                                               (clean-signoff-10)  (clean-signoff-10)
===============  ====  ======  ======  ======  ==================  ==================
contrib_*        136   in      350 ps  0 ps    +353.2 ps           +33.0 ps
update_*         9     in      410 ps  0 ps    +82.2 ps            +92.6 ps
result_read      1     in      470 ps  0 ps    +203.2 ps           +165.1 ps
result_index     6     in      390 ps  0 ps    +341.6 ps           +98.0 ps
result_data      128   out     350 ps  -37 ps  +579.7 ps           +0.2 ps
rst_n            1     in      350 ps  0 ps
scan_en,         7     in      350 ps  0 ps
scan_in[5:0]
scan_out[5:0]    6     out     350 ps  0 ps
clk              1     in      -       -                           clock budget, section 5
===============  ====  ======  ======  ======  ==================  ==================

The slack columns are the worst over the four copies in func. On the same
run scripts/port_budgets.py, which compares each budget with what flat
timing leaves at both sides of the boundary, found nine budgets too
optimistic, among them result_data's hold (-72 ps needed in func and scan
shift), update_*'s setup (540 ps needed) and scan_out's setup in func
(640 ps needed). These budgets are not yet rebalanced, and no slice has been
signed off with new ones (signoff/pending, slice_port_budgets).

contrib_* holds contrib_valid, contrib_slot[6:0] and contrib_data[127:0], and
update_* holds update_valid, update_first, update_last and
update_result[5:0].

8. Supplies
===========

The block has one supply, VDD, and its ground, VSS. Both are on M9 straps
over the whole die, which are the block's supply pins. M8 and M9 carry power
only, and signals use M1 to M7. The M9 straps run north to south, 1.2 um wide
at a pitch of 4.48 um, 47 of each rail. The first VSS strap starts at
x = 2.928 um and the first VDD strap at x = 5.168 um, so that one pair is
centred on the middle of the slices at x = 94.248 um. An M8 mesh of the same
width and pitch lies under them, and the chip's grid must deliver the supply
at the M9 straps.

The static IR drop of 3% per rail is shared as 1.0% inside the top, from its
M9 pins to the slice pins and the top cells, and 2.0% inside each slice,
from its M6 pins to its cells. The drop analysis takes 3 mW for each 1R1W
memory and 6 mW for each single-port memory, which is 18 mW at the top and
18 mW in each slice. The figures are listed below.

=======================================  ================  ==================
Figure                                   Budget            clean-signoff-10
=======================================  ================  ==================
static IR drop, top                      1.0%              0.95% (VDD), 0.91% (VSS)
static IR drop, slice                    2.0%              1.91% (VDD), 1.78% (VSS)
static IR drop, sum                      3.0%              2.87% (VDD), 2.69% (VSS)
power at TT, workload, each slice                          60.5 mW
power at TT, workload, block                               296.2 mW
=======================================  ================  ==================

The slice's drop is read with its M6 supply pins as ideal sources, and the
top's with its M9 pins as ideal sources and the slices' current drawn at their
M6 pins. Power is that of the testbench's workload run, with the typical
memory view.

9. AXI Master
=============

The AXI master runs on clk and follows axi_phase. It treats every clk edge
that samples axi_phase high as a rising edge of axi_clk, samples the slave's
outputs only there, and changes its own outputs only there. axi_clk is high
for 0.5 ns of its 2 ns period, and one period can stretch to 3 ns whenever
the core leaves reset, so the master must not count clk cycles to find the AXI
edges. The slave needs awvalid and wvalid together before it takes a write,
and all four write strobes set.

10. Contribution Link
=====================

The sender offers a flit with in_valid and the block takes it at an edge where
in_ready is also high. in_ready is a register and does not depend on in_valid.
The switch's arbiter must keep contributions to one slot at least four cycles
apart for full throughput. A closer pair is held inside the block with in_ready
low, and is not lost. A flit taken at the first edge that samples rst_n low is
discarded with the other flits in the block.

11. Result Link
===============

The receiver takes a flit at every edge that samples out_valid high and cannot
refuse it. It returns buffer space with out_credit, one credit in each cycle
in which out_credit is high, and the block starts with 16 credits after each
core reset. The receiver must provide 16 flits of buffering, and must never
return more credits than the flits it has taken since the last core reset.

rst_n is the reset of the receiver too. When it samples rst_n low it must
discard every flit it holds, including one taken at that edge, clear its
credit state and keep out_credit low until rst_n is high again. Otherwise the
credits it returns after the reset would raise the block's count above 16.

The block takes a credit when it reads a flit's peer entry, five cycles
before the flit is on out_valid, and can use a returned credit one cycle after
the edge that samples out_credit. The loop through the block is therefore
eight cycles if the receiver raises out_credit in the cycle after it takes the
flit. With 16 credits, one flit per cycle is kept if the receiver returns each
credit no later than eight cycles after that. This is derived from the
pipeline and is to be measured in the credit run.

12. Scan
========

The block has full scan with scan_en and 40 scan chains on scan_in[39:0] and
scan_out[39:0], all on the north edge. Every register is a scan flop, and
every clock gate, the AXI clock gate included, is open while scan_en is high.
Shift runs on clk at 200 MHz (scan_clk, 5 ns). No chain is longer than 600
flops. The flops have an inverting output only, so a chain inverts the data
once for each flop, and the patterns must follow the chain lengths written by
the flow. The design has no capture mode beyond functional operation.

13. Known Limits
================

- The memories are the platform's fake SRAM macros with a typical view only,
  derated by 10% at every corner. Every timing and power figure that rests
  on them is an estimate.
- The slice taps of the top's clock tree are chosen on estimated wires and
  are not moved after routing. A tap routed late widens the flat spread
  (Heimaey-CRE Implementation Specification, section 7.2), as it did in
  clean-signoff-6 before the repair rounds (section 5), and only the flat
  reading of the routed block measures it.
- The sign-off's DRC deck runs on a drawn subset of windows (36 of the
  slice's 80 in clean-signoff-6), and the kit has no LVS deck, so LVS traces
  the metal and vias to the cells' pins and extracts no device.
- The block's views are timed with the slices as Liberty models, which leave
  out the paths inside a slice. Only flat timing times those paths with the
  top's clock tree, so the integrator's timing of the block should be flat
  where the margins are small.
- The slice's scan shift budgets are not rebalanced against flat timing.
  scripts/port_budgets.py checks them, and on clean-signoff-6's top before
  its repair rounds it found four hold budgets in scan shift too optimistic,
  result_data* by 51 ps (run port-budgets-dry-1).
- The credit loop of section 11 is derived from the pipeline and has not
  been measured.
