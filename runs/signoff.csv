name,figure,value
copynet,bench_cells_per_slot,16
copynet,bench_copies_per_slot,16
copynet,bench_cycles,7302
copynet,bench_mixed_copies_per_slot,12.67
copynet,bench_unicast_cells_per_slot,8
copynet,cell_area_um2,1.22909e+06
copynet,core_area_um2,3.60965e+06
copynet,die_area_um2,3.68778e+06
copynet,excepted_endpoints,4268
copynet,exceptions,8
copynet,hold_slack_ns,0.082402
copynet,max_delays_ns,8.51
copynet,period_ns,8.51
copynet,power_mw,78.5276
copynet,setup_slack_ns,0.615953
copynet,synth_cells,37623
copynet,timed_endpoints,57141
copynet,wire_length_um,4.50735e+06
copynet-b,bench_cells_per_slot,16
copynet-b,bench_copies_per_slot,16
copynet-b,bench_cycles,7302
copynet-b,bench_mixed_copies_per_slot,12.67
copynet-b,bench_unicast_cells_per_slot,8
copynet-b,cell_area_um2,1.22909e+06
copynet-b,core_area_um2,3.60965e+06
copynet-b,die_area_um2,3.68778e+06
copynet-b,excepted_endpoints,4268
copynet-b,exceptions,8
copynet-b,hold_slack_ns,0.082562
copynet-b,max_delays_ns,8.51
copynet-b,period_ns,8.51
copynet-b,power_mw,78.56
copynet-b,setup_slack_ns,0.598091
copynet-b,synth_cells,37676
copynet-b,timed_endpoints,57141
copynet-b,wire_length_um,4.52265e+06
copynet-b-change2,bench_cells_per_slot,16
copynet-b-change2,bench_copies_per_slot,16
copynet-b-change2,bench_cycles,7302
copynet-b-change2,bench_mixed_copies_per_slot,12.67
copynet-b-change2,bench_unicast_cells_per_slot,8
copynet-b-change2,cell_area_um2,1.22909e+06
copynet-b-change2,core_area_um2,3.60965e+06
copynet-b-change2,die_area_um2,3.68778e+06
copynet-b-change2,excepted_endpoints,4268
copynet-b-change2,exceptions,8
copynet-b-change2,hold_slack_ns,0.082547
copynet-b-change2,max_delays_ns,8.51
copynet-b-change2,period_ns,8.51
copynet-b-change2,power_mw,78.5592
copynet-b-change2,setup_slack_ns,0.611184
copynet-b-change2,synth_cells,37624
copynet-b-change2,timed_endpoints,57141
copynet-b-change2,wire_length_um,4.51994e+06
