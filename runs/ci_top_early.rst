The top's early check in CI
===========================

The top's early check had been run by hand only, on a placed top (runs
top-early-1 and top-early-2), because the top's flow reads the slice's views
and only a full slice run writes them. CI now synthesizes the top with the
flow's own synthesis in build/ci/cre_top and runs
`signoff run signoff/cre_top.toml --early` on that netlist
(`make ci-top-early`). The slice is a black box there, read from its RTL, so
it has its RTL's ports and no timing arcs. The front end still resolves the
modules inside the box, so the slice's memory (fakeregfile_64x64) gets its
platform Liberty as well.

1. Black box parameters (run top-early-3)
-----------------------------------------

The first netlist gave each slice instance the slice's two local parameters
and two of its loop variables as overrides, and the check could not read it::

    ERROR sdc          0 of 1 items passed, 21 s
            error run: openroad exited with 1: [ERROR STA-0171] .../1_2_yosys.v line 206901, syntax error

Line 206901 is the first override (`.PSUM_RAMS(32'b...100)`) of
`cre_slice #(...) u_slice0`. The flow's own netlist has none, because it takes
the slice from its Liberty. The synthesis now runs .ci/black_box.tcl as its
SYNTH_CANONICALIZE_TCL, which removes every parameter from the instances of
the black boxes.

2. Result (run top-early-4)
---------------------------

The table compares the two runs on the same constraints.

=============  ====================  ====================
Item           top-early-3           top-early-4
=============  ====================  ====================
Netlist cells  31,795                31,795
lock           pass                  pass
sdc            error (STA-0171)      pass, 20 of 20
constrained    error (STA-0171)      pass, 12 of 12
exceptions     error (STA-0171)      pass, 3 of 3
Verdict        SIGNOFF FAIL          SIGNOFF PARTIAL
=============  ====================  ====================

The check found no fault in the top's constraints. Its two notes::

    note: 24 scan pins have no driver yet, which only an early run allows: scan_out[0], scan_out[10], scan_out[11] and 21 more
    note: there is no Liberty yet for cre_slice (build/views/cre_slice/cre_slice_slow.lib), so its paths, unconstrained endpoints and unclocked registers were not judged

3. Seen to fail (run top-early-5)
---------------------------------

With the two input delays of out_credit taken out of cre_top_func.sdc in the
working copy, `make ci-top-early` failed with `FAIL constrained 11 of 12 items
passed` and SIGNOFF FAIL, and make exited with 2. The file was restored
afterwards. On a netlist path that does not exist, the command stops with
SIGNOFF ERROR (exit 2).

4. Time
-------

Every run was made at nice 19 beside the slice build of record (6 threads)
and other sign-off runs on the 15 cores. The table gives the wall time of
the top's two CI steps and the one-minute load average while they ran.

==============  ==========  ==============  ==========  ============
Run             Yosys       Check           Both steps  Load average
==============  ==========  ==============  ==========  ============
top-early-4     1 min 28 s  1 min 14 s      2 min 54 s  3 to 7
ci-full-1       1 min 31 s  1 min 59 s      3 min 42 s  10 to 12
==============  ==========  ==============  ==========  ============

Run ci-full-1 is the whole `.ci/run` of commit 68d7cd0 in the worktree, with
an empty HOME and held to four cores (taskset), as the machine's other work
required. It passed in 36 min 15 s. The sign-off's checks of both levels took
about 17 min of it (the top's mutants 14 min 56 s), and the slice flow with
its gate and its early check about 15.5 min. The floorplan check and the scan
order test took a few seconds.

5. Not checked
--------------

Paths into and out of the slices, the unclocked registers and unconstrained
endpoints behind them, and whether an exception matches a path through them
are not judged, because the slice has no Liberty here. The CI netlist was not
compared with the flow's own netlist of the top, which needs the slice's
Liberty. The flow's step after synthesis (1_synth.odb), which reads the
slice's LEF, is not run.
