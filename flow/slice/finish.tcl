# ============================================================================
# finish.tcl  Slice fill, final database, netlist, parasitics and GDS
# ============================================================================

source [file dirname [info script]]/../common/procs.tcl
source [file dirname [info script]]/clock.tcl
source [file dirname [info script]]/hold_causes.tcl

load_stage_corners 8_route

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose

# The stage stops before it saves anything, so make never takes a layout
# with violations for a finished one
set drc_report $stage_dir/9_final.drc.rpt
detailed_route -check_only -output_drc $drc_report
set markers [count_drc_markers $drc_report]
set antennas [check_antennas]
set faults [check_wiring]
puts "route: $markers violations, $antennas antenna violations, $faults wiring faults"
if {$markers + $antennas + $faults > 0} {
  error "routing left $markers violations (listed in $drc_report), $antennas antenna violations and $faults wiring faults"
}

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------
# Both are written ahead of extraction, which drops the router's patches.
estimate_parasitics -placement
check_stage 9_final
save_stage 9_final
write_verilog $stage_dir/tdu_slice.v

# ----------------------------------------------------------------------------
# Parasitics and final timing
# ----------------------------------------------------------------------------
set_extraction_rules_file $extraction_rules
extract_parasitics
write_spef $stage_dir/tdu_slice.spef
write_sdc $stage_dir/tdu_slice.sdc

# The reports time the wires as extracted for timing, as the routed stage and
# the sign-off do, rather than the plain extraction written for the hand-off
extract_parasitics -for_timing
report_stage_timing 9_final
report_corner_timing 9_final
report_hold_causes 9_final $hold_margin
report_clock_tree 9_final final
report_clock_network 9_final final
report_utilization $slice_util_target

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The SRAMs have no layout in the kit and stay empty cells, which sign-off
# takes as their LEF pins.
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
puts [exec $python $flow_common_dir/merge_gds.py --def $stage_dir/9_final.def --tech $kit_layer_tech \
  --lef $tech_lef {*}$cell_lefs {*}$sram_lefs --gds {*}$kit_gds --empty {fakeram7_.*} \
  --out $stage_dir/tdu_slice.gds]

