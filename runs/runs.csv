run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit,note
top-place-1,pic_engine,placement,-130.8,-1151.8,19.7,,,5544,28042,87f4e9e,ideal clocks; flow scripts as in 4fcf37f; trial tile 134.352 x 132.030 um; cross-die paths
top-place-2,pic_engine,placement,58.8,0.0,20.0,,,5504.7,27971,4fcf37f,ideal clocks; same trial tile; per-tile resets and registered busy chain
tile-place-1,push_tile,placement,16.4,0.0,,,,8542.5,25238,94cb2da,ideal clocks; NUM_MULTIPLIERS 6; core 133.488 x 131.490 um; area is the synthesized cell and macro area
tile-place-2,push_tile,placement,23.9,0.0,,,,8562.8,25244,03177ed,clean checkout; core 131.328 x 133.650 um; SLVT 8.5%
top-place-3,pic_engine,placement,-284.4,-967.6,19.6,,,7467.9,35086,03177ed,clean checkout; eight-word merge queues; column-0 merge output to packer
top-place-4,pic_engine,placement,156.4,0.0,19.3,,,7792.6,36274,6db2913,clean checkout; merge node output registered
tile-route-1,push_tile,final,35.9,0.0,9.3,0,0,4296,27241,729626f,slow corner setup; fast corner hold; whole sign-off passed all but record
tile-signoff-1,push_tile,signoff,44.1,0.0,9.0,0,0,4295.8,27241,d3aded1,whole sign-off run: SIGNOFF PASS
top-route-1,pic_engine,final,85.6,0.0,5.1,269 edges with free tracks,0,10660,70558,cc830ad,run F; flow constraints as in d3aded1; routed tile
top-signoff-1,pic_engine,signoff,,,,,,,,d3aded1,whole run stopped before a verdict; timing stopped on a shift SDC error; ir 2.24% VDD and 2.57% VSS
tile-route-2,push_tile,final,16.5,0.0,5.5,0,0,4245.8,27083,6017c16,outline sized for 52% routed; flow's slow setup and fast hold; routed utilization 51.7%
tile-signoff-2,push_tile,signoff,23.3,0.0,4.8,0,0,4245.8,27083,6017c16,whole sign-off run: every check passed but record (outline moved the figures); record renewed by a partial run
top-route-2G,pic_engine,final,,,,edges over the reduced capacity with free tracks,0,,74180,9ecc45d,second grid; tile of tile-route-2; 37070 repair buffers
top-route-2H,pic_engine,final,,,,edges over the reduced capacity with free tracks,0,,68644,0fda07c,HB delay cells allowed; hold timed between clk and pclk; 31579 repair buffers
top-route-2I,pic_engine,final,3.8,0.0,3.5,edges over the reduced capacity with free tracks,0,,70399,f24974f,kept reset bypass; multicycles in clk periods; reset hold timed; margin 15 ps; flat timing figures
top-signoff-2,pic_engine,signoff,160.6,0.0,-101.5,,,,68644,d3836aa,whole run stopped at 75 min; crossings failed on presetn and the shift entry; hold missed on APB inputs and resets
top-signoff-3,pic_engine,signoff,5.9,0.0,5.4,,,,70399,a1f5cf8,whole run stopped at 18 min; crossings failed on the scan order after the APB reset synchronizer
top-signoff-4,pic_engine,signoff,25.8,0.0,7.9,edges over the reduced capacity with free tracks,0,192390,70527,017a9f1,whole run: 28 passed; constrained failed (fixed in 187a205 and passed in a partial run); levels and record failed on the run's setting; IR 1.17%/1.05% in a partial run with the tile's power
tile-signoff-3,push_tile,signoff,23.3,0.0,4.8,0,0,4245.8,27083,e4e2d64,whole sign-off run: SIGNOFF PASS (tile layout of 6017c16)
tile-strip-1A,push_tile,global route,10.6,0.0,5.6,54 tracks on 52 edges,,4368.9,28346,595a234,PLACE_DENSITY 0.45; flow stopped on the overflow; setup and hold from a timing session on global routes
tile-strip-1B,push_tile,final,16.1,0.0,9.4,0,0,4250.1,27047,595a234,particle buffer 1 flush with the east edge; slack and electrical sign-off passed (+23.4 and +9.3 ps); clock insertion 337 ps slow; not adopted
tile-signoff-4,push_tile,signoff,23.3,0.0,4.8,0,0,4245.8,27083,c1f736d,whole sign-off run with --record and the die-area goal: SIGNOFF PASS (tile layout of 6017c16)
top-route-3,pic_engine,signoff timing,20.4,0.0,10.2,0,,192394,49955,ba51815,shared delay ahead of clock nodes; chains grouped by clock gate and branch; hold repaired once on global routes; 4329 hold cells (20050 before); cells of the top from make checks-targets
top-signoff-5,pic_engine,signoff,20.4,0.0,10.2,0,0,192394,49955,1551e8d,"make signoff from a clean checkout: tile SIGNOFF PASS; engine 30 passed, record failed on the pending row that the recorded run made empty (removed since, record then passed in a partial run); every project script passed"
release-1,push_tile,release,23.3,0.0,4.8,0,0,4245.8,27083,aa5f214,make signoff and then make release from clean checkouts: SIGNOFF PASS in both (28 and 29 passed); every project script passed
release-1,pic_engine,release,20.4,0.0,10.2,0,0,192394,49955,aa5f214,make signoff and then make release from clean checkouts: SIGNOFF PASS in both (30 and 31 passed); every project script passed; 4329 hold cells
top-signoff-6,pic_engine,signoff,20.7,0.0,12.6,0,0,192394,48546,ac2107b,make signoff from a clean checkout: SIGNOFF PASS at both levels and every project script passing; hold repaired to 20 ps only at ends that miss it; 2920 hold cells (4329 before)
drc-seed-2,pic_engine,signoff drc,,,,,0,192394,48546,a4cc7c6,signoff run --only drc --seed 2: another draw of 391 of 1952 windows passed (0 violations; stock-rule markers not judged)
top-hold-2a,pic_engine,signoff timing,20.6,0.0,2.0,0,,192394,47339,aa5f214 + working tree,trial not kept: hold repair only at ends that miss a 15 ps margin; 1707 hold cells inserted; worst hold on a path between columns without hold cells
top-hold-2b,pic_engine,global route,,,,,,,,aa5f214 + working tree,trial not kept: port budgets' reference chosen again after the branches are evened out on global routes; 2926 hold cells inserted against 2914; no gain
handoff-sdc-1,both,hand-off read-back,,,,,,,,dc0a0aa,"written SDCs read back from the hand-off folder alone in func, bist and shift at SS and FF: every endpoint constrained; within 1 ps of the project's own SDC in the same program except engine FF setup (-4.6 ps, reference 3.2 ps from the FF mean); a reference pin that names no pin failed"
release-1-1,push_tile,release,23.3,0.0,4.8,0,0,4245.8,27083,eba3888,make signoff and then make release from clean checkouts: SIGNOFF PASS in both (28 and 29 passed); every project script passed; hand-off SDCs read back
release-1-1,pic_engine,release,20.7,0.0,12.6,0,0,192394,48546,eba3888,make signoff and then make release from clean checkouts: SIGNOFF PASS in both (30 and 31 passed); every project script passed; 2920 hold cells
top-hold-3,pic_engine,global route,2.1,0.0,15.1,,,8636.5,46076,7be7340,"clock branches evened out at SS and FF with two delay cells, tile pins aimed by both tile views, wire estimates from the extraction rules, per-corner port references, hold margin 15 ps: 1270 hold cells against 2920; signoff --only timing setup +17.4 ps SS, hold +8.2 ps FF; checks-flat passed; no whole sign-off"
top-scan-hold-1,pic_engine,signoff timing,20.5,0.0,6.1,0,0,192394,48260,cb082ec,"slack and clocks only: slack passed, clocks failed on port skew (57.4 ps at SS, from the tree, which the change leaves as it was); chains stitched again on the built tree and leaf shift paths repaired to 12 ps; hold cells 3560 to 2307, scan shift 1514 to 254; checks-scan and checks-targets passed"
tile-gates-1,push_tile,signoff,41.3,0.0,10.0,0,0,4312.2,27528,7d34e91,"macro clock gates in the collars, outline held, soft blockage at the central channel's mouth: whole tile sign-off without --record passed all but record (power 58.94 mW against the recorded 81.47); mutant 14 survives"
release-1-2,push_tile,release,41.3,0.0,10.0,0,0,4312.2,27528,c296e04,"make signoff at b752a5d and make release at c296e04 from clean checkouts: SIGNOFF PASS in both (28 and 29 passed); every project script passed; 58.9 mW at the workload"
release-1-2,pic_engine,release,36.3,0.0,9.3,0,0,192394,46485,c296e04,"make signoff at b752a5d and make release at c296e04 from clean checkouts: SIGNOFF PASS in both (30 and 31 passed); every project script passed; 1164 hold cells; 491.3 mW at the workload"
top-reset-1a,pic_engine,final,-325.3,-4331.5,6.55,245 edges over the reduced capacity with free tracks,0,,,6c966a7 + working tree,"gated tile (later 9013a9f); the repair buffered the core reset and its inverse as one 35-stage zigzag between the south and north corridors; worst setup rst_n to tile_idle_q[7]; setup, TNS and hold are the flow's on global routes after repair; 3319 hold cells inserted; area and cells not recorded"
top-reset-1b,pic_engine,final,8.1,0.0,7.8,246 edges over the reduced capacity with free tracks,0,,,dd7442a,"core reset and its inverse split by corridor after global placement; tile views and top synthesis built again since top-reset-1a; setup, TNS and hold are the flow's on global routes after repair; 3554 hold cells inserted; area and cells not recorded"
top-reset-1c,pic_engine,signoff timing,-14.0,-14.0,5.8,,,,,1aedc57,"signoff run --only timing: slack failed on setup at SS in func and bist, rst_n to u_rst_sync_core.u_sync.stage1_q (1 of 32438 endpoints), which the flow read at +5 ps; led to 8b1fc45; the other timing checks passed"
top-reset-1d,pic_engine,signoff timing,15.0,0.0,7.6,,,,,8b1fc45,"signoff run --only timing: passed; resets bounded 30 ps short in the flow; 1360 hold cells in the top"
top-reset-1e,pic_engine,signoff timing,36.3,0.0,9.3,,,,,b752a5d,"signoff run --only timing: passed; top's chains stitched again on the built tree; worst setup presetn to its synchronizer, rst_n to its own +44.4 ps"
eco-1a,pic_engine,eco signoff checks,33.5,0.0,9.3,,0,8832.8,46832,5a934e0,"first ECO layout on release 1.2's routed engine: 432 cells added, 85 removed, 0 moved, 872 nets rerouted; signoff --only run: electrical failed (124 scan-enable pins over 0.32 ns of slew, egr_ready without a buffer), every other check run passed"
eco-1b,pic_engine,eco signoff checks,-41.0,-3131,9.3,,0,8832.7,46831,36b5cb4,"scan enables from the chain neighbour, port tapped behind its hold cell, hold delay on the short path: slack failed at SS, egr_ready into the egress spare registers (187 ends); electrical 43 pins of new nets over 0.32 ns; equiv and rtl passed; 431 added, 880 rerouted"
eco-1c,pic_engine,eco signoff checks,36.0,0.0,9.3,,0,,,4e3b3ab before the lock,"own port buffer, new nets repaired alone: frozen failed (one start inverter moved by a site in the repair); electrical, slack, clocks, routing, equiv and rtl passed; 450 added, 905 rerouted"
eco-1d,pic_engine,eco signoff checks,,,,,0,,,4e3b3ab,"start cells locked through the repair: frozen passed, 450 added, 85 removed, 0 moved or resized, 894 rerouted; make eco1-checks: scan shift through all 34 chains and flat timing +17.9/+8.2 ps passed; slack not rerun (eco-1c's layout differs by one inverter's place)"
release-1-3a,push_tile,signoff,41.3,0.0,10.0,0,0,4312.2,27528,6edd74c,"make signoff from a clean checkout: SIGNOFF PASS (28 passed); mutants 30 of 30 with the read_at_clear test; 58.9 mW at the workload"
release-1-3a,pic_engine,signoff,36.3,0.0,9.3,0,0,8787.5,46485,6edd74c,"make signoff from a clean checkout: the frozen engine of release 1.2 rebuilt, SIGNOFF PASS (30 passed); 491.3 mW"
release-1-3a,pic_engine_eco1,signoff,35.9,0.0,9.3,0,0,8834.0,46850,6edd74c,"make signoff from a clean checkout: the ECO on release 1.2's routed engine, SIGNOFF PASS (31 passed); 450 cells added, 85 removed, 0 moved, 894 nets rerouted; 1168 hold cells; 491.4 mW; every project script on the tile and the ECO'd engine and the units proof passed"
release-1-3,push_tile,release,41.3,0.0,10.0,0,0,4312.2,27528,6069a03,"make signoff at 6edd74c and make release at 6069a03 from clean checkouts: SIGNOFF PASS in both (28 and 29 passed); every project script passed"
release-1-3,pic_engine,release,36.3,0.0,9.3,0,0,8787.5,46485,6069a03,"the frozen engine of release 1.2 rebuilt in both runs: SIGNOFF PASS (30 and 31 passed)"
release-1-3,pic_engine_eco1,release,35.9,0.0,9.3,0,0,8834.0,46850,6069a03,"make signoff at 6edd74c and make release at 6069a03 from clean checkouts: SIGNOFF PASS in both (31 and 32 passed); every project script on the tile and the ECO'd engine and the units proof passed; 450 added, 0 moved, 894 rerouted; 491.4 mW"
spares-1,push_tile,signoff slack,24.8,0.0,10.1,0,0,4360.3,28220,f273c32,"22 spare groups of 16 cells, 5 um clear of macro pin edges; utilization 52.30%; final report +15.8 ps setup, +9.9 ps fast hold; 2409 hold buffers; push_tile-ci, chain map, early and sign-off structure, equiv, rtl and placement passed"
spares-1,pic_engine,signoff slack,26.9,0.0,10.0,75,0,8687.8,45562,f273c32,"41 spare groups, 10 um clear of the tap windows' columns; metal revision row beside ID's read data; 897 hold cells; global route +3.1 ps setup, +13.1 ps hold; sign-off structure failed on the revision buffers' allow entries, equiv, rtl and placement passed"
release-1-4a,push_tile,global route,,,,6,,,,17f6fa1,"make signoff from a clean checkout stopped at the tile's global route: 6 gcell edges of M6 over the west edge of u_bank_0, capacity 7, usage 8; M6 reserve then 0.15"
release-1-4b,push_tile,signoff,24.8,0.0,9.0,0,0,4313.2,27404,a46dbca,"make signoff from a clean checkout: SIGNOFF PASS (28 passed); 16 spare groups, 256 spares; utilization 52.04%; 58.4 mW; M6 reserve 0.1"
release-1-4b,pic_engine,signoff,28.7,0.0,9.8,0,0,8796.3,47022,a46dbca,"make signoff from a clean checkout: SIGNOFF PASS (30 passed); 41 spare groups, 615 spares, metal revision 0x03; 1398 hold cells; 486.4 mW; every project script and the units proof passed"
release-1-4,push_tile,release,24.8,0.0,9.0,0,0,4313.2,27404,961427d,"make signoff at a46dbca and make release at 961427d from clean checkouts: SIGNOFF PASS in both (28 and 29 passed); 256 spares in 16 groups; 58.4 mW"
release-1-4,pic_engine,release,28.7,0.0,9.8,0,0,8796.3,47022,961427d,"make signoff at a46dbca and make release at 961427d from clean checkouts: SIGNOFF PASS in both (30 and 31 passed); 615 spares in 41 groups, ID 0x50494303; every project script and the units proof passed; 1398 hold cells; 486.4 mW"
eco-2,pic_engine,eco,31.9,0.0,9.8,0,0,8796.3,47022,743e36d,"release 1.5's change in metal on release 1.4's routed engine: 11 spares of groups 25 and 27, 26 touched nets, nets_rerouted 27, no cell added, removed, moved or resized; masks M1 to M7 and V1 to V6; sign-off --only runs in the main checkout"
release-1-5a,pic_engine_eco2,signoff,31.9,0.0,9.8,0,0,8796.3,47022,15c5afe,"make signoff from a clean checkout: SIGNOFF PASS push_tile (28), pic_engine (30) and pic_engine_eco2 (31), every project script on both engines and both proofs passed; ID 0x50494304; 486.5 mW; nets_rerouted 27"
scan-enable-1,pic_engine,signoff,28.7,0.0,9.8,,,8796.3,47022,dc59406,"shift with test_scan_en timed (--only timing in the main checkout): enable worst setup +2566.5 ps at SS and hold +15.1 ps at FF over 15685 endpoints; tile +2740.5 ps and +35.2 ps over 5296; flat shift +2494.6 ps and +7.6 ps"
release-1-5,pic_engine_eco2,release,31.9,0.0,9.8,0,0,8796.3,47022,0b48ac9,"make signoff at 15c5afe and make release at 0b48ac9 from clean checkouts: SIGNOFF PASS push_tile, pic_engine and pic_engine_eco2 in both (29, 31 and 32 passed under the release bars); every project script on both engines and both proofs passed; ID 0x50494304"
scan-enable-2,pic_engine_eco2,signoff,31.9,0.0,9.8,0,0,8796.3,47022,0ee98ef,"make signoff from a clean checkout with test_scan_en timed in shift: SIGNOFF PASS push_tile (28), pic_engine (30) and pic_engine_eco2 (31), every project script and both proofs passed; enable worst setup +2569.3 ps at SS and hold +15.6 ps at FF (eco2), tile +2740.5 ps and +35.2 ps; flat shift +2494.3 ps and +7.6 ps; timed_endpoints 39739, 114388, 114391"
release-1-5b,pic_engine_eco2,release,31.9,0.0,9.8,0,0,8796.3,47022,bb2ac17,"make signoff at 0ee98ef and make release at bb2ac17 from clean checkouts with test_scan_en timed in shift: SIGNOFF PASS push_tile, pic_engine and pic_engine_eco2 in both (29, 31 and 32 passed under the release bars); every project script on both engines and both proofs passed; ID 0x50494304"
