Slice first placement at 1.0 GHz
=================================

The slice (RTL with the lane in align, add and normalise stages, LANES 8) was
synthesised, given scan flops and chains, and placed on the floorplan derived
from its synthesis area: die 98.496 um by 75.6 um, core 96.336 um by
73.44 um. Both corners were loaded, with the functional constraints, 5% cell
and net derates, 10% on the register files, BUFx2 drivers and 4 fF loads.
Clocks are ideal at this stage.

1. Figures
----------

The table gives the placed database (3_place.odb) at SS for setup and at FF
for hold.

==============================  ===============
Item                            Value
==============================  ===============
Setup WNS at SS                 +10.6 ps
Setup TNS at SS                 0 ps
Hold WNS at FF (ideal clock)    -12.9 ps
Standard cell area              2,136.3 um2
Macro area (LEF)                1,591.7 um2
Utilization of the core         52.7%
Cells (LVT, RVT, SLVT)          21.1%, 66.3%, 12.5%
Scan chains                     6 of 301 flops
==============================  ===============

2. Worst paths
--------------

Every one of the worst setup paths is the partial sum read into the align
stage (E3 to E4): a register file read of 240 ps, including the 10%
derate, then the exponent compare and the shift select that load the
align_smaller register of the lane. From the report::

    14   11.2   11.7  239.8  239.8 v g_psum[0].u_psum_ram.u_macro/rdata_out[60] (fakeregfile_128x64)
    45   34.0   68.6   61.2  568.2 v place2315/Y (BUFx5_ASAP7_75t_L)
                14.7    0.0  930.9 ^ g_lane[1].u_lane.align_smaller[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                              10.64   slack (MET)

The compare result fans out to 45 loads through one buffer, which costs about
110 ps. No RTL change is asked for, since the stage meets timing, but this is
the stage that a later miss will come from.

3. Not checked
--------------

Clock latency, routing and extracted parasitics were not part of this run.
The register file figures rest on their typical-only view and are estimates.
The placement picture is cre_slice_place.png (macros blue, flops green,
blocked channel orange).
