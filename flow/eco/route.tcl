# ============================================================================
# route.tcl  Detailed route of the touched nets and timing
# ============================================================================

source [file dirname [info script]]/../common/procs.tcl

set eco_stage $::env(ECO_STAGE)
load_stage_corners $eco_stage

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $slice_signal_layers -] -clock [join $slice_clock_layers -]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Nets whose wires the patch removed are routed on the guides of the
# incremental global route, and every other wire stays.
set top_layer [lindex $slice_signal_layers end]
detailed_route -output_drc $stage_dir/8_route.drc.rpt -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
# A change with new cells may swap thresholds. Swaps keep every cell's
# footprint and pins, so no cell moves and no wire changes. They aim at three
# times the flow's margin, because the first layouts of the patch read up to
# 12 ps worse in the final stage than here. A change on the spares swaps
# nothing, since a threshold is a base layer.
set eco_setup_margin 15
set_extraction_rules_file $extraction_rules
extract_parasitics -for_timing
report_corner_timing 8_route_before
if {$eco_stage eq "eco_patch"} {
  repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap -match_cell_footprint
}
report_stage_timing 8_route
report_corner_timing 8_route
report_clock_tree 8_route routed
report_utilization $slice_util_target

set loop_path [lindex [find_timing_paths -path_delay max -group_path_count 1 \
  -from [get_pins u_decoder.u_unpacker.pointer*/CLK] -to [get_pins u_decoder.u_unpacker.pointer*/D]] 0]
puts [format "timing loop: %.1f ps at SS, routed" [get_property $loop_path slack]]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
detailed_route -check_only -output_drc $stage_dir/8_route.drc.rpt
set markers [count_drc_markers $stage_dir/8_route.drc.rpt]
set antennas [check_antennas]
puts "route: $markers violations, $antennas antenna violations"
if {$markers + $antennas > 0} {
  error "routing left $markers violations (listed in $stage_dir/8_route.drc.rpt) and $antennas antenna violations"
}

check_stage 8_route
save_stage 8_route
