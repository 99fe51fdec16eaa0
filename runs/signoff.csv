name,figure,value
chest,bench_slot_cycles,37026
chest,bench_update_latency_cycles,991
chest,cell_area_um2,1.38319e+06
chest,core_area_um2,4.40234e+06
chest,die_area_um2,4.49568e+06
chest,excepted_endpoints,320
chest,exceptions,12
chest,hold_slack_ns,0.063583
chest,max_delays_ns,7
chest,period_ns,7.142
chest,power_mw,96.7244
chest,setup_slack_ns,-0.366315
chest,synth_cells,66168
chest,timed_endpoints,48412
chest,wire_length_um,5.17613e+06
