name,figure,value
copynet,bench_cells_per_slot,16
copynet,bench_copies_per_slot,16
copynet,bench_cycles,7302
copynet,bench_mixed_copies_per_slot,12.67
copynet,bench_unicast_cells_per_slot,8
copynet,cell_area_um2,1.2289e+06
copynet,core_area_um2,3.60965e+06
copynet,die_area_um2,3.68778e+06
copynet,excepted_endpoints,4268
copynet,exceptions,8
copynet,hold_slack_ns,0.093723
copynet,max_delays_ns,8.51
copynet,period_ns,8.51
copynet,power_mw,78.5308
copynet,setup_slack_ns,1.0395
copynet,synth_cells,37608
copynet,timed_endpoints,57139
copynet,wire_length_um,4.39709e+06
copynet-b,bench_cells_per_slot,16
copynet-b,bench_copies_per_slot,16
copynet-b,bench_cycles,7302
copynet-b,bench_mixed_copies_per_slot,12.67
copynet-b,bench_unicast_cells_per_slot,8
copynet-b,cell_area_um2,1.2289e+06
copynet-b,core_area_um2,3.60965e+06
copynet-b,die_area_um2,3.68778e+06
copynet-b,excepted_endpoints,4268
copynet-b,exceptions,8
copynet-b,hold_slack_ns,0.093719
copynet-b,max_delays_ns,8.51
copynet-b,period_ns,8.51
copynet-b,power_mw,78.5639
copynet-b,setup_slack_ns,1.0401
copynet-b,synth_cells,37698
copynet-b,timed_endpoints,57139
copynet-b,wire_length_um,4.41199e+06
copynet-b-change2,bench_cells_per_slot,16
copynet-b-change2,bench_copies_per_slot,16
copynet-b-change2,bench_cycles,7302
copynet-b-change2,bench_mixed_copies_per_slot,12.67
copynet-b-change2,bench_unicast_cells_per_slot,8
copynet-b-change2,cell_area_um2,1.2289e+06
copynet-b-change2,core_area_um2,3.60965e+06
copynet-b-change2,die_area_um2,3.68778e+06
copynet-b-change2,excepted_endpoints,4268
copynet-b-change2,exceptions,8
copynet-b-change2,hold_slack_ns,0.093719
copynet-b-change2,max_delays_ns,8.51
copynet-b-change2,period_ns,8.51
copynet-b-change2,power_mw,78.5637
copynet-b-change2,setup_slack_ns,1.04007
copynet-b-change2,synth_cells,37687
copynet-b-change2,timed_endpoints,57139
copynet-b-change2,wire_length_um,4.40947e+06
copynet-b-change2-fast,bench_cells_per_slot,16
copynet-b-change2-fast,bench_copies_per_slot,16
copynet-b-change2-fast,bench_cycles,7302
copynet-b-change2-fast,bench_mixed_copies_per_slot,12.67
copynet-b-change2-fast,bench_unicast_cells_per_slot,8
copynet-b-change2-fast,cell_area_um2,1.2289e+06
copynet-b-change2-fast,core_area_um2,3.60965e+06
copynet-b-change2-fast,die_area_um2,3.68778e+06
copynet-b-change2-fast,excepted_endpoints,4268
copynet-b-change2-fast,exceptions,8
copynet-b-change2-fast,hold_slack_ns,0.093719
copynet-b-change2-fast,max_delays_ns,7.5
copynet-b-change2-fast,period_ns,7.5
copynet-b-change2-fast,power_mw,89.1411
copynet-b-change2-fast,setup_slack_ns,0.122943
copynet-b-change2-fast,synth_cells,37687
copynet-b-change2-fast,timed_endpoints,57139
copynet-b-change2-fast,wire_length_um,4.40947e+06
copynet-b-fast,bench_cells_per_slot,16
copynet-b-fast,bench_copies_per_slot,16
copynet-b-fast,bench_cycles,7302
copynet-b-fast,bench_mixed_copies_per_slot,12.67
copynet-b-fast,bench_unicast_cells_per_slot,8
copynet-b-fast,cell_area_um2,1.2289e+06
copynet-b-fast,core_area_um2,3.60965e+06
copynet-b-fast,die_area_um2,3.68778e+06
copynet-b-fast,excepted_endpoints,4268
copynet-b-fast,exceptions,8
copynet-b-fast,hold_slack_ns,0.093719
copynet-b-fast,max_delays_ns,7.5
copynet-b-fast,period_ns,7.5
copynet-b-fast,power_mw,89.1413
copynet-b-fast,setup_slack_ns,0.122914
copynet-b-fast,synth_cells,37698
copynet-b-fast,timed_endpoints,57139
copynet-b-fast,wire_length_um,4.41199e+06
copynet-fast,bench_cells_per_slot,16
copynet-fast,bench_copies_per_slot,16
copynet-fast,bench_cycles,7302
copynet-fast,bench_mixed_copies_per_slot,12.67
copynet-fast,bench_unicast_cells_per_slot,8
copynet-fast,cell_area_um2,1.2289e+06
copynet-fast,core_area_um2,3.60965e+06
copynet-fast,die_area_um2,3.68778e+06
copynet-fast,excepted_endpoints,4268
copynet-fast,exceptions,8
copynet-fast,hold_slack_ns,0.093723
copynet-fast,max_delays_ns,7.5
copynet-fast,period_ns,7.5
copynet-fast,power_mw,89.1039
copynet-fast,setup_slack_ns,0.123809
copynet-fast,synth_cells,37608
copynet-fast,timed_endpoints,57139
copynet-fast,wire_length_um,4.39709e+06
copynet-s,bench_cells_per_slot,16
copynet-s,bench_copies_per_slot,16
copynet-s,bench_cycles,7302
copynet-s,bench_mixed_copies_per_slot,12.67
copynet-s,bench_unicast_cells_per_slot,8
copynet-s,cell_area_um2,1.219e+06
copynet-s,core_area_um2,3.07099e+06
copynet-s,die_area_um2,3.14874e+06
copynet-s,excepted_endpoints,4268
copynet-s,exceptions,8
copynet-s,hold_slack_ns,0.091409
copynet-s,max_delays_ns,8.51
copynet-s,period_ns,8.51
copynet-s,power_mw,77.7083
copynet-s,setup_slack_ns,0.799644
copynet-s,synth_cells,37763
copynet-s,timed_endpoints,57119
copynet-s,wire_length_um,4.69359e+06
copynet-s-b,bench_cells_per_slot,16
copynet-s-b,bench_copies_per_slot,16
copynet-s-b,bench_cycles,7302
copynet-s-b,bench_mixed_copies_per_slot,12.67
copynet-s-b,bench_unicast_cells_per_slot,8
copynet-s-b,cell_area_um2,1.219e+06
copynet-s-b,core_area_um2,3.07099e+06
copynet-s-b,die_area_um2,3.14874e+06
copynet-s-b,excepted_endpoints,4268
copynet-s-b,exceptions,8
copynet-s-b,hold_slack_ns,0.091409
copynet-s-b,max_delays_ns,8.51
copynet-s-b,period_ns,8.51
copynet-s-b,power_mw,77.7096
copynet-s-b,setup_slack_ns,0.799758
copynet-s-b,synth_cells,37698
copynet-s-b,timed_endpoints,57119
copynet-s-b,wire_length_um,4.69711e+06
copynet-s-b-fast,bench_cells_per_slot,16
copynet-s-b-fast,bench_copies_per_slot,16
copynet-s-b-fast,bench_cycles,7302
copynet-s-b-fast,bench_mixed_copies_per_slot,12.67
copynet-s-b-fast,bench_unicast_cells_per_slot,8
copynet-s-b-fast,cell_area_um2,1.219e+06
copynet-s-b-fast,core_area_um2,3.07099e+06
copynet-s-b-fast,die_area_um2,3.14874e+06
copynet-s-b-fast,excepted_endpoints,4268
copynet-s-b-fast,exceptions,8
copynet-s-b-fast,hold_slack_ns,0.091409
copynet-s-b-fast,max_delays_ns,7.5
copynet-s-b-fast,period_ns,7.5
copynet-s-b-fast,power_mw,88.172
copynet-s-b-fast,setup_slack_ns,0.123437
copynet-s-b-fast,synth_cells,37698
copynet-s-b-fast,timed_endpoints,57119
copynet-s-b-fast,wire_length_um,4.69711e+06
copynet-s-fast,bench_cells_per_slot,16
copynet-s-fast,bench_copies_per_slot,16
copynet-s-fast,bench_cycles,7302
copynet-s-fast,bench_mixed_copies_per_slot,12.67
copynet-s-fast,bench_unicast_cells_per_slot,8
copynet-s-fast,cell_area_um2,1.219e+06
copynet-s-fast,core_area_um2,3.07099e+06
copynet-s-fast,die_area_um2,3.14874e+06
copynet-s-fast,excepted_endpoints,4268
copynet-s-fast,exceptions,8
copynet-s-fast,hold_slack_ns,0.091409
copynet-s-fast,max_delays_ns,7.5
copynet-s-fast,period_ns,7.5
copynet-s-fast,power_mw,88.1706
copynet-s-fast,setup_slack_ns,0.123419
copynet-s-fast,synth_cells,37763
copynet-s-fast,timed_endpoints,57119
copynet-s-fast,wire_length_um,4.69359e+06
