name,figure,value
tdu_slice,bench_decode_cycles_per_block,4
tdu_slice,bench_hit_latency_cycles,7
tdu_slice,bench_hit_quads_per_cycle,4
tdu_slice,cell_area_um2,4339.47
tdu_slice,core_area_um2,11759.1
tdu_slice,die_area_um2,11999
tdu_slice,excepted_endpoints,0
tdu_slice,exceptions,2
tdu_slice,hold_slack_ns,0.008917
tdu_slice,period_ns,0.938
tdu_slice,power_mw,30.6136
tdu_slice,setup_slack_ns,0.04548
tdu_slice,synth_cells,20295
tdu_slice,timed_endpoints,28094
tdu_slice,wire_length_um,173872
tdu_slice_b0,bench_decode_cycles_per_block,4
tdu_slice_b0,bench_hit_latency_cycles,7
tdu_slice_b0,bench_hit_quads_per_cycle,4
tdu_slice_b0,cell_area_um2,4344.27
tdu_slice_b0,core_area_um2,11759.1
tdu_slice_b0,die_area_um2,11999
tdu_slice_b0,eco_cells,82
tdu_slice_b0,excepted_endpoints,0
tdu_slice_b0,exceptions,2
tdu_slice_b0,hold_slack_ns,0.009291
tdu_slice_b0,period_ns,0.938
tdu_slice_b0,power_mw,30.6143
tdu_slice_b0,setup_slack_ns,0.024901
tdu_slice_b0,synth_cells,20273
tdu_slice_b0,timed_endpoints,28094
tdu_slice_b0,wire_length_um,174142
tdu_top,bench_decode_cycles_per_block,4
tdu_top,bench_hit_latency_cycles,7
tdu_top,bench_hit_quads_per_cycle,4
tdu_top,cell_area_um2,6458.59
tdu_top,core_area_um2,113934
tdu_top,die_area_um2,113934
tdu_top,excepted_endpoints,99
tdu_top,exceptions,8
tdu_top,hold_slack_ns,0.006218
tdu_top,max_delays_ns,4.129
tdu_top,period_ns,0.938
tdu_top,power_mw,261.566
tdu_top,setup_slack_ns,0.010156
tdu_top,synth_cells,22010
tdu_top,timed_endpoints,35422
tdu_top,wire_length_um,750910
