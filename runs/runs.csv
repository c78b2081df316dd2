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
