# ============================================================================
# route.tcl  Slice global and detailed routing with repair
# ============================================================================

source [file dirname [info script]]/../common/procs.tcl
source [file dirname [info script]]/clock.tcl
source [file dirname [info script]]/reserve.tcl

load_stage_corners 7_cts

set ::clock_tree_built 1
read_constraints
set_dont_use $slice_gate_dont_use
reserve_b0_paths
set_propagated_clock [all_clocks]

set signal_layers [join $slice_signal_layers -]
set_routing_layers -signal $signal_layers -clock [join $slice_clock_layers -]
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# With M6 left to the supply straps, M2 and M4 carry all the horizontal
# wire, and the banks' pins sit on M4, so the router holds back less of them
set_global_routing_layer_adjustment M2 $route_adjustment_across
set_global_routing_layer_adjustment M4 $route_adjustment_across
set_max_fanout $max_fanout [current_design]

# ----------------------------------------------------------------------------
# Global route and repair on its wires
# ----------------------------------------------------------------------------
set congestion_report $stage_dir/8_route.congestion.rpt
file delete $congestion_report
global_route -verbose -allow_congestion -congestion_report_file $congestion_report
set overflow [global_route_overflow $congestion_report]
set overflow_off_macros [global_route_overflow_off_macros $congestion_report]
puts "overflow: $overflow tracks after global route, $overflow_off_macros away from macro edges"

# A track or two of overflow in single cells is left to the detailed router,
# which must end with no violation. With the gated registers the miss queue's
# select column read one track over at 48 um in most trials.
set route_overflow_allowance 4
if {$overflow_off_macros > $route_overflow_allowance} {
  error "global route leaves $overflow_off_macros tracks of overflow, listed in $congestion_report"
}
estimate_parasitics -global_routing
report_corner_timing 8_groute

# The slice keeps 40 ps of setup at SS at sign-off, so the repairs on
# global and extracted wires aim 5 ps beyond it. With the flow's 5 ps
# margin the routed slice ended anywhere from +25 to +76 ps as the tree
# changed.
set routed_setup_margin 45
repair_design
repair_timing -setup -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
check_placement -verbose

global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_timing 8_groute

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set top_layer [lindex $slice_signal_layers end]
detailed_route -output_drc $stage_dir/8_route.drc.rpt -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# The first round gives the setup slack past the target back as smaller and
# slower cells. Hold is mended only at ends under the margin plus 2.5 ps.
# Sign-off refers the input delays to its own mean clock arrival, which on
# the gated slice came 2.1 ps earlier than the flow's, so an input path
# that the flow read at +7.2 ps read +5.9 ps there. Padding the ends that
# met the margin had put 405 buffers into release 1.3 here.
set_extraction_rules_file $extraction_rules
repair_routed_timing -recover -setup_margin $routed_setup_margin -hold_margin [expr {$hold_margin + 2.5}] \
  -hold_args {-hold_missed_only} \
  -route_args [list -top_routing_layer $top_layer -output_drc $stage_dir/8_route.drc.rpt]

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
extract_parasitics -for_timing
report_stage_timing 8_route
report_corner_timing 8_route
report_clock_tree 8_route routed
report_utilization $slice_util_target

detailed_route -check_only -output_drc $stage_dir/8_route.drc.rpt
set markers [count_drc_markers $stage_dir/8_route.drc.rpt]
puts "route: $markers violations, [check_antennas] antenna violations, [check_wiring] wiring faults"

check_stage 8_route
save_stage 8_route
