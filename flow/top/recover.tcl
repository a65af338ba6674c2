# ============================================================================
# recover.tcl  Top hold buffers that the routed wires do not need
# ============================================================================

source [file dirname [info script]]/../common/procs.tcl

load_stage_corners 7_route

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_extraction_rules_file $extraction_rules
extract_parasitics -for_timing

# ----------------------------------------------------------------------------
# Surplus buffers
# ----------------------------------------------------------------------------
# A hold buffer is surplus when the worst hold path through it, at SS and FF
# together, meets the margin with a guard once the delays of all hold
# buffers on that path are taken off. The flow's constraints leave scan_en
# and test_mode free, so shift paths and functional paths are timed
# together.
set recovery_guard 2.0
set block [ord::get_db_block]

proc hold_path_bare_slack {name} {
  set path [lindex [find_timing_paths -path_delay min -through [get_pins $name/A]] 0]
  if {$path eq ""} {
    return {}
  }
  set padding 0.0
  set previous {}
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    set time [get_property $point arrival]
    if {[regexp {^hold\d+/Y$} $pin] && $previous ne ""} {
      set padding [expr {$padding + $time - $previous}]
    }
    set previous [expr {[regexp {^hold\d+/A$} $pin] ? $time : ""}]
  }
  return [expr {[get_property $path slack] - $padding}]
}

set buffers {}
set surplus {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold\d+$} $name]} {
    continue
  }
  lappend buffers $name
  set bare [hold_path_bare_slack $name]
  if {$bare ne "" && $bare >= $hold_margin + $recovery_guard} {
    lappend surplus $name
  }
}
puts "recover: [llength $buffers] hold buffers, [llength $surplus] surplus"

proc recovery_figures {} {
  set figures {}
  foreach scene {SS FF} {
    lappend figures [worst_slack max $scene] [worst_slack min $scene]
  }
  return $figures
}
set before [recovery_figures]
puts [format "recover: before, setup SS %.1f FF %.1f ps, hold SS %.1f FF %.1f ps" \
  [lindex $before 0] [lindex $before 2] [lindex $before 1] [lindex $before 3]]

# ----------------------------------------------------------------------------
# Removal and routing
# ----------------------------------------------------------------------------
# The surviving net of each removed buffer loses its wires and is routed
# anew with the incremental global route and the detailed router.
set top_layer [lindex $top_signal_layers end]
set_routing_layers -signal [join $top_signal_layers -] -clock [join $top_clock_layers -]
set_global_routing_layer_adjustment [join $top_signal_layers -] $top_route_adjustment

proc reroute_after {edit} {
  global_route -start_incremental
  set nets [uplevel 1 $edit]
  set block [ord::get_db_block]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -top_routing_layer $::top_layer -droute_end_iter $::route_iterations \
    -output_drc $::stage_dir/7_recover.drc.rpt
  extract_parasitics -for_timing
}

proc remove_hold_buffers {names} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    set inst [$block findInst $name]
    lappend nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
  }
  # remove_buffers takes every buffer of the design when it is given none
  if {[llength $names] > 0} {
    remove_buffers $names
  }
  return $nets
}

proc recovery_holds {figures before} {
  lassign $figures setup_ss hold_ss setup_ff hold_ff
  lassign $before was_setup_ss was_hold_ss was_setup_ff was_hold_ff
  set hold_floor [expr {min($::hold_margin, min($was_hold_ss, $was_hold_ff))}]
  set setup_floor [expr {min($::setup_margin, $was_setup_ss)}]
  return [expr {min($hold_ss, $hold_ff) >= $hold_floor && $setup_ss >= $setup_floor}]
}

begin_trial
reroute_after {remove_hold_buffers $surplus}
set after [recovery_figures]
puts [format "recover: removed %d, setup SS %.1f FF %.1f ps, hold SS %.1f FF %.1f ps" [llength $surplus] \
  [lindex $after 0] [lindex $after 2] [lindex $after 1] [lindex $after 3]]

# Ends that the removal took below the margin get hold buffers again, with
# nothing kept in hand beyond it
if {![recovery_holds $after $before]} {
  repair_routed_timing -rounds 1 -skip_design -setup_margin $setup_margin -hold_margin $hold_margin \
    -hold_args {-hold_missed_only} -route_args [list -top_routing_layer $top_layer -output_drc $stage_dir/7_recover.drc.rpt]
  extract_parasitics -for_timing
  set after [recovery_figures]
  puts [format "recover: repaired, setup SS %.1f FF %.1f ps, hold SS %.1f FF %.1f ps" \
    [lindex $after 0] [lindex $after 2] [lindex $after 1] [lindex $after 3]]
}

if {[recovery_holds $after $before]} {
  end_trial -keep
  puts "recover: kept"
} else {
  end_trial -undo
  extract_parasitics -for_timing
  puts "recover: undone, the layout of the route stage stands"
}

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
report_stage_timing 7_recover
report_corner_timing 7_recover

detailed_route -check_only -output_drc $stage_dir/7_recover.drc.rpt
set markers [count_drc_markers $stage_dir/7_recover.drc.rpt]
puts "route: $markers violations, [check_antennas] antenna violations, [check_wiring] wiring faults"

check_stage 7_recover
save_stage 7_recover
