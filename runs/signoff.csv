name,figure,value
chest,bench_slot_cycles,37026
chest,bench_update_latency_cycles,991
chest,cell_area_um2,1.41572e+06
chest,core_area_um2,4.44159e+06
chest,die_area_um2,4.53535e+06
chest,excepted_endpoints,312
chest,exceptions,12
chest,hold_slack_ns,0.064803
chest,max_delays_ns,7
chest,period_ns,7.142
chest,power_mw,98.5256
chest,setup_slack_ns,0.335348
chest,synth_cells,67030
chest,timed_endpoints,49186
chest,wire_length_um,5.17975e+06
