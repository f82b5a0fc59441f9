name,figure,value
atu_slice,bench_hit_latency_cycles,8
atu_slice,bench_hit_translations_per_kcycle,2000
atu_slice,bench_passthrough_latency_cycles,2
atu_slice,cell_area_um2,4007.95
atu_slice,core_area_um2,17617.3
atu_slice,die_area_um2,18195.8
atu_slice,excepted_endpoints,0
atu_slice,exceptions,2
atu_slice,hold_slack_ns,0.005146
atu_slice,period_ns,1.25
atu_slice,power_mw,23.7506
atu_slice,setup_slack_ns,0.006232
atu_slice,synth_cells,22454
atu_slice,timed_endpoints,22476
atu_slice,wire_length_um,230014
ganymede_atu,bench_hit_latency_cycles,8
ganymede_atu,bench_hit_translations_per_kcycle,2000
ganymede_atu,bench_passthrough_latency_cycles,2
ganymede_atu,cell_area_um2,8479.86
ganymede_atu,core_area_um2,193164
ganymede_atu,die_area_um2,195223
ganymede_atu,excepted_endpoints,237
ganymede_atu,exceptions,12
ganymede_atu,hold_slack_ns,0.006262
ganymede_atu,max_delays_ns,1.25
ganymede_atu,period_ns,1.25
ganymede_atu,power_mw,220.123
ganymede_atu,setup_slack_ns,0.010003
ganymede_atu,synth_cells,26975
ganymede_atu,timed_endpoints,48180
ganymede_atu,wire_length_um,1.47216e+06
