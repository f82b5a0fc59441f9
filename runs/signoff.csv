name,figure,value
atu_slice,bench_hit_latency_cycles,8
atu_slice,bench_hit_translations_per_kcycle,2000
atu_slice,bench_passthrough_latency_cycles,2
atu_slice,cell_area_um2,3999.43
atu_slice,core_area_um2,17617.3
atu_slice,die_area_um2,18195.8
atu_slice,excepted_endpoints,0
atu_slice,exceptions,2
atu_slice,hold_slack_ns,0.006152
atu_slice,period_ns,1.25
atu_slice,power_mw,23.6774
atu_slice,setup_slack_ns,0.024586
atu_slice,synth_cells,22536
atu_slice,timed_endpoints,22476
atu_slice,wire_length_um,213418
