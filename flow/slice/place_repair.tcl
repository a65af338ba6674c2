# ============================================================================
# place_repair.tcl  Slice timing-driven placement and repair
# ============================================================================

source [file dirname [info script]]/../common/procs.tcl
source $flow_common_dir/spares.tcl

load_stage 5_spares

set_routing_layers -signal [join $slice_signal_layers -] -clock [join $slice_clock_layers -]
set_max_fanout $max_fanout [current_design]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Routability-driven as well: cells whose nets wrap round the banks' corners
# are spread, since east-west wires cross the bank row only above or below it
global_placement -incremental -timing_driven -routability_driven -density $slice_density
release_spares

# Cells keep one free site on each side while they are legalized here. The
# miss queue's AO32 and AO33 muxes between banks 0 and 1 had otherwise packed
# tightly enough to leave the global route one track short on M3.
set_placement_padding -global -left 1 -right 1

# Clock gates keep three free sites on each side. The miss queue's gates and
# their leaf buffers otherwise stood side by side west of the tag SRAM, where
# their double-spaced clock wires left the global route one track short on M4
# once the spares were in.
set_placement_padding -masters [get_lib_cells */ICG*] -left 3 -right 3

# ----------------------------------------------------------------------------
# Repair at the slow corner
# ----------------------------------------------------------------------------
# Scan enable and the other wide nets get their buffer trees here. Every
# port that switches gets a buffer of its own, so the top sees one cell's
# load and drive at each pin.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_stage_timing 6_place
report_scan_enable scan_en

report_utilization $slice_util_placed

check_stage 6_place
save_stage 6_place
