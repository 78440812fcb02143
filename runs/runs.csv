run,state,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
place_1,"uncommitted, RTL of 11730 flops, first grid",detailed placement,-1.8,-11.5,12.3,not routed,not routed,19541,worst path tracker lookup to bank valid bits
grid_1,"uncommitted, first grid",power grid,,,,,,,"SRAM loads only: drop VDD 3.02%, VSS 4.13%"
grid_2,"uncommitted, M8 over every M6, wide M9, M6 and macro M5",power grid,,,,,,,"SRAM loads only: drop VDD 1.07%, VSS 1.37%"
place_2,"uncommitted, RTL of 11754 flops, grid_2",detailed placement,2.6,0.0,12.3,not routed,not routed,19442,"with logic: drop VDD 2.17%, VSS 1.78%; check_floorplan failed on pin order"
place_3,"uncommitted, RTL of 11803 flops, pins by group",detailed placement,6.8,0.0,12.2,not routed,not routed,19773,check_floorplan passed
place_4,"uncommitted, RTL of 11860 flops, core M5 at 2.7 um",detailed placement,4.0,0.0,12.3,not routed,not routed,19750,"with logic: drop VDD 1.62%, VSS 1.43%; SRAM only 1.06%, 1.27%"
place_5,"uncommitted, RTL of 11860 flops, stage checks added",detailed placement,6.8,0.0,12.2,not routed,not routed,19756,scan_en net left unbuffered: 90 ns slew at every SE pin
place_6,"uncommitted, RTL of 11860 flops, scan_en repaired",detailed placement,6.8,0.0,12.2,not routed,not routed,19830,no slew or capacitance violation; with logic: drop VDD 2.11% at the ECRC
place_7,"uncommitted, RTL of 11860 flops, core M5 at 1.35 um",detailed placement,9.6,0.0,12.2,not routed,not routed,19825,"with logic: drop VDD 1.59%, VSS 1.40%; SRAM only 1.06%, 1.26%; check_floorplan passed"
place_8,"commit 005fc7a, clean checkout, RTL of 11863 flops",detailed placement,8.6,0.0,12.3,not routed,not routed,19874,"synthesis 56,680 cells with 19 macros; utilization 49.6% at floorplan, 51.4% placed; SLVT 11.0%; check_floorplan and signoff early passed; 865 s for synthesis to early on a loaded machine"
cts_1,"uncommitted, RTL of 11860 flops, whole tree, gates cloned to 24 flops",clock tree and repair,-8.4,-9.1,-8.3,not routed,not routed,20996,"flops 411.6 to 524.6 ps at SS after repair, 12661 hold buffers (8.7% of cell area)"
grt_1,"uncommitted, cts_1",global route and repair,-0.5,-0.5,-6.7,0,not routed,21472,15937 hold buffers in all; 5154 chains end on SI
route_1,"uncommitted, grt_1",detailed route (stopped),,,,0,29152,21472,stopped after the first pass (55 min) to free memory for the next run; peak 30 GB
cts_2,"uncommitted, root nets only, gates of 16 flops, SRAM buffers on any tree net",clock tree and repair,0.5,0.0,9.7,not routed,not routed,20726,"flops 319.6 to 422.9 ps at SS: SRAM buffers on upper nets slowed every flop by about 40 ps"
cts_3,"uncommitted, RTL of 11860 flops, root nets only, gates of 16 flops within 24 um",clock tree and repair,-0.3,-0.3,8.5,not routed,not routed,20723,"flops 312.6 to 387.2 ps at SS, 17 SRAMs 7 to 25 ps ahead of the mean, 9690 hold buffers (6.8%)"
grt_3,"uncommitted, cts_3",global route and repair,-2.9,-2.9,9.7,0,not routed,21104,no overflow with M2 at 0.50 and M3 at 0.30
cts_4,"uncommitted, cts_3 with tree buffers every 100 um",clock tree and repair,-0.7,-1.5,9.9,not routed,not routed,20708,"flops 285.1 to 350.4 ps before repair, 285.1 to 367.3 ps after; SRAMs 10 ps behind to 46 ps ahead"
bench_now,commit be5f99a,RTL simulation,,,,,,,"signoff bench: 12 of 12 runs pass; 1000/1000 beats, 250 writes, latency 8 cycles"
mutants_now,commit be5f99a,RTL simulation,,,,,,,"signoff mutants: 28 of 30, 18 of 20 in control; 4 survivors listed in bench_integration.rst"
grt_4,"uncommitted, cts_4",global route and repair,-1.6,-3.2,9.9,0,not routed,21035,"no slew, capacitance or fanout violation; 10976 hold buffers (7.7% of cell area), SLVT 9.1%"
cts_5,"uncommitted, cts_4 with the SRAM buffers beside the leaf drivers",clock tree and repair,-1.0,-1.2,8.6,not routed,not routed,20772,"flops 285.1 to 349.5 ps at SS after repair (spread 64.4 ps); SRAMs 16 ps behind to 37 ps ahead; 10419 hold buffers (7.3%), SLVT 9.1%"
grt_5,"uncommitted, cts_5",global route and repair,-14.3,-29.6,9.5,0,not routed,21144,"12474 hold buffers (8.6% of cell area), SLVT 8.9%; setup 13 ps worse than grt_4 on the same netlist"
route_4,"uncommitted, grt_4",detailed route,-50.9,-1968.3,-7.4,0,0,21035,"91 min, 34.7 GB; 8 passes from 31541 markers to 0; setup and hold from OpenRCX at SS and FF"
final_4,"uncommitted, route_4",fill GDS and views,-50.9,-1968.3,-7.4,0,0,21035,"clk flops 271.6 to 372.1 ps at SS extracted (spread 100.5 ps); hold buffers 7.63% of cell area, SLVT 9.0%, utilization 54.9%"
place_9,"d1797b3, RTL of 11898 flops (copied w_out select flops)",detailed placement,32.2,0,12.3,not routed,not routed,19872,"placement repair with 30 ps setup margin; 67796 cells, SLVT 10.2%, utilization 51.3%; die 164.322 x 246.24 um, core 160.00 x 241.92 um; check_floorplan PASS"
cts_6,"uncommitted, place_9, hold margin 20 ps",clock tree and repair,,,-45.2,not routed,not routed,,"flops 274.3 to 376.3 ps before repair; hold repair stopped at 13835 buffers (RSZ-0060)"
cts_6a,"uncommitted, place_9, hold margin 10 ps",clock tree and repair,20.5,0,9.9,not routed,not routed,20895,"flops 274.3 to 379.8 ps (spread 105.6 ps); 11167 hold buffers (7.8% of cell area), SLVT 9.5%"
grt_6,"uncommitted, cts_6a",global route and repair,-41.5,-1627.2,9.8,0,not routed,21212,"w_out_ready to the w_out gate enables; port budgets counted from a register 63 ps after the routed mean (SDC read on placement estimates)"
cts_6b,"45f6b04, place_9, gates clustered in 12",clock tree and repair,20.3,0,9.7,not routed,not routed,20825,"flops 274.3 to 354.4 ps (spread 80.1 ps); SRAM pins 17 ps behind to 47 ps ahead; 10010 hold buffers (7.0%), SLVT 9.6%"
grt_6b,"45f6b04, cts_6b",global route and repair,12.4,0,5.0,0,not routed,21223,"SDC read again on global-route estimates; 1987 more hold buffers; 75881 cells, 55% utilization; no slew or capacitance violation"
route_6,"uncommitted, grt_6",detailed route,-41.8,-203.1,-10.7,0,0,21212,"75 min, 34.1 GB; extracted, SDC read after the parasitics"
final_6,"uncommitted, route_6 with the ECO",ECO fill GDS and views,-3.8,-18.2,-6.0,0,0,21212,"115 swaps to SLVT, 12 to RVT; sign-off slack: setup -3.8 ps (w_out_ready to a w_out gate enable), hold -6.0 ps (e_cpl_data into a completion slot); 139 slew violations; one port register 47.4 ps from the mean"
route_6b,"45f6b04, grt_6b",detailed route,-28.0,-288.9,-5.9,0,0,21223,"79 min, 34.6 GB; ten passes from 31174 markers to 0; extracted, SDC read after the parasitics"
final_6b,"e9b2e3f, route_6b with the ECO",ECO fill GDS and views,1.0,0,-5.9,0,0,21223,"158 swaps to SLVT; clk flops 266.6 to 375.0 ps extracted (spread 108.4 ps); hold buffers 8.20%, SLVT 9.5%, utilization 54.8%; scan shift 32 of 32"
synth_keep,"46bbc1a, RTL of d1797b3 with registers kept",synthesis and sign-off rtl,,,,,,17936,"11934 flops, 55137 cells; sign-off rtl PASS 7 of 7 (2949 registers failed before)"
place_10,"7162431 scripts, place_9 netlist, planned scan-enable tree",placement,32.2,0,12.3,not routed,not routed,,"1033 + 128 + 16 scan-enable buffers; floorplan check PASS"
cts_7a,"uncommitted, place_9, SLVT clock cells and pads",clock tree,,,,not routed,not routed,,"flops 255.4 to 306.5 ps before repair; stopped in repair because the script file was edited under the run"
cts_7b,"uncommitted, place_9, and chains ordered by leaf",clock tree and repair,20.7,0,9.8,not routed,not routed,,"flops 255.6 to 311.5 ps (55.9); 6401 hold buffers (4.6%), SLVT 12.5%"
grt_7b,"uncommitted, cts_7b",global route and repair,20.7,0,5.2,0,not routed,,"flops 255.6 to 311.6 ps (placement estimates); 1195 more hold buffers"
cts_7c,"7162431, place_9, and 50 um branches",clock tree and repair,20.5,0,10.0,not routed,not routed,,"flops 260.0 to 316.3 ps (56.3); 6183 hold buffers (4.4%), SLVT 12.5%"
grt_7c,"7162431, cts_7c",global route and repair,20.4,0,6.9,0,not routed,,"flops 260.0 to 316.3 ps (placement estimates)"
eco_t1,"uncommitted ECO on the routed database of final_6b",ECO with delay cell and driver upsizing,,,,,,,"stopped: DRT-1231, a scan-enable pin without access point, in the incremental route (38.6 GB)"
eco_t2,"uncommitted ECO, slew by SLVT swap",ECO with delay cell,,,,,,,"stopped: DRT-1231 again; the pin was read from the session log, which was not yet written"
eco_t3,"uncommitted ECO, DRT-1231 retry",ECO with delay cell,,,,,,,"retry routed the stuck net again but redid most of the block (13336 markers at 60% of the first pass); stopped after 20 min"
eco_t4,"8a473c1 ECO on final_6b",ECO,1.0,0,1.2,,,,"1 launching scan flop to RVT mends the 5.9 ps hold miss; no delay cell, no new wire; 350 s"
pilot_1,"14d948f RTL, 7162431 scripts, clean build",placement to global route,7.5,0,9.6,not recorded,not routed,,"synth 11940 flops; the tree stage first stopped on a missing post_tmp folder (fixed in 26b61aa); 66649 cells after the tree, 6232 hold buffers (4.6%)"
closing_place,"f61a52c, make signoff from an empty build",placement,32.4,0,12.3,not routed,not routed,,"53915 synthesized cells, 11940 flops; 65471 cells placed, 50.8% (floorplan check PASS); 428 s"
closing_cts,"f61a52c, closing_place",clock tree and repair,13.1,0,9.9,not routed,not routed,,"flops 259.3 to 316.3 ps, mean 285.9; 953 gate copies, 122 pads; 6291 hold buffers (4.6%), SLVT 12.7%; 223 s"
closing_grt,"f61a52c, closing_cts",global route and repair,-26.9,-127.7,-2.5,0,not routed,20825,"534 more hold buffers; 54% utilization; 1766 s"
closing_route,"f61a52c, closing_grt",detailed route,-71.3,-848.4,0.8,0,0,,"extracted; 74 min, 34.1 GB; 30563 markers in the first pass to 0"
closing_eco,"f61a52c, closing_route",ECO,7.3,0,0.8,0,0,,"228 cells to SLVT for setup, 0 to RVT for hold, 9 slow-net drivers to SLVT, no delay cell; 339 s"
closing,"f61a52c flow, make signoff from an empty build",sign-off,7.3,0,0.8,0,0,10274,"SIGNOFF FAIL: 24 passed; gatesim, rtl, structure, clocks, electrical failed; clk flops 261.2 to 404.7 ps (143.5 ps); hold buffers 6.86%, SLVT 12.3%, utilization 53.8%; scan shift 32 of 32"
probe_grt_base,"closing_cts database, clock timed on global-route parasitics",global route (no repair),,,,,,,"clk flops 276.4 to 435.1 ps at SS; clknet_3_0_0_clk_root routed as a 260 um chain, 0.41 ns slew at its far load"
probe_grt_a08,"closing_cts database, set_routing_alpha -clock_nets 0.8",global route (no repair),,,,,,,"clk flops 273.5 to 334.7 ps at SS (61.2 ps); worst clock-pin slew 136.5 ps"
probe_grt_a10,"closing_cts database, set_routing_alpha -clock_nets 1.0",global route (no repair),,,,,,,"clk flops 271.3 to 337.0 ps at SS (65.7 ps); worst clock-pin slew 141.8 ps"
pilot_a_grt,"uncommitted flow (clock routing alpha 0.8), closing_cts",global route and repair,14.4,0,9.4,0,not routed,20637,"804 hold buffers, 547 s; clk flops 271.9 to 342.5 ps at SS on global-route parasitics"
synth_nordff,"ddff465 RTL without the tracker and APB fixes, keep and -nordff",synthesis and sign-off rtl,,,,,,17927,"55027 cells; sign-off rtl PASS 7 of 7 (423 s), crossings PASS 8 of 8; a flat sweep before keep passed rtl but renamed 1,200 registers and failed crossings"
closing2_start,"47bc1aa, make signoff from an empty build",global route (stopped),8.5,0,9.4,0,not routed,20741,"clk flops 267.0 to 380.6 ps on global-route parasitics; clknet_3_0_0_clk_root 643 ps slew at its far loads; stopped for the split of wide tree nets"
pilot_b,"uncommitted flow (wide tree nets split), closing2 stitched database",clock tree and global route,21.2,0,3.8,0,not routed,,"47 buffer copies; clk flops 265.1 to 344.2 ps at SS on global-route parasitics, worst clock-pin slew 116.9 ps; 7151 hold buffers at the tree stage (5.1%)"
closing2_cts,"5d79f77, closing2 placement",clock tree and repair,20.6,0,9.0,not routed,not routed,,"flops 254.8 to 308.8 ps; 957 gate copies, 47 buffer copies on wide tree nets, 70 pads; 7151 hold buffers (5.1%), SLVT 11.4%; 283 s"
closing2_grt,"5d79f77, closing2_cts",global route and repair,21.2,0,3.8,0,not routed,20821,"clk flops 263.9 to 344.8 ps on global-route parasitics; 467 more hold buffers; 580 s"
closing2_route,"5d79f77, closing2_grt",detailed route,-20.8,-92.9,1.7,0,0,,"extracted; 72 min, 34.0 GB; 31289 markers in the first pass to 0; clk flops 250.1 to 327.8 ps"
closing2_eco,"5d79f77, closing2_route",ECO,8.7,0,1.7,0,0,,"70 cells to SLVT for setup, 11 slow-net drivers to SLVT, no delay cell; 362 s"
closing2,"5d79f77 flow, make signoff from an empty build",sign-off,8.7,0,1.4,0,0,10270,"SIGNOFF FAIL: 25 passed; gatesim, clocks, electrical failed only on stale pending rows; rtl open on u_regs.req_strb; clk flops 250.1 to 327.8 ps (77.7 ps); port registers 41.1 ps; hold buffers 5.41%, SLVT 11.4%, utilization 53.8%; scan shift 32 of 32; 11809 s"
release_1.0,"5387106, closing2 database",sign-off --release,8.7,0,1.4,0,0,10270,"SIGNOFF FAIL: 29 passed, rtl failed (u_regs.req_strb); clocks, electrical and gatesim pass with the stale pending rows removed"
closing3_rtl,"9dfbc34, closing3 scan-stitched database",sign-off rtl (scratch configuration),,,,,,,"rtl PASS 7 of 7 (500 s) with the chains joined; 11,921 registers, 17 never-read flops fewer"
closing3_cts,"9dfbc34, closing3 placement",clock tree and repair,20.8,0,9.7,not routed,not routed,10178,"flops 255.2 to 319.1 ps (estimates); 1008 gate clones, 56 buffer copies on wide tree nets, 116 pads; 6617 hold buffers (4.7%), SLVT 11.8%; 233 s"
closing3_grt,"9dfbc34, closing3_cts",global route and repair,12.2,0,8.8,0,not routed,,"clk flops 246.1 to 324.1 ps on global-route parasitics; 858 more hold buffers; 636 s"
closing3_route,"9dfbc34, closing3_grt",detailed route,-27.1,-429.8,5.4,0,0,,"extracted; 4224 s, 33.7 GB; 32032 markers in the first pass to 0"
closing3_eco,"9dfbc34, closing3_route",ECO,0.3,0,5.4,0,0,,"110 cells to SLVT for setup, 9 slow-net drivers to SLVT, no delay cell; 345 s"
closing3,"283c429 (flow inputs of 9dfbc34), make signoff from an empty build",sign-off,0.3,0,5.4,0,0,10312,"SIGNOFF PASS: 29 passed, not applicable frozen, antenna, levels, faults, record; flow repeated the earlier build of 9dfbc34 exactly at every stage; detailed route 7344 s, sign-off 7534 s on this machine"
release_1.0,"0060488, closing3 database",sign-off --release,0.3,0,5.4,0,0,10312,"SIGNOFF PASS waterbuck_dpc: 30 passed; not applicable: frozen, antenna, levels, faults; 7224 s"
eco1_base,"14107b1, make flow-eco from an empty build, 8 threads",release 1.0 to 10_eco.odb,0.3,0,5.4,0,0,,"repeated closing3 at every stage; detailed route 52 min, 34 GB; first-pass count 25247 in the log"
eco1_est1,"14107b1 scratch, first mapping on 9_grt.odb",ECO change timed on placement parasitics,-129.9,,8.2,not routed,not routed,,"generation D -129.9 ps behind the read-address multiplexer; candidate D +9.6 ps; valid enables -7.5 ps"
eco1_est2,"0ea6f3a, second mapping on 9_grt.odb",ECO change timed on placement parasitics,-8.1,,8.2,not routed,not routed,,"as release 1.0 on the same estimate (-8.1 ps); changed paths +33.7 ps and better"
eco1_route1,"14107b1, clear-or-blocked sites",ECO route (incremental),,,,,,,"739 cells on blocked sites, 612 nets over them; the router took the whole block (353577 vertical wires, 30.9 GB); stopped"
eco1_route2,"0ea6f3a, graded sites",ECO route (incremental),,,,,,,"DRT-1231 on an untouched pin, its net routed again; the retry's first pass 44960 violations; stopped"
eco1_route3,"0ea6f3a, graded sites, other nets' guides dropped",ECO route (changed nets only),,,,,12227,,"1341 nets routed, 73918 kept; passes 23065, 13123, 12227 violations on M2 to M7; stopped"
eco1_function,"0ea6f3a, make eco1_function",sign-off function checks on the patched copy,,,,,,,"lock, design, bench 16/16, coverage 99.26/98.96%, mutants 96.7/100% (survivor 18 in the new search); 2337 s"
eco1_old_rtl,"0ea6f3a, make eco1_old_rtl",release 1.1 bench on release 1.0 RTL,,,,,,,"bench 11 of 16: surplus, host, tracker, apb_reset, random seed 1 fail, as they must; 2183 s"
ci_4f26be2,"4f26be2, .ci/run in a clean clone, empty environment",CI,,,,,,,"passed in 2385 s with two sign-off runs beside it"
eco1_route7,"6af837f, passes 6-8 by hand from the sixth route",ECO route (held nets) and Vt repair,0.2,0.0,4.7,,0 (router in session),,"three held nets over new XNOR2x1 M2 pins released, slow nets lifted to M4-M7; no short; worst slew 317.5 ps SS (flow)"
eco1_full7,"6af837f, signoff --record on the seventh route",sign-off waterbuck_dpc_eco1,0.244,,4.723,,811 router markers; 223 DRC,10382,"SIGNOFF FAIL: 28 passed, routing and drc fail (corner and end-of-line spacing in the ECO window); scan 32/32, measure passes"
eco1_repair8,"9bdb9bf, eco/eco1/repair.sh on the seventh route (rounds 2-5 with ECO_REPAIR_FROM=2)",ECO spacing repair (merged database),,,,,"stage check 811, 12, 4, 3, 3 markers after rounds 0-4",,"512, 9, 3, 4 nets routed again; the last markers in one spot beside the host SRAM; round 5 stopped after 80 min in its first iteration; no sign-off on a repaired database"
release_1_1,"215f758, make views in a clean clone, 8 threads",flow to views (threshold-voltage ECO last),0.6,0.0,0.8,0,0 markers,10499,"new run from the RTL; detailed route 7681 s at 34.4 GB; flow report at SS and FF"
release_1_1_full,"a175e47 on the build of release_1_1, signoff run --record",sign-off waterbuck_dpc_eco1,0.831,,0.948,,0 (routing); drc pass,10499,"SIGNOFF PASS: 29 passed; 8861 s; mutants 27 of 30 (3 survivors), control 20 of 20; scan 32/32, measure passes"
ci_a175e47,"a175e47, .ci/run in a clean clone, empty environment",CI,,,,,,,"passed in 4106 s"
release_1_1_release,"bb6b1bb on the build of release_1_1, signoff run --release",release bars waterbuck_dpc_eco1,0.831,,0.948,,0 (routing); drc pass,10499,"SIGNOFF PASS: 30 passed, record 21 of 21; 18:33-20:58"
release_1_2,"cc00181 (rtl and flow), make views in a clean clone, 8 threads",flow to views (threshold-voltage ECO last),1.9,0.0,4.1,0,0 markers,10491,"new run from the RTL with the host-timer change; detailed route 7949 s at 34.7 GB; flow report at SS and FF; make measure and make scan_test pass (clk insertion 318.9 ps, skew 63.4 ps, hold buffers 5.02%, SLVT 11.1%, scan 32/32)"
function_fb1fc35,"fb1fc35, signoff run -j 4 --only lock,design,bench,coverage,mutants",sign-off function checks waterbuck_dpc_eco1,,,,,,,"SIGNOFF FAIL: bench 15 of 16 (test=host, group held on port 1: open requests checked before their timeouts); coverage and mutants not run; bench fixed in 6ec0a13"
release_1_2_release,"6ec0a13 on the build of release_1_2, signoff run --release",release bars waterbuck_dpc_eco1,1.9,,4.1,,0 (routing); drc pass,10491,"SIGNOFF FAIL: 29 passed, gatesim 24 of 24, record 20 of 21 (excepted_endpoints 852 against 868 recorded for release 1.1); mutants 29 of 30 (18 survives), control 20 of 20"
release_1_2_release2,"46c85e9 on the build of release_1_2, signoff run --release",release bars waterbuck_dpc_eco1,1.9,,4.1,,0 (routing); drc pass,10491,"SIGNOFF PASS: 30 passed, record 21 of 21 after the record of excepted_endpoints was renewed (852); 08:42-11:26, 9820 s"
walk_hold_c856384,"c856384 (rtl and flow), make views in a clean clone, 8 threads",flow to views (threshold-voltage ECO last),-19.7,-110.4,2.8,0,0 markers,,"first layout of the walk hold, not released: detailed route 9892 s at 34.9 GB; ECO 153 cells to SLVT in ten rounds, setup misses on the clock-gate enables of u_pwb.u_egress.g_entry[1]; the mend was replaced by the empty-w_in hold"
release_1_3,"97be60c (rtl and flow), make views in a clean clone, 12 threads",flow to views (threshold-voltage ECO last),6.3,0.0,4.5,0,0 markers,10522,"new run from the RTL with the empty-w_in hold; detailed route 5893 s at 36.9 GB; ECO 274 cells to SLVT in one round (paths within 5 ps); flow report at SS and FF; make measure and make scan_test pass (clk insertion 312.3 ps, skew 60.7 ps, hold buffers 4.45%, SLVT 13.6%, scan 32/32)"
release_1_3_release,"346dd03 on the build of release_1_3, signoff run --release, stopped at 23:34",release bars waterbuck_dpc_eco1,6.3,,4.5,,0 (routing); drc pass,10522,"24 checks passed, electrical failed (3 slew pins up to 331 ps against 320 ps, _58797_/Y 23.19 fF against 23.04 fF); mutants 29 of 30 (18 survives) and control 19 of 20 (94 survives); gatesim, ir, power, record and goals not reported"
release_1_3b,"5462242 (rtl and flow), make views in an empty build, 12 threads",flow to views (retiming after the ECO last),10.3,0.0,4.7,0,0 markers,10523,"second layout of release 1.3; detailed route 2898 s at 36.2 GB; ECO 203 cells to SLVT in one round, 3 slow-net drivers resized, its route rerouted the whole design (3760 s at 43.7 GB); retiming on a fresh extraction swapped nothing for timing; make measure and make scan_test pass (clk insertion 313.3 ps, skew 61.8 ps, hold buffers 4.45%, SLVT 13.5%, scan 32/32)"
release_1_3b_release,"2d695f0 on the build of release_1_3b, signoff run --release -j 14",release bars waterbuck_dpc_eco1,10.3,,4.7,,0 (routing); drc pass,10523,"SIGNOFF PASS: 30 passed; electrical 13 of 13 (slew 288 ps, load 14.96 fF), gatesim 24 of 24, mutants 29 of 30 (18 survives) and control 19 of 20 (94 survives), record 21 of 21; 09:49-12:43"
