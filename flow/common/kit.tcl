# ============================================================================
# kit.tcl  ASAP7 kit paths and libraries
# ============================================================================

if {[info exists ::env(FLOW_HOME)]} {
  set kit_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  set kit_dir /opt/orfs/flow/platforms/asap7
}
set kit_lib_dir $kit_dir/lib/NLDM
set kit_lef_dir $kit_dir/lef

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
set tech_lef   $kit_lef_dir/asap7_tech_1x_201209.lef
set cell_lefs  [list \
  $kit_lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $kit_lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit_lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_lefs  [list \
  $kit_lef_dir/fakeram7_256x32.lef \
  $kit_lef_dir/fakeram7_64x21.lef]

# ----------------------------------------------------------------------------
# Timing views by corner
# ----------------------------------------------------------------------------
proc corner_libs {corner} {
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      set found [lsort [glob $::kit_lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]]
      lappend libs [lindex $found 0]
    }
    lappend libs $::kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # The SRAMs have a typical view only, used at every corner with a derate
  lappend libs $::kit_lib_dir/fakeram7_256x32.lib $::kit_lib_dir/fakeram7_64x21.lib
  return $libs
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set site_name       asap7sc7p5t
set tap_master      TAPCELL_ASAP7_75t_R
set scan_out_buffer BUFx2_ASAP7_75t_R

# Thin drive strengths congest ASAP7, and no resize may turn a scan flop into
# a flop without a scan input
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFASRHQN*_ASAP7*}

# Wire values of the kit's correlation, with the extraction rules' M8 and M9
set rc_script      $kit_dir/setRC.tcl
set upper_layer_rc {M8 8.4e-3 M9 8.9e-3}
