name,figure,value
chest,bench_slot_cycles,36983
chest,bench_update_latency_cycles,991
chest,cell_area_um2,1.37553e+06
chest,core_area_um2,4.38278e+06
chest,die_area_um2,4.47592e+06
chest,excepted_endpoints,324
chest,exceptions,12
chest,hold_slack_ns,0.003343
chest,max_delays_ns,7
chest,period_ns,7.142
chest,power_mw,95.6416
chest,setup_slack_ns,0.174218
chest,synth_cells,66158
chest,timed_endpoints,47820
chest,wire_length_um,5.0702e+06
