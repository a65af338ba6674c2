# ============================================================================
# synth.tcl  Synthesis of one level at the slow corner
# ============================================================================

set level [lindex $argv 0]
set out   [lindex $argv 1]
set sdc   [lindex $argv 2]
if {$sdc eq "" && [file exists constraints/$level.synth.sdc]} {
  set sdc constraints/$level.synth.sdc
}
if {$sdc eq ""} {
  set sdc constraints/$level.func.sdc
}
file mkdir $out

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# RVT comes first, so it sets the units (ps, fF) and gives every flip-flop.
# SLVT adds only combinational cells. The SRAM views are in ns and pF and
# must come last.
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set lef_dir /opt/orfs/flow/platforms/asap7/lef

read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeram7_64x21.lib

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram7_256x32.lef
read_lef $lef_dir/fakeram7_64x21.lef

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# The layout swaps DFFHQNx1 to x3 for their SDFH twins after the floorplan, so
# every other flip-flop and latch is barred. DFFASRHQNx1 stays for the two
# stages of each reset synchronizer, which are never scanned. Scan cells and
# clock gates come only from the layout and the RTL wrappers. The thin and
# fractional drive cells are barred as in the platform, for pin access.
set_dont_use {
  DFFHQx4_*  DFFLQN*  DFFLQx4_*  DHL*  DLL*  SDF*  ICG*
  *x1p*_ASAP7*  *xp*_ASAP7*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set sources [list rtl/tdu_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ne "rtl/tdu_pkg.sv"} {
    lappend sources $file
  }
}

# The top takes every slice as a hardened block.
if {$level eq "tdu_top"} {
  read_rtl -top $level -blackbox tdu_slice $sources
} else {
  read_rtl -top $level $sources
}

# Units keep their borders, so that cells carry the unit in their names for
# counts and for placement by query.
set units(tdu_slice) {tdu_tag_miss tdu_fill_buf tdu_block_decoder tdu_texel_banks}
set units(tdu_top)   {tdu_req_lane tdu_req_dist tdu_fetch tdu_cfg_regs tdu_resp_xbar tdu_ctrl}
if {[info exists units($level)]} {
  set_keep_hierarchy $units($level)
}

# Registers keep their names and their polarity, so that the sign-off RTL
# check and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc

# Port delays count from the mean clock arrival at the registers, which the
# constraints take as a reference pin once the tree is built. The estimate
# would otherwise charge the whole depth of the tree to every port path.
set_layout_estimate -figures {latency 0}

# Instantiated clock gates stay, also where an enable is tied.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out/stages

write_netlist -flat -paths $out/synth.v
write_register_record -flat $out/registers.tsv
write_reference -findings $out/ref.findings $out/ref.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_cell_usage -flat > $out/cells_flat.txt
report_checks -path_count 10 -format end > $out/worst_ends.txt
report_checks -path_count 10 > $out/worst_paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_check_types > $out/electrical.txt
