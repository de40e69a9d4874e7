The README tried from a fresh clone
===================================

Run new-user-1 follows README.md alone, as a new user would, from its tools
list to `make views`, in a fresh clone of commit 294b505 with an empty HOME.
It found that the README did not mention FLOW_HOME, which the tests and CI
need, nor that the top's stages need the slice's views. Both are now given in
the README's section on tools and setup.

1. Environment
--------------

The clone was made in a folder of its own on the cache disk, with build/ a
link to an empty folder, as the README asks. Every command of the trial ran
at nice 19 in an environment emptied by `env -i`, which was then given these
variables:

=========  ===============================  =========================================
variable   value                            why it was given
=========  ===============================  =========================================
HOME       a new, empty temporary folder    to show that nothing in HOME is needed
PATH       /usr/local/sbin:/usr/local/bin:  `env -i` leaves none, and the tools are
           /usr/sbin:/usr/bin:/sbin:/bin    installed in /usr/local/bin
FLOW_HOME  /opt/orfs/flow                   the tests failed without it (section 2);
                                            `make views` ran without it
=========  ===============================  =========================================

Every tool of the README's list was found on that PATH except rumur, which
only `make model` needs. The Python found there is 3.13.5. `make ci` was also
held to four cores with taskset, beside the build of record clean-signoff-7.

2. What the README left out
---------------------------

The three short tests of the README's table stopped at once without
FLOW_HOME::

    FOUR-STATE FAIL: FLOW_HOME is not set
    SCAN ORDER FAIL: FLOW_HOME is not set
    FLAT ELECTRICAL TEST FAIL: FLOW_HOME is not set

The Makefile falls back to /opt/orfs/flow when FLOW_HOME is not set, but it
does not export the value, so `make ci-scan-order` fails in the same way, and
with it `make ci`. scripts/flat_timing.tcl, which `make own-checks` runs, ends
with::

    Error: flat_timing.tcl, 58 can't read "::env(FLOW_HOME)": no such variable

(run in sta with FLAT_MODE, FLAT_CORNER and FLAT_OUT set and nothing else).
scripts/clock_budget.tcl reads FLOW_HOME in the same way and was read, not
run. A FLOW_HOME that is set but empty overrides the Makefile's default as
well, and `make views` then stops on its first step::

    make[1]: /Makefile: No such file or directory

The README's table offers `make cre_top-place` as a stage of one level, but
the top's flow reads the slice's views from build/views/cre_slice, which only
`make cre_slice-views` writes. In the fresh clone `make cre_top-synth`
stopped with::

    make[1]: *** No rule to make target '.../build/views/cre_slice/cre_slice_slow.lib', needed by '.../build/cre_top/results/asap7/cre_top/base/1_1_yosys_canonicalize.rtlil'.  Stop.

The link to build/ must point to a folder that exists. Through a dangling
link, `mkdir -p build/cre_slice` (as scripts/level_inputs.sh runs it) stops
with "cannot create directory 'build': File exists", which was tried with
mkdir alone in a scratch folder. The README's setup lines now create the
folder first.

The README also gave no idea of the time and memory that `make views` takes.
It now quotes the top's detailed routing of run top-final-3 (2 h 23 min on 12
threads, 28 GB at its peak). The four-state simulation reads its TOML with
Python's tomllib, so the README now asks for Python 3.11 or later, and `make
model` compiles with gcc, which the README now names beside rumur.

3. What was run
---------------

The table gives each command of the trial and its result.

==========================================  ==============  ==============================================
command                                     FLOW_HOME       result
==========================================  ==============  ==============================================
`bash tests/four_state/run.sh`              not set         fails at once, FLOW_HOME is not set
`bash tests/scan_order/run.sh`              not set         fails at once, FLOW_HOME is not set
`bash tests/flat_electrical/run.sh`         not set         fails at once, FLOW_HOME is not set
`make ci-scan-order`                        not set         fails at once, FLOW_HOME is not set
`make views`                                set but empty   fails at once, /Makefile not found
`bash tests/four_state/run.sh`              given           FOUR-STATE PASS in 1.3 s
`bash tests/scan_order/run.sh`              given           SCAN ORDER PASS in 0.3 s
`bash tests/flat_electrical/run.sh`         given           FLAT ELECTRICAL TEST PASS in 0.3 s
`make views`                                not set         slice synthesis and floorplan, then stopped
`make cre_top-synth`                        not set         fails at once, no slice views
`make ci`                                   given           passes in 19 min 16 s (section 4)
`make model`                                not set         passes in 5 min 38 s
==========================================  ==============  ==============================================

The four-state simulation printed::

    four-state: both resets released at cycle 11
    four-state: core reset from cycle 266
    four-state: AXI reset from cycle 317
    four-state: 520 cycles checked, 24 result flits
    FOUR-STATE PASS

`make views` started at 12:06:56 with the slice's flow at its pinned 6
threads. Synthesis ended at 12:08:34 (16,103 cells) and the floorplan at
12:10:35. The make was stopped in global placement at 12:11:46 by ending its
process group. Every database it wrote is the same file as that of the build
of record clean-signoff-7, whose level inputs differ from commit 294b505
only in flow/common/eco.tcl, which the first stages do not read.

=========================  ============  =================
database                   new-user-1    clean-signoff-7
=========================  ============  =================
1_synth.odb                28c55d97b307  28c55d97b307
2_1_floorplan.odb          10b944a5e8ec  10b944a5e8ec
2_3_floorplan_tapcell.odb  5302cf95e949  5302cf95e949
2_floorplan.odb            35366b170c06  35366b170c06
3_2_place_iop.odb          5b22e05b6adb  5b22e05b6adb
=========================  ============  =================

(SHA-1, first twelve digits.)

`make model` ran after CI, with the Debian package rumur (2025.02.02-1)
installed for it, and both models ended with no error::

    contribution:    2881830 states, 15198582 rules fired in 136s.
    match_pipeline:  1206713 states, 26021034 rules fired in 189s.

4. CI
-----

`make ci` ran from 12:12:09 to 12:31:25 and passed (exit 0) in 19 min 16 s,
at a load average of 6 to 23. Its slice flow took up the synthesis and
floorplan that the stopped `make views` had left in build/cre_slice, so the
time is about four minutes short of a CI run from an empty build folder.
Placement then gave the same 3_5_place_dp.odb as clean-signoff-7
(5256267ef886). The lock check is not applicable in a clone outside the
project's own checkout, as in the earlier clean builds.

=================================  ==========================================================
step                               result
=================================  ==========================================================
slice lock to mutants              SIGNOFF PARTIAL, 4 passed, 100% of lines and branches
top lock to mutants                SIGNOFF PARTIAL, 4 passed, mutants alone in 474 s
slice flow and its gate            GATE PASS at 3_5_place_dp
slice early check                  SIGNOFF PARTIAL, 4 passed (8,460 timed endpoints)
top synthesis and early check      SIGNOFF PARTIAL, 3 passed, the slice a black box
floorplan check                    check_floorplan: PASS (utilization 52.7%, 6 chains of 301)
scan order test                    SCAN ORDER PASS
flat electrical test               FLAT ELECTRICAL TEST PASS
=================================  ==========================================================

Both benches printed::

    figures: bench_in_flits_per_kcycle=1000 bench_out_flits_per_kcycle=1000 bench_first_result_latency_cycles=12

5. Not run
----------

The rest of `make views` was not run: the slice from global placement to its
repair round and views, and the whole top. It takes hours, its top's detailed
routing needs about 28 GB (run top-final-3), and the build of record clean-signoff-7 was using
the machine. So the README's claim that the views are written to
build/views/LEVEL was checked only by reading the Makefile, and the views
themselves were not seen. `make signoff`, `make own-checks` and `make
clock-budget` were not run, since they need a finished build. The trial left
TMPDIR unset and did not try a long one, so the README's sentence on TMPDIR
repeats the reason that .ci/run gives and was not tested.

6. README before and after
--------------------------

The table gives each change to README.md.

====================================  ===================================  ======================================================
item                                  before                               after
====================================  ===================================  ======================================================
FLOW_HOME                             not mentioned                        must be set, with the commands that fail without it
setup of a fresh clone                build/ link at the end of the        tools and setup come before the commands, with the
                                      commands                             four lines from a clone to `make views`
`cre_top-` stages                     one level to a stage                 need `make cre_slice-views` first
time and memory of `make views`       not given                            top-final-3's detailed routing, 2 h 23 min and 28 GB
Python                                Python 3                             Python 3.11 or later
`make model`                          rumur                                rumur and gcc
TMPDIR                                not mentioned                        .ci/run sets it to /tmp, since ABC can hang on a long one
====================================  ===================================  ======================================================
