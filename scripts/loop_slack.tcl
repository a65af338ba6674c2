# ============================================================================
# loop_slack.tcl  Bit-pointer loop slack on sign-off parasitics
# ============================================================================
# Run by the router, one corner per session.

source [file dirname [file normalize [info script]]]/../flow/common/kit.tcl

proc setting {name {default {}}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "ERROR loop slack: $message"
  exit 1
}

set signoff_dir [setting LOOP_DIR]
set corner      [setting LOOP_CORNER SS]
set sdc         [setting LOOP_SDC constraints/tdu_slice.func.sdc]
set report      [setting LOOP_REPORT]
set design      tdu_slice
set pattern     u_decoder.u_unpacker.pointer*
# The block register feeds the loop's position select. Since release 1.4 it
# launches from a gated clock, so its paths into the pointer are reported
# beside the loop's own.
set block_pattern [setting LOOP_BLOCK_PATTERN u_decoder.u_unpacker.block*]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
if {$signoff_dir eq ""} {
  fail "LOOP_DIR names no sign-off output folder"
}
set netlist $signoff_dir/layout/final.v
set spef    $signoff_dir/parasitics/$corner.spef
foreach path [list $netlist $spef $sdc] {
  if {![file isfile $path]} {
    fail "no file $path"
  }
}

# ----------------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_verilog $netlist
if {[catch {link_design $design} message] || [llength [get_cells -quiet *]] == 0} {
  fail "$design does not link from $netlist: $message"
}
read_spef $spef

# Port delays take their reference register from the built tree, as in
# sign-off, although no port lies on the loop
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Pointer registers
# ----------------------------------------------------------------------------
set registers [get_cells -quiet -hierarchical $pattern]
if {[llength $registers] == 0} {
  fail "no cell matches $pattern in $netlist"
}
set flops [dict create]
foreach cell [all_registers -cells] {
  dict set flops [get_full_name $cell] 1
}
foreach cell $registers {
  if {![dict exists $flops [get_full_name $cell]]} {
    fail "[get_full_name $cell] matches $pattern but is no register"
  }
}

# The scan chain also runs through the pointer bits. Its shift paths end on
# SI and are not part of the loop, so only the other data pins are endpoints.
set data_pins [dict create]
foreach pin [all_registers -data_pins] {
  dict set data_pins [get_full_name $pin] 1
}
set endpoints {}
foreach cell $registers {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[dict exists $data_pins [get_full_name $pin]] && [get_property $pin lib_pin_name] ni {SI SE}} {
      lappend endpoints $pin
    }
  }
}
if {[llength $endpoints] == 0} {
  fail "the [llength $registers] pointer registers have no data pin outside the scan chain"
}
puts "loop registers: [llength $registers] matching $pattern, [llength $endpoints] data pins, corner $corner"

# ----------------------------------------------------------------------------
# Worst path
# ----------------------------------------------------------------------------
set paths [find_timing_paths -from $registers -to $endpoints -path_delay max -group_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  fail "no timed path from a pointer register to another"
}
set worst [lindex $paths 0]
set slack [get_property $worst slack]
if {![string is double -strict $slack] || abs($slack) > 1e6} {
  fail "the worst pointer path has no finite slack ($slack)"
}

# Slack comes in the session's time unit, taken from the first library
set slack_ps [expr {$slack * [sta::unit_scale time] / 1e-12}]
set start    [get_full_name [get_property $worst startpoint]]
set end      [get_full_name [get_property $worst endpoint]]
puts [format "loop slack: %+.1f ps" $slack_ps]
puts "loop worst path: $start -> $end"

# ----------------------------------------------------------------------------
# Block register into the pointer
# ----------------------------------------------------------------------------
set blocks [get_cells -quiet -hierarchical $block_pattern]
if {[llength $blocks] == 0} {
  fail "no cell matches $block_pattern in $netlist"
}
foreach cell $blocks {
  if {![dict exists $flops [get_full_name $cell]]} {
    fail "[get_full_name $cell] matches $block_pattern but is no register"
  }
}
set block_paths [find_timing_paths -from $blocks -to $endpoints -path_delay max -group_path_count 1 -sort_by_slack]
if {[llength $block_paths] == 0} {
  fail "no timed path from a block register to a pointer register"
}
set block_worst [lindex $block_paths 0]
set block_slack [get_property $block_worst slack]
if {![string is double -strict $block_slack] || abs($block_slack) > 1e6} {
  fail "the worst block register path has no finite slack ($block_slack)"
}
set block_slack_ps [expr {$block_slack * [sta::unit_scale time] / 1e-12}]
set block_start    [get_full_name [get_property $block_worst startpoint]]
set block_end      [get_full_name [get_property $block_worst endpoint]]
puts [format "block into pointer slack: %+.1f ps, %d block registers" $block_slack_ps [llength $blocks]]
puts "block into pointer worst path: $block_start -> $block_end"

report_checks -from $registers -to $endpoints -path_delay max -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
if {$report ne ""} {
  file mkdir [file dirname $report]
  set handle [open $report w]
  puts $handle "design $design, corner $corner, netlist $netlist, parasitics $spef, constraints $sdc"
  puts $handle [format "loop slack: %+.1f ps" $slack_ps]
  puts $handle "loop worst path: $start -> $end"
  puts $handle [format "block into pointer slack: %+.1f ps, %d block registers" $block_slack_ps [llength $blocks]]
  puts $handle "block into pointer worst path: $block_start -> $block_end"
  close $handle
  report_checks -from $registers -to $endpoints -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
  report_checks -from $blocks -to $endpoints -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
}
