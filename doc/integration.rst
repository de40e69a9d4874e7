=====================================
Heimaey-CRE Integration Notes
=====================================

1. Block
========

Heimaey-CRE is delivered as one hard block, cre_top, with the four cre_slice
partitions inside it. The switch places eight copies, one per port group. The
block is a rectangle, 213.5 um by 342.4 um with the slice outline of the first
synthesis (Implementation Specification, section 6). It takes contributions on its west edge
and gives results on its east edge, and has its control, clock, reset and
scan pins on the north edge. Its ports, registers and behaviour are
specified in the Heimaey-CRE Interface Specification, and its implementation in
the Heimaey-CRE Implementation Specification.

2. Clocks
=========

The block needs one clock, clk, at 1.0 GHz on its north edge. It has no
asynchronous clock. The AXI clock is made inside the block by dividing clk
by two, and scan shift runs on clk at 200 MHz. The insertion delay from the
clk pin to the registers is at most 595 ps, and to the AXI registers at most
714 ps. The figures below are flat, from the final layout (the second repair
round, run top-eco-2-checks) with the sign-off parasitics of both levels (runs
top-signoff-7 and slice-signoff-6), at SS in functional mode unless noted (scripts/flat_timing.tcl).
The clk insertion and the spread of the scan clock miss their limits, and
signoff/pending lists them.

=======================================  ===========  ================================
Figure                                   Limit        Flat, final (top-eco-2-checks)
=======================================  ===========  ================================
clk insertion, pin to every register     595 ps       656.4 ps (top registers and
and memory clock pin                                  memories 564.0 to 631.7, slice
                                                      registers 604.2 to 656.4);
                                                      438.2 ps at FF
axi_clk insertion, pin to registers      714 ps       526.6 ps (350.5 ps at FF)
arrival spread, clk                      100 ps       92.4 ps (82.0 ps at FF)
arrival spread, axi_clk                  100 ps       17.1 ps (20.1 ps at FF)
arrival spread, clk in scan shift        100 ps       146.9 ps (107.8 ps at FF): the
(scan_clk, every register)                            AXI registers share the clock
=======================================  ===========  ================================

The clock budget of each partition, from the same run: the four slices' clk
pins arrive at 339.7 to 352.9 ps, and their registers 264.5 to 303.5 ps
behind the pin (284.0 to 284.3 ps at the mean). The top's six memory clock
pins hang on the register tree and arrive at 600.5 to 622.9 ps. At FF the
slice pins arrive at 225.8 to 237.9 ps, the registers 163.7 to 200.3 ps
behind them, and the top's memory clock pins at 381.6 to 396.1 ps.

3. Resets
=========

The block has two synchronous, active-low resets. rst_n resets the core and
both data links and must be low for at least four clk cycles. s_axi_aresetn
resets the AXI domain only and must be low for at least two axi_clk cycles.
Either can be asserted alone. The block keeps its table contents and window
addresses through both, but a core reset disables every job and window, so the
host enables them again after it. After power-up, rst_n is asserted first, and
s_axi_aresetn is held until two axi_clk cycles after rst_n is released, because
the AXI clock starts in a known phase only then.

s_axi_aresetn is timed against axi_clk like the other AXI inputs, so it must
change only at the clk edges that sample axi_phase high.

4. Port Timing
==============

The port budgets are listed below. Each is an external delay measured from the
mean clock arrival at the block's registers.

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
===========================================  =====  ========  ===========  ============

Every output of the block is driven by a register, and no input reaches an
output without passing a register.

5. AXI Master
=============

The AXI master runs on clk and follows axi_phase. It treats every clk edge
that samples axi_phase high as a rising edge of axi_clk, samples the slave's
outputs only there, and changes its own outputs only there. axi_clk is high
for 0.5 ns of its 2 ns period, and one period stretches to 3 ns whenever the
core leaves reset, so the master must not count clk cycles to find the AXI
edges. The slave needs awvalid and wvalid together before it takes a write,
and all four write strobes set.

6. Contribution Link
====================

The sender offers a flit with in_valid and the block takes it at an edge where
in_ready is also high. in_ready is a register and does not depend on in_valid.
The switch's arbiter must keep contributions to one slot at least four cycles
apart for full throughput. A closer pair is held inside the block with in_ready
low, and is not lost. A flit taken at the first edge that samples rst_n low is
discarded with the other flits in the block.

7. Result Link
==============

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

8. Scan
=======

The block has full scan with scan_en and 40 scan chains on scan_in[39:0] and
scan_out[39:0], all on the north edge. Every register is a scan flop, and
every clock gate, the AXI clock gate included, is open while scan_en is high.
Shift runs on clk at 200 MHz (scan_clk, 5 ns). No chain is longer than 600
flops. The flops have an inverting output only, so a chain inverts the data
once for each flop, and the patterns must follow the chain lengths written by
the flow. The design has no capture mode beyond functional operation.

9. Supplies
===========

The block has one supply, VDD, and its ground, VSS, both on straps of M9 over
the whole die. M8 and M9 carry power only, and signals use M1 to M7. The
static IR drop of 3% per rail is shared as 1.0% inside the top and 2.0%
inside each slice, and the chip's grid must deliver the supply at the M9
straps. The power figures below are to be measured from the workload run.

The M9 straps run north to south over the whole die (213.496 um by
342.4 um), 1.2 um wide at a pitch of 4.48 um. There are 47 of each rail,
the first VSS strap starting at x = 2.928 um and the first VDD strap at
x = 5.168 um, so that one pair is centred on the middle of the slices at
x = 94.248 um.

=======================================  ================  ===============
Figure                                   Budget            Measured
=======================================  ================  ===============
static IR drop, top                      1.0%              to be measured
static IR drop, slice                    2.0%              1.91% (VDD)
macro power, top                         18 mW             by rule
macro power, each slice                  18 mW             by rule
total power, workload, each slice                          60.1 mW at TT
total power, workload, block                               to be measured
=======================================  ================  ===============

The macro power is taken as 3 mW for each 1R1W macro and 6 mW for each
single-port macro. The slice's figures are from the sign-off's power and ir
checks of run slice-route-5, with the workload's activity and the slice's
supply pins on M6 as ideal sources.

10. Hand-off Views
==================

The views below are built from a clean checkout by `make views`, which writes
them for each level to build/views/LEVEL/ (LEVEL is cre_slice or cre_top).
None of them is kept in the repository.

================  =======================================================
View              Contents
================  =======================================================
GDS               layout of the level, the slices and macros in place at
                  the top
LEF               abstract with pins on M4 and M5 and supply straps on
                  M9 (M6 for the slice)
Liberty           timing model, one file for SS and one for FF, each
                  written in a session of its own
netlist           Verilog netlist of the level
SPEF              extracted parasitics of the level
SDC               final constraints of the level, with the sign-off
                  constraints of each mode in constraints/
================  =======================================================

The README gives the sign-off status of the block from which these views are
written.
