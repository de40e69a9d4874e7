run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,utilization_pct,record,note
slice-try1,cre_slice,3_4_place_resized,,,,,,2376.8,61.4,slice_hold_room.rst,first RTL; detailed placement stopped (DPL-0033) on row-end cells in partial blockages
slice-try2,cre_slice,3_5_place_dp,-1.5,-1.5,-7.3,,,2136.7,52.7,slice_hold_room.rst,lane split RTL; hold room released after global placement; no boundary drivers; ideal clocks
slice-base-synth,cre_slice,1_synth,,,,,,1934.6,,,"16,102 cells (estimate 27,000), 1,806 flops, 8 clock gates, 4 chains of 600 needed; SLVT 19.7%"
slice-base-place,cre_slice,3_5_place_dp,10.6,0.0,-12.9,,,2136.3,52.7,slice_first_placement.rst,BUFx2 drivers and 4 fF loads; ideal clocks; SLVT 12.5%
slice-cts-a,cre_slice,4_cts,-0.5,-0.5,6.3,,,2397.0,56.4,slice_macro_clocks.rst,macro clocks hung on gated leaves: functional fault; discarded
slice-cts-b,cre_slice,4_cts,-53.0,-1293.8,-136.2,,,2536.9,58.4,slice_macro_clocks.rst,macro clocks on the ungated control-flop leaves; 170 ps wire; RSZ-0064
slice-cts-c,cre_slice,4_cts,0.3,0.0,2.0,,,2409.5,56.6,slice_macro_clocks.rst,macros on the tree builder's macro tree; 2196 hold buffers (6.6% of cell area); skew 111 ps at SS
slice-base-grt,cre_slice,5_1_grt,0.2,0.0,5.0,0,,,,,global route M2-M6; 124089 um; repair added 47 setup and 191 hold buffers
slice-route-1,cre_slice,5_2_route,,,,0,637,,,slice_first_routes.rst,stopped at iteration 13: 636 Rect Only on M4 pin shapes and 1 Metal Spacing at the ports
top-region,cre_top,3_5_place_dp,,,,,,,,cre_top_floorplan.rst,"trial RTL; inclusive AXI region shut out 122 cells (DPL-0034); provisional slice abstract"
top-base-synth,cre_top,1_synth,,,,,,,,cre_top_placement.rst,"31,906 cells, 7,770 flops, 232 clock gates; 16 top chains of 486"
top-base-place-a,cre_top,3_place,-266.3,-568622.7,-11.9,,,5482.5,53.0,cre_top_placement.rst,"scan ports at 450/500 ps; ideal clocks; provisional slice abstract; estimate"
top-base-place-b,cre_top,3_place,-196.5,-4798.0,-11.9,,,5482.5,53.0,cre_top_placement.rst,"scan ports at 50 ps; axi_clk WNS +296.6; ideal clocks; provisional slice abstract; estimate"
top-cts-stock,cre_top,4_1_cts,-749,,,,,,,cre_top_clock_tree.rst,"stock tree: 23 delay buffers before the AXI clock gate; clk skew 370 ps; before repair (stopped); provisional slice abstract"
top-cts-noinsertion,cre_top,4_1_cts,-354.5,,,,,,,cre_top_clock_tree.rst,"-no_insertion_delay: axi_clk 579-1135 ps, clk 196-651 ps, skew 456 ps; before repair; provisional slice abstract"
slice-route-2,cre_slice,5_3_fillcell,,,,0,0,,,slice_first_routes.rst,pins along their layer; detailed route clean in 14 iterations; 94582 um; final report stopped at PSM-0069 (east strip rows without supply)
top-base-place-c,cre_top,3_place,-29.8,-664.1,-11.9,,,5497.7,53.0,cre_top_placement.rst,"lookup steered from a core register; AXI region on the row grid; axi_clk WNS +165.8; ideal clocks; provisional slice abstract; estimate"
slice-route-3,cre_slice,6_final,5.0,0.0,-0.6,0,0,2401.6,56.4,slice_first_routes.rst,"result macros placed from the strap grid; grid clean; OpenRCX parasitics; 2040 hold buffers (6.2% of cell area); SLVT 11.2%; latency 267-352 ps, spread 85 ps at SS"
slice-route-3-signoff,cre_slice,6_final,5.0,0.0,-0.6,0,0,2401.6,56.4,slice_first_routes.rst,"signoff --only timing: slack fails on 2 hold endpoints (result macro wdata, -0.6 ps) in func and scan_shift at FF; clocks, electrical, sdc, constrained pass"
slice-route-4,cre_slice,6_final,0.2,0.0,-1.4,0,0,2443.8,57.0,slice_first_routes.rst,"hold margin 10 ps from the tree on; signoff --only timing: 1 hold endpoint at g_result[1] wdata_in[10] (-1.4 ps), setup +0.2 ps; 2612 hold buffers (7.8% of cell area); result macro clock 352 ps, the latest sink"
slice-eco-1,cre_slice,5_2_route,0.2,,-1.4,,,,,slice_hold_eco.rst,"hold ECO on the routed database of slice-route-4 (134 buffers, 266 nets): detailed_route laid new wires over the old (511657 violations in iteration 0) and stopped with a segmentation fault; not taken into the flow"
top-cts-1,cre_top,4_1_cts,,,-159,,,,,cre_top_clock_tree.rst,"early taps for slices and AXI gate; core registers 502.1-654.1 ps (mean 586.9) before the taps; hold repair stuck at -159 ps on SI pins of chains mixing clk and axi_clk; stopped"
top-cts-2,cre_top,4_1_cts,0.6,0.0,-85.1,,,,55.1,cre_top_clock_tree.rst,"ICGx4 gates, chains per clock; registers 497.3-603.3 ps (mean 550.4); 7035 hold buffers; hold -67.8 ps at FF; 48501 cells"
top-cts-3,cre_top,4_1_cts,,,,,,,,cre_top_clock_tree.rst,"slices left on the net: 188 delay buffers, registers 730.4-885.7 ps (mean 801.3); stopped"
top-cts-4,cre_top,4_1_cts,,,-85.9,,,,,cre_top_clock_tree.rst,"clusters of 16 sinks and 20 um; registers 534.4-683.5 ps (mean 592.3); hold left at -85.9 ps after repair"
top-cts-5,cre_top,4_1_cts,-0.1,0.0,4.6,,,,,cre_top_clock_tree.rst,"builder's clusters, buffers every 40 um; registers 499.4-604.6 ps (mean 553.3); 5675 hold buffers; hold +4.2 ps at FF; 49054 cells"
top-grt-5,cre_top,5_1_grt,0.0,0.0,,0,,,,cre_top_clock_tree.rst,"global route of top-cts-5: no overflow, 12.45% of routing resources, 512814 um; setup repaired from -116.5 to 0.0 ps; 23 minutes, mostly hold repair; detailed route stopped unfinished to free the cores"
slice-route-5,cre_slice,6_final,11.7,0.0,7.9,0,0,2424.6,57.6,slice_hold_eco.rst,"rebuilt from synthesis with 15/10 ps hold/setup margins; SIGNOFF PASS (build/signoff/cre_slice, recorded in runs/signoff.csv); IR drop 1.91% VDD, 1.78% VSS; 60.1 mW at TT; 19895 placed cells"
top-final-1,cre_top,4_1_cts,,,-21.0,,,,,cre_top_clock_tree.rst,"slice views of slice-route-5; NUM_CORES 8 to 3_2 and 12 after; registers 486.6-609.6 ps (mean 550.4); hold repair stopped with RSZ-0060 at 8618 buffers"
top-final-2,cre_top,5_1_grt,0.9,0.0,,,,,,cre_top_clock_tree.rst,"-max_buffer_percent 40 after the tree; rebuilt from synthesis at NUM_CORES 12; tree as top-final-1; 8908 hold buffers after the tree (setup -16.4 ps, hold +3.8 ps SS, +5.6 ps FF, 48712 cells); global route repaired setup to +0.9 ps with 625 more hold buffers"
top-early-1,cre_top,3_5_place_dp,,,,,,,,cre_top_final.rst,"signoff --early: sdc, constrained and exceptions could not run: the slice had no TT view"
top-early-2,cre_top,3_5_place_dp,,,,,,,,cre_top_final.rst,"signoff --early with the slice's typical view: lock, placement, exceptions, constrained, sdc pass; 43056 timed endpoints"
slice-rebuild-6,cre_slice,6_final,11.7,0.0,7.9,0,0,2424.6,57.6,cre_top_final.rst,"rebuilt from synthesis at NUM_CORES 6 on the changed inputs: every database and the final netlist byte-identical to slice-route-5, GDS identical by KLayout LayoutDiff"
slice-signoff-6,cre_slice,6_final,11.7,0.0,7.9,0,0,2424.6,57.6,cre_top_final.rst,"whole signoff run at commit 36c871e: SIGNOFF PASS, 28 passed, figures as slice-route-5"
top-final-3,cre_top,6_final,-35.9,-421.0,-29.3,0,0,6832.9,55.2,cre_top_final.rst,"rebuilt from synthesis at NUM_CORES 12 on the slice-route-5 views; tree and global route as top-final-2; detailed route 2 h 23 min to 0 violations; GDS; flat timing setup -35.9 ps SS, hold -29.3 ps FF; flat clk insertion 648.9 ps, spread 216.5 ps (SS); scan shift 40 chains pass; hold buffers 11.9% of assembled cell area; SLVT 8.4%"
top-signoff-1,cre_top,6_final,-35.9,,-30.4,0,0,6832.9,55.2,cre_top_final.rst,"whole signoff run: FAIL, 24 passed; failed structure (AXI response bit 0 constant, now allowed), slack, electrical (34 slew pins), clocks (port skew 76.4 ps, clock slew 104 ps TT), ir (5.61% VSS), record; DRC, LVS, routing, gatesim, levels pass; 289.9 mW at TT"
slice-eco-2,cre_slice,5_route,,,,,,,,slice_hold_eco.rst,"scratch trial: 5 buffers inserted on the routed slice, incremental global route, detailed_route rerouted every net (176727 guides, 89 violations after iteration 0 in 12 min on 4 threads); stopped by its time limit in iteration 1"
top-signoff-2,cre_top,6_final,-35.9,,-30.4,0,0,6832.9,55.2,cre_top_final.rst,"whole signoff run with --record after the [[allow]] of the constant AXI response bits: FAIL, 25 passed; failed ir, slack, clocks, electrical (pending rows written after the run had started); 15 figures recorded in runs/signoff.csv"
top-signoff-3,cre_top,6_final,-35.9,,-30.4,0,0,6832.9,55.2,cre_top_final.rst,"whole signoff run at commit b81008a: SIGNOFF OPEN, 26 passed (record 17 of 17 against runs/signoff.csv); open ir, slack, clocks, electrical, each a row of signoff/pending"
top-ctstrial-2,cre_top,4_1_cts,,,,,,,,cre_top_clock_grid.rst,"trial on the top-final-3 placement: gates more than 15 ps off the mean moved to taps on the tree, four rounds; registers 518.8-661.7 ps (mean 574.9); not kept"
top-ctstrial-3,cre_top,4_1_cts,,,,,,,,cre_top_clock_grid.rst,"trial: clock gates cloned to at most 32 pins (188 clones); registers 574.6-691.3 ps (mean 620.8) before the taps; not kept"
top-ctstrial-4,cre_top,4_1_cts,,,,,,,,cre_top_clock_grid.rst,"trial: clock gates cloned to at most 16 pins (460 clones); registers 584.7-696.4 ps (mean 639.4); not kept"
top-ctstrial-5,cre_top,4_1_cts,,,,,,,,cre_top_clock_grid.rst,"trial: tree as built, per-register dump; gate pins 347.8-574.9 ps, 18.7-198.7 ps behind them; clk registers 498.0-635.1 ps (mean 575.4), 290 more than 50 ps from the mean"
top-ctstrial-8,cre_top,4_1_cts,,,,,,,,cre_top_clock_grid.rst,"trial: leaf delay chains to the 95th percentile, first step 15 ps; leaves 575.1-652.7 ps; 1149 delay and 328 leaf buffers"
top-ctstrial-9,cre_top,4_1_cts,,,,,,,,cre_top_clock_grid.rst,"trial: leaf delay to the 90th percentile and late leaves raised a level; registers 496.0-642.1 ps; rounds did not settle; not kept"
top-ctstrial-10,cre_top,4_1_cts,,,,,,,,cre_top_clock_grid.rst,"trial with the committed settings: clk registers 545.3-652.7 ps, 1st-99th percentile 575.0-616.0 ps (mean 593.7), 2 more than 50 ps from the mean; 938 delay and 328 leaf buffers; 48 long leaf nets split"
top-grid-1,cre_top,3_place,,,,,,,,cre_top_clock_grid.rst,"drop trial on the top-final-3 placement with the committed grid: slice nodes 5.17% VDD, 5.63% VSS (signoff 5.15%, 5.61%)"
top-grid-2,cre_top,3_place,,,,,,,,cre_top_clock_grid.rst,"drop trial: M7 5.4 um, M8 and M9 10 um: slice nodes 2.24% VDD, 1.51% VSS"
top-grid-3,cre_top,3_place,,,,,,,,cre_top_clock_grid.rst,"drop trial: M7 pair at the slice middle, M8 and M9 10 um: 1.62% VDD, 1.00% VSS"
top-grid-4,cre_top,6_final,,,,,,,,cre_top_clock_grid.rst,"drop trial on the top-final-3 final database without signal wires: 0.8 um M7 pair, M8 and M9 5 um: 0.63% VDD, 0.82% VSS"
top-grid-5,cre_top,6_final,,,,,,,,cre_top_clock_grid.rst,"drop trial: committed grid, pair centred on the slice middle: 0.71% VDD, 0.70% VSS at the slice nodes"
top-final-4,cre_top,3_3_place_gp,,,,,,,,cre_top_clock_grid.rst,"rebuilt from synthesis at commit 194592f; stopped in global placement once the grid was found to break M7.W.2 (0.8 um M7) and M8.S.8/M9.S.8 (0.9 um spacing)"
top-grid-6,cre_top,6_final,,,,,,,,cre_top_clock_grid.rst,"drop trial: 0.544 um M7 pair centred, M8 and M9 1.6 um at 5.4 um: worst slice 1.13% VDD, 0.88% VSS"
top-grid-7,cre_top,6_final,,,,,,,,cre_top_clock_grid.rst,"drop trial: 0.608 um M7 pair, M8 and M9 1.6 um at 5.4 um: 1.09% VDD, 1.12% VSS"
top-grid-8,cre_top,6_final,,,,,,,,cre_top_clock_grid.rst,"drop trial: 0.608 um M7 pair, M8 and M9 1.2 um at 4.4 um: 0.93% VDD, 0.90% VSS; committed with 1.04 um spacing at 4.48 um"
top-grid-9,cre_top,6_final,,,,,,,,cre_top_clock_grid.rst,"drop trial: as top-grid-7 with M8 at 5.35 um placed about each slice's strap pairs: 0.93% VDD, 0.98% VSS"
top-grid-10,cre_top,6_final,,,,,,,,cre_top_clock_grid.rst,"drop trial: as top-grid-9 with M9 1.2 um at 4.4 um: 0.94% VDD, 0.87% VSS"
slice-eco-3,cre_slice,6_final,11.7,,0.1,,,,,slice_hold_eco.rst,"scratch trial of a repair stage on the routed slice (hold margin 25 ps, 2 threads): 15 hold buffers, 1774 nets rewired; detailed_route ended its first iteration at 471766 violations and stopped with DRT-0206 (2927 broken nets); not taken into the flow"
top-final-5,cre_top,6_final,-28.7,-137.4,-1.6,0,0,7330.1,,cre_top_clock_grid.rst,"rebuilt from synthesis at NUM_CORES 12 with the leaf balance, the slice tap advance and the top-grid-8 grid (commit f8c1940 flow); 9923 hold buffers after the tree; global route setup +9.7 ps, hold within 15 ps; detailed route 2 h 30 min to 0 violations; flat timing setup -28.7 ps SS, hold -1.6 ps FF; flat clk spread 92.5 ps SS, 81.6 ps FF; clk insertion 655.3 ps; hold buffers 13.29%; SLVT 8.7%; scan shift 40 chains pass"
top-signoff-5,cre_top,6_final,-28.7,,-4.4,0,0,7330.1,,cre_top_clock_grid.rst,"whole signoff run with --record: SIGNOFF OPEN, 25 passed; open slack (setup -28.7 ps SS on 11 endpoints, hold -1.6 ps FF func, -4.4 ps FF scan_shift), electrical (43 slew pins SS, worst 344.5 ps FF), clocks (clock slew 67.9 ps TT on 6 pins; port skew passes, 38.5 ps SS), ir (1.027% VDD); DRC, LVS, routing pass; 291.5 mW at TT"
top-eco-1,cre_top,6_final,15.1,,6.2,0,0,,,cre_top_eco.rst,"first repair round on the top-final-5 database (variant eco_1, NUM_CORES 12): the final report's extraction read for each corner (setup -28.7 ps as sign-off); one clock leaf driver BUFx8 to BUFx12f; 9 slew buffers, 79 cells resized, 27 hold buffers; estimated setup +15.1 ps, hold +6.2 ps; 110 cells changed, 333 nets rerouted; detailed route kept the other wires, 2611 violations after its first iteration, 0 after 1 h 58 min; antennas clean; supply grid drawn again with the M9 offset 2.448 um, all 126813 shapes below M8 unchanged"
top-signoff-6,cre_top,6_final,-1.0,,-1.8,0,0,7334.5,,cre_top_eco.rst,"whole signoff run of top-eco-1 with --record: SIGNOFF FAIL only on the pending rows of ir and clocks, which no longer fail (25 passed); ir passes (0.947% VDD, 6.63 mV at u_slice2), clock slew 48.7 ps passes, DRC, LVS and routing pass; open: slack (setup -1.0 ps SS at u_completion_queue.completion_result[5], hold -1.0 ps FF func and -1.8 ps FF scan_shift at scan_in[33] to an SI pin) and electrical (1 pin at 325.9 ps SS); 291.5 mW at TT"
top-eco-1-checks,cre_top,6_final,-1.0,,,,,7334.5,,cre_top_eco.rst,"the project's own checks on top-eco-1 with the parasitics of top-signoff-6: flat timing setup -1.0 ps at SS in func (1 endpoint), hold passes at FF in both modes; scan shift through 40 chains passes; IR drop top 0.95% and both levels 2.86% pass; clk insertion 656.5 ps at SS (miss); clk spread 93.4 ps SS and 79.5 ps FF pass; scan_clk spread 146.9 ps SS and 107.8 ps FF (miss); hold buffers 13.29% (miss); SLVT 8.7%; slice utilization 57.6% (miss)"
top-eco-2,cre_top,6_final,15.0,,6.2,0,0,,,cre_top_eco.rst,"second repair round on the top-eco-1 database (variant eco_2, NUM_CORES 12, scan_in hold advance 25 ps): setup -1.0 ps and hold -3.9 ps in the session before; 1 slew buffer, 5 cells resized, 7 hold buffers; estimated setup +15.0 ps, hold +6.2 ps; 14 cells changed, 32 nets rerouted; detailed route 1 h 58 min to 0 violations (823 after its first iteration); antennas clean; grid unchanged below M8"
top-quick-7,cre_top,6_final,14.6,,6.2,0,,,,cre_top_eco.rst,"signoff run --only slack,electrical,clocks on top-eco-2: slack passes (setup +14.6 ps SS, hold +6.2 ps FF in func and scan_shift), electrical passes (no slew, capacitance or fanout miss), clocks passes (clock slew 48.7 ps TT)"
top-signoff-7,cre_top,6_final,14.6,,6.2,0,0,,,cre_top_eco.rst,"whole signoff run of top-eco-2 (without --record): SIGNOFF PASS cre_top, 30 passed (frozen, antenna, rebuilt, faults not applicable); DRC (154 of 770 windows), LVS, routing, IR, clocks, slack, electrical pass"
top-eco-2-checks,cre_top,6_final,11.9,,1.1,,,7335.3,,cre_top_eco.rst,"the project's own checks on top-eco-2 with the parasitics of top-signoff-7 (make own-checks): flat timing passes in both modes (setup +11.9 ps SS func, hold +6.2 ps FF func and +1.1 ps FF scan_shift at the s_axi_bresp[1] output); scan shift through 40 chains passes; floorplan check and four-state simulation pass; IR drop top 0.95% and both levels 2.86% pass; clk insertion 656.4 ps SS (miss); clk spread 92.4 ps SS and 82.0 ps FF pass; scan_clk spread 146.9 ps SS and 107.8 ps FF (miss); hold buffers 13.30% (miss); SLVT 8.7%; slice utilization 57.6% (miss); 19 targets, 5 missed"
top-signoff-8,cre_top,6_final,14.6,,6.2,0,0,7335.3,,cre_top_eco.rst,"whole signoff run of top-eco-2 with --record (out build/signoff_rec8): SIGNOFF PASS cre_top, 29 passed (frozen, antenna, rebuilt, faults and record not applicable); figures written to runs/signoff.csv; IR 0.947% VDD, clock slew 48.7 ps TT, port skew 71.9 ps, 291.5 mW at TT"
slice-hb-1,cre_slice,5_1_grt,,,15.0,,,,57.0,,"experiment in a scratch clone, not a build of record (NUM_CORES 3): the slice flow of commit 0b0100b with HB1xp67 to HB4xp67 taken off DONT_USE_CELLS (every other *xp* cell still barred); the tree's hold repair used HB4xp67_ASAP7_75t_R for BUFx2: 1,858 hold cells of 189.5 um2 at global route against 3,182 of 232.0 um2 in slice-route-5 (-18% area), hold after the tree 8.9 ps against the 15 ps margin (RSZ-0064) and 15.0 ps after the repair at global route; design area 4,038 against 4,078 um2 (57% against 58%); judged at global route only"
slice-budgets-1,cre_slice,6_final,11.7,,4.4,,,2424.6,57.6,slice_port_budgets.rst,"slice port budgets rebalanced against flat timing (scripts/port_budgets.py on top-eco-2-checks and the slice's sign-off tables): update_* 410 ps, result_read 470 ps, result_index* 390 ps for setup, result_data* -37 ps for hold (signoff/cre_slice_budgets.sdc); signoff run --only slack,sdc,constrained,exceptions,timing on the slice of slice-route-5 passes (output hold 4.4 ps at FF on result_data[83]); a trial from late-referenced flat figures (contrib_* -60 ps) had failed hold by 38.9 ps on 136 endpoints"
slice-signoff-7,cre_slice,6_final,11.7,,4.4,0,0,2424.6,57.6,slice_port_budgets.rst,"whole signoff run of the slice of slice-route-5 with the rebalanced port budgets (out build/so_slice_whole7, without --record): SIGNOFF PASS cre_slice, 28 passed (frozen, antenna, rebuilt, levels, goals, faults not applicable); lock, DRC, LVS, IR pass"
slice-hb-2,cre_slice,5_1_grt,,,15.0,,,,57.0,,"experiment in a scratch clone, not a build of record (NUM_CORES 3): slice-hb-1's flow with signoff/cre_slice_budgets.sdc also read by the flow's SDC (the rebalanced budgets, commit a592540); the same figures as slice-hb-1 at the tree and global route (1,858 hold cells of 189.6 um2, hold 15.0 ps after repair, design area 4,038 um2): the rebalanced budgets change no repair in the slice up to global route"
top-views-1,cre_top,views,,,,,,,,,"the top's hand-off views written for the first time, by the views rule on the final database (make build/views/cre_top/views.done, variant eco_2): the typical view stopped on a missing TYPICAL_LIB_FILES (the top's flow has two corners) and the copy on a missing 6_final.sdc (a repair round writes 6_1_fill.sdc); both given in checks.mk, outside the level's inputs; LEF, GDS, netlist, SPEF, SDC and Liberty at slow, fast and typical then written"
clean-signoff-1,both,6_final,,,,0,0,,,clean_signoff.rst,"make signoff from an empty build in a clone of commit 0b0100b (slice 6 threads, top 12): slice byte for byte as slice-route-5 (every stage's odb SHA-1 equal; views equal but for date stamps), its sign-off SIGNOFF PASS, 27 passed (lock not applicable in the clone's place); top synthesis to global route with the same instances, placement and connections as top-final-5, detailed route 2 h 42 min to 0 violations with the same iteration counts and 448,484 um of wire; its extraction differs slightly (M9 moved), first repair round read setup -54.994 ps against -55.231; stopped at the session's end in the first repair round; taken up with make signoff-continue at commit fa83298: the slice's GDS was merged again by date, its views written again with new dates, and the top's build check, which counted the views, removed the top's routed build; stopped in the top's synthesis; fixed in commit e06f2de"
slice-scan-order-1,cre_slice,5_1_grt,-3.6,,,,,2378.8,57.0,scan_order.rst,"trial in a scratch clone, not a build of record (NUM_CORES 3): slice-route-5's placement, the tree and global route with each chain grouped by leaf clock net after the tree; scan paths between leaves 1,026 to 216 (FLW-0909); hold buffers 185.5 um2 at global route against 232.0; scan path length 5,422 um against 4,234; setup at global route -3.6 ps (FLW-0009) against +9.5"
slice-scan-order-2,cre_slice,5_1_grt,-2.6,,,,,2382.6,57.0,scan_order.rst,"trial in a scratch clone, not a build of record (NUM_CORES 6): as slice-scan-order-1 with the reach order of 8 um (scan_order_by_leaf); paths between leaves 1,026 to 250; hold buffers 190.6 um2 at global route; scan path length 3,936 um; setup -2.6 ps at global route; the slice keeps its stitched order"
top-scan-order-1,cre_top,4_1_cts,8.0,,4.3,,,6748.1,,scan_order.rst,"trial in a scratch clone, not a build of record (NUM_CORES 12): top-final-5's placement and the tree stage with each chain grouped by leaf clock net; paths between leaves 5,344 to 1,333 (40 buffers that fed only an old SI removed); hold buffers after the tree 782.0 um2 against 1,221.9, hold repair finished (hold +4.3 ps SS, +11.3 ps FF; top-final-5 left -32.4 and -51.5 ps, RSZ-0064); scan path length 39,716 um against 26,681"
top-scan-order-2,cre_top,4_1_cts,10.2,,-41.7,,,6764.4,,scan_order.rst,"trial in a scratch clone, not a build of record (NUM_CORES 8), on commit e06f2de: the tree stage with the reach order of 8 um; paths between leaves 5,344 to 1,702; hold buffers after the tree 799.4 um2; repair left hold -41.7 ps SS and -51.5 ps FF (RSZ-0064, as top-final-5); scan path length 33,189 um"
clean-signoff-2,both,,,,,,,,,clean_signoff.rst,"make signoff from an empty build in a clone of commit e06f2de (slice 6 threads, top 12), started 06:02; the top's chains ordered by leaf clock net (reach 8 um); under way; slice byte for byte as slice-route-5, SIGNOFF PASS cre_slice, 27 passed; top to global route (setup +9.35 ps after repair), detailed routing from 08:51 (first pass 10,640 violations); taken up with make signoff-continue; detailed routing 3 h 07 min to 0 violations, 451,828 um of wire; top at GDS 11:52, first repair round started; taken up again with make signoff-continue in the next session (no pull): slice's GDS merged again, views kept, SIGNOFF PASS cre_slice 27 passed again; top kept, repair round 1 from setup -45.0 ps to +15.3 ps (53 cells, routing 2 h 31 min to 0 violations), round 2 from +12.3 to +15.9 ps (6 cells, 1 h 57 min, 0 violations, 451,921 um); hold buffers 12,127 cells of 884.2 um2 (12.84% of the top's cells; 10.93% with four slices of slice-route-5, by scripts/hold_cells.py); top views written, top sign-off started about 17:24; the top's sign-off: SIGNOFF FAIL cre_top, 25 passed, failed equiv and rtl (8 registers' next states differ: scan_order_by_leaf moved the input of a buffer shared by a chain's scan output and functional logic), levels (the slice's views kept a GDS merged before the one that the slice's sign-off judged) and record; setup +15.8 ps, hold +4.1 ps; DRC, LVS, IR pass; not a build of record"
slice-scan-order-3,cre_slice,6_final,17.4,,3.7,,0,2382.6,57.0,scan_order.rst,"trial in a scratch clone, not a build of record (NUM_CORES 3): slice-scan-order-2 taken on through detailed routing (1 h 04 min, 0 violations), fill and the final report (flow's worst setup +17.41 ps against slice-route-5's +11.68); signoff run signoff/cre_slice.toml of commit ba6f26c on its final database: SIGNOFF PASS cre_slice, 27 passed (lock not applicable outside the project's place), setup +17.4 ps, hold +3.7 ps, 60.0 mW; hold buffers 190.6 um2 (8.00%); utilization 57.04% against 57.64%"
slice-hb-order-1,cre_slice,6_final,13.8,,3.6,,0,2328.2,56.3,scan_order.rst,"trial in a scratch clone, not a build of record (NUM_CORES 3): slice-route-5's placement through the whole flow with the reach order of 8 um and HB1xp67 to HB4xp67 taken off DONT_USE_CELLS; detailed routing 0 violations; signoff run signoff/cre_slice.toml on its final database: every design check passes (DRC, LVS, gatesim among them), record fails on cell area 2,328.2 and wire length 94,904 against slice-route-5's recorded figures (SIGNOFF FAIL, 26 passed, failed: record); setup +13.8 ps, hold +3.6 ps, 59.8 mW; hold buffers 1,344 cells of 137.1 um2 (5.89%); utilization 56.27%"
top-hb-order-1,cre_top,4_1_cts,-16.6,,-1.6,,,6448.2,,scan_order.rst,"trial in a scratch clone, not a build of record (NUM_CORES 3): top-final-5's placement and the tree stage with the reach order of 8 um (commit e06f2de) and HB1xp67 to HB4xp67 taken off DONT_USE_CELLS; hold buffers after the tree 4,753 cells of 484.7 um2 (799.4 with the order alone); the repair left setup -16.6 ps at SS (+10.2 with the order alone), hold +17.6 ps SS and -1.6 ps FF (RSZ-0064); not routed"
slice-next-1,cre_slice,6_final,10.5,,-10.5,,0,2346.5,,next_rebuild.rst,"trial in a scratch clone, not a build of record (NUM_CORES 6): branch next-rebuild at 5da4b6f (scan order by leaf with a reach of 8 um, HB1xp67 to HB4xp67 freed, rebalanced budgets in the flow's SDC) from an empty folder to GDS and views; global routing's hold repair stopped 11.2 ps short on g_psum[1].u_psum_ram.u_macro/wdata_in[23] (RSZ-0064); signoff run signoff/cre_slice.toml: SIGNOFF FAIL, 25 passed, failed slack (hold -10.5 ps at FF in func and scan_shift on that pin alone) and record; hold buffers 1,490 cells of 152.0 um2 (6.48%)"
slice-next-eco-1,cre_slice,eco_1,12.4,,7.1,,0,2346.7,,next_rebuild.rst,"trial in a scratch clone, not a build of record (NUM_CORES 6): slice-next-1's database through the repair round of branch next-rebuild (commit 20c67ac, flow/common/eco.tcl, run by hand): hold -10.5 to +7.5 ps and setup 10.5 to 15.2 ps in the round's session, 3 cells; first attempt stopped on DRT-1231 at an untouched flop's SE pin, second attempt with that net routed again reached 0 violations (a retry inside the same session had left 47); signoff run: SIGNOFF FAIL, 26 passed, only record fails (cell area and wire against slice-route-5's recorded figures)"
top-next-1,cre_top,4_1_cts,10.3,,-118.9,,,6879.2,,next_rebuild.rst,"trial in a scratch clone, not a build of record (NUM_CORES 12, niced): branch next-rebuild at 5da4b6f on slice-next-1's views, synthesis to the tree stage; AXI gate tapped 80 ps later (tap arrival 482.5 ps, own insertion 128.2 ps with the 80 ps, target 595.4 ps); repair left hold -118.9 ps at an AXI register's SI with 845 hold buffers (RSZ-0064); global routing's repair went on with hold misses of 30 to 52 ps at AXI registers and was stopped"
top-axi-1,cre_top,4_1_cts,,,,,,,,next_rebuild.rst,"diagnosis in single sessions on the databases of record (top-final-5's tree stage, top-eco-2 routed): the AXI gate's tap driver reads 320.4 ps afresh against the flow's 413.7 ps; 417.1 ps with the gate connected to clk for its measurement and after the disconnect until the parasitics are estimated again; the AXI registers were 67 ps before the core's at the tree stage and 87 ps routed; fixed on branch next-rebuild (commit 9da566a)"
top-next-2,cre_top,4_1_cts,10.3,,-118.9,,,6879.2,,next_rebuild.rst,"trial in a scratch clone, not a build of record (NUM_CORES 12, niced): top-next-1's tree stage run again by hand with commit 9da566a (parasitics estimated again after the AXI measurement, no 80 ps): the same tap (385.7 ps read, 208.2 ps own insertion) and a database with the same SHA-1; its hold miss read with both corners loaded -122.9 ps (76 endpoints, worst in axi_clk) and with the fast corner alone -35.0 ps (41, axi_clk's worst +13.9 ps): axi_clk takes the slow corner's latency up to its divider at the fast corner when both are loaded"
slice-slvt-cts-1,cre_slice,4_1_cts,6.3,,-3.2,,,,,next_rebuild.rst,"trial in a scratch clone, not a build of record (NUM_CORES 4): slice-next-1's placement through the tree stage again (ORFS do-cts by hand) with SLVT tree buffers (CTS_BUF_LIST BUFx24, BUFx16f, BUFx12f, BUFx8, BUFx4f _SL); estimated SS insertion at 1,812 clock pins 328.7 ps at most and 304.7 mean against 360.7 and 338.7 with the LVT tree; slacks are the stage's report at global placement parasitics"
top-slvt-cts-1,cre_top,4_1_cts,9.1,,-116.0,,,,,next_rebuild.rst,"trial in a scratch clone, not a build of record (NUM_CORES 4): top-next-2's placement through the tree stage again (ORFS do-cts by hand) with SLVT tree, split and tap buffers, on slice-next-1's views; estimated SS insertion at 7,770 register clock pins 639.6 ps at most and 579.8 mean against 676.8 and 599.8 (top-next-2), slice clock pins 367.0 mean against 395.4; 556 hold buffers against 845; hold read with both corners loaded (axi_clk's latency mixed)"
top-split-cts-1,cre_top,4_1_cts,3.4,,-19.2,,,,,next_rebuild.rst,"trial, not a build of record (NUM_CORES 4): top-next-2's placement through the tree stage by hand with commit a085df2 (SLVT tree, eight clock gates split into 29 clones); leaf target 543.9 ps against 576.1; SS reading: registers and memories 650.4 ps at most, mean 561.1, 95th percentile 589.2; slice pins 172.2 to 326.4 ps; 945 hold buffers"
top-advance-cts-1,cre_top,4_1_cts,4.3,,-20.7,,,,,next_rebuild.rst,"trial, not a build of record (NUM_CORES 4): as top-split-cts-1 with commit 427ea49 (late leaves moved, a delay buffer taken off overshot chains, leaves balanced again); a run of commit 1509110 wrote into the same folder at the same time, and the figures are those of 427ea49's database, written last; leaf means 536.7 to 576.2 ps; SS reading 618.1 ps at most, mean 560.0"
top-advance-cts-2,cre_top,4_1_cts,,,,,,,,next_rebuild.rst,"trial, not a build of record (NUM_CORES 4): commit aa7e1bc (delay chains ahead of early taps by tap arrival, late leaves kept off leaf nets); SS reading 613.6 ps at most, mean 558.7; slice pins 276.0 to 452.7 ps (one slice on a net 152 ps late); 261 hold buffers"
top-advance-cts-3,cre_top,4_1_cts,10.5,,-84.4,,,,,next_rebuild.rst,"trial, not a build of record (NUM_CORES 4): commit 0bdb87a (late taps cost three times their error); leaves 535.9 to 627.1 ps, the latest not moved; SS reading 627.8 ps at most, mean 554.1, 95th 571.6; slice pins 259.9 to 437.3 ps; 758 hold buffers; signoff --only equiv,rtl,structure,crossings on its database in the scratch clone: all four pass"
top-advance-cts-4,cre_top,4_1_cts,8.9,,-84.4,,,,,next_rebuild.rst,"trial, not a build of record (NUM_CORES 4): commit cf8c0eb (late leaves may go onto leaf nets, taps never on delay chains); SS reading 609.6 ps at most, mean 554.0, 95th 571.3; slice pins 259.9 to 378.6 ps; 30 hold buffers"
top-advance-cts-5,cre_top,4_1_cts,7.9,,-37.7,,,,,next_rebuild.rst,"trial, not a build of record (NUM_CORES 4): commit b888bf1 (early taps aimed at the pin's measured arrival, slice advance -30 ps); SS reading 615.2 ps at most, 497.9 at least, mean 546.2, 95th 567.5, 99th 571.0; slice pins 318.8 to 352.2 ps against an aim of 323.0; AXI gate pin 344.9 ps; 1,086 hold buffers"
slice-next-2,cre_slice,eco_1,17.9,,6.3,,0,2328.6,56.3,next_rebuild.rst,"trial in a scratch clone, not a build of record (NUM_CORES 6, nice 10): branch next-rebuild at e3813c3 (scan order, delay cells, budgets, repair round, SLVT tree buffers) from an empty folder through make cre_slice-views; signoff run signoff/cre_slice.toml: SIGNOFF FAIL, 26 passed, only record fails; clock latency 269.3 ps, skew 37.2 ps, 60.6 mW; hold buffers 1,354 cells of 138.1 um2 (5.93%)"
slice-recover-1,cre_slice,eco_2,9.0,,11.4,,,,,next_rebuild.rst,"trial, not a build of record (NUM_CORES 4): a second repair round on slice-next-2's database with repair_timing -recover_power 100 (commit baa2579, run by hand); 1,393 cells resized with no change of area (Vt swaps), setup 17.9 to 9.0 ps in the round's session; stopped before its routing ended; the option was reverted"
top-advance-cts-6,cre_top,4_1_cts,7.9,,-25.4,,,,,next_rebuild.rst,"trial, not a build of record (NUM_CORES 4): commit 7f88048 (late nets that drive registers and buffers get a leaf buffer of their own); SS reading: registers and memories 574.2 ps at most, mean 545.7, 95th 567.0; AXI registers about 498 to 508 ps; slice pins 318.8 to 352.2 ps; 1,118 hold buffers"
top-advance-cts-7,cre_top,4_1_cts,-26.8,,-112.3,,,,,next_rebuild.rst,"trial, not a build of record (NUM_CORES 4): commit ebd85fe (delay buffers ahead of the AXI tap for what its registers lacked); flow measurement 509.7 to 553.8 ps, constraints' reading 581.6 to 599.3 ps (mean 588.0) at the AXI registers; maximum 599.3 ps; 1,162 hold buffers; change taken out again (e1d73d0)"
top-next-3,cre_top,5_1_grt,10.4,,15.0,0,,,,next_rebuild.rst,"trial in a scratch clone, not a build of record (NUM_CORES 4): branch next-rebuild at b888bf1 from synthesis through global routing (ORFS grt) on slice-next-2's views; scan order guard passed on 79,669 functional pins and ports; leaves 506.4 to 608.2 ps, target 550.1 ps; slice pins 349.9 to 357.9 ps against an aim of 355.6; hold buffers 3,026 at the tree stage and 511 at global routing against 9,923 and 45 on the top of record"
top-next-4,cre_top,4_1_cts,4.6,,9.4,,,,,next_rebuild.rst,"trial, not a build of record (NUM_CORES 4): top-next-3's placement through the tree stage again with the branch head e1d73d0 on slice-next-2's views; SS reading: 629.1 ps at most (one leaf of three registers that the late-leaf move could not place), 99th percentile 568.8, mean 551.3; slice pins 353.5 to 369.8 ps; AXI registers 505.8 to 520.8 ps; 2,976 hold buffers"
top-next-5,cre_top,4_1_cts,6.8,,9.4,,,,,next_rebuild.rst,"trial, not a build of record (NUM_CORES 4): as top-next-4 with commit b7b066c (late leaves may take an earlier net with a delay chain); SS reading: 574.0 ps at most, mean 551.5, 99th 568.2; slice pins 353.5 to 369.8 ps; AXI registers 505.8 to 520.8 ps; 902 delay buffers; 3,088 hold buffers"
clean-signoff-3,both,,,,,,,,,clean_signoff.rst,"make signoff from an empty build in a clone of commit 8da1a2c (slice 6 threads, top 12; the top's scan ordering off), started 18:30; slice SIGNOFF PASS (27 passed); the top repeats top-final-5's tree stage (9,923 hold buffers), global routing (45) and detailed routing's first passes (15,099, 2,473 violations); stopped at the session's end in the top's detailed routing, and its clone and build folder lost when the machine was replaced; not taken up"
clean-signoff-4,both,6_final,15.0,,6.2,0,0,7335.3,55.9,clean_signoff.rst,"make signoff from an empty build in a clone of commit 5987e35 (slice 6 threads, top 12) on a new machine, 2026-12-26 23:51 to 2026-12-27 04:23 in one make; SIGNOFF PASS cre_slice, 27 passed (setup +11.7 ps, hold +4.4 ps, utilization 57.64%); the top repeats top-final-5 (9,923 and 45 hold buffers, 448,484 um routed), repair rounds -55.0 to +15.6 ps (108 cells) and -0.8 to +15.0 ps (14 cells), 0 violations each; SIGNOFF PASS cre_top, 29 passed (setup +15.0 ps, hold +6.2 ps, IR 0.947%); own checks: flat timing, port budgets, scan shift of 46 chains, floorplan and four-state pass; targets miss 5 of 19 (hold buffers 13.30%, slice utilization 57.6%, clk insertion 656.4 ps, scan_clk spread 147.2 and 108.0 ps); figures in this row are the top's"
slice-eco-round-1,cre_slice,eco_1,11.4,,3.0,,0,2425.0,,next_rebuild.rst,"trial, not a build of record (NUM_CORES 6): the shared repair round (commits 50761bf to 07412d8) on clean-signoff-4's routed slice; FLW-0950 setup 11.7 to 11.7 ps, hold 0.1 to 6.2 ps; 5 cells, 10 nets routed again, router 91 to 0 violations in 8 min 42 s; signoff run: SIGNOFF PASS cre_slice, 28 passed; DRT-1231 restart not met, tried only with a stub"
slice-next-3,cre_slice,6_final,13.2,,7.4,,0,2329.5,56.3,next_rebuild.rst,"trial in a scratch clone, not a build of record (NUM_CORES 6): commit 05a942e (SLVT tree buffers, order by leaf 8 um behind the guard, delay cells freed, budgets in the flow SDC), no repair round; FLW-0909 945 to 243 scan paths between leaves, FLW-0930 41,917 pins unchanged; signoff run: 26 passed, failed record only; utilization 56.29%, clock latency 274.1 ps, skew 37.8 ps; hold buffers 1,367 of 139.5 um2 (5.99%)"
top-next-6,cre_top,4_1_cts,-66.3,,-49.3,,,,,next_rebuild.rst,"trial in a scratch clone, not a build of record (NUM_CORES 12): commit 2daedad from synthesis to the tree stage on slice-next-3's views; split gates 28 into 77 clones; the early taps took trunk nets near the root with chains of up to 11 delay buffers and wires to the pins, and every leaf came 60 ps later (546 to 603 before, 611 to 664 after); SS reading 667.6 ps at most, mean 622.2; fixed in commit 0cac1c4"
top-next-7,cre_top,4_1_cts,-28.0,,11.5,,,,,next_rebuild.rst,"trial, not a build of record (NUM_CORES 4): top-next-6's placement through the tree stage again with commit 0cac1c4 (tap buffer and chain beside the source net's driver); SS reading 607.9 ps at most, mean 566.2, 99th 582.8; slice pins 319.5 to 330.3 ps (aim 314.3); AXI registers 544.6 to 565.2 ps; 3,541 hold buffers; the latest leaves below one clock gate's subtree"
top-next-8,cre_top,4_1_cts,-28.1,,11.5,,,,,next_rebuild.rst,"trial, not a build of record (NUM_CORES 4): as top-next-7 with commit b445870 (gates move as leaves, chains trimmed only where they feed the leaf alone, FLW-0966); the same reading (607.9 ps at most); FLW-0966 put every leaf still late behind a clock gate; the port reached the tree's root through 285 um and three wire buffers, 212.5 ps"
slice-next-4,cre_slice,eco_1,17.4,,3.5,,0,2296.1,55.8,next_rebuild.rst,"trial in a scratch clone, not a build of record (NUM_CORES 6): commit 685ed67 (slice-next-3's changes, the shared repair round, hold margin 8 ps before routing and 8 ps in the round); make cre_slice-views; round FLW-0950 hold 0.9 to 8.0 ps, 42 cells, 84 nets routed again; signoff run: 26 passed, failed record only; utilization 55.82% (limit 56%), clock latency 272.2 ps, skew 37.3 ps; hold buffers 1,039 of 106.0 um2 (4.62%); the worst hold at FF, +3.5 ps, is a scan path that the round read at 8 ps or more"
top-next-9,cre_top,4_1_cts,-10.0,,11.4,,,,,next_rebuild.rst,"trial, not a build of record (NUM_CORES 8): commit 907cc58 (clock pin over the die's middle, late gates moved) from floorplan to the tree stage on slice-next-3's views; 35 gates split into 75 clones; leaves 502.7 to 622.1 ps before the balance, target 588.0; SS reading 618.9 ps at most, mean 590.4; slice pins 344.8 to 364.3 ps; the port's BUFx2 driving cell reached the root buffer through 170 um of wire at 200.9 ps"
top-next-10,cre_top,4_1_cts,-10.5,,-8.2,,,,,next_rebuild.rst,"trial, not a build of record (NUM_CORES 4): top-next-9's placement through the tree stage again with commit 45dce68 (BUFx16f beside the clock port, FLW-0969); leaves 496.9 to 531.6 ps, target 505.3; SS reading 536.4 ps at most, mean 509.3, 99th 522.7 (the top of record's tree stage reads 671.7 the same way); slice pins 260.5 to 282.4 ps (aim 259.6); AXI registers 493.6 to 507.6 ps; 3,292 hold buffers"
top-next-11,cre_top,5_1_grt,7.8,,14.1,0,,,,next_rebuild.rst,"trial in a scratch clone, not a build of record (NUM_CORES 12): commit b3e75e5 from synthesis on slice-next-4's views, the clock pin over the die's middle; tree stage: 37 gates split into 76 clones, leaves 420.3 to 511.1 ps before the balance, target 499.1; SS reading 532.3 ps at most (a memory clock pin), mean 500.9, 99th 514.2; slice pins 248.5 to 286.8 ps (the southmost 33 ps after its aim, 198 um from the root); AXI registers 475.3 to 487.9 ps; global routing without overflow"
top-next-12,cre_top,5_1_grt,10.2,,15.0,0,,,,next_rebuild.rst,"trial, not a build of record (NUM_CORES 4): top-next-11's placement through the tree stage again with commit 699c660 (a tap's wire repeated every 60 um); SS reading 531.2 ps at most, mean 502.1, 99th 514.6; slice pins 253.3 to 268.2 ps (aim 254.3); AXI registers 488.8 to 501.4 ps; 3,232 hold buffers; taken on to global routing (ORFS do-5_1_grt, NUM_CORES 4): no overflow, setup +10.2 ps and hold +15.0 ps after repair, 407 more hold buffers; scripts/hold_cells.py: 4,234 hold buffers of 431.8 um2 (6.55% of the top's cells; top of record after routing and repair: 1,337.2 um2); signoff run --only equiv,rtl,structure,crossings on its tree stage: all four PASS"
clean-signoff-5,both,,,,,,,,,clean_signoff.rst,"main's flow from an empty build in a clone of commit d096f37 (slice 6 threads, top 12, nice 19): make cre_slice-views, make cre_top-grt, then make signoff-continue; the slice byte for byte as slice-next-4 (eco_1 6_final.odb SHA-1 f88a4bcef934), its sign-off 26 passed and failed record alone, as it must until the new slice is recorded; the top's tree stage and global routing as top-next-12 (no overflow, setup +10.2 ps, hold +15.0 ps); detailed routing to 0 violations in 1 h 06 min with 437,828 um of wire (top-final-5: 448,484); its routed database before the repair rounds, read at SS with the flow's constraints and the flow's own extraction by a one-off script (not kept), gave the top's register and memory clock pins 502.7 to 586.7 ps (mean 538.2; the latest a memory clock pin, u_egress.u_peer_ram) and the slice pins 245.5 ps (u_slice0) and 302.2 to 302.5 ps (the other three), where the same reading of the top of record (eco_2) gives 509.2 to 631.7 ps and slice pins 338.8 to 352.0 ps; setup -11.8 ps before the rounds; first repair round under way at this row's commit"
top-early-3,cre_top,1_2_yosys,,,,,,,,ci_top_early.rst,"CI's synthesis with the slice as a black box from its RTL; signoff --early could not read the netlist (STA-0171 on the slice instances' parameter overrides)"
top-early-4,cre_top,1_2_yosys,,,,,,,,ci_top_early.rst,"signoff --early on CI's netlist with the overrides removed (.ci/black_box.tcl): lock, sdc, constrained, exceptions pass; 31,795 cells; the slice's paths not judged without its Liberty"
top-early-5,cre_top,1_2_yosys,,,,,,,,ci_top_early.rst,"as top-early-4 with the out_credit input delays taken out of the working copy: constrained fails, make ci-top-early exits 2"
ci-full-1,both,,,,,,,,,ci_top_early.rst,"the whole .ci/run of commit 68d7cd0 with an empty HOME, nice 19, held to four cores (taskset) beside the slice build of record: every step passed in 36 min 15 s, of which the top's synthesis and early check 3 min 42 s and the top's mutants 14 min 56 s"
ci-rtlfix-1,both,,,,,,,,,bench_mutants.rst,"make ci-signoff of commit 4c1587e (cre_config's table request held low in a core reset, the core-reset sweeps back in reset_both), nice 19, four cores: lock, design, bench (12 of 12), coverage and mutants pass at both levels; top 26 of 30 and 18 of 20 mutants, 778 of 778 lines, 358 of 358 branches; slice 30 of 30 and 15 of 20, 129 of 129 lines, 71 of 71 branches"
rtlfix-sta-1,cre_top,5_1_grt,,,,,,,,rtl_freeze.rst,"OpenROAD timing of the top's 5_1_grt.odb of the clean build of commit f6cd0a6 (frozen RTL), read only, placement parasitics at SS: table_busy out at 637.3 ps, core_reset_n reaches the config side at 955.1 ps and egress at 994.7 ps, worst slack from table_busy +108.6 ps, slack at the memories' we_in +206.9 ps (descriptor) and +125.2 ps (peer); decided the gate on the write enables rather than on table_request"
ci-rtlfix-2,both,,,,,,,,,bench_mutants.rst,"make ci-signoff of commit 5ce7290 (the table write enables gated with core_reset_n in cre_egress, cre_config as frozen), nice 19, four cores: lock, design, bench (12 of 12), coverage and mutants pass at both levels with the figures of ci-rtlfix-1; top 26 of 30 and 18 of 20 mutants, 778 of 778 lines, 358 of 358 branches; slice 30 of 30 and 15 of 20, 129 of 129 lines, 71 of 71 branches"
top-early-6,cre_top,1_2_yosys,,,,,,,,rtl_freeze.rst,"make ci-top-early of commit 5ce7290 (table write enables gated in cre_egress), synthesis at NUM_CORES_cre_top=4, nice 19: lock, sdc, constrained and exceptions pass on the synthesized netlist; 31,894 cells"
top-root-1,cre_top,5_1_grt,10.0,,15.0,0,,,,clock_root_wire.rst,"trial in a scratch folder, not a build of record (NUM_CORES 4): clean-signoff-6's placed top through the tree stage and global routing with commit 06e0f7a (the wire from the clock port's buffer to the tree's root repeated every 60 um); tree stage: slice pins 252.3 to 264.7 ps against an aim of 260.2; global-route reading at SS: slice pins 309.6 to 328.4 ps (clean-signoff-6: 255.6 to 326.6), top registers 548.1 to 590.6 ps, memory clock pins 577.0 to 608.4 ps; 274 hold buffers added at global routing (clean-signoff-6: 407)"
clock-budget-dry-1,both,6_final,,,,,,,,clock_budget.rst,"scripts/clock_budget.tcl on clean-signoff-6 (commit f6cd0a6) before the top's repair rounds: the top's base 6_final.v with the flow's 6_final.spef, the slice's sign-off netlist and parasitics, the sign-off SDC; clk insertion 586.7 ps SS and 432.5 ps FF, spread 106.6 ps SS and 119.7 ps FF (scan_clk the same); axi_clk 532.5 ps, spread 14.9 ps; slice pins 246.6 ps (u_slice0, tapped ahead of the root buffer) and 303.3 to 303.5 ps (below clkbuf_0_clk, 112.7 ps routed) against an aim of 254.3 ps; fails with u_slice2's clk left open"
layout-shares-dry-1,both,6_final,,,,,,6594.0,55.8,clock_budget.rst,"the layout part of scripts/check_targets.py on clean-signoff-6's routed top before its repair rounds (base 6_final.odb) and the slice's final database (eco_1): SLVT 13.0%, hold buffers 5.42% of cell area assembled (top 432 um2 of 6,594, slice 106 of 2,296), slice utilization 55.8%, channels 9.98 to 10.03 um; all within their limits"
flat-electrical-1,both,flat,-11.8,-23.2,,,,,,flat_electrical.rst,"scripts/flat_timing.tcl of commit bf7e664 (SDC before the slew limit) in func at SS on the routed top of commit f6cd0a6 before its repair rounds (base/6_final, the flow's extraction) with its final slice (eco_1, the slice sign-off's parasitics): 92 pins over 320 ps, 31 slice hold cells (worst u_slice0/hold2967/A 554.1 ps, driver place7312 BUFx3 at 218.0 ps over 264 um) and 61 top pins; all 572 boundary nets annotated from both SPEFs; with the new SDC 101 pins (9 scan_out ports more), FF 30 pins"
top-slew-trial-1,cre_top,3_place,,,,,,,,flat_electrical.rst,"scratch repair_design (slew and cap margin 20%) on the placed top of commit f6cd0a6 with set_max_transition 320 on the design, placement estimates, top alone with the slice's slow view: slice data pins over 320 ps from 36 (worst u_slice0/update_result[2] 472.7 ps) to 0 (worst 238.0 ps), 67 buffers on 64 nets; not a build"
clean-signoff-6,cre_slice,6_final,17.4,,3.5,,0,2296.1,55.82,clean_signoff.rst,"build of record of commit f6cd0a6: clean make signoff from an empty build folder (slice 6 threads); the slice of slice-next-4 byte for byte (eco_1 6_final.odb SHA-1 f88a4bcef934), its views in 68 minutes; its sign-off failed on record alone, and signoff run --record in the same clone gave SIGNOFF PASS cre_slice (27 passed); 94,357 um of wire, 60.5 mW at TT"
clean-signoff-6,cre_top,5_route,-11.8,,15.1,0,0,,,clean_signoff.rst,"build of record of commit f6cd0a6 (top 12 threads): global routing without overflow (setup +10.2 ps, hold +15.0 ps, 407 hold buffers added), detailed routing to 0 violations in 1 h 25 min with 437,828 um of wire; first repair round before: setup -11.8 ps, hold +15.1 ps; repaired to setup +17.5 ps with 94 cells; its routing stopped once on DRT-1231 (u_egress.address_e7[21] SE) and started again with that net, as the flow provides; in its repair rounds at this row's commit"
ci-full-2,both,,,,,,,,,clean_signoff.rst,"the whole .ci/run of commit a1ad809 in a clone with an empty HOME, at nice 19 beside clean-signoff-6: passed in 24 min 51 s"
clean-signoff-7,both,,,,,,,,,clean_signoff.rst,"clean make signoff of commit 417140c (main with the RTL change in cre_egress, the top's 320 ps slew limit and the repeated root wire) in a clone with an empty build folder, started at nice 19 beside clean-signoff-6 at 10:24; in the slice's flow at this row's commit"
eco-neighbor-1,cre_slice,eco_1,,,,,,,,clean_signoff.rst,"trial in a scratch folder, not a build of record (NUM_CORES 4, nice 19): the slice's repair round on clean-signoff-6's routed slice with commit e6c3c08 and ECO_NEIGHBOR_UM = 1.0: the same repair as the round of record (42 cells; setup +16.9 ps, hold +8.0 ps before routing), 1,868 nets of neighbouring cells added to the 84 to route again; in detailed routing at this row's commit, not judged"
new-user-1,both,3_5_place_dp,,,,,,,52.7,new_user_trial.rst,"the README followed alone in a fresh clone of commit 294b505 with an empty HOME and PATH, at nice 19: the three short tests and make ci fail without FLOW_HOME, make cre_top-synth fails without the slice's views; with FLOW_HOME=/opt/orfs/flow the tests pass and make ci passes (19 min 16 s, four cores, on the slice's synthesis and floorplan from make views); make views stopped after the slice's floorplan, its databases the same files as clean-signoff-7's; make model passes in 5 min 38 s"
port-budgets-dry-1,both,flat,-11.8,,-20.7,,,,,slice_port_budgets.rst,"scripts/flat_timing.tcl in func and scan_shift at SS and FF and scripts/port_budgets.py --check on clean-signoff-6's routed top before its repair rounds with that run's slice sign-off (output build/dry); flat timing fails setup at SS in func (-11.8 ps), hold at FF (-14.2 ps func, -20.7 ps scan_shift) and slew, as expected for that top; PORT BUDGETS FAIL with 11 groups short in func and the hold of contrib_*, result_data*, rst_n and scan_out* in scan_shift (result_data* -51 ps needed against 0 ps); the check was also seen failing on made-up bad inputs"
access-probe-1,cre_top,eco_1,,,,,,,,eco_pin_access.rst,"trial in a scratch folder, not a build of record (NUM_CORES 4, nice 19): the first round's repair of clean-signoff-6's routed top up to the removal of wires (94 cells, 298 nets; setup +17.5 ps, hold +15.1 ps before routing), pin access alone, and the pins whose kept wire lies beyond a gcell line from their access points (1,790 pins on 1,230 nets, both DRT-1231 pins among them); no detailed route"
