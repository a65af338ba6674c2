# ============================================================================
# route.tcl  Top global and detailed routing with repair
# ============================================================================

source [file dirname [info script]]/../common/procs.tcl
source [file dirname [info script]]/clock.tcl
source [file dirname [info script]]/plan_top.tcl

load_stage_corners 6_cts

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set signal_layers [join $top_signal_layers -]
set_routing_layers -signal $signal_layers -clock [join $top_clock_layers -]
set_global_routing_layer_adjustment $signal_layers $top_route_adjustment
set_max_fanout $max_fanout [current_design]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The global route leaves about 1,500 tracks over at the east strip's west
# edge beside slice row 1, where the crossbar's wires turn into the strip.
# A detailed route of that placement closed them in six iterations, so the
# stage goes on and fails only if overflow grows past the limit or any
# violation is left after detailed routing.
set congestion_report $stage_dir/7_route.congestion.rpt
file delete $congestion_report
global_route -verbose -allow_congestion -congestion_report_file $congestion_report
set overflow [global_route_overflow $congestion_report]
puts "overflow: $overflow tracks after global route,\
  [global_route_overflow_off_macros $congestion_report] away from slice edges"
estimate_parasitics -global_routing
report_corner_timing 7_groute
if {$overflow > $top_route_overflow_limit} {
  error "global route leaves $overflow tracks of overflow, listed in $congestion_report"
}

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------
# No repair_design here: on the global routes it took 3,828 wires over the
# slices for too long and buffered 11,406 nets, which overflowed the die by
# 29,595 tracks, where slew and load had one violation.
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

global_route -start_incremental
global_route -end_incremental
set overflow [global_route_overflow $congestion_report]
puts "overflow: $overflow tracks after repair"

# The incremental route can settle far above a fresh one. With the tap
# trees built shallower it left 3,066 tracks where the stage's first route
# had left 1,616, and a full route of the repaired placement left 830. The
# placement is then routed again in full before the limit is applied.
if {$overflow > $top_route_overflow_limit} {
  global_route -verbose -allow_congestion -congestion_report_file $congestion_report
  set overflow [global_route_overflow $congestion_report]
  puts "overflow: $overflow tracks after a full route of the repaired placement"
}
if {$overflow > $top_route_overflow_limit} {
  error "repair leaves $overflow tracks of overflow, listed in $congestion_report"
}
estimate_parasitics -global_routing
report_corner_timing 7_groute
report_tap_balance 7_groute repaired

# ----------------------------------------------------------------------------
# Hold with the clock wires extracted
# ----------------------------------------------------------------------------
# The global routes price the tree's wires at the default spacing, where its
# upper nets keep double spacing, so on them the top's registers read 25 to
# 45 ps late at SS and each slice up to 22 ps early against the registers
# that capture its outputs. A hold repair there put in 5,385 buffers, most of
# them surplus on the final wires (run hold-top-2). So the die is routed in
# detail once, the clock nets are extracted, the other wires are taken out
# again, and hold is repaired on the extracted clock and the global routes
# of the data.
set top_layer [lindex $top_signal_layers end]
detailed_route -top_routing_layer $top_layer -droute_end_iter $route_iterations -quick
set_extraction_rules_file $extraction_rules
extract_parasitics -for_timing

set block [ord::get_db_block]
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set found [get_nets -quiet [string map {[ \\[ ] \\]} [$net getName]]]
    if {$found eq ""} {
      error "clock net [$net getName] not found by the timer"
    }
    lappend clock_nets $found
  }
}
set clock_spef $stage_dir/7_route.clock.spef
write_spef -nets $clock_nets $clock_spef
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {CLOCK POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "route: [llength $clock_nets] clock nets extracted, wires of $unrouted other nets taken out"

estimate_parasitics -global_routing
read_spef $clock_spef
report_corner_timing 7_clocked
report_tap_balance 7_groute clocked
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
read_spef $clock_spef
report_corner_timing 7_held

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's LEF states no antenna rules, so this finds nothing on ASAP7. The
# detailed router cures what it would find with bridges at the end of its
# route, and the final stage stops on any that are left.
puts "route: [check_antennas] antenna violations on the global routes"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $stage_dir/7_route.drc.rpt -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
set_extraction_rules_file $extraction_rules
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -route_args [list -top_routing_layer $top_layer -output_drc $stage_dir/7_route.drc.rpt]

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
extract_parasitics -for_timing
report_stage_timing 7_route
report_corner_timing 7_route
report_clock_tree 7_route routed
report_tap_balance 7_route routed

detailed_route -check_only -output_drc $stage_dir/7_route.drc.rpt
set markers [count_drc_markers $stage_dir/7_route.drc.rpt]
puts "route: $markers violations, [check_antennas] antenna violations, [check_wiring] wiring faults"

check_stage 7_route
save_stage 7_route
