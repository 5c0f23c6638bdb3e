run,netlist,settings,stage reached,wns_ns,tns_ns,hold_ns,overflow_tracks,drc,cell_area_um2,die_um,record
1,first RTL (41971 cells),accumulator gaps blocked; aspect 1.6,global placement (stopped at constraint check),,,,,,,2416.4 x 1520.5,01_first_synthesis.rst 02_unclocked_macro_clocks.rst
2,port 1 of the SRAMs clocked,as run 1,detailed placement,0.00 (worst +0.68),0.00,+0.23,not run,not routed,609557,2414.5 x 1520.5,03_outline_and_keepouts.rst
3,as run 2,outline counts taps and halos; own keep-outs only,detailed placement,0.00 (worst +1.09),0.00,+0.26,5334,not routed,636583,2432.5 x 1534.1,03_outline_and_keepouts.rst 04_gap_congestion.rst
4,as run 2,all gaps blocked,detailed placement,0.00 (worst +1.03),0.00,+0.34,1268,not routed,614240,2432.5 x 1534.1,04_gap_congestion.rst
5a,as run 2,as run 4; padding 2 sites in global placement,detailed placement,0.00 (worst +0.85),0.00,+0.28,324,not routed,625654,2432.5 x 1534.1,05_channel_congestion.rst
5b,as run 2,as run 5a; aspect 1.5,detailed placement,0.00 (worst +1.05),0.00,+0.35,127,not routed,628876,2356.1 x 1577.6,05_channel_congestion.rst
6,committed RTL (port 1 clocked),as run 5b (make ci),detailed placement,0.00 (worst +1.05),0.00,+0.35,127,not routed,628876,2356.1 x 1577.6,05_channel_congestion.rst
7a,committed RTL,as run 6; clock tree with 150 ps skew bound; global route keeps back 45/30/20/10% of met1 to met4,global route (detailed route stopped at 57 violations),,,,12272,not routed,,2356.1 x 1577.6,06_clock_tree.rst 07_global_route.rst
7b,committed RTL,as run 7a; global route keeps back 10% of every layer,GDS and whole sign-off (run 8),met (figure not kept),0.00,met (figure not kept),111,2 (m5.2),625743,2356.1 x 1577.6,07_global_route.rst 08_first_signoff.rst
9a,committed RTL,as run 7b; flow mode file with scan_en and test_mode free (six threads),detailed route,,,,9,62 router violations at u_acc2,,2356.1 x 1577.6,09_macro_pin_access.rst
9b,frozen RTL,as run 9a; met4 straps cut out of macro halos,GDS and whole sign-off: electrical failed (2 slews),+0.849,0.00,+0.088,61,0,635324,2356.1 x 1577.6,09_macro_pin_access.rst
10,frozen RTL,as run 9b; frozen outline; slew ECO before fill,GDS and whole sign-off: SIGNOFF PASS,+0.849,0.00,+0.088,61,0,635489,2356.1 x 1577.6,10_signoff_pass.rst
12t,frozen RTL,run 10 set-up on a 1.6:1 outline,global route,0.00,0.00,+0.07,2302,not routed,,2432.5 x 1528.6,12_outline_1_6.rst
12a,frozen RTL,as 12t; beamformer and correlator held in the wide section by a region,global route,-1.79,-1119.74,+0.04,416753,not routed,,2432.5 x 1528.6,12_outline_1_6.rst
12b,frozen RTL,as 12t; beamformer alone held in the wide section,global route,0.00,0.00,+0.05,21263,not routed,,2432.5 x 1528.6,12_outline_1_6.rst
12c,frozen RTL,as 12t; no padding in global placement; router keeps back 5% of met1 and none of met3 (four threads),global route,0.00,0.00,+0.05,9,not routed,,2432.5 x 1528.6,12_outline_1_6.rst
12d,frozen RTL,as 12c with the run 14 set-up at eight threads,global route,0.00,0.00,+0.03,838,not routed,,2432.5 x 1528.6,12_outline_1_6.rst
14a,frozen RTL,clock structure; chains stitched by leaf; repair settings of run 11; 5% router reserve on met1 met2 met4,slew ECO before fill: two SRAM clock pins over 0.75 ns,,,,11,not routed,,2356.1 x 1577.6,13_clock_structure.rst 14_signoff.rst
14b,frozen RTL,as 14a; SRAM clock buffers clkbuf_16,whole sign-off: parasitics electrical and slack failed,,,-0.064,12,0,,2356.1 x 1577.6,14_signoff.rst
14c,frozen RTL,as 14b; clock nets renamed; scan_in buffered; hold judged after extraction,whole sign-off: equiv and rtl failed (102 registers),,,,11,0,,2356.1 x 1577.6,14_signoff.rst
14,frozen RTL,as 14c; restitch leaves at the scan_out repeater,GDS and whole sign-off: SIGNOFF PASS,+0.265,0.00,+0.026,5,0,644503,2356.1 x 1577.6,14_signoff.rst
15,frozen RTL with eco/vfe_eco.patch,scripted ECO on run 14's routed database (74 cells added),whole sign-off: SIGNOFF PASS,+0.261,0.00,+0.026,incremental,0,644964,2356.1 x 1577.6,15_eco_signoff.rst
16a,frozen RTL,arrangement B (accumulators unturned; sample store north-west; delay tables south-east); 1.59:1,global route,,,,156,not routed,,2431.1 x 1528.6,16_floorplan_1_6.rst
16b,frozen RTL,arrangement C (as B with u_acc0 turned),global route,0.00,0.00,+0.02,8,not routed,,2431.1 x 1528.6,16_floorplan_1_6.rst
16c,frozen RTL,as 16b; no padding in global placement,global route,0.00,0.00,+0.02,10,not routed,,2431.1 x 1528.6,16_floorplan_1_6.rst
16d,frozen RTL,as 16c; wider south gaps; same cells at four and eight threads,global route,0.00,0.00,+0.02,11,not routed,,2431.1 x 1528.6,16_floorplan_1_6.rst
16e,frozen RTL,as 16d; beamformer held in the middle section by a region,global route failed,,,,868,not routed,,2431.1 x 1528.6,16_floorplan_1_6.rst
16f,frozen RTL,as 16e; peak unit held east too,clock tree failed,,,,,not routed,,2431.1 x 1528.6,16_floorplan_1_6.rst
16h,frozen RTL,arrangement D (u_acc0 turned between the sample macros),global route,0.00,0.00,+0.04,802,not routed,,2431.1 x 1528.6,16_floorplan_1_6.rst
16i,frozen RTL,arrangement E (four 512x32 north; u_acc0 unturned over a turned u_acc5),global route,0.00,0.00,+0.05,55,not routed,,2433.4 x 1528.6,16_floorplan_1_6.rst
16l,frozen RTL,as 16i; wider west strip; u_acc5 port 0 east,global route,0.00,0.00,+0.05,7,not routed,,2433.4 x 1528.6,16_floorplan_1_6.rst
16n,frozen RTL,as 16l; u_acc5 gaps balanced,global route,0.00,0.00,+0.05,1,not routed,,2433.4 x 1528.6,16_floorplan_1_6.rst
16o,frozen RTL,as 16n; macro edges past the router's gcell lines,global route,0.00,0.00,+0.06,3,not routed,,2433.4 x 1528.6,16_floorplan_1_6.rst
16s,frozen RTL,as 16o; north bottom edges 1.6 um below a line,global route,,,,9,not routed,,2433.4 x 1528.6,16_floorplan_1_6.rst
16w,frozen RTL,as 16s; no track kept back by the router; detailed route,detailed route: met5 grid fault (3121 pieces),,,,0,0 on met1 to met4,,2433.4 x 1528.6,16_floorplan_1_6.rst
17a,frozen RTL,arrangement E with the flow's settings; designed clock structure; sign-off timing only,GDS and sign-off timing,+0.815,0.00,+0.045,0,0,644452,2433.4 x 1528.6,16_floorplan_1_6.rst
17b,frozen RTL,as 17a with the tree builder's own tree,GDS and sign-off timing,+0.640,0.00,+0.037,0,0,636337,2433.4 x 1528.6,16_floorplan_1_6.rst
16,frozen RTL,arrangement E at 1.59:1 with the review's fixes; designed clock structure; no track kept back by the router,GDS and whole sign-off from a clean checkout: SIGNOFF PASS,+0.858,0.00,+0.040,0,0,637635,2433.4 x 1528.6,16_floorplan_1_6.rst 17_release_1_1.rst
19,frozen RTL,as 16; release 1.2 bench with throughput bounds and planted faults,GDS and whole sign-off from a clean checkout: SIGNOFF PASS,+0.858,0.00,+0.040,0,0,637635,2433.4 x 1528.6,19_release_1_2.rst
20,frozen RTL,as 19; steepest table of the record as bench run test=steep (base) and after the crossing script as test=crossing_steep (ECO),RTL bench and faults of both revisions: PASS; no layout run,,,,,,,2433.4 x 1528.6,20_real_lines.rst
21,frozen RTL,as 20; setup repair by sizing; scan_en tree by location; test inputs at the clock edge in the flow; wire estimates by routed layer mix; SRAM clock pin diodes (trial K3; commit b8ec7cc),GDS and whole sign-off from a clean checkout: SIGNOFF PASS (base 30 and ECO 31),+0.437,0.00,+0.025,0,0,638638,2433.4 x 1528.6,21_area_recovery.rst
21b,frozen RTL,as 21 with cells near the gaps' mouths moved out (trial K4; commit 0914228),GDS; sign-off slack electrical clocks power antenna only: electrical FAIL (u_delay_odd clk1 slew 0.854 ns),+0.430,0.00,+0.040,0,0,,2433.4 x 1528.6,21_area_recovery.rst
22a,frozen RTL,as 21b with a buffer per SRAM clock pin hung on the nearest tap while the tree is built (trial K5),GDS; sign-off slack electrical clocks power antenna only: antenna FAIL (u_acc1 clk0 side ratio 2556 against 400 in the sign-off's check),+0.419,0.00,+0.016,0,0,,2433.4 x 1528.6,22_clock_pins_and_gate_feeds.rst
22b,frozen RTL,as 22a with the SRAM clock buffers on the clock port while the tree is built and diodes by the sign-off's antenna check (trial K6; commit aebb9fb),GDS and whole sign-off from a clean checkout: SIGNOFF PASS (base 30 and ECO 31),+0.317,0.00,+0.025,0,0,639330,2433.4 x 1528.6,22_clock_pins_and_gate_feeds.rst
22c,frozen RTL,as 22b with the wide clock gates on a second buffer beside each arm (trial K7),GDS; sign-off slack electrical clocks power antenna only: PASS (clock 3.581 and 0.467 ns; not kept),+0.387,0.00,+0.028,0,0,,2433.4 x 1528.6,22_clock_pins_and_gate_feeds.rst
22d,frozen RTL,as 22b with clock gates of more than one slice on the arms (trial K8),routing: slew ECO stopped (27 pins at up to 0.76 ns on the arm nets),,,,,,,2433.4 x 1528.6,22_clock_pins_and_gate_feeds.rst
22,frozen RTL,as 22b with clock gates of one to two slices on gate feeds (trial K9; commit 3b72dec),GDS and whole sign-off from a clean checkout: SIGNOFF PASS (base 30 and ECO 31),+0.358,0.00,+0.034,0,0,637120,2433.4 x 1528.6,22_clock_pins_and_gate_feeds.rst
22e,frozen RTL,as 22 with one tap an arm (trial K10),clock tree step: balance target 3.296 ns against K9's 3.247; stopped,,,,,,,2433.4 x 1528.6,22_clock_pins_and_gate_feeds.rst
22f,frozen RTL,as 22 with the wide clock gates on a second buffer beside each arm (trial K11),GDS; sign-off slack electrical clocks power antenna only: PASS (clock 3.394 and 0.332 ns; 112.25 mW; not kept),+0.314,0.00,+0.031,0,0,,2433.4 x 1528.6,22_clock_pins_and_gate_feeds.rst
22g,frozen RTL,as 22f with the SRAM clock buffers free to take clkbuf_8 (trial K12),GDS; sign-off slack electrical clocks power antenna only: PASS (clock 3.389 and 0.356 ns; 112.20 mW; setup under +0.30; not kept),+0.278,0.00,+0.026,0,0,,2433.4 x 1528.6,22_clock_pins_and_gate_feeds.rst
23a,frozen RTL,as 22f with power recovery after the tree (trial K13),GDS; sign-off slack electrical clocks power antenna only: PASS (clock 3.402 and 0.330 ns; 112.13 mW; setup under +0.30; not kept),+0.299,0.00,+0.019,0,0,,2433.4 x 1528.6,23_insertion_and_size_recovery.rst
23b,frozen RTL,as 23a with the tree's leaves aimed at 0.231 ns of slew (trial K14),clock tree step: balance target 3.393 ns against 3.220; stopped,,,,,,,2433.4 x 1528.6,23_insertion_and_size_recovery.rst
23c,frozen RTL,as 23a with the tree's leaves aimed at 0.092 ns of slew (trial K15),clock tree step: balance target 4.258 ns; stopped,,,,,,,2433.4 x 1528.6,23_insertion_and_size_recovery.rst
23d,frozen RTL,as 23a with the branches balanced to 0.05 ns under the latest (trial K16; commit caa0a3e),GDS; sign-off slack electrical clocks power antenna placement: PASS (clock 3.356 and 0.351 ns; 112.16 mW; cell area over release 1.2; not kept),+0.355,0.00,+0.026,0,0,640612,2433.4 x 1528.6,23_insertion_and_size_recovery.rst
23e,frozen RTL,as 23d with a setup margin of 0.10 ns from placement on (trial K17),GDS; sign-off slack electrical clocks power antenna only: antenna FAIL (u_acc3 addr0[0] ratio 1085 against 400); clock 3.161 and 0.364 ns; 112.23 mW; not kept,+0.133,0.00,+0.048,0,0,,2433.4 x 1528.6,23_insertion_and_size_recovery.rst
23f,frozen RTL,as 23d without the recovery after the tree and with size recovery on global routes (trial K18),GDS and ECO; sign-off slack electrical clocks power antenna placement: PASS on the base (clock 3.342 and 0.356 ns; 112.02 mW); the ECO left +0.095 ns of shift-mode recovery slack; not kept,+0.317,0.00,+0.007,0,0,630046,2433.4 x 1528.6,23_insertion_and_size_recovery.rst
23,frozen RTL,as 23d with size recovery on global routes (trial K19; commit 7609696),GDS and whole sign-off from a clean checkout: SIGNOFF PASS (base 30 and ECO 31); clock 3.354 and 0.343 ns; 112.07 mW,+0.326,0.00,+0.006,0,0,632006,2433.4 x 1528.6,23_insertion_and_size_recovery.rst
24a,frozen RTL,spare cells after the first global placement; ECO room removed (trial S2),GDS; sign-off antenna electrical slack clocks power placement structure: PASS; not kept,+0.290,0.00,,0,0,,2433.4 x 1528.6,24_spare_cells.rst
24b,frozen RTL,as 24a with the config site on the bridge registers and a setup margin of 0.10 ns (trial S3),GDS; seven partial checks PASS; skew 0.448 ns; not kept,+0.298,0.00,,0,0,,2433.4 x 1528.6,24_spare_cells.rst
24c,frozen RTL,as 24b without a flop in the port group (trials S4 and S5),GDS; slack and clocks PASS; skew 0.379 ns; setup under the kept +0.30; not kept,+0.266,0.00,,0,0,,2433.4 x 1528.6,24_spare_cells.rst
24d,frozen RTL,as 24c with the setup margin back at 0.05 ns (trial S6) and the metal-only ECO (trials E1 to E5),GDS and ECO; ECO partial sign-off PASS with frozen base_layers; base setup under the kept +0.30; not kept,+0.255,0.00,,0,0,,2433.4 x 1528.6,24_spare_cells.rst
24e,frozen RTL,as 24d with one sizing round on extracted wires (trial S7; commit 22df41e) and ECO trial E6,GDS and whole sign-off from a clean checkout: SIGNOFF PASS (base 30 and ECO 31); skew 0.444 ns over its 0.4 ns target; not kept,+0.375,0.00,+0.013,0,0,628349,2433.4 x 1528.6,24_spare_cells.rst
24f,frozen RTL,as 24e with the balance's skew share at 0 (trial S8),GDS; slack and clocks: skew 0.480 ns and latency 3.355 ns; not kept,,,,0,0,,2433.4 x 1528.6,24_spare_cells.rst
24,frozen RTL,as 24e with the clock trim on extracted wires after routing (trial S9) and the ECO's 0.005 ns setup allowance (trial E7; commit 2cb6871),GDS and whole sign-off from a clean checkout: SIGNOFF PASS (base 30 and ECO 31; metal-only ECO with 0 cells added or moved and base_layers frozen); clock 3.297 and 0.376 ns; 111.84 mW,+0.375,0.00,+0.015,0,0,628333,2433.4 x 1528.6,24_spare_cells.rst
