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
report_corner_timing 8_coupling_before

# The router's threshold swaps can also trade a BUFx4f for a BUFx5 of the
# same width, whose pins differ, and the routed wires then miss them. Each
# cell's own layout is noted here and given back after the last swap.
set block [ord::get_db_block]
set layout_of [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> base flavor]} {
    dict set layout_of [$inst getName] $base
  }
}

# The reset flops are barred from repair, and only their threshold twins are
# freed here. The port synchronizers stand in the north channel on a late
# branch of the tree, and each gates its port's handshake outputs across
# the die. In run route-top-4 the port 1 synchronizer's RVT flop was the
# last slow cell on the path to m_axi_arvalid, which missed the bound by
# 4.6 ps in flat timing.
unset_dont_use [get_lib_cells {DFFASRHQNx1_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_SL}]

# On those paths flat timing on sign-off's parasitics reads about 40 ps less
# than this stage, +21.7 ps against +64.2 ps to m_axi_arvalid and -0.1 ps
# under the coupling bound (run reset-1), so the swaps below, which go by
# this stage's reading, left the flops slow. The core port groups'
# synchronizer outputs and release registers take the SLVT flop outright,
# and are kept out of the threshold recovery.
set port_flop [lindex [get_lib_cells */DFFASRHQNx1_ASAP7_75t_SL] 0]
foreach pattern {u_clk_rst.g_port*.u_port_sync.second_n$_DFF_PN0_ u_clk_rst.g_port*.release_n$_DFF_PN0_} {
  foreach cell [get_cells $pattern] {
    replace_cell $cell $port_flop
    set_dont_touch $cell
  }
}

# The swaps aim at 20 ps under the bound, which the top's own sign-off reads
# about 17 ps better, so that it keeps 30 ps of setup at SS. At the flow's
# 5 ps the fetch generator's address adder was left at +12.6 ps in this
# stage on the spared layout (run spares-1).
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
# Threshold recovery
# ----------------------------------------------------------------------------
# Synthesis mixes the three flavors, and on release 1.4's top the 4,733
# SLVT cells drew 1.29 mW of internal power and 89% of the leakage, most of
# them on paths with slack to spare (run power-1). Under the bound, each
# SLVT or LVT cell off the clock goes to RVT, else to LVT, where the worst
# path through it keeps the floor below, widest slack first; the swaps
# after it bring the aims back. A swap keeps the footprint, so no wire moves.
# The floor is the top's 30 ps of setup plus what sign-off reads worse than
# this stage on the wires into the slices: at a floor of 30 ps the fill
# data into slice 7 came to +10.3 ps there, 25 ps under this stage's own
# reading (run power-2).
proc output_slack {inst} {
  set worst inf
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
      return -inf
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne ""} {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set recovery_floor 70
read_spef $coupling_dir/top.spef
set candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> base flavor]} {
    continue
  }
  if {[string match ICG* $base] || [$inst isDoNotTouch]} {
    continue
  }
  set slack [output_slack $inst]
  if {$slack != inf && $slack >= $recovery_floor + 5.0} {
    lappend candidates [list $slack [$inst getName] $base $flavor]
  }
}
set recovered [dict create SL 0 L 0]
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate slack name base flavor
  set inst [$block findInst $name]
  set was [[$inst getMaster] getName]
  foreach slower [expr {$flavor eq "SL" ? {R L} : {R}}] {
    set twin [get_lib_cells -quiet */${base}_ASAP7_75t_$slower]
    if {$twin eq ""} {
      continue
    }
    replace_cell [get_cells $name] [lindex $twin 0]
    if {[output_slack $inst] >= $recovery_floor} {
      dict incr recovered $flavor
      break
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$was] 0]
  }
}
puts [format "recovery: %d candidates, %d SLVT and %d LVT cells to a slower flavor" \
  [llength $candidates] [dict get $recovered SL] [dict get $recovered L]]
report_corner_timing 8_coupling_recovered
repair_timing -setup -setup_margin $top_setup_aim -sequence vt_swap -match_cell_footprint
extract_parasitics -for_timing
repair_timing -setup -setup_margin $top_plain_setup_aim -sequence vt_swap -match_cell_footprint
file delete $coupling_dir/7_route.spef $coupling_dir/top.spef $coupling_dir/block.spef
foreach pattern {u_clk_rst.g_port*.u_port_sync.second_n$_DFF_PN0_ u_clk_rst.g_port*.release_n$_DFF_PN0_} {
  unset_dont_touch [get_cells $pattern]
}

set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $layout_of $name] &&
      [regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> base flavor] &&
      $base ne [dict get $layout_of $name]} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $layout_of $name]_ASAP7_75t_$flavor] 0]
    incr restored
  }
}
set flavors [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavor]} {
    dict incr flavors $flavor
  }
}
puts "recovery: $restored cells given back their own layout, cells by flavor $flavors"
report_corner_timing 8_recovered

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
