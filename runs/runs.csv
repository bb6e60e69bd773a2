run,netlist,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
gp_density60,lanes8_noabc,global_place (stopped),,,,0.26,,,"density 0.60, timing-driven; HPWL grew to 2.3e7 um and overflow stalled at 0.25 after 1,160 iterations"
gp_timing_driven,lanes8_noabc,global_place (stopped),,,,0.63,,,"density 0.70, timing-driven; first reweighting rebuffered 45,000 of 150,741 drivers in 15 min"
gp_plain,lanes8_noabc,global_place,-2513.9,-6425875.0,-1.8,0.195,,,"density 0.70, 4 min; diverged at 0.15 and reverted to 0.195; slack before any repair (reset fanout unbuffered)"
repair_scan_en_flat,lanes8_noabc,place_repair (stopped),,,,0.195,,,"repair_design on the 26,823-pin scan_en net ran 25 min without finishing; scan enable tree added to scan_stitch"
repair_unbounded,lanes8_noabc,place_repair (stopped),-604.3,-1971619.5,,0.195,,,"after repair_design; repair_timing over 748 endpoints ran 14 min without one report line; bounded to 1500 iterations"
place_lanes8_v1,lanes8_noabc,detail_place,-136.3,-215918.1,-1.2,0.195,,24207,"bounded repair -604.3 to -131.6, legalized -136.3; SLVT 1.2%; check-floorplan clean, both faults caught, early PARTIAL with 5 passed"
unbuffered_repair,lanes8_noabc,place_repair (side),-198.7,-420884.0,,0.195,,,"synthesis buffers removed after placement, then the same repair: -868.5 after repair_design, -198.7 after repair_timing; rejected"
gp_lanes8_v2,lanes8_reduced,global_place,-2304.7,-5638072.0,-1.4,0.209,,,"second synthesis (139,076 cells), box 303.5 um; diverged at 0.21 and reverted to 0.209; slack before any repair"
place_lanes8_v2,lanes8_reduced,detail_place,-105.0,-22882.1,-2.5,0.209,,21647,"repair_design -596.7 (2,502 failing), bounded repair -64.3 (671 failing), legalized -105.0; SLVT 1.5%; check-floorplan clean, both faults caught, early PARTIAL with 5 passed"
clone_replaced,lanes8_reduced,place_repair (side),-142.3,-69532.5,,,,,"clones unplaced and placed again by an incremental global placement before stitching: -628.8 after repair_design, -142.3 after the same repair (main -64.3); rejected"
place_lanes8_v3,lanes8_reduced,detail_place,-23.6,-1206.8,-2.5,0.209,,21655,"v2 with a second bounded repair on the legal places and an incremental legalization: -105.9 to -24.3, -23.6 after legalizing (max move 1.1 um); SLVT 2.5%; check-floorplan clean, both faults caught"
ci_flow_unlegalized,lanes8_reduced,scan_stitch,-1746.3,-1455948.0,-0.9,0.209,,21145,"make ci-flow: check-floorplan failed, 26 cells, clones and scan enable buffers of the global placement over the notch; scan_stitch now legalizes"
place_lanes8_v4,lanes8_reduced,detail_place,-23.1,-802.4,-2.5,0.209,,21657,"stitched design legalized before repair: repair_design -601.1 (2,536 failing), bounded repair -77.1, first legalization no loss, repair on legal places -24.6, placed -23.1; SLVT 2.4%; make ci-flow passes"
cts_v1,lanes8_reduced,cts,-32.3,-3754.7,-47.3,,,23356,"one tree, SRAM clock pins on the nearest ungated leaf, 2,655 tree buffers; after the tree -92.5 ps, setup repair -32.3, 5,749 hold buffers leave -47.3 (1,267 endpoints, mostly scan inputs); reset bound -15.0; utilization 60.4%"
cts_balance_levels,lanes8_reduced,cts (side),-92.5,-32349.6,,,,,"-balance_levels: the same tree as cts_v1 before repair"
cts_no_insertion_delay,lanes8_reduced,cts (side),,,,,,,"-no_insertion_delay: registers over 356 to 584 ps at SS against 477 to 571; rejected"
grt_v1,lanes8_reduced,global_route (stopped),-51.1,-5758.7,-65.4,0,,,"hold repair after routing stopped at 30 min (each buffer updates the global routes); routed -149.0, after repair_design -142.8, after setup repair -51.1; no overflow, 37.2% of M2-M7 tracks used"
grt_v2,lanes8_reduced,global_route,-101.4,-16380.1,-56.2,0,,,"hold repaired on placement parasitics before routing (2,206 buffers, 15 ps margin); routed -239.0, after repair_design and legalization -485.3, after setup repair -55.7, final estimate -101.4 at clock gate enables in u_fetch; no overflow"
route_14threads,lanes8_reduced,detail_route (stopped),,,,0,,,"44 GB resident at 40% of the first iteration on a 48 GB machine without swap; stopped"
route_full,lanes8_reduced,detail_route (stopped),,,,0,109617,,"eight threads, swap added; first iteration 56 min, 109,617 violations, 47 GB resident and 13.6 GB swapped; second iteration 10% in 10 min; stopped"
route_iter0,lanes8_reduced,fill,-180.6,-52919.5,-54.8,0,109617,,"TIMD_ROUTE_END_ITER=0: first iteration's wires kept with their violations; extracted timing of the filled layout; reset bound -22.2"
eco_v1,lanes8_reduced,final,-180.9,-48627.6,-54.8,0,109617,,"230 Vt swaps chosen on placement estimates (estimated -63.8 to -54.0); 523 hold endpoints, too many for an ECO round; SLVT 3.8%"
p2_place,lanes8_reduced,detail_place,-121.2,-40921.7,-1.7,,,,"second pass: wire estimates fitted to extraction, 304 input and 101 output BUFx4 at the ports; SLVT 2.2%"
p2_cts,lanes8_reduced,cts,-137.4,-78235.1,1.6,,,,"25 um leaf clusters, 4,140 tree cells; hold met with 1,155 cells, HB delay cells free"
p2_grt,lanes8_reduced,global_route,-114.3,-34357.6,-37.0,0,,,"7,664 hold cells on placement parasitics; incremental route ended congested, full route without overflow, 36.6% of tracks; M8/M9 straps 1.6 um every 12.5 um"
p3_grt,lanes8_reduced,global_route,-135.6,-37857.0,-27.9,0,,,"committed scripts with the 2.0 um M8/M9 grid; placement and tree identical to p2; full route without overflow, 36.5% of tracks"
p2_fill,lanes8_reduced,fill,-152.5,-30960.6,-29.4,0,104505,,"first detailed-route iteration, fill and extraction, no ECO; signoff --only: setup -152.5 ps (1,298 endpoints, TNS -35.4 ns), hold -29.4 ps on 181 scan inputs at FF, every net annotated, 609 slew pins at SS, two tree buffers at fanout 27 and 26"
p4_place,lanes8_reduced,detail_place,-93.7,-36833.0,0.7,,,,"third pass, commit 843f1ee (lb_in ready selected by lb_valid last); SLVT 2.5%; 144,184 cells after legalization"
p4_cts,lanes8_reduced,cts,-92.2,-64558.0,4.5,,,,"commit 89548b4: SRAM clock buffers, fanout copies, early-branch buffers, slow-leaf split, scan chains reordered by leaf (2,202 leaf crossings of 25,752 hops, was 21,480); 821 hold cells in the database (p3: 8,831); sink spread 86.2 ps at SS, worst tree fanout 24"
p4_grt_m2half,lanes8_reduced,global_route (stopped),,,,,,,"commit 1f44675, half of M2 held back: overflow removal not ended after 33 extra iterations (35 min); stopped, change taken back"
p4_grt,lanes8_reduced,global_route,-100.9,-50703.3,-207.7,0,,,"commit 6c08b06 (a third of M2 held back): no overflow after 27 extra iterations (19 min), 37.1% of M2-M7 tracks; 499 hold cells before routing (log); hold -207.7 ps at FF on global-route estimates on three u_fetch c_lines leaf nets (-124.6, -71.3), 375 hold endpoints"
p4_route,lanes8_reduced,detail_route (stopped),,,,0,27755,,"commit 05d9617, flow/route_steps.tcl, 14 threads: pin access 6.2 min at 3.7 GB; iteration 0 (14-gcell clips, all nets) 73,893 violations, 42.6 min, 34.4 GB peak; iteration 1 28,660, 46.8 min, 37.9 GB peak; iteration 2 27,755, 47.7 min, 38.7 GB peak; stopped with the session in iteration 3"
p4_ecovt_trial,lanes8_reduced,eco_vt (trial on p4_grt),-96.5,-15372.9,-215.2,,,,"flow/eco_vt.tcl on the p4 global-route database with its estimates in place of the extraction (commit d8cf7d2): 2,256 and 145 cells to SLVT in two rounds from -100.9 ps and TNS -50.7 ns; worst path already 26 of 28 cells SLVT"
p4_eco_trial,lanes8_reduced,eco (trial on p4_grt to before routing),-100.9,,3.0,,,,"commit 964b54f: five detoured u_fetch clock leaves and seven wide tie nets split (eco_vt), hold -33.5 ps on 362 endpoints before repair (-207.7 without the split), 341 hold cells to +3.0 ps; scan_en port buffer and 16 slew nets repaired (29 buffers, 7 resizes); no slew, capacitance or fanout miss in func mode; 2,163 nets to route again; Vt swaps not applied in this trial"
p5_route,lanes8_reduced,detail_route,,,,0,34,,"commit d8cf7d2, flow/route_steps.tcl from p4_grt, 14 threads: two all-net passes on 14-gcell clips (73,893 and 28,660), repair steps on 14-gcell clips to 1,501 at iteration 7, then 7-gcell clips; 34 violations after iteration 24, when the loop was ended by setting its counter in the running process (runs/pass4.rst); 5 h 7 min, 41.6 GiB peak, no swap"
p5_fill,lanes8_reduced,fill,-110.8,-45225.1,-166.6,0,34,,"fill and own extraction of p5_route (flow/fill.tcl); worst setup on u_fetch cand_addr copies; a detoured u_fetch c_lines leaf gives col_q[9] a clock arrival of 796.2 ps against 462.8 ps at the earliest register (setup skew 344.3 ps in report_clock_skew)"
p5_eco_vt,lanes8_reduced,eco_vt,-87.4,-17818.3,-166.6,,,,"flow/eco_vt.tcl on p5_fill's extraction: eight rounds, 2,624 cells to SLVT (SLVT 5.9% after), 806 endpoints still within 5 ps; then five detoured clock leaves split and seven tie nets given 42 more tie cells; 5 min, 6.8 GB"
p5_eco,lanes8_reduced,final,-87.4,-18090.0,-154.7,,645,,"flow/eco.tcl on p5_eco_vt with placement estimates (commit 3119a6d; guides' estimate failed RSZ-0074): scan_en port buffer, 4 slew nets (11 buffers, 3 resizes), 3 hold cells; 86 nets routed again: 2,385 violations after the incremental pass, 645 after one repair step, then ended by route.stop; own extraction: setup -87.4 ps, hold -154.7 ps with a u_t_lines row_q[9] clock at 791.8 ps; SLVT 5.9%; 1 h 12 min, 43.6 GiB"
p6_eco_vt,lanes8_reduced,eco_vt,-74.7,-8983.6,-166.6,,,,"flow/eco_vt.tcl at commit 32d10a8 on p5_fill's extraction, cells taken from the timer's objects (p5_eco_vt had skipped every cell with escaped brackets in its name): 6,376 cells to SLVT in eight rounds (SLVT 8.3%); 259 delay cells at 276 hold misses, 20 left on the leaves to be split; five detoured clock leaves and scan_en_net_939 split, 42 tie cells; 98 local nets given guides; 5 min"
p6_eco,lanes8_reduced,final,-75.9,-9076.3,-175.6,,46,,"flow/eco.tcl on p6_eco_vt (commit 32d10a8), placement estimates: scan_en port buffer, 7 slew nets (16 buffers, 4 resizes), 1 hold cell; 600 nets routed again: 3,054 violations after the incremental pass, then 7-gcell repair steps to 951, 239, 119, 92, 50, 46, ended by route.stop after iteration 6; own extraction: setup -75.9 ps, hold -175.6 ps at a split u_t_lines sink whose new buffer hangs on the gate's trunk net rerouted over 10.1 kOhm; 2 h 47 min, 48.97 GB high-water with up to 28 GB of swap"
p7_eco_vt,lanes8_reduced,eco_vt,-66.4,-2499.5,,,,,"flow/eco_vt.tcl at commit f9f2d29 on p5_fill's extraction: 6,376 cells to SLVT (as p6_eco_vt); useful skew, 244 registers behind 214 buffer-chain buffers in 84 groups (707 port-path registers left out); 354 delay cells, 22 hold inputs left on comb-guided leaves; 42 tie cells; figures from a new session on its database (in the stage the timer read -861.5 ps after the hold step); 7 min, 7.4 GB"
p7_eco,lanes8_reduced,final,-78.4,-2834.7,1.6,,95,,"flow/eco.tcl on p7_eco_vt (commit f9f2d29): scan_en port buffer, 6 slew nets (14 buffers, 4 resizes), 14 hold buffers; 19 detoured clock and scan-enable nets given comb guides; 1,102 nets routed again: 3,774 violations after the incremental pass, 1,246 after one 14-gcell step (27 min, 43.7 GB), then 7-gcell steps to 95, ended by route.stop after iteration 13; own extraction: setup -78.4 ps at a u_ref_shift register behind a hold cell of eco_vt, hold +1.6 ps; 2 h 22 min, 45.8 GB high-water, no swap"
p8a_eco,lanes8_reduced,final (stopped),,,,,,,"flow/eco_vt.tcl with a first slew step (every driver of a pin over 250 ps at SS on p5_fill's extraction to SLVT and a larger size at once: 605 cells) and flow/eco.tcl; the ECO route of 2,773 nets had 18,555 violations at 80% of its first pass (p7_eco: 3,774 after the whole pass), since each larger cell moved; stopped by hand, build/s8a"
p8b_eco,lanes8_reduced,final (stopped),,,,,,,"flavor first, size only past 290 ps (576 swaps, 17 resized), but the swaps came after global_route -start_incremental, which sent 2,702 nets to the ECO route; stopped by hand before its first pass, and the swaps moved ahead of the incremental route"
p8_eco_vt,lanes8_reduced,eco_vt,-66.4,,,,,,"flow/eco_vt.tcl at commit 4af0f2e on p5_fill's extraction: 6,376 cells to SLVT for setup; slew: 576 drivers to SLVT (5,529 pins over 250 ps at SS to 1,208), 17 to a larger size (250 pins over 290 ps to 142, on registers, clock, tie and delay cells left alone); useful skew 244 registers behind 214 buffers; 346 delay cells where setup at SS takes their fitted delay, 29 hold inputs left; 42 tie cells; in-stage timer after the hold step -66.4 ps (re-read); 14 min, 11.0 GB"
p8_eco,lanes8_reduced,final,-60.9,-2615.5,1.7,,174,,"flow/eco.tcl on p8_eco_vt (commit 4af0f2e): scan_en port buffer, 4 slew nets (7 buffers, 1 resize), 15 hold buffers; 18 detoured nets given comb guides three gcells wide; 1,113 nets routed again: 4,078 violations after the incremental pass, 1,496 after one 14-gcell step (43 min), then 7-gcell steps to 174, ended by route.stop after iteration 7 (90 of the 174 on clknet_0 of g_bank[1].u_ref_shift's reference clock, a comb-guided trunk across g_bank[0].u_ref_shift); own extraction: setup -60.9 ps (u_fetch cand_addr[16] copy, u_best_two param2), hold +1.7 ps; 2 h 11 min, 45.1 GB high-water, no swap"
p9_eco_vt,lanes8_reduced,eco_vt,-66.4,,,,,,"flow/eco_vt.tcl at commit 1c56299 on p5_fill's extraction: 6,376 cells to SLVT for setup; slew: 629 drivers to SLVT (53 of them registers, new: pins over 270 ps), 17 to a larger size; clock slew (new): 91 clock pins over 55 ps at SS on 21 nets, each net's far pins behind a BUFx4f of their own (the u_fetch line-buffer leaves, three u_pred_bank leaves, a copy of rst_blend, and the clock gates of u_filter_table and g_bank[1].u_ref_shift); useful skew 244 registers behind 213 buffers; 243 delay cells, 5 hold inputs left; 42 tie cells; in-stage timer after the hold step -66.4 ps; 16 min, 11.0 GB"
p9_eco,lanes8_reduced,final,-65.5,-1765.3,-24.1,,87,,"flow/eco.tcl on p9_eco_vt (commit 1c56299): scan_en port buffer, 4 slew nets (7 buffers, 1 resize), 14 hold buffers; 6 detoured u_fetch leaves combed (tree trunks no longer); 934 nets routed again: 3,972 violations after the incremental pass, 1,355 after one 14-gcell step, then 7-gcell steps to 87, ended by route.stop after iteration 7 (most at x = 20 to 50 um, y = 30 to 50 um on coef nets into g_bank[0].u_pred_bank); own extraction: setup -65.5 ps (u_fetch cand_addr[16] copy, u_best_two param2), TNS -1.77 ns; hold -24.1 ps at FF on 290 endpoints (254 in g_bank[1].u_ref_shift, 34 in u_filter_table: the clock-slew buffers in front of those two clock gates moved their trees 8 and 19 ps later at FF, which the in-stage timer did not read); 2 h 52 min, 45.1 GB high-water, no swap"
p10_eco_vt,lanes8_reduced,eco_vt,-66.4,,,,,,"flow/eco_vt.tcl at commit 324061d on p5_fill's extraction: the same 6,376 Vt swaps, 629 slew drivers to SLVT and 17 resized as on p9; clock slew: 88 register clock pins over 55 ps at SS on 18 nets, grouped into boxes of 20 um with a buffer each (23 buffers: BUFx4f up to 4 pins, BUFx6f up to 10, BUFx8 above), the three clock gates over 55 ps left out; useful skew 244 registers behind 213 buffers; 346 delay cells (353 inputs under 4 ps in the first round, 241 on p9, whose timer read the two buffered gates' trees where they had been), 12 hold inputs left; 42 tie cells; in-stage timer after the hold step -66.4 ps; 12 min, 11.0 GB"
p10_eco,lanes8_reduced,final,-61.1,-2565.0,-5.6,,88,,"flow/eco.tcl on p10_eco_vt (commit 324061d): scan_en port buffer, 4 slew nets (7 buffers, 1 resize), 14 hold buffers; 6 detoured u_fetch leaves combed; 1,138 nets routed again: 3,935 violations after the incremental pass, 1,345 after one 14-gcell step, then 7-gcell steps 154, 104, 95, 88, 88, ended by route.stop after iteration 6 (42 at x = 25 to 50 um, y = 25 to 50 um on coef nets into the u_pred_bank of both banks, 30 at x = 75 to 125 um, y = 75 to 100 um in u_template_store); own extraction: setup -61.1 ps (u_fetch state[1] copy to cand_addr[16] copy), TNS -2.57 ns; hold -5.6 ps at the worst corner; 2 h 31 min, 45.3 GB high-water, no swap"
p11_eco_fix_trial,lanes8_reduced,eco_fix (stopped),,,,,,,"flow/eco_fix.tcl in one session (not committed): both corners' extraction of p10_eco held beside the router; the same 15 delay cells and 2 slew buffers; the first routing pass ended at 1,075 violations and the next 7-gcell step ran with 47 GB resident and 25 GB in swap; stopped at 40% of that step to split the stage in two sessions"
p11_eco_fix,lanes8_reduced,final,-61.1,-2578.8,1.0,,108,,"flow/eco_fix_plan.tcl and flow/eco_fix.tcl (commit dc5f65e) on p10_eco's final database and extraction: 2 buffers at the far loads of u_template_store/_09840_ (0.3254 ns at SS, wire-made), 15 HB1 delay cells at the hold inputs under 3 ps (the four FF misses among them); 33 nets routed again: 1,075 violations after the first pass, then 7-gcell steps 152, 115, 108 (end of the stage's schedule after iteration 3); the second step used the machine's 48 GB and about 28 GB of swap; own extraction: setup -61.1 ps, hold +8.2 ps at SS and +1.0 ps at FF, no pin over 0.32 ns at SS (worst 313.0 ps); plan 2 min 46 s, 5.2 GB; route stage 1 h 24 min"
p12_eco_fix_attempt1,lanes8_reduced,eco_fix (failed),,,,,83,,"flow/eco_fix_plan.tcl, flow/eco_fix_setup.py and flow/eco_fix.tcl at commit b3322ca on p10_eco's final database: 112 edits (the tenth pass's 15 delay cells and 2 slew buffers; 4 taps, 11 midpoint buffers, 19 resizes, 60 Vt swaps; the header[58] copy's 18 loads behind a buffer on the original); 282 nets without wires; the stage's own schedule: 1,569 violations after the first pass, 432 and 85 after two 14-gcell steps, 83 after a 7-gcell step of 27 min (route.stop set by hand for the session's time); 43.2 GB resident, no swap; then ODB-0269, the route report's folder missing, and the routing was lost after 1 h 26 min"
p12_eco_fix,lanes8_reduced,final,-66.7,-658.7,1.0,,85,,"the same plan at commit ba69976 (report folder made first, schedule to iteration 2): 48 new or resized cells legalized (largest move 10.7 um); 282 nets routed: 1,569, 432, 85 violations (21.5, 24.0, 11.8 min); own extraction: setup -66.7 ps (u_fetch state[1] copy to cand_addr[16] copy, through u_fetch/_15934_'s net, which the four taps loaded to 39 fF), TNS -0.659 ns, 54 failing endpoints; hold +8.1 ps at SS, +1.0 ps at FF; 1 h 7 min 37 s, 43.3 GB high-water, no swap; plan 3 min 45 s, 5.3 GB"
p13_eco_fix,lanes8_reduced,eco_fix (first round),-67.9,-682.0,1.0,,64,,"flow/eco_fix.tcl at commit 768a89d on p10_eco (TIMD_FIX_IN=eco): the same 112 edits as p12_eco_fix, Vt swaps before the incremental global route: 86 nets without wires (282 on p12); route 1,418, 308, 64 violations (14-gcell clips; 20.1, 22.1, 13.0 min); own extraction: setup -67.9 ps, TNS -0.682 ns; hold +8.5 ps at SS, +1.0 ps at FF; 1 h 4 min 48 s at 14 threads, 44.7 GB high-water, no swap; plan 3 min 34 s"
p13_eco_fix2,lanes8_reduced,final,-64.4,-374.0,1.0,,50,,"second eco_fix round on p13_eco_fix's database and extraction (TIMD_FIX_TAPS=0): 77 edits (1 delay cell, 5 midpoint buffers, 7 resizes, 64 Vt swaps; 4 taps named and left); 26 nets without wires; route 965, 185, 50 violations (14, 14, 7-gcell clips; 20.1, 24.1, 6.9 min); own extraction: setup -64.4 ps (u_fetch state[1] copy to cand_addr[16] copy through the last winding BUFx12f run), TNS -0.374 ns, 53 failing endpoints; hold +8.4 ps at SS, +1.0 ps at FF; 1 h 0 min 54 s, 42.6 GB high-water, no swap; release run at 768a89d: 46 markers, 16 shorts, LVS 13, DRC 3, setup -64.4 ps (111 endpoints, TNS -0.941 ns)"
p14_trial,lanes8_ports,detail_place,-70.9,-17730.9,,,,,"new port registers and the early raise with fills (before the top-edge template order), committed scripts at eight threads in a scratch build: repair_design -667.2 ps (6,597 failing), bounded repair -129.8 ps (1,395 failing), legalized -70.9 ps; SLVT 4.5%; stopped in the clock tree stage for the make run"
p14_place,lanes8_ports,detail_place,-155.3,-67752.3,,,,,"make final from a clean clone of commit 6ecbfb0 at 14 threads: synthesis 138,292 cells, 18,967 um2 of standard cells; bounded repair -240.5 ps (3,688 failing); legalized -155.3 ps at the u_best_two result_cost2 copies; SLVT 3.0%"
p14_cts,lanes8_ports,cts,-160.5,,,,,,"run p14 (make final at commit 6ecbfb0, 14 threads) after the clock tree; placement estimates"
p14_grt,lanes8_ports,global_route,-212.2,-69316.6,,0,,,"run p14: 1,668 hold cells on placement parasitics; no overflow after 64 + 27 extra iterations (1 h 51 min), 37.2% of M2-M7 tracks; -998.7 ps before repair (883 slew misses), then 1,442 buffers by repair_design and repair_timing on 1,562 failing endpoints; worst g_bank[1].u_satd cost_block to a u_best_two result_cost2 copy; detailed route stopped by the machine"
p15a_gpl,lanes8_ports,global_place (trial),,,,,,,"global placement of commit 6ecbfb0 at eight threads in a scratch build: HPWL equal to p14's at 14 threads; stopped after it"
p15b_trial,lanes8_ports,detail_place (trial),-92.2,-39854.2,,,,,"flow/balance_copies.tcl on p14's place_repair database at eight threads, scratch build: 348 of 1,495 copies moved (64.1 um on average), 163 D-side buffers taken out; repair start -241.8 ps; SLVT 3.5%"
p15_place,lanes8_ports,detail_place,-92.2,-38293.6,,,,,"make final at commit 586c4c2 in p14's build (stages to place_repair unchanged and kept), 14 threads; LVT 44.7%, RVT 50.9%, SLVT 4.4%"
p15_cts,lanes8_ports,cts,-144.7,-91811.8,4.6,,,,"run p15 after the clock tree, placement estimates; worst path g_bank[1].u_satd cost_block to u_best_two result_cost2 (launch latency 615.9 ps, capture 496.1 ps)"
p15_grt,lanes8_ports,global_route (not ended),-277.5,-81436.1,,0,,,"run p15: 1,732 hold cells; no overflow after 72 extra iterations (2 h 32 min), 39.1% of M2-M7 tracks; -1,063.7 ps before repair; repair_design 1,868 buffers in 1,069 nets; repair_timing -277.5 ps (end-point TNS, 1,888 failing) at u_fetch/a_addr[3]; the incremental route after it ended with overflow 1 in two gcells at u_fetch's line registers (GRT-0116), and the full route again was running when recorded"
p15c_gpl,lanes8_ports,global_place (trial),,,,,,,"set_placement_padding -left 1 -right 1 on the 15,431 u_fetch line cells before global placement, scratch build, eight threads: HPWL and 5 um bin densities equal to p15's, so the padding had no effect on the global placer"
p16a_gpl,lanes8_ports,global_place (trials),,,,,,,"flow/global_place.tcl variants on p16's scan_swap database, scratch builds, five threads: density 0.70 diverged and reverted to overflow 0.209 (HPWL 882,943 um, as p15); routability mode (make run at commit 62a333a, 14 threads) diverged at 0.207 (876,687 um); density 0.65 converged at 0.099 (913,465 um); one-site pads at 0.70 converged at 0.099 (967,374 um), line-register bins at 0.69 at most"
p16_place,lanes8_ports,detail_place,-259.2,-142496.0,,,,,"make from synthesis at commit 65c2bf2 on a clean build, 14 threads: 138,292 cells; global placement with one-site pads converged at overflow 0.099; bounded repair -349.9 ps (5,852 failing); 408 of 1,495 copies moved; LVT 44.1%, RVT 52.2%, SLVT 3.6%"
p16_cts,lanes8_ports,cts,-159.6,-162974.0,5.0,,,,"run p16 after the clock tree, placement estimates: double spacing kept on 15 ungated tree nets, taken off 466 gated tree nets; 1,086 hold cells"
p16_grt,lanes8_ports,global_route,-216.1,-106757.3,-199.6,0,,,"run p16: 1,598 hold cells on placement parasitics; no overflow after 27 extra iterations, 39.7% of M2-M7 tracks, 1,843,479 um; -525.6 ps before repair; repair_design 859 buffers in 512 nets; both incremental routes ended without overflow; hold -199.6 ps at FF on u_fetch/u_t_lines/g_slot[1].g_group[4], whose gated tree's root net detours (252.7 ps on one branch); stage 1 h 36 min"
p16b_trial,lanes8_ports,global_route (trial),-196.2,-127576.7,-98.4,0,,,"density 0.65 without pads through the committed stages, scratch build, four threads: detail_place -147.6 ps (TNS -133.8 ns), cts -180.4 ps (TNS -224.0 ns), no overflow after 27 extra iterations"
p16_route,lanes8_ports,detail_route,,,,0,3,,"run p16, make route at commit 65c2bf2, 14 threads, committed schedule: 62,994, 21,510, 2,439 and 938 violations after iterations 0 to 3, 7-gcell clips from iteration 4, 3 after iteration 24 (M4 spacing at three SRAM output pins); 2 h 13 min, 38.8 GB at most; no antenna violation"
p16_fill,lanes8_ports,fill,-143.9,-76431.4,-136.9,,3,,"run p16: fillers and own extraction (flow/fill.tcl); setup skew 322.1 ps from the detoured gated tree of u_fetch/u_t_lines/g_slot[1].g_group[4] (791.6 ps of clock latency)"
p17_place,lanes8_ports,detail_place,-259.2,-142496.0,,,,,"run p17, make from synthesis at a730c95's scripts on a clean build, 14 threads; the same figures as p16"
p17_cts,lanes8_ports,cts,-159.6,-162974.0,,,,,"run p17: 1,086 hold buffers; the same figures as p16"
p17_dry_eco_vt,lanes8_ports,eco_vt (trial),-151.9,,-3.7,,,,"eco_vt.tcl with the name lookups of flow/timer_names.tcl in a scratch copy on p17's CTS database, placement estimates for the extraction, no incremental global route: ran to its end (slew, clock slew, useful skew 147 registers behind 47 buffers, 1,030 delay cells, 7 tie nets); checks the lookups, not the figures"
p17_grt,lanes8_ports,global_route,-216.1,-106757.3,,0,,,"run p17: the same end figures as p16; stage 1 h 23 min"
p17_route,lanes8_ports,detail_route,,,,0,4,,"run p17, committed schedule, 14 threads: 63,112, 20,892, 2,297 and 692 violations after iterations 0 to 3, 4 after iteration 24; 1 h 41 min, 39.3 GB at most"
p17_fill,lanes8_ports,fill,-152.0,-75580.7,,,4,,"run p17: own extraction; 323.2 ps of setup skew"
p17_eco_vt,lanes8_ports,eco_vt,-133.0,,-50.4,,,,"run p17 with flow/timer_names.tcl: 7,515 cells to SLVT, 445 slew drivers to SLVT and 86 resized (1,073 pins left over 250 ps), 39 clock-slew buffers, useful skew at 202 registers behind 105 buffers, 205 delay cells with 269 hold misses left, 42 tie cells"
p17_eco,lanes8_ports,eco (stopped),,,,,,,"run p17: 195 nets changed, 847 without wires; the route stopped 10 minutes in with DRT-1231 at u_filter_table/coef[106] SE, whose net kept its wire; flow/route_access.tcl added after it"
p17_eco2,lanes8_ports,eco,-117.3,-5152.9,-52.4,,4,,"run p17, the ECO stage again by make at commit 7f54baa (route retry of flow/route_access.tcl): attempt 1 stopped at the same pin, attempt 2 routed with scan_en_net_3's wire taken off; 4 violations after 7 iterations; 45 min, 39.8 GB at most; hold -42.5 ps at SS and -52.4 ps at FF on its extraction"
p17_eco_fix,lanes8_ports,eco_fix,-111.5,-4633.5,-42.5,,16,,"run p17: 494 edits (14 slew buffers, 240 delay cells, 9 midpoint buffers, 38 resized, 192 Vt swaps, the header[58] copy's 17 loads merged); 600 nets routed, 16 violations after 3 iterations; hold -23.8 ps at SS; 322.9 ps of setup skew"
p17_eco_fix2,lanes8_ports,eco_fix2,-111.5,-3943.1,-24.7,,4,,"run p17: 228 edits (5 slew buffers, 136 delay cells, 1 midpoint buffer, 13 resized, 73 Vt swaps; the header[58] copy drives no function load); 298 nets routed, 4 violations after 3 iterations; hold +11.1 ps at SS, -24.7 ps at FF; 36 min, 37.0 GB at most; writes final.odb"
p17_views,lanes8_ports,gds and views (stopped),,,,,,,"run p17: GDS written and checked (271 cells, 814,322 placed cells); every view written; make stopped at the views check, which still wanted scan_en held at 1 in the shift SDC (mended in commit 3cfc6c7, after which the check passes on these views)"
p18_place,lanes8_ports,detail_place,-186.8,-273942.1,,,,,"run p18, make signoff from a clean checkout of d8ad2d6 (pred_ready and Icarus mends), 14 threads: 138,474 cells from synthesis; place_repair -272.8 ps (TNS -681.5 ns)"
p18_cts,lanes8_ports,cts,-198.2,-345274.4,,,,,"run p18: 1,276 hold buffers"
p18_grt_stopped,lanes8_ports,global_route (stopped),,,,,,,"run p18 at commit d8ad2d6: overflow removal at 73 of 100 extra iterations after 2 h 40 min, about 4 min an iteration; stopped, and the stage run again with a fifth of M3 to M7 held back (commit 5513038); without hold repair the route starts at 24,310 gcell overflows against p17's 14,185"
gr_diag_adj020,lanes8_ports,global_route (trial),,,,0,,,"p18's clock-tree database, no hold repair, adjustment 0.20 on M3-M7 and 0.33 on M2: no overflow after 16 extra iterations; 0.15 and 0.30: after 13"
p18_grt,lanes8_ports,global_route,-174.2,-132515.1,,0,,,"run p18 at commit 5513038: no overflow after 12 extra iterations; 529 buffers by repair_design, 91 by repair_timing; 298.6 ps of setup skew at u_blend/u_fifo; stage 34 min"
p17_signoff,lanes8_ports,signoff run (partial record),-111.6,-3668.0,-24.7,,,,"signoff run by hand on run p17's final layout at commit 7f54baa: lvs and drc clean but for their stale pending rows; crossings (reset in shift mode unlisted; listed in commit 00cc857), ir (VDD 2.11%), electrical (9 slew pins at SS, setup 109 endpoints, hold 70 at FF) and clocks (port skew 77.0 ps) fail; routing and the last checks had not ended when recorded"
