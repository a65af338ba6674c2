# ============================================================================
# scan_stitch.tcl  Slice scan chains by location
# ============================================================================

source [file dirname [info script]]/../common/procs.tcl
source $flow_common_dir/scan.tcl

load_stage 4_global_place

stitch_chains $slice_chains scan_in scan_out 0 $scan_band $sync_first_pattern $scan_out_buffer

check_stage 5_scan_stitch
save_stage 5_scan_stitch
