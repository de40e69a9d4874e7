RTL freeze
==========

The RTL is frozen at commit ce1175e ("Steer the job table lookup from a core
register, not the AXI request"): rtl/, rtl/models/ and designs/ have not
changed since. From here on an RTL change needs a reason from a report, a
review or a failing test, given in its commit message and in a record here.

At freeze the bench passes all twelve runs at both levels, and the
sign-off's coverage and mutant checks give (CI run of commit 9803835 in a
clean clone, `.ci/run`):

=========  ==============  ==================  =========================  ==========================
Level      Lines           Branches            Mutants, all               Mutants, control logic
=========  ==============  ==================  =========================  ==========================
cre_slice  100% (129/129)  100% (71/71)        100% (30 of 30)            70% (14 of 20)
cre_top    100% (778/778)  99.2% (355/358)     86.7% (26 of 30)           90% (18 of 20)
=========  ==============  ==================  =========================  ==========================

The three branches left at the top are in cre_axi_slave (bready or rready
held low, a core read cut by a core reset), and the survivors are listed in
runs/bench_mutants.rst.

Outlines
--------

=========  ===================  ===================  ================================
Level      Die (um)             Core (um)            Utilization, measured
=========  ===================  ===================  ================================
cre_slice  98.496 x 75.600      96.336 x 73.440      57.6% of the core, routed
                                                     (slice-route-5, cells and macros)
cre_top    213.496 x 342.400    211.336 x 340.240    55.2% of the core with the slices
                                                     and macros, routed (sign-off
                                                     figure of run top-signoff-1);
                                                     54.9% at global route, where the
                                                     top's own cells fill 22.9% of
                                                     the rest (run top-final-2)
=========  ===================  ===================  ================================

The slice was placed at 52.7% (check_floorplan.py on 3_place.odb of run
slice-route-5); the tree, its hold buffers and timing repair took it to 57.6%,
over the specification's 52% by more than the 4 points that the project's
floorplan check allows, which signoff/pending lists.

The top's figures were read from 5_1_grt.odb of run top-final-2 with the
OpenDB Python module: 49,461 instances other than blocks and fillers, of 6,832.9 um2, 2,820.1 um2 of
top memories and 29,785.2 um2 of slices in a core of 71,884.9 um2.

The routed top of run top-final-3 has the same cells (49,461, 6,832.9 um2 of
cells in the sign-off's count); the sign-off's placement check gives 55.19%
utilization over the core that it reports, 211.302 x 340.2 um.
