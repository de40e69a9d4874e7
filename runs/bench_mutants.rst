Testbench mutants and coverage
==============================

The sign-off command's mutants check first caught 25 of 30 mutants over all
modules of cre_top, one short of the bar. Three tests were added inside the
existing runs, and the check then passed at both levels. The design and the
draw were not changed.

1. Tests added
--------------

The table lists each survivor that a new test catches.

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

2. Result
---------

The figures below come from signoff runs with --only mutants and --only
coverage on the RTL of commit 5c9ef95.

===========================  =============  =============
Item                         cre_top        cre_slice
===========================  =============  =============
mutants caught, all          26 of 30       30 of 30
mutants caught, control      18 of 20       14 of 20
lines covered                100%           100%
branches covered             99.2%          100%
===========================  =============  =============

3. Survivors that the ports do not show
---------------------------------------

These survivors remain. Each was reasoned about, not proved.

- result_alloc available without reset: it is recomputed at the edge where
  in_ready can first rise, before any flit leaves the queue.
- A slice's result_read_q reset: a stray read during reset only reloads
  result_data, which the top samples only after its own read.
- west_reset_n[0] stuck high: the extra cycle of contrib_valid[0] comes while
  slice 0 is itself in reset.
- Bit 12 of the exact-zero constant in the normalise stage: a word with
  exponent 0 is taken as zero by the next add, and BF16 rounding drops the bit.
- The lanes' add_valid enable stuck at 1 on the sum registers: they are read
  only at the edge after a valid add.
- table_grant_select loaded every cycle: it is used only with a grant, and the
  AXI slave makes one access at a time.
- The slice's write_last without reset: its input is reset one edge earlier.
- The slice's result_data reloaded without a read: visible at the slice's own
  ports only, which the top bench does not sample between reads.

Not measured: signoff printed no toggle figure for cre_window_check and
cre_address_gen, the two units without a procedure. Three reachable branches
of cre_axi_slave are not driven (bready or rready held low, and a core read cut
off by a core reset).
