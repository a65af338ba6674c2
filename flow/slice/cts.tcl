# ============================================================================
# cts.tcl  Slice clock tree and repair at SS and FF
# ============================================================================

source [file dirname [info script]]/../common/procs.tcl
source [file dirname [info script]]/clock.tcl
source [file dirname [info script]]/scan_order.tcl
source [file dirname [info script]]/reserve.tcl

load_stage_corners 6_place
reserve_b0_paths

set_routing_layers -signal [join $slice_signal_layers -] -clock [join $slice_clock_layers -]
set_max_fanout $max_fanout [current_design]
set_wire_rc -clock -layer $clock_wire_layer

set_dont_use $slice_gate_dont_use

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would give the SRAMs a tree of their own with a far earlier
# arrival than the flops, so their clock pins join the register tree after it.
# An SRAM behind a clock gate stays on the gate's output. Where that gate
# clocks SRAMs alone, the gate's own clock pin leaves the tree instead, for
# the same reason.
set block [ord::get_db_block]
set srams {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm $sram_clock_pin]
  if {[free_clock_net [$pin getNet]]} {
    lappend srams $inst
    $pin disconnect
    continue
  }
  set gate [clock_gate_of [$pin getNet]]
  if {$gate eq "NULL"} {
    error "[$inst getName] is clocked through [[$pin getNet] getName], which no clock gate drives"
  }
  if {[gate_clocks_macros_only $gate] && $gate ni $sram_gates} {
    lappend sram_gates $gate
    [$gate findITerm CLK] disconnect
  }
}
puts "clock: [llength $srams] SRAM clock pins and [llength $sram_gates] SRAM clock gates off the tree"

# ----------------------------------------------------------------------------
# Clock gates among their registers
# ----------------------------------------------------------------------------
# One free site beside each gate here: with three, the miss queue's 96 gates,
# now among their entries, pushed the queue's select logic into a denser
# column between banks 0 and 1.
set_placement_padding -masters [get_lib_cells */ICG*] -left 1 -right 1
place_clock_gates
detailed_placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# BUFx8 and BUFx12 drive as the f sizes do with half their input
# capacitance, so the levels above the leaves carry less load.
set slice_clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
clock_tree_synthesis -buf_list $slice_clock_buffers -root_buf $clock_root_buffer \
  -max_slew $clock_slew_aim -max_skew $clock_skew_limit

# ----------------------------------------------------------------------------
# SRAM clock pins and their gates on the register tree
# ----------------------------------------------------------------------------
# The SRAMs' inputs need 55 ps of hold, and with their clock level with the
# registers' each input took two to four hold buffers. One level up the
# tree, the clock comes about one buffer stage early, and setup into the
# SRAMs kept 58 ps or more at SS in every trial.
set sram_clock_lead 1
foreach inst $srams {
  hang_sram_clock $inst $sram_clock_pin $sram_clock_lead
}
foreach gate $sram_gates {
  hang_sram_clock $gate CLK $sram_clock_lead
}
detailed_placement

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints
set_dont_use $slice_gate_dont_use
reserve_b0_paths
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_tree -max_slew $clock_slew_aim -max_skew $clock_skew_limit
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan chains against clock skew
# ----------------------------------------------------------------------------
# The chains were stitched by location before the tree, so shift hops ran
# between leaves whose edges differ, and 1,739 of release 1.3's 2,362 hold
# buffers sat on them. Each chain keeps its flops and ends, and is walked
# again from flop to flop at the FF corner's arrivals: a hop costs its length
# plus 2 um for every ps by which its capture edge comes more than 10 ps
# after its launch edge. A hop of a few microns meets the 6 ps margin with
# some 14 ps of such skew. Visiting one leaf after another instead cut the
# crossings but nearly doubled the shift wire and left the global route
# five tracks short west of the tag SRAM. Hops over 20 um are buffered
# beside their driver.
set scan_hop_weight     2.0
set scan_skew_allowance 10.0
order_slice_chains scan_in scan_out FF $sync_first_pattern $scan_out_buffer 20.0 \
  $scan_hop_weight $scan_skew_allowance
detailed_placement
estimate_parasitics -placement
report_clock_tree 7_cts built
report_clock_network 7_cts built

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold is mended only where it misses the margin. Padding the ends that
# met it left 428 of release 1.3's hold buffers on paths that meet the
# margin without them, and the route stage repairs hold again on its wires.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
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
