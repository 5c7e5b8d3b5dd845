name,figure,value
ring_engine,bench_merge_frame_cycles,190
ring_engine,bench_parser_frame_cycles,190
ring_engine,cell_area_um2,739930
ring_engine,core_area_um2,1.72345e+06
ring_engine,die_area_um2,1.7463e+06
ring_engine,excepted_endpoints,2053
ring_engine,exceptions,4
ring_engine,hold_slack_ns,0.034535
ring_engine,period_ns,7.5
ring_engine,power_mw,59.1116
ring_engine,setup_slack_ns,-0.700036
ring_engine,synth_cells,35138
ring_engine,timed_endpoints,34688
ring_engine,wire_length_um,3.35238e+06
