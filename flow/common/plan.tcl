# ============================================================================
# plan.tcl  Floorplan, layer and scan plan
# ============================================================================
# Plain values only: scripts/check_floorplan.py reads this file as well.

# ----------------------------------------------------------------------------
# Grids (um)
# ----------------------------------------------------------------------------
set row_height            0.27
set slice_width_step      1.728
set slice_height_step     0.54
set strip_step            0.432

# ----------------------------------------------------------------------------
# Slice outline and utilization
# ----------------------------------------------------------------------------
set slice_util_target     0.52
set slice_util_placed     {0.45 0.51}
set slice_core_margin     0.54

# Cells, taps and SRAMs of the routed slice at RTL freeze (um2, run signoff-a0-2)
set slice_routed_area     5858.0

# ----------------------------------------------------------------------------
# Slice macros
# ----------------------------------------------------------------------------
set bank_master           fakeram7_256x32
set tag_master            fakeram7_64x21
set bank_orients          {MY MY R0 R0}
set bank_gap_shares       {1 2 1}
set tag_orient            MY
set macro_halo            2.0
# Banks stand at least this far (um) above the core's south edge, so that
# the wires that cross the bank row east to west find tracks under the banks
# as well as over them. Their top edge is then raised to a boundary of the
# global router's cells, so the cells just above the banks keep every track.
set bank_raise            1.08
set route_gcell           0.57
set pin_side_band         2.0

# ----------------------------------------------------------------------------
# Slice pins, north edge, share of the edge from west to east
# ----------------------------------------------------------------------------
set slice_pin_layer       M5
set slice_pin_groups      {request 0.02 0.22 fill 0.24 0.47 control 0.47 0.53 response 0.55 0.98}
set slice_request_pins    {req_* miss_* inval_start idle}
set slice_fill_pins       {fill_*}
set slice_control_pins    {clk rst_n scan_*}
set slice_response_pins   {resp_*}

# ----------------------------------------------------------------------------
# Slice layers
# ----------------------------------------------------------------------------
# Signals stay on M5 and below. M6 carries only the supply straps, so the top
# can cross a slice east to west on M6 between them, as well as on M7.
set slice_signal_layers   {M2 M5}
set slice_clock_layers    {M4 M5}
set slice_supply_layers   {M1 M2 M5 M6}
set slice_supply_pin_layer M6

# ----------------------------------------------------------------------------
# Top outline
# ----------------------------------------------------------------------------
set top_aspect            1.4
set top_aspect_tolerance  0.005
set top_columns           2
set top_rows              4
set top_channel           9.72
set top_strip_max         10.0
set top_strip_min         8.0
set top_slice_orient      R0
set top_slice_prefix      u_slice_
set top_row_halo          0.27

# ----------------------------------------------------------------------------
# Top pins
# ----------------------------------------------------------------------------
set top_pin_groups        {request west M4 0.55 0.95 memory west M4 0.05 0.50 texel east M4 0.05 0.95 \
                           lite north M5 0.05 0.45 control north M5 0.47 0.53 scan north M5 0.55 0.95}
set top_request_pins      {req_*}
set top_memory_pins       {m_axi_*}
set top_texel_pins        {tex_*}
set top_lite_pins         {s_axil_*}
set top_control_pins      {clk rst_n cfg_rst_n cfg_clk_en}
set top_scan_pins         {scan_en test_mode scan_in* scan_out*}

# ----------------------------------------------------------------------------
# Top regions of the data flow
# ----------------------------------------------------------------------------
set top_west_cells        {g_lane* u_req_dist.* u_fetch.*}
set top_east_cells        {u_resp_xbar.g_lane*}
set top_north_cells       {u_cfg_regs.* u_clk_rst.* u_ctrl.*}
set top_input_cells       {u_resp_xbar.g_input}
set top_input_length      120.0

# ----------------------------------------------------------------------------
# Top layers
# ----------------------------------------------------------------------------
set top_signal_layers     {M2 M7}
set top_clock_layers      {M4 M7}
set top_over_slice_layers {M6 M7}
set top_supply_layers     {M1 M2 M7 M8 M9}
set top_mesh_layers       {M8 M9}
set top_route_adjustment  0.25

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set slice_density         0.60
set top_density           0.60
set max_fanout            24
set tap_distance          25

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set slice_chains          4
set top_chains            4
set scan_band             5.0
set sync_first_pattern    {*sync.first*}
