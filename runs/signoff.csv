name,figure,value
brc_core,hold_slack_ns,0.049554
brc_core,period_ns,7.5
brc_core,setup_slack_ns,-0.59453
ring_engine,bench_merge_frame_cycles,190
ring_engine,bench_parser_frame_cycles,190
ring_engine,cell_area_um2,736276
ring_engine,core_area_um2,1.72345e+06
ring_engine,die_area_um2,1.7463e+06
ring_engine,excepted_endpoints,2077
ring_engine,exceptions,5
ring_engine,hold_slack_ns,0.048991
ring_engine,period_ns,7.5
ring_engine,power_mw,59.9796
ring_engine,setup_slack_ns,-0.208551
ring_engine,synth_cells,34417
ring_engine,timed_endpoints,34700
ring_engine,wire_length_um,3.17698e+06
