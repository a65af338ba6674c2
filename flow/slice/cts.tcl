# ============================================================================
# cts.tcl  Slice clock tree and repair at SS and FF
# ============================================================================

source [file dirname [info script]]/../common/procs.tcl

load_stage_corners 6_place

set_routing_layers -signal [join $slice_signal_layers -] -clock [join $slice_clock_layers -]
set_max_fanout $max_fanout [current_design]
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would give the SRAMs a tree of their own with a far earlier
# arrival than the flops, so their clock pins join the register tree after it.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm $sram_clock_pin]
    if {![free_clock_net [$pin getNet]]} {
      error "[$inst getName] is clocked behind a gate and can't move to a free leaf"
    }
    lappend srams $inst
    $pin disconnect
  }
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_slew $clock_slew_aim -max_skew $clock_skew_limit

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------
foreach inst $srams {
  hang_on_register_tree $inst $sram_clock_pin
}
detailed_placement

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_tree -max_slew $clock_slew_aim -max_skew $clock_skew_limit
estimate_parasitics -placement
report_clock_tree 7_cts built

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage_timing 7_cts
report_corner_timing 7_cts
report_clock_tree 7_cts repaired
report_utilization $slice_util_target

check_stage 7_cts
save_stage 7_cts
