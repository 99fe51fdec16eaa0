name,figure,value
chest,bench_slot_cycles,37026
chest,bench_update_latency_cycles,991
chest,cell_area_um2,1.40674e+06
chest,core_area_um2,4.44159e+06
chest,die_area_um2,4.53535e+06
chest,excepted_endpoints,324
chest,exceptions,12
chest,hold_slack_ns,0.110355
chest,max_delays_ns,7
chest,period_ns,7.142
chest,power_mw,89.128
chest,setup_slack_ns,0.27682
chest,synth_cells,62233
chest,timed_endpoints,50518
chest,wire_length_um,5.26547e+06
chest_b0,bench_slot_cycles,37026
chest_b0,bench_update_latency_cycles,991
chest_b0,cell_area_um2,1.40674e+06
chest_b0,core_area_um2,4.44159e+06
chest_b0,die_area_um2,4.53535e+06
chest_b0,excepted_endpoints,536
chest_b0,exceptions,14
chest_b0,hold_slack_ns,0.096179
chest_b0,max_delays_ns,7
chest_b0,multicycles,3
chest_b0,period_ns,7.142
chest_b0,power_mw,89.297
chest_b0,setup_slack_ns,0.277049
chest_b0,synth_cells,62134
chest_b0,timed_endpoints,50538
chest_b0,wire_length_um,5.29586e+06
chest_fast,bench_slot_cycles,37026
chest_fast,bench_update_latency_cycles,991
chest_fast,cell_area_um2,1.41892e+06
chest_fast,core_area_um2,4.44159e+06
chest_fast,die_area_um2,4.53535e+06
chest_fast,excepted_endpoints,320
chest_fast,exceptions,12
chest_fast,fast_synth_cells,62829
chest_fast,hold_slack_ns,0.089635
chest_fast,max_delays_ns,6
chest_fast,period_ns,6.25
chest_fast,power_mw,99.5279
chest_fast,setup_slack_ns,0.37597
chest_fast,synth_cells,62829
chest_fast,timed_endpoints,50530
chest_fast,wire_length_um,5.05391e+06
chest_fast_b0,bench_slot_cycles,37026
chest_fast_b0,bench_update_latency_cycles,991
chest_fast_b0,cell_area_um2,1.41892e+06
chest_fast_b0,core_area_um2,4.44159e+06
chest_fast_b0,die_area_um2,4.53535e+06
chest_fast_b0,excepted_endpoints,532
chest_fast_b0,exceptions,14
chest_fast_b0,hold_slack_ns,0.087461
chest_fast_b0,max_delays_ns,6
chest_fast_b0,multicycles,3
chest_fast_b0,period_ns,6.25
chest_fast_b0,power_mw,99.7692
chest_fast_b0,setup_slack_ns,0.216441
chest_fast_b0,synth_cells,62818
chest_fast_b0,timed_endpoints,50550
chest_fast_b0,wire_length_um,5.09292e+06
