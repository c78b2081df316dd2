name,figure,value
copynet,bench_cells_per_slot,16
copynet,bench_copies_per_slot,16
copynet,bench_cycles,7302
copynet,bench_mixed_copies_per_slot,12.67
copynet,bench_unicast_cells_per_slot,8
copynet,cell_area_um2,1.31065e+06
copynet,core_area_um2,3.60965e+06
copynet,die_area_um2,3.68778e+06
copynet,excepted_endpoints,4268
copynet,exceptions,8
copynet,hold_slack_ns,0.116037
copynet,max_delays_ns,8.51
copynet,period_ns,8.51
copynet,power_mw,94.9061
copynet,setup_slack_ns,0.619712
copynet,synth_cells,48947
copynet,timed_endpoints,56739
copynet,wire_length_um,4.89522e+06
