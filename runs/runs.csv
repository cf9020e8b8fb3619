run,record,rtl_cells,stage_reached,core_setup_wns_slow_ps,core_setup_tns_slow_ps,hold_wns_fast_ps,hold_tns_fast_ps,overflow_edges,router_drc,cell_area_um2,utilization,instances,note
r00,first_placement,40204,6_scan_stitch,-5.6,-7.7,,,,,9582,0.531,43685,first placement of the whole RTL at 16 queues; ideal clocks; the floorplan check passes
r01,clock_tree_hold,39566,7_cts (stopped),,,-104.5,,,,,,,SRAM clocks on the nearest leaf net; hold repair stopped at its cap of 10107 buffers; unread inputs stopped the endpoint check
r02,clock_tree_hold,39566,7_cts,0 failing,0,0 failing,0,,,10806.9,0.569,55616,own buffer at each SRAM clock pin fed one level above the leaf; 10067 hold buffers; tree hold WNS -61.1 TNS -42751.8
r03,clock_tree_hold,39566,7_cts,0 failing,0,0 failing,0,,,10867.1,0.571,56156,clock gates swapped to LVT; 10171 hold buffers; tree hold WNS -57.9 TNS -37507.6
r04,clock_tree_hold,39566,7_cts,0 failing,0,0 failing,0,,,10717.9,0.567,54338,SRAM tap chosen by fast-corner arrival; hold margin 5 ps; 8191 hold buffers; tree hold WNS -30.7 TNS -8973.3
r04b,clock_tree_hold,39566,7_cts,0 failing,0,0 failing,0,,,10429.4,0.558,51701,hold margin 2 ps with HB delay cells; 5554 hold buffers
r05,global_route_layers,39566,8_1_global_route,0 failing,0,0 failing,0,28,,10534.8,0.561,53585,adjustment 0.5 on M2 and 0.25 above; overflow at the west edge of the east SQ bank (21 on M6)
r05b,global_route_layers,39566,8_1_global_route,0 failing,0,0 failing,0,1,,10538.2,0.561,53579,M4 and M6 at 0.10; one M3 edge over by a track
r06,global_route_layers,39566,9_final,114.0,0,3.7,0,1,0,10538.1,0.561,53578,first routed run; M3 at 0.15; the M3 edge stays one track over the adjusted capacity within the real tracks
r07,routed_hold_padding,40615,9_final,67.8,0,1.8,0,1,0,10412.9,0.555,51968,new RTL; hold repair at global route padded 1852 buffers for 39 failing ends
r08,routed_hold_padding,40615,9_final,53.4,0,-0.1,-0.1,1,0,10285.9,0.551,49684,only failing ends repaired; margin 4 ps at tree and global route; one scan end misses by 0.1 ps after extraction
r09,routed_hold_padding,40615,9_final,53.3,0,1.7,0,1,0,10430.5,0.555,52161,margin 8 ps at global route; 3019 hold buffers there; clean at both corners
r10a,layout_signoff_faults,39066,9_final,50.7,0,1.2,0,0,0,10044.3,0.555,50139,layout constraints with scan_en free and inputs 10 ps early at hold; scan port buffers kept; M3 at 0.10; chains by location; 5169 hold buffers
r10b,layout_signoff_faults,39066,9_final,84.5,0,1.2,0,1,0,9830.9,0.548,46809,chains ordered by clock gate; 1665 hold buffers; the incremental route left one edge at capacity
r10,layout_signoff_faults,39066,9_final,83.1,0,1.3,0,0,0,9830.9,0.548,46809,full global route after repair; sign-off slack electrical parasitics clocks pass; hold at FF 2.0 ps at sign-off
r11,queue_count,39066,9_final,78.5,0,1.8,0,,0,10102.4,0.557,50870,11 queues with chains by location (r09 flow)
r12,queue_count,38988,9_final,54.8,0,1.4,0,0,0,10127.5,0.560,52251,9 queues with chains by location; more hold buffers than at 11
r13,queue_count,40200,9_final,67.4,0,1.9,0,0,0,10268.4,0.548,47959,trial at 18 queues with chains by clock gate
r14,queue_count,40705,9_final,61.7,0,-1.0,0,0,0,10444.1,0.552,49301,trial at 19 queues with chains by clock gate
r15,queue_count,41446,9_final,57.9,0,4.2,0,0,0,10484.1,0.549,49357,trial at 20 queues with chains by clock gate
r16,queue_count,40984,9_final,89.4,0,3.1,0,0,0,10503.5,0.550,49466,trial at 21 queues with chains by clock gate
r17,queue_count,41705,9_final,65.2,0,1.7,0,0,0,10632.7,0.549,50010,trial at 22 queues with chains by clock gate
r18,ir_drop,41705,9_final,72.2,0,5.6,0,0,0,10653.8,0.550,50269,M8 mesh at 5.4 um and hold margin 12 ps at global route; sign-off drop and slack in runs/ir_drop.rst
r19,closing,41705,9_final,60.6,0,7.3,0,0,0,10601.6,0.548,49476,SRAM clock taps by input hold; V6 and V7 arrays cut to 2 and 4; hold margin 12 at global route
r20,closing,41705,9_final,60.9,0,15.8,0,0,0,10791.6,0.554,52721,hold margin 20 at global route: 3245 more buffers; sign-off hold 14.8 ps and setup 71.5 ps; not kept
r21,closing,41705,9_final,60.6,0,10.5,0,0,0,10601.8,0.548,49481,hold repair to 10 ps on the extracted routes (5 buffers); sign-off hold 9.2 ps and setup 73.2 ps; drop 1.63% with two V6 cuts
r22,closing,41705,9_final,90.2,0,10.3,0,0,0,10592.6,0.548,49484,V6 arrays whole and V7 at 8 cuts; setup sized to 90 ps and hold padded to 10 ps on the extracted routes
r23,closing,41705,9_final,90.5,0,10.4,0,0,0,10592.9,0.548,49486,V7 arrays of 8 rows by 7 columns (56 cuts); final layout of the closing round
r24,release,41705,9_final,90.5,0,10.4,0,0,0,10592.9,0.548,49486,release 1.0: make signoff --release from a clean checkout of 1c402f9; final DEF equal to r23; SIGNOFF PASS
r25,eco_1_1,41680,10_eco,90.5,0,10.4,0,,0,10593.0,0.548,49488,status map ECO on the rebuilt routed 1.0 database (DEF equal to r24): 8 cells added and 6 removed in fill sites; 28 nets routed again; SIGNOFF PASS with frozen equiv and rtl
r26,release,41680,10_eco,90.5,0,10.4,0,,0,10593.0,0.548,49488,release 1.1: make signoff --release from a clean checkout of d469a3b; 9_final DEF equal to r24 and 10_eco DEF equal to r25; SIGNOFF PASS with frozen equiv and rtl
r27,spares_1_2,41680,9_final,89.9,0,10.2,0,1,0,10879.4,0.557,51423,base layout of rtl/ with 51 spare clusters (918 spares and 102 ties); SIGNOFF PASS; hand-off Liberty SS 2.48 ps optimistic at prp_arvalid; scan_en left on the placer's inverter pairs; not kept
r28,spares_1_2,41680,9_final,98.7,0,10.1,0,0,0,10700.8,0.551,50166,stitching takes the inverter pairs off scan_en and builds its own tree; views with a 4 ps setup guard band; SIGNOFF PASS; all own and hand-off checks pass; recorded in runs/signoff.csv
r29,release,41680,9_final,98.7,0,10.1,0,0,0,10700.8,0.551,50166,make signoff --release from a clean checkout of d0f952b in a folder without the lock file; lock not applicable; SIGNOFF PASS otherwise; not the release run
r30,release,41680,9_final,98.7,0,10.1,0,0,0,10700.8,0.551,50166,release 1.2: make signoff --release from a clean checkout of d0f952b; final DEF equal to r28; SIGNOFF PASS with lock equiv and rtl; spare check and every own and hand-off check pass
r31,eco_1_3,41703,10_eco,98.7,0,10.1,0,0,0,10700.8,0.551,50166,metal-only ECO of two status map rows on the rebuilt 1.2 base (start check passed): 22 spares used and 44 nets routed with every other net held; SIGNOFF PASS with frozen equiv rtl and rebuilt; all own and hand-off checks pass; recorded in runs/signoff.csv
r32,release,41703,10_eco,98.7,0,10.1,0,0,0,10700.8,0.551,50166,release 1.3: make signoff --release from a clean checkout of 0c239ff; 9_final DEF equal to release 1.2 and 10_eco DEF and GDS equal to r31; SIGNOFF PASS with lock frozen equiv rtl and rebuilt; spare check mask list and every own and hand-off check pass
r33,grade_1ghz,42321,9_final,89.9,0,10.3,0,1,0,10813.6,0.555,51680,1 GHz grade: the 900 MHz flow and floorplan on rtl/ synthesized at 1.000 ns; placed trial +76.4 ps with ideal clocks (30 worst paths in runs/grade_1ghz_trial_paths.txt); routed without change; SIGNOFF PASS with setup +93.1 ps and hold +8.8 ps; recorded in runs/signoff.csv
r35,release,41703,10_eco,98.7,0,10.1,0,0,0,10700.8,0.551,50166,release 1.4 (900 MHz grade): make signoff --release from a clean checkout of 099cd64; DEF and GDS equal to release 1.3; SIGNOFF PASS with lock frozen equiv rtl and rebuilt; every own spare and hand-off check passes
r35,release_1ghz,42321,9_final,89.9,0,10.3,0,1,0,10813.6,0.555,51680,release 1.4 (1 GHz grade): the same run; DEF and GDS equal to r33; SIGNOFF PASS with lock equiv rtl rebuilt and record; every own spare and hand-off check passes and the LEF equals the 900 MHz LEF
r36,compact,41710,8_1_global_route,41.5,0,-6.5,-6.5,2,,10723.7,0.738,50359,compact derivative trial 1: the reviewed plan (70% outline; strip 32 um; SQ row at the strip; corridor 12 um; tree as full); 2 edges over by a track after repair at the east SQ bank and below it; tree 317-337 ps
r37,compact,41710,8_1_global_route,49.9,0,9.8,0,1,,10718.5,0.738,50398,compact trial 2: SQ row 8 um back from the strip for the egress flops; ICGx8DC on the 96 core_clk gates of 64+ registers and skew bound 30 ps; band edge gone; one edge left at the east SQ bank's pin column; tree 259-283 ps
r38,compact,41710,8_1_global_route,51.1,0,10.3,0,0,,10685.8,0.736,50086,compact trial 3: east SQ bank mirrored to face the strip; first route one edge over by a track under the context SRAM corner; route after repair clean; tree 254-278 ps; taken on
r39,compact,41710,8_1_global_route,27.2,0,8.0,0,1,,10677.7,0.736,50032,compact side run of r37: SQ channel 14 um with the row 6 um back instead of turning the bank; one edge left at the east SQ bank's pin column
r40,compact,41710,8_1_global_route,49.0,0,8.4,0,1,,10637.6,0.734,49804,compact side run of r38: context SRAM mirrored to face the corridor; corner edge stays; tree 267-294 ps
r41,compact,41710,8_1_global_route,39.1,0,6.7,0,1,,10656.1,0.735,49913,compact side run of r38: corridor 16 um; corner cleared but one edge at the context SRAM's pin column
r42,compact,41710,9_final,91.2,0,10.5,0,0,0,10686.3,0.736,50093,compact derivative: r38 routed without change; detailed route clean; SIGNOFF PASS with --record (setup +100.8 ps at SS; hold +9.7 ps; drop 1.076%; die 26144 um2); every own and hand-off check passes; recorded in runs/signoff.csv
r43,release,41703,10_eco,98.7,0,10.1,0,0,0,10700.8,0.551,50166,release 1.5 (900 MHz grade): make signoff --release from a clean checkout of 6b9cb43; DEF and GDS equal to release 1.3; SIGNOFF PASS with lock frozen equiv rtl and rebuilt; every own spare and hand-off check passes
r43,release_1ghz,42321,9_final,89.9,0,10.3,0,1,0,10813.6,0.555,51680,release 1.5 (1 GHz grade): the same run; DEF and GDS equal to release 1.4; SIGNOFF PASS with lock equiv rtl rebuilt and record; every own spare and hand-off check passes
r43,release_compact,41710,9_final,91.2,0,10.5,0,0,0,10686.3,0.736,50093,release 1.5 (compact derivative): the same run; DEF GDS and LEF equal to r42; SIGNOFF PASS with lock equiv rtl rebuilt and record (setup +100.8 ps; hold +9.7 ps; drop 1.076%; die 26144 um2); every own spare and hand-off check passes
r44,prp256,41654,8_1_global_route,63.4,0,3.8,0,2,,10694.2,0.551,50073,PRP pool trial 1: pool mirrored with a 10 um channel to the strip under the east SQ bank; SQ row as in the 900 MHz grade; two edges over by two tracks at the foot of the east SQ bank's pin column
r45,prp256,41654,8_1_global_route,59.7,0,9.3,0,0,,10800.6,0.554,50659,PRP pool trial 2: r44 with the east SQ bank mirrored to face the strip; no overflow; completion-unit paths worse
r46,prp256,41654,8_1_global_route,84.1,0,6.2,0,0,,10664.1,0.550,50100,PRP pool trial 3: r45 with the pool against the strip out from under the SQ channel; no overflow; least M2 M4 M6 use; taken on
r47,prp256,41654,8_1_global_route,35.6,0,6.4,0,1,,10753.5,0.553,50832,PRP pool trial 4: r44 with the SQ row 55 um west so no macro stands over the pool; completion unit split around the context SRAM; one edge over; not taken
r48,prp256,41654,8_1_global_route,66.6,0,9.4,0,0,,11101.9,0.563,53466,PRP pool trial 5 (tree): each clock built in its own call on all its nets at 25 and 10 ps; registers 228 and 194 ps apart by the timer; not taken
r49,prp256,41654,8_1_global_route,83.1,0,8.8,0,0,,10680.1,0.550,50143,PRP pool trial 6 (tree): pcie_clk top rebuilt at 10 ps after one call at 25 ps; pcie tree skew 4.1 to 15.4 ps; not taken
r50,prp256,41654,9_final,104.3,0,10.2,0,0,0,10664.9,0.550,50114,PRP pool derivative: r46 routed without change; detailed route clean; sign-off passes every check but record (setup +118.4 ps at SS; hold +9.1 ps; drop 0.888%)
r51,prp256,41654,8_1_global_route,90.0,0,6.2,0,0,,10747.6,0.552,50772,PRP pool trial 7: r46 with a 10 um soft keep-out in front of the pool and the east SQ bank (design review finding 3); 6 ps better; pin column unchanged
r52,prp256,41654,9_final,123.4,0,10.1,0,0,0,10749.0,0.552,50797,PRP pool: r51 routed; detailed route clean; sign-off fails electrical (scan_en tree second level 0.345 ns slew against 0.32 ns); keep-out not taken
r53,prp256,41654,9_final,104.3,0,10.2,0,0,0,10664.9,0.550,50114,PRP pool derivative: r50 rebuilt from the same settings (placed DEF 506dccd3); SIGNOFF PASS with --record (setup +118.4 ps; hold +9.1 ps; drop 0.888%; 44.5 mW); every own spare and hand-off check passes; 17 own and 8 hand-off faults refused
r54,release,41703,10_eco,98.7,0,10.1,0,0,0,10700.8,0.551,50166,release 1.6 (900 MHz grade): make signoff --release from a clean checkout of 58a0ba0; DEF and GDS equal to release 1.3; SIGNOFF PASS with lock frozen equiv rtl and rebuilt; every own spare and hand-off check passes
r54,release_1ghz,42321,9_final,89.9,0,10.3,0,1,0,10813.6,0.555,51680,release 1.6 (1 GHz grade): the same run; DEF and GDS equal to release 1.4; SIGNOFF PASS with lock equiv rtl rebuilt and record; every own spare and hand-off check passes
r54,release_compact,41710,9_final,91.2,0,10.5,0,0,0,10686.3,0.736,50093,release 1.6 (compact derivative): the same run; DEF GDS and LEF equal to release 1.5; SIGNOFF PASS with lock equiv rtl rebuilt and record; every own spare and hand-off check passes
r54,release_prp256,41654,9_final,104.3,0,10.2,0,0,0,10664.9,0.550,50114,release 1.6 (PRP pool derivative): the same run; DEF equal to r53 and LEF equal to the 900 MHz grade's; SIGNOFF PASS with lock equiv rtl rebuilt and record (setup +118.4 ps; hold +9.1 ps; drop 0.888%; 44.5 mW); every own spare and hand-off check passes
r55,900mhz,41790,9_final,92.1,0,10.1,0,1,0,10770.0,0.554,50836,release 1.7 layout of the 900 MHz grade from rtl/ with the LBA shift 7 mend (DEF 28ff79eb); SIGNOFF PASS with --record (setup +99.6 ps; hold +8.9 ps; drop 1.065%; 52.48 mW); the hand-off Liberty check refused the SS view at prp_arvalid (12.78 ps pessimistic) until the views were written with each gate input read alone
r56,1ghz,41997,9_final,,,,,,,,,,1 GHz grade from rtl/ before the scan_en tree rule; sign-off stopped after electrical failed (slew 0.3273 ns at scan_enable_1_1/A against 0.32 ns); router figures not kept
r57,1ghz,41997,9_final,82.2,0,10.2,0,1,0,10763.9,0.553,50861,1 GHz grade with the scan_en tree buffer sized up to BUFx16f by route repair (DEF 928aad5d); SIGNOFF PASS with --record (setup +82.4 ps; hold +9.8 ps; drop 1.193%; 58.14 mW); every own and hand-off check passes
r58,compact,41790,9_final,90.5,0,10.1,0,1,0,10687.3,0.736,49711,compact derivative from rtl/ (DEF c57e8d9c); SIGNOFF PASS with --record (setup +97.5 ps; hold +9.2 ps; drop 1.076%; 52.38 mW); its own and hand-off checks were run again in r60
r59,prp256,41734,9_final,89.8,0,10.2,0,2,0,10709.6,0.551,50758,PRP pool derivative from rtl/ (DEF 46ee6bf8); sign-off with --record wrote its figures (setup +98.3 ps; hold +8.6 ps; 44.38 mW); its verdict and the own and hand-off checks were lost with the build folder and run again in r60
r60,release,41790,9_final,92.1,0,10.1,0,1,0,10770.0,0.554,50836,release 1.7 (900 MHz grade): make signoff --release from a clean checkout of 7a3f2c9; DEF equal to r55; SIGNOFF PASS with lock equiv rtl rebuilt and record; every own spare and hand-off check passes
r60,release_1ghz,41997,9_final,82.2,0,10.2,0,1,0,10763.9,0.553,50861,release 1.7 (1 GHz grade): the same run; DEF equal to r57; SIGNOFF PASS with lock equiv rtl rebuilt and record; every own spare and hand-off check passes
r60,release_compact,41790,9_final,90.5,0,10.1,0,1,0,10687.3,0.736,49711,release 1.7 (compact derivative): the same run; DEF equal to r58; SIGNOFF PASS with lock equiv rtl rebuilt and record; every own spare and hand-off check passes
r60,release_prp256,41734,9_final,89.8,0,10.2,0,2,0,10709.6,0.551,50758,release 1.7 (PRP pool derivative): the same run; DEF equal to r59; SIGNOFF PASS with lock equiv rtl rebuilt and record (pcie_clk setup +298.7 ps; drop 0.887%); every own spare and hand-off check passes
