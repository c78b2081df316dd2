name,figure,value
copynet,bench_cells_per_slot,16
copynet,bench_copies_per_slot,16
copynet,bench_cycles,7302
copynet,bench_mixed_copies_per_slot,12.67
copynet,bench_unicast_cells_per_slot,8
copynet,cell_area_um2,1.2968e+06
copynet,core_area_um2,3.60965e+06
copynet,die_area_um2,3.68778e+06
copynet,excepted_endpoints,4268
copynet,exceptions,8
copynet,hold_slack_ns,0.121109
copynet,max_delays_ns,8.51
copynet,period_ns,8.51
copynet,power_mw,94.0876
copynet,setup_slack_ns,1.0188
copynet,synth_cells,48947
copynet,timed_endpoints,56629
copynet,wire_length_um,4.92172e+06
copynet-b,bench_cells_per_slot,16
copynet-b,bench_copies_per_slot,16
copynet-b,bench_cycles,7302
copynet-b,bench_mixed_copies_per_slot,12.67
copynet-b,bench_unicast_cells_per_slot,8
copynet-b,cell_area_um2,1.2968e+06
copynet-b,core_area_um2,3.60965e+06
copynet-b,die_area_um2,3.68778e+06
copynet-b,excepted_endpoints,4268
copynet-b,exceptions,8
copynet-b,hold_slack_ns,0.121107
copynet-b,max_delays_ns,8.51
copynet-b,period_ns,8.51
copynet-b,power_mw,94.1173
copynet-b,setup_slack_ns,0.832902
copynet-b,synth_cells,49056
copynet-b,timed_endpoints,56629
copynet-b,wire_length_um,4.93588e+06
copynet-b-change2,bench_cells_per_slot,16
copynet-b-change2,bench_copies_per_slot,16
copynet-b-change2,bench_cycles,7302
copynet-b-change2,bench_mixed_copies_per_slot,12.67
copynet-b-change2,bench_unicast_cells_per_slot,8
copynet-b-change2,cell_area_um2,1.2968e+06
copynet-b-change2,core_area_um2,3.60965e+06
copynet-b-change2,die_area_um2,3.68778e+06
copynet-b-change2,excepted_endpoints,4268
copynet-b-change2,exceptions,8
copynet-b-change2,hold_slack_ns,0.121107
copynet-b-change2,max_delays_ns,8.51
copynet-b-change2,period_ns,8.51
copynet-b-change2,power_mw,94.116
copynet-b-change2,setup_slack_ns,0.821728
copynet-b-change2,synth_cells,49045
copynet-b-change2,timed_endpoints,56629
copynet-b-change2,wire_length_um,4.93386e+06
