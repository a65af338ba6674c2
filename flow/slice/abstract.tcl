# ============================================================================
# abstract.tcl  Slice abstract and timing view for the top's trial
# ============================================================================

source [file dirname [info script]]/../common/procs.tcl

load_stage 6_place

# Every layer that the slice uses is closed over its whole outline, so the
# top can cross it only on M7
write_abstract_lef -bloat_occupied_layers $stage_dir/tdu_slice.lef
write_timing_model -library_name tdu_slice_ss $stage_dir/tdu_slice_ss.lib
puts "saved $stage_dir/tdu_slice.lef and tdu_slice_ss.lib"
