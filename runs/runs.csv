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
