Covering runs of the design review findings
===========================================

Run review-check-1 checks that every run, unit check and model named in the
last column of doc/design_review.rst exists, passes, and reaches the failing
case of its finding. Each named bench case was read in tests/gen_cases.py
and tb/cre_top_tb.sv, and for each finding a fault of its kind was planted in
a scratch copy of the RTL or its macro models (not committed) and the bench
check was run on the copy.

1. Cause
--------

With the result allocator's available flag taken from the free entries
alone, so that no departing flit reserves an entry, every one of the twelve
bench runs still passed. That is the fault of finding DR-2. The credit run
fills the result buffer with one 2-peer job whose slots are taken in turn,
so the same-slot rule keeps its last arrivals at least four cycles apart,
and in the rest of the run two last arrivals were never in flight with one
entry left.

2. Fix
------

Commit eafff7d adds to the credit run, twice, 40 pairs of 2-peer chunks
whose two last flits are one cycle apart, with credits held for 500 cycles
once the receiver is full. The second pass starts with one single chunk, so
that the buffer reaches one free entry at a pair at either parity of the
fill. On the planted fault the run now fails::

    BENCH FAIL credit cycle 2970: result flit 620: expected addr 00001100001035c0 data c50fc05c44dd40ff...

The table compares the credit run before and after, on the RTL as it is.

===================================  ===========  ===========
Item                                 Before       After
===================================  ===========  ===========
cycles                               2,545        3,973
flits in and out                     604          926
planted fault of DR-2                passes       fails
bench check, cre_top and cre_slice   12 of 12     12 of 12
===================================  ===========  ===========

3. Planted Faults
-----------------

The faults below were each built alone. The last column names the runs that
failed on them.

=======  ==============================================================  ====================================
Finding  Planted fault                                                   Failing runs
=======  ==============================================================  ====================================
DR-2     cre_result_alloc: available from free entries, no reservation   credit (after commit eafff7d only)
DR-3     cre_match: a completed slot is freed, not retired               drops, spacing
DR-4     cre_clock_divider: phase forced open at the release             reset_core, reset_both
DR-5     cre_ingress_queue: in_ready cleared by core_reset_n alone       reset_core, reset_both
DR-6     cre_egress: credit count reset to 17                            credit, axi_traffic, reset_core
DR-7     cre_config: window limit stored less 62                         drops, axi_traffic, reset_axi
DR-7     cre_window_check: address below the limit, not at or below      drops
DR-8     fakeram_256x64 ORs its writes, fakeram7_64x256 holds its read   tests/units/ram_model/run.sh (both)
         data
R2-1     cre_completion_queue: queued chunks not marked at a job end     axi_traffic
R2-2     cre_match: a job end leaves its slot range valid                axi_traffic
R2-3     cre_match: an older chunk allocates a retired slot              drops
R2-4     cre_config: a limit that borrows is stored enabled              drops, reset_axi
R2-5     cre_match: a release retires a busy slot of any chunk           release
=======  ==============================================================  ====================================

tests/units/regfile_model/run.sh plants its own three defects in the
register file models and fails on each. In the match pipeline model, `make
-C model/murphi FAULT=2 match_pipeline` fails as the plan says::

    Assertion failed: .../fault2/match_pipeline.m:337.11-59: last arrival found no result entry
    466567 states, 6816542 rules fired in 11s.

4. Runs and Results
-------------------

The bench check (`signoff run signoff/NAME.toml --only bench`) passed 12 of
12 runs at both levels on commit eafff7d, with 1,000 flits in and 1,000 out
per 1,000 cycles in the workload run and a first result latency of 12 cycles
in the latency run. `make model` passed in 5 min 10 s at nice 19 with two
threads:

=================  ==========  ==============  ======  ==============
Model              States      Rules fired     Time    Result
=================  ==========  ==============  ======  ==============
contribution       2,881,830   15,198,582      123 s   no error found
match pipeline     1,206,713   26,021,034      176 s   no error found
=================  ==========  ==============  ======  ==============

The sign-off's coverage and mutants checks of cre_top
(`--only coverage,mutants`, nice 19 on four cores) passed with 778 of 778
lines, 358 of 358 branches, 27 of 30 mutants over all modules and 18 of 20
in control logic, against 26 of 30 and 18 of 20 in run ci-rtlfix-2. In
this run, number 5 of the draw is core_reset_n stuck at 0 as the condition
of the reset of available in cre_result_alloc, which holds available high,
the fault of DR-2 again, and the credit run catches it.
runs/bench_mutants.rst describes survivor 5 of the earlier draw as
available without its reset. The same checks of cre_slice passed with 129 of
129 lines, 71 of 71 branches, 30 of 30 mutants and 15 of 20 in control
logic, as in ci-rtlfix-2.

Both unit checks of the macro models passed. A trace of chunk starts in
egress, in a scratch copy, showed 945 chunk reads two cycles after the one
before in the workload run, all of different jobs, and 261 in the credit run,
all of one 2-peer job, so the credit run holds the case of DR-1 in which a
job's next read follows its own write-back.

5. Not Run or Not Shown
-----------------------

The late write-back of DR-1 was not planted, because it takes a pipeline
change and not an edit of one line. The descriptor write in axi_traffic has
therefore not been seen to fail on it, and the workload's throughput is
judged by the sign-off's goals check, which this run did not include.
Gatesim and timing were not run. The timing runs named in the table are
those of clean-signoff-4, on the frozen RTL, and so is the gatesim of every
bench run on its netlists.
