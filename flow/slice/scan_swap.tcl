# ============================================================================
# scan_swap.tcl  Slice flops to scan flops
# ============================================================================

source [file dirname [info script]]/../common/procs.tcl
source $flow_common_dir/scan.tcl

load_stage 2_pdn

swap_scan_flops scan_en
global_connect

save_stage 3_scan_swap
