name,figure,value
tdu_slice,cell_area_um2,4349.53
tdu_slice,core_area_um2,11759.1
tdu_slice,die_area_um2,11999
tdu_slice,excepted_endpoints,0
tdu_slice,exceptions,2
tdu_slice,hold_slack_ns,0.008703
tdu_slice,period_ns,0.938
tdu_slice,setup_slack_ns,0.043855
tdu_slice,synth_cells,20328
tdu_slice,timed_endpoints,28096
tdu_slice,wire_length_um,168034
