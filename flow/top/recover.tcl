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
# Hold under the coupling bound
# ----------------------------------------------------------------------------
# The flat timing check bounds the coupling between the top's M6 over a
# slice and the slice's M5 under it, as the final stage does. On the spared
# layout of run spares-1 that bound took 18 hold ends at FF below zero, by
# up to 7.6 ps, where the capture clock runs over the slices (the fetch
# generator's descriptor fields, lane counters). Hold is repaired here on
# wires with the same bound, and the new buffers are routed as the removed
# ones are.
set coupling_hold_margin $hold_margin
set coupling_script [file normalize [file dirname [info script]]/../../scripts/coupling_bound.py]
set slice_dir [file dirname [lindex $extra_lefs 0]]
set copies 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tdu_slice"} {
    incr copies
  }
}

proc read_coupled_parasitics {} {
  set dir $::stage_dir/coupling_hold
  file delete -force $dir
  file mkdir $dir
  extract_parasitics -for_timing
  write_spef $dir/routed.spef
  write_def $dir/routed.def
  exec python3 $::coupling_script --rules $::extraction_rules \
    --block tdu_slice --copies $::copies --top-def $dir/routed.def --block-def $::slice_dir/9_final.def \
    --block-lef [lindex $::extra_lefs 0] --top-spef $dir/routed.spef --block-spef $::slice_dir/tdu_slice.spef \
    --out $dir
  read_spef $dir/top.spef
}

# Nets whose pins changed, and nets of cells that moved, between two states
proc connectivity {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation]
    }]
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# Each data pin that the bound leaves under the margin gets a buffer in
# front of it, beside the register, in up to three rounds, each routed and
# extracted again. A general hold repair on the bounded wires inserted 1,506
# buffers for four such ends. The margin is the flow's own, because the flat
# check read these ends 5 ps worse than this stage.
set coupling_hold_cell BUFx2_ASAP7_75t_R
proc coupled_hold_ends {} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $::coupling_hold_margin \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property [get_property $path endpoint] full_name]

    # An output port ends at its port buffer, whose input takes the delay
    if {[llength [get_pins -quiet $pin]] == 0} {
      set drivers [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $pin]] -filter "direction == output"]
      if {[llength $drivers] != 1} {
        error "no single driver of port $pin for its hold buffer"
      }
      set pin [get_full_name [get_pins -of_objects [get_cells -of_objects $drivers] -filter "direction == input"]]
    }
    if {[get_property [get_pins $pin] slack_max] < $::setup_margin + 15.0} {
      continue
    }
    lappend ends $pin
  }
  return [lsort -unique $ends]
}

proc repair_coupled_hold {ends} {
  set before [connectivity]
  foreach pin $ends {
    set inst [get_cells -of_objects [get_pins $pin]]
    set box [[[ord::get_db_block] findInst [get_full_name $inst]] getBBox]
    insert_buffer -buffer_cell $::coupling_hold_cell -load_pins [list $pin] \
      -location [list [to_um [$box xMin]] [to_um [$box yMin]]] -buffer_name hold_bound -net_name hold_bound
  }
  detailed_placement
  set after [connectivity]
  set nets {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend nets $name
    }
  }
  return $nets
}

read_coupled_parasitics
set coupled [recovery_figures]
puts [format "recover: with the coupling bound, hold SS %.1f FF %.1f ps" [lindex $coupled 1] [lindex $coupled 3]]
for {set round 1} {$round <= 3} {incr round} {
  set ends [coupled_hold_ends]
  if {[llength $ends] == 0} {
    break
  }
  extract_parasitics -for_timing
  reroute_after {repair_coupled_hold $ends}
  set after [recovery_figures]
  read_coupled_parasitics
  set coupled [recovery_figures]
  puts [format "recover: round %d, %d buffers for hold on the bound, setup SS %.1f ps, hold FF %.1f ps,\
    with the bound hold SS %.1f FF %.1f ps" $round [llength $ends] [lindex $after 0] [lindex $after 3] \
    [lindex $coupled 1] [lindex $coupled 3]]
}
extract_parasitics -for_timing

# Ends that only the flat timing check sees short of its bar, with the
# bound or without it: paths that start inside a slice, whose wires this
# stage does not bound, the AXI4-Lite outputs in mode shift, whose port
# budgets the flow's constraints leave out, and paths whose capture clock
# that check reads later on the sign-off's parasitics. The list is written
# from that check by make top-hold-ends. Each end gets its buffers ahead of
# its pin, or of its port buffer.
set flat_ends_file [file dirname [info script]]/hold_bound_ends.txt
set flat_ends {}
set channel [open $flat_ends_file]
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq "" || [string match #* $line]} {
    continue
  }
  if {[llength $line] != 2 || ![string is integer -strict [lindex $line 1]]} {
    error "$flat_ends_file: unread line: $line"
  }
  lappend flat_ends $line
}
close $channel

proc end_pin {end} {
  if {[string first / $end] >= 0} {
    return $end
  }
  set net [[[ord::get_db_block] findBTerm $end] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      return "[$driver getName]/[[[lindex [lmap input [$driver getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}] 0] getMTerm] getName]"
    }
  }
  error "output port $end has no driver"
}

proc repair_flat_ends {ends} {
  set before [connectivity]
  foreach entry $ends {
    lassign $entry end count
    set pin [end_pin $end]
    set inst [get_cells -of_objects [get_pins $pin]]
    set box [[[ord::get_db_block] findInst [get_full_name $inst]] getBBox]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $::coupling_hold_cell -load_pins [list $pin] \
        -location [list [to_um [$box xMin]] [to_um [$box yMin]]] -buffer_name hold_bound -net_name hold_bound
    }
  }
  detailed_placement
  set after [connectivity]
  set nets {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend nets $name
    }
  }
  return $nets
}

if {[llength $flat_ends] > 0} {
  reroute_after {repair_flat_ends $flat_ends}
  set after [recovery_figures]
  puts [format "recover: %d ends of the flat timing check, %d buffers, setup SS %.1f ps, hold SS %.1f FF %.1f ps" \
    [llength $flat_ends] [tcl::mathop::+ 0 {*}[lmap entry $flat_ends {lindex $entry 1}]] \
    [lindex $after 0] [lindex $after 1] [lindex $after 3]]
}

# ----------------------------------------------------------------------------
# Input ends against sign-off's reference
# ----------------------------------------------------------------------------
# The input delays count from the mean clock arrival at the registers, which
# each timer takes on its own parasitics. On the layout of run power-1 the
# top's sign-off read the lane registers' capture clock 7 ps later than this
# stage, on the tree's upper nets, and its mean 1.5 ps later, so the request
# inputs into the lane registers read +5.7 ps at FF in mode shift there
# against +10.7 ps here, and up to 6.9 ps apart on others (run power-2).
# Paths between registers read within 0.5 ps of it. Each input end under
# the margin plus a guard for that gap gets a buffer ahead of its pin,
# beside the register, where setup has room.
set input_hold_guard 8.0
proc input_hold_ends {} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -from [all_inputs] \
                  -slack_max [expr {$::hold_margin + $::input_hold_guard}] \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property [get_property $path endpoint] full_name]
    if {[llength [get_pins -quiet $pin]] == 0} {
      continue
    }
    if {[get_property [get_pins $pin] slack_max] < $::setup_margin + 15.0} {
      continue
    }
    lappend ends $pin
  }
  return [lsort -unique $ends]
}

for {set round 1} {$round <= 2} {incr round} {
  set ends [input_hold_ends]
  if {[llength $ends] == 0} {
    break
  }
  reroute_after {repair_coupled_hold $ends}
  set after [recovery_figures]
  puts [format "recover: input round %d, %d buffers at %s, setup SS %.1f ps, hold SS %.1f FF %.1f ps" \
    $round [llength $ends] [join $ends {, }] [lindex $after 0] [lindex $after 1] [lindex $after 3]]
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
