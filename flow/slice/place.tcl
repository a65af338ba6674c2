# ============================================================================
# place.tcl  Slice first global placement, for scan stitching
# ============================================================================

source [file dirname [info script]]/../common/procs.tcl

load_stage 3_scan_swap

set_routing_layers -signal [join $slice_signal_layers -] -clock [join $slice_clock_layers -]
global_placement -density $slice_density

save_stage 4_global_place
