name,figure,value
cleat_tf,bench_const_load_wait_cycles,15
cleat_tf,bench_cycles_per_event,98
cleat_tf,bench_cycles_per_event_alternating,111
cleat_tf,bench_cycles_per_event_sorted,98
cleat_tf,bench_road_to_column_max,5
cleat_tf,cell_area_um2,326982
cleat_tf,core_area_um2,8.32245e+06
cleat_tf,die_area_um2,8.45663e+06
cleat_tf,excepted_endpoints,4094
cleat_tf,exceptions,22
cleat_tf,hold_slack_ns,0.026578
cleat_tf,max_delays_ns,7.7619
cleat_tf,period_ns,7.142
cleat_tf,power_mw,129.201
cleat_tf,setup_slack_ns,0.133473
cleat_tf,synth_cells,6518
cleat_tf,timed_endpoints,16674
cleat_tf,wire_length_um,2.73556e+06
cleat_tile,bench_const_load_wait_cycles,15
cleat_tile,bench_cycles_per_event,98
cleat_tile,bench_cycles_per_event_alternating,111
cleat_tile,bench_cycles_per_event_sorted,98
cleat_tile,bench_road_to_column_max,5
cleat_tile,cell_area_um2,830571
cleat_tile,core_area_um2,1.28261e+06
cleat_tile,die_area_um2,1.31774e+06
cleat_tile,excepted_endpoints,13128
cleat_tile,exceptions,8
cleat_tile,hold_slack_ns,0.047752
cleat_tile,max_delays_ns,12.142
cleat_tile,period_ns,7.142
cleat_tile,power_mw,27.0422
cleat_tile,setup_slack_ns,0.209441
cleat_tile,synth_cells,40628
cleat_tile,timed_endpoints,39850
cleat_tile,wire_length_um,2.27044e+06
