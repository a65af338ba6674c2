name,figure,value
tdu_slice,bench_decode_cycles_per_block,4
tdu_slice,bench_hit_latency_cycles,7
tdu_slice,bench_hit_quads_per_cycle,4
tdu_slice,cell_area_um2,4092.26
tdu_slice,core_area_um2,11173.5
tdu_slice,die_area_um2,11407.4
tdu_slice,excepted_endpoints,0
tdu_slice,exceptions,2
tdu_slice,hold_slack_ns,0.006573
tdu_slice,period_ns,0.938
tdu_slice,power_mw,18.0743
tdu_slice,setup_slack_ns,0.088174
tdu_slice,synth_cells,18832
tdu_slice,timed_endpoints,28288
tdu_slice,wire_length_um,176517
tdu_slice_b0,bench_decode_cycles_per_block,4
tdu_slice_b0,bench_hit_latency_cycles,7
tdu_slice_b0,bench_hit_quads_per_cycle,4
tdu_slice_b0,cell_area_um2,4092.26
tdu_slice_b0,core_area_um2,11173.5
tdu_slice_b0,die_area_um2,11407.4
tdu_slice_b0,eco_cells,0
tdu_slice_b0,excepted_endpoints,0
tdu_slice_b0,exceptions,2
tdu_slice_b0,hold_slack_ns,0.006322
tdu_slice_b0,period_ns,0.938
tdu_slice_b0,power_mw,18.0765
tdu_slice_b0,setup_slack_ns,0.043115
tdu_slice_b0,synth_cells,18267
tdu_slice_b0,timed_endpoints,28288
tdu_slice_b0,wire_length_um,177928
tdu_top,bench_decode_cycles_per_block,4
tdu_top,bench_hit_latency_cycles,7
tdu_top,bench_hit_quads_per_cycle,4
tdu_top,cell_area_um2,5967.67
tdu_top,core_area_um2,109106
tdu_top,die_area_um2,109106
tdu_top,excepted_endpoints,133
tdu_top,exceptions,10
tdu_top,hold_slack_ns,0.008568
tdu_top,max_delays_ns,5.537
tdu_top,period_ns,0.938
tdu_top,power_mw,159.841
tdu_top,setup_slack_ns,0.046474
tdu_top,synth_cells,22010
tdu_top,timed_endpoints,35450
tdu_top,wire_length_um,735733
tdu_top_b0,bench_decode_cycles_per_block,4
tdu_top_b0,bench_hit_latency_cycles,7
tdu_top_b0,bench_hit_quads_per_cycle,4
tdu_top_b0,cell_area_um2,5967.67
tdu_top_b0,core_area_um2,109106
tdu_top_b0,die_area_um2,109106
tdu_top_b0,eco_cells,0
tdu_top_b0,excepted_endpoints,133
tdu_top_b0,exceptions,10
tdu_top_b0,hold_slack_ns,0.008568
tdu_top_b0,max_delays_ns,5.537
tdu_top_b0,period_ns,0.938
tdu_top_b0,power_mw,159.854
tdu_top_b0,setup_slack_ns,0.046474
tdu_top_b0,synth_cells,22010
tdu_top_b0,timed_endpoints,35450
tdu_top_b0,wire_length_um,735733
