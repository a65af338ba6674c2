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
