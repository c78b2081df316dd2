run,netlist,stage reached,setup WNS (ns),setup TNS (ns),hold WNS (ns),GR overflow,DRC,std-cell area (um2),utilization,cells,result
01-synthesis,ADMIT_WINDOW 16 (8 and 12 for comparison),synthesis,,,,,,985744,,53014,cell count 1.7 times the plan's 31000
02-first-placement,ADMIT_WINDOW 16,detailed placement,1.191,0.000,-0.546,not run,not run,,,,sign-off early run could not read the DEF (PDK tech LEF via rule)
03-platform-views,ADMIT_WINDOW 16,detailed placement,1.182,0.000,-0.512,not run,not run,1269655,0.501,,layout-ci and placement check pass; early run shows port budgets missing for the unused mode
04-unit-regions,ADMIT_WINDOW 16,detailed placement,0.531,0.000,-0.569,not run,not run,1280362,0.506,,channels zone at 0.704 fails; logic pushed out of regions
05-unit-regions-density,ADMIT_WINDOW 16,detailed placement,0.357,0.000,-0.558,not run,not run,1281121,0.506,,channels 0.691 passes; logic and spares displaced up to 1.9 mm
05b-unit-guides,ADMIT_WINDOW 16,detailed placement,-5.914,-269.799,,not run,not run,,,,guides in place of regions break timing
06-no-regions,ADMIT_WINDOW 16,detailed placement,1.182,0.000,-0.512,not run,not run,1269655,0.501,64861,current flow; equivalence and placement check pass
07-fixed-spares,ADMIT_WINDOW 16,detailed placement,1.176,0.000,-0.515,not run,not run,1271686,0.502,65089,spare clusters legalised and fixed in their stage; layout-ci and equivalence pass
08-admit-window,ADMIT_WINDOW 8,detailed placement,1.179,0.000,-0.561,not run,not run,1147784,0.473,61079,window set to 8 as nearest the 31000 estimate; CI passes in 6 min 19 s
09-clock-tree,ADMIT_WINDOW 8,repair after clock tree,1.269,0.000,0.100,not run,not run,,,,tree from the clock ports through mux and gates; 2 delay cells give 2.53 ns insertion; skew 0.31 ns
10-global-route,ADMIT_WINDOW 8,global route (failed),,,,67954,not run,,,,core Metal5 straps joined to rails along their length walled off Metal2 to Metal4
10-global-route,ADMIT_WINDOW 8,global route,1.187,0.000,0.097,254,not run,,,,no core Metal5 straps; no gcell edge short of tracks
11-first-route,ADMIT_WINDOW 8,GDS,1.292,0.000,0.035,254,0,1286573,0.530,64965,extracted by the flow; router and antenna violations 0; utilization and channels over the placement bars after tree and hold buffers
12-first-signoff,ADMIT_WINDOW 8,sign-off,1.225,0.000,0.022,254,0,1286573,0.530,64953,SIGNOFF FAIL: electrical (93 ports without buffer) and mutants (bench did not start); IR 0.134% at a 600 um TopMetal2 pitch
12-first-signoff,ADMIT_WINDOW 8,sign-off (slack and electrical only),1.059,0.000,0.041,375,0,1283363,0.529,64755,port buffers and root delay timed on global routes; electrical and slack pass; insertion 2.56 ns and skew 0.48 ns at slow
13-rebuild,ADMIT_WINDOW 8,global route,0.908,0.000,0.100,243,not run,,0.473,,output hold -0.55 ns and spares at 3.3%; die 1622.40 x 2273.04 um; overflow over the macros on TopMetal1 and in the tables' channel; skew 0.455 ns on global routes
14-tree-and-channels,ADMIT_WINDOW 8,GDS and sign-off slack,1.085,0.000,0.029,1,0 (router),,,,tree skew limit 0.15 ns; tables' channel 80 um; TopMetal1 unadjusted; 5 tracks after hold repair on global routes; skew 0.257 ns; SIGNOFF electrical 1 pin 316 fF
15-routed-repair,ADMIT_WINDOW 8,GDS and sign-off slack,1.041,0.000,0.115,262,0 (router),,,,hold repaired after detailed routing; overflow 262 after the bit 31 scan twin fix moved the placement; SIGNOFF electrical 1 pin 309 fF
16-layer-adjustment,ADMIT_WINDOW 8,GDS and sign-off slack,1.028,0.000,0.116,1,0 (router),1309041,0.534,,platform adjustment 0.05 below TopMetal1; electrical and slack pass; insertion 2.652 ns and skew 0.211 ns at slow
16b-tables-in-line,ADMIT_WINDOW 8,GDS and sign-off slack,0.620,0.000,0.116,0,0 (router),1310650,0.534,68065,tables 48.8 um east so their west edge meets the column's; electrical and slack pass; setup path through a NAND2_1 on 214 fF
17-signoff,ADMIT_WINDOW 8,sign-off,0.620,0.000,0.116,0,0,1310650,0.534,68065,SIGNOFF PASS (28 passed) from a clean copy; own checks pass; skew 0.280 ns and insertion 2.616 ns at slow; IR 0.218% (VSS); 94.91 mW
18-release-signoff,ADMIT_WINDOW 8,sign-off,0.620,0.000,0.116,0,0,1310650,0.534,68065,SIGNOFF PASS (29 passed incl. record) from a clean clone of 970c2d5 with an empty home; DEF identical to run 17; own checks pass; 29 min
23-closure,ADMIT_WINDOW 8,GDS and sign-off slack,1.019,0.000,0.121,3,0 (router),1296802,0.529,66516,staggered spare grid at 2.18% in 131 clusters; repair to a 1.263 ns slew and 60% of each load limit; final report at the corners' capacitance reads 0.942 ns; change 1's paths held 2.0 ns inside the clock
25-extra-drc,ADMIT_WINDOW 8,the kit's extra DRC rules,,,,,0 (862 rules),,,,0 markers on run 18's GDS (4616 s); the final stepping A (2183 s) and stepping B with both changes (2195 s) and with change 2 (2162 s)
24-release,ADMIT_WINDOW 8,sign-off and release (A and both stepping B),1.019,0.000,0.121,3,0,1296802,0.529,66516,SIGNOFF PASS for copynet (28) and both stepping B configurations (29 each) from a clean clone of ac94adb with an empty home; --release PASS on all three; stepping B setup 0.833 and 0.822 ns; own checks and layer comparisons pass; 64 min
26-gating-estimate,ADMIT_WINDOW 8,power check of release 1.0 and gating estimate,,,,,,,,,94.088 mW by sign-off's power check on the rebuilt ac94adb; expected 75.9 mW (71.7 to 79.3) and 38844 synthesized cells with 353 new clock gates
27-buffer-classes,ADMIT_WINDOW 8,GDS and sign-off slack,1.002,0.000,0.078,0,0 (router),,,,chains stitched again by clock leaf after the repair behind the tree; routed hold margin 0.05 ns; scan-chain hold cells 473 to 29 and all added repeaters 17186 to 16397; flow final setup 0.979 ns and hold 0.079 ns; electrical and slack pass
31-revision-equivalence,ADMIT_WINDOW 8,equivalence of revision 2.0 (rtl-gating 77c15f9) with release 1.0,,,,,,,,36290,pass: Yosys paired all 12694 flip-flop bits by name and proved 29906 of 29906 points; the revision's synthesized netlist equal to release 1.0's RTL register by register with the 409 gates read as load enables and equal to its own RTL; a gfc gate enabled one cycle late found by both (64 points; out_data[104])
29-mutant-proofs-2,ADMIT_WINDOW 8,survivor proofs on the gated RTL (release 2.0; earlier and final draw),,,,,,,,,"final draw: sign-off mutants 28 of 30 and 15 of 20 with 1 and 94 proved equivalent by the check; survivors 4 95 102 104 110 proved for every input sequence in 22 to 37 s; 29 equal in the first 95 cycles (1820 s) without an inductive proof; 107 proved in functional mode only and a miss (queue macro 4 written in test mode in cycle 46); controls 21 4x 29x 101x 107t 110x unequal in cycles 14 to 60. Earlier draw: 1 4 94 95 102 104 proved in 46 to 93 s"
28-gated-layout,ADMIT_WINDOW 8,sign-off of c05ce29; power of 9208278,1.016,0.000,0.083,,0,1214300,0.458,,SIGNOFF FAIL on record only (30 passed) after the restitch and tag array fixes; 82.47 mW; operand isolation 78.66 mW; change 1 from -1.65 to +0.92 ns
30-release-2,ADMIT_WINDOW 8,sign-off and release (A and both stepping B),0.616,0.000,0.082,2,0,1229089,0.463,55687,SIGNOFF PASS for copynet and both stepping B configurations (29 each) from a clean clone of 7e383cb with an empty home; --release PASS on all three (30 each); 78.53 mW; stepping B setup 0.598 and 0.611 ns; own checks and layer comparisons pass; extra DRC rules 0 markers on stepping A and both stepping B layouts; 50 min
32-views,ADMIT_WINDOW 8,hand-off views of release 2.0's three layouts,,,,,,,,,clock mux select arc cut before the model is written: largest model-to-block difference 40.2 to 7.2 ps (slow) 25.0 to 2.3 (typ) 15.2 to 1.5 (fast); mode constraints written and checked at 7.50 and 8.51 ns; VIEWS PASS on all three
33-correlation,ADMIT_WINDOW 8,routed stages again on layout A1 of run 34 and readings of release 2.0,-0.024,-0.074,0.099,0,0,,,55693,repair and final report within +0.014 ns of sign-off over the worst 500 end points (before up to +0.463); causes: nominal capacitance in the repair (+0.537 ns on release 2.0's worst path) and via resistance 2 against 20 ohm (+0.060) and the extraction engine (-0.257); routed setup margin 0.7 to 0.02 ns
34-speed-grade,ADMIT_WINDOW 8,sign-off timing at 7.50 ns of release 2.0 and of layouts A1 to A12,0.124,0.000,0.094,0,0,1228900,0.464,55970,release 2.0 at 7.50 ns -0.394 (17 end points); repair at 7.50 ns alone -0.024 (table reads only); capture registers under the pins and table macros clocked 0.15 to 0.28 ns ahead closed it (+0.124 ns); stepping B at 7.50 ns +0.124 with change 1's worst path at 1.388 ns; 89.03 mW at 7.50 ns
35-release-3,ADMIT_WINDOW 8,sign-off and release of A and both stepping B at 8.51 and 7.50 ns,0.124,0.000,0.094,0,0,1228902,0.464,55970,"SIGNOFF PASS on all six configurations (29 each) from a clean clone of 0b4d258 with an empty home; --release PASS on all six (30 each); setup +1.040 at 8.51 ns and +0.124 at 7.50 ns; stepping B +1.040 and +0.123; 78.53 and 89.10 mW; views within 7.3 ps; own checks, layer comparisons and extra DRC rules pass; 88 min"
36-mutant-29,ADMIT_WINDOW 8,survivor proof of mutant 29 with lemmas on the owner chain (release 3.0 RTL),,,,,,,,,"mutant 29 proved for every input sequence by pdr with 54 lemmas in 141 to 156 s (was equal in the first 95 cycles, 1820 s); control 29x unequal in cycle 60"
37-scan-handoff,ADMIT_WINDOW 8,scan description of release 3.0's A and both stepping B layouts,,,,,,,,,"16 chains of 799 to 800 registers (12794) in each stepping, no lockup element, 131 spare flip-flops on chains; description equals the shift simulation's chain lengths; block out of reset for up to two clk edges after test_mode falls, no macro enabled"
38-test-mode,ADMIT_WINDOW 8,testbench on release 3.0 RTL and layouts: SRAM enables in test mode and the scan session run,,,,,,,,,"bench 12 runs PASS on RTL, gatesim 24 of 24 on synthesized and routed netlists (scan_out changed in 1998 to 2000 of 2000 shift cycles on the routed one); mutants 28 of 30 and 16 of 20, mutant 107 caught by testmode; three bad RTL copies fail"
39-release-3-1,ADMIT_WINDOW 8,release 3.1 of A and both stepping B at 8.51 and 7.50 ns from a fresh clone of 668c820 with an empty home,0.124,0.000,0.094,0,0,1228902,0.464,55970,"SIGNOFF PASS on all six with make signoff --record; --release PASS on all six (31 each, faults 12 of 12); own checks, layers, views and scan descriptions PASS; routed DEF SHA-256 and all 34 GDS layers equal to release 3.0 rebuilt from 0b4d258; runs/signoff.csv unchanged"
40-derivative-outline,ADMIT_WINDOW 8 with change 2,release 3.1's placement measured; the derivative's first synthesis and floorplan,,,,,,1061708,0.556,,"release 3.1 rebuilt with the same routed DEF (61eaee5f...); its zones 0.169 to 0.742; derivative plan 1061708 um2 in a die of 1500.00 x 2099.16 um, 55.6% by the specification's definition"
41-derivative-floorplans,ADMIT_WINDOW 8 with change 2,floorplans F1 to F10 of the derivative to routing and stepping B,0.153,0.000,0.081,0,0,1219484,0.593,55127,"F1, F2 channels over 0.76; F3 one track of overflow; F4 to F8 stepping B missed 7.50 ns (change 1's room short); F9 electrical and abstract size; F10 go: zones within bounds, no overflow, classes +0.895 ns placed, table reads +0.107 ns behind the tree; sign-off of all four derivative levels 30 passed, record aside"
42-release-4-0,ADMIT_WINDOW 8; the derivative with change 2,release 4.0: both dies' ten levels from a fresh clone of ba9c421 with an empty home,0.140,0.000,0.081,0,0,1219484,0.593,55127,"make signoff --record: every whole run passed but three ended by the out-of-memory killer (two run again and passed); --release SIGNOFF PASS on all ten (31 each, every fault planted and caught); release 3.1's routed DEFs byte for byte and its GDS layers (34) equal to a rebuild from 668c820; derivative figures in the README"
43-derivative-clock-tree,ADMIT_WINDOW 8; the derivative with change 2,the derivative's clock tree: trees priced at the tree stage and three layouts routed on release 4.0's placement,0.123,0.000,0.091,0,0,,,,"inverters alone with leaves of 6 (estimate -2.15 mW); layout 1 failed fanout (9 on a tree net), layout 2 skew 0.426 ns over 0.419; layout 3 taken: 77.71 mW at 8.51 ns (release 4.0: 79.97), 88.17 mW at 7.50 ns, skew 0.388 ns, setup +0.123 ns at 7.50 ns by sign-off --only slack,clocks,electrical,power; release 3.1's routed DEF unchanged"
44-release-4-1,ADMIT_WINDOW 8; the derivative with change 2,release 4.1: both dies' ten levels from a fresh clone of beaabfb with an empty home,0.123,0.000,0.091,0,0,1218997,0.593,56540,"make signoff --record alone: every whole run passed (99 min); --release SIGNOFF PASS on all ten (31 each, 20 faults planted and caught; copynet-b ended once by the out-of-memory killer with three runs at once and run again two at a time); release 3.1's routed DEFs byte for byte; derivative 77.71 mW at 8.51 ns, 88.17 mW at 7.50 ns, skew 0.388 ns"
45-metal-density,ADMIT_WINDOW 8; both dies of release 4.1,"sign-off's DRC with the kit's density rules on both released stepping A layouts, fill's bound on timing, the derivative's bench figures",,,,,"density minimums only (no maximum, no other rule)",,,,"no layer above a maximum; Metal2 to Metal5 under the 25% window minimum inside both dies (least 8.8%), every metal and TopMetal1/2 under the global minimum, Activ by 1.0 and 0.3 points; stepping B moves no figure by more than 0.47 points; chip fill at 0.42 um bounds 7.50 ns setup at -2.3/-3.5 ns, kept 5 um at -0.03/-0.28 ns, hold +0.025/+0.034 ns at 5 um: the block's own fill is open; derivative bench 100% lines and branches, 28 of 30 and 16 of 20 mutants on both steppings"
46-release-4-2,ADMIT_WINDOW 8; both dies,"release 4.2: the design's assertions in functional mode only, both dies' ten levels from a fresh clone of 1822ac4 with an empty home",0.123,0.000,0.091,0,0,1218997,0.593,56540,"scansession with the assertions on fails on release 4.1's RTL of every level and passes on 4.2's; synthesized netlists and the six routed DEFs byte for byte release 4.1's; make signoff --record 97 min, every whole run passed but copynet-s-fast, whose mutant bench could not start its script (Text file busy) and which passed when run again; --release SIGNOFF PASS on all ten (31 each, 20 faults); runs/signoff.csv unchanged"
