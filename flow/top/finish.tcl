# ============================================================================
# finish.tcl  Top fill, final database, netlist, parasitics and GDS
# ============================================================================

source [file dirname [info script]]/../common/procs.tcl
source [file dirname [info script]]/clock.tcl

load_stage_corners 7_recover

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Coupling across the level boundary
# ----------------------------------------------------------------------------
# Neither level extracts the capacitance between the top's M6 over a slice
# and the slice's M5 under it. The flat timing check bounds it as if M5 were
# full under every such wire (checks chapter, section 6.4), and on the
# routed top of run route-top-4 that bound took nine crossbar and read
# request paths from up to +53 ps to -11 ps at SS, along chains of small
# repeaters over the slices. Here the extracted wires get the same bound,
# and setup at SS is repaired on them by threshold swaps alone. A swap keeps
# the cell's footprint and pins, so no cell moves and no wire changes. Hold
# is read with the bound before and after.
set slice_dir [file dirname [lindex $extra_lefs 0]]
set coupling_dir $stage_dir/coupling
file delete -force $coupling_dir
file mkdir $coupling_dir
set_extraction_rules_file $extraction_rules
extract_parasitics -for_timing
write_spef $coupling_dir/7_route.spef
set copies 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "tdu_slice"} {
    incr copies
  }
}
puts [exec python3 [file dirname [info script]]/../../scripts/coupling_bound.py --rules $extraction_rules \
  --block tdu_slice --copies $copies --top-def $stage_dir/7_recover.def \
  --block-def $slice_dir/9_final.def --block-lef [lindex $extra_lefs 0] --top-spef $coupling_dir/7_route.spef \
  --block-spef $slice_dir/tdu_slice.spef --out $coupling_dir]
read_spef $coupling_dir/top.spef
file delete $coupling_dir/7_route.spef $coupling_dir/top.spef $coupling_dir/block.spef
report_corner_timing 8_coupling_before

# The reset flops are barred from repair, and only their threshold twins are
# freed here. The port synchronizers stand in the north channel on a late
# branch of the tree, and each gates its port's handshake outputs across
# the die. In run route-top-4 the port 1 synchronizer's RVT flop was the
# last slow cell on the path to m_axi_arvalid, which missed the bound by
# 4.6 ps in flat timing.
# The swaps aim at 20 ps under the bound, which the top's own sign-off reads
# about 17 ps better, so that it keeps 30 ps of setup at SS. At the flow's
# 5 ps the fetch generator's address adder was left at +12.6 ps in this
# stage on the spared layout (run spares-1).
unset_dont_use [get_lib_cells {DFFASRHQNx1_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_SL}]
set top_setup_aim 20
repair_timing -setup -setup_margin $top_setup_aim -sequence vt_swap -match_cell_footprint
report_corner_timing 8_coupling_swapped

# The request inputs into the lane registers read up to 4 ps worse in the
# top's sign-off than here, and better under the bound than without it, so
# the swaps above miss them. Once the tap trees were shallow they bound, at
# +29.9 ps in sign-off. A second round on the wires without the bound keeps
# 35 ps on them.
set top_plain_setup_aim 35
extract_parasitics -for_timing
repair_timing -setup -setup_margin $top_plain_setup_aim -sequence vt_swap -match_cell_footprint
report_corner_timing 8_plain_swapped

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose

# The stage stops before it saves anything, so make never takes a layout
# with violations for a finished one
set drc_report $stage_dir/8_final.drc.rpt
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
check_stage 8_final
save_stage 8_final
write_verilog $stage_dir/tdu_top.v

# ----------------------------------------------------------------------------
# Parasitics and final timing
# ----------------------------------------------------------------------------
set_extraction_rules_file $extraction_rules
extract_parasitics
write_spef $stage_dir/tdu_top.spef
write_sdc $stage_dir/tdu_top.sdc

# The reports time the wires as extracted for timing, as the routed stage and
# the sign-off do: the plain extraction above, written for the hand-off,
# read up to 42 ps worse at SS on the crossbar's paths than both
extract_parasitics -for_timing
report_stage_timing 8_final
report_corner_timing 8_final
report_clock_tree 8_final final
report_tap_balance 8_final final

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The slices' layouts come from their own GDS, which also carries their SRAMs
# as empty cells, as the slice's sign-off takes them.
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
puts [exec $python $flow_common_dir/merge_gds.py --def $stage_dir/8_final.def --tech $kit_layer_tech \
  --lef $tech_lef {*}$cell_lefs {*}$sram_lefs {*}$extra_lefs --gds {*}$kit_gds {*}$::env(PNR_EXTRA_GDS) \
  --empty {fakeram7_.*} --out $stage_dir/tdu_top.gds]
