# ============================================================================
# flow_control.sdc  Clock enable, resets and test ports in the flow
# ============================================================================

set_input_delay {*}$core_clk_edge -max 375 [get_ports cfg_clk_en]
set_input_delay {*}$core_clk_edge -min 0   [get_ports cfg_clk_en]

# ----------------------------------------------------------------------------
# Resets and test mode
# ----------------------------------------------------------------------------

# With test_mode free, the resets also reach the reset pipelines and the
# handshake gates through the synchronizer bypass, as they do in shift mode,
# where they are timed as inputs with no minimum delay. They take a minimum
# delay of 0 here, so that the flow repairs hold on those paths. They take
# no maximum delay, because one on the reference register would add that
# register's clock arrival to every bound below, which count from the pin
# as in functional mode.
set static_inputs [get_ports {rst_n cfg_rst_n test_mode}]
set_input_delay {*}$core_clk_edge -min 0 $static_inputs

# The resets also close the handshake outputs through the asynchronous clear
# of each port group's synchronizer and release register, whose
# clear-to-output arcs the timer leaves out unless they are enabled.
set ::sta_preset_clear_arcs_enabled 1

# The last pipeline stages, with the copies for the slice rows, are cleared
# at once as well. Their clears reach the units' synchronous resets, which
# sample them on a clock edge within the reset's minimum length, and the
# slices' reset registers, which fan out in the same way. Those arcs close
# no port, and the lite port gate also closes through its synchronizer's
# clear, so they are left out of the bounds.
set_disable_timing -from RESETN -to QN \
  [get_cells {u_clk_rst.core_rst_n$_DFF_PN0_ u_clk_rst.row_rst_n*$_DFF_PN0_ u_clk_rst.lite_rst_n$_DFF_PN0_}]

# The resets are asserted without regard to any clock, and test_mode stands
# still between test sessions, so their long paths are bounded to one core
# cycle. Where they close a handshake output, through the bypass or the
# clear, the bound is the port's output delay plus one core cycle, as in
# functional mode.
set_max_delay -ignore_clock_latency 938 -from $static_inputs
set_max_delay -ignore_clock_latency 1313 \
  -from [get_ports {rst_n test_mode}] \
  -to   [get_ports {req_ready[*] tex_valid[*]}]
set_max_delay -ignore_clock_latency 1408 \
  -from [get_ports {rst_n test_mode}] \
  -to   [get_ports {m_axi_arvalid m_axi_rready}]
set_max_delay -ignore_clock_latency 1878 \
  -from [get_ports {cfg_rst_n test_mode}] \
  -to   [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid}]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# scan_en changes only between shift and capture, at the pace of the 10 ns
# scan clock, so shift mode leaves 10000 - 2500 = 7500 ps from a change to
# the next rising clock edge. Eight core cycles after the 375 ps input delay
# of the scan ports give the enable 8 x 938 - 375 = 7129 ps, which is less.
# Four lite cycles end on the same edge, or one core cycle sooner when the
# enable is launched between two lite edges. The hold check is moved back by
# as many cycles, so it stays at the launch edge and the flow still repairs
# hold on the enable. The scan shift simulation of the top asserts that no
# rising edge of clk comes less than 7129 ps after a change of scan_en.
set scan_enable [get_ports scan_en]
set_multicycle_path -setup -end 8 -from $scan_enable -to [get_clocks core_clk]
set_multicycle_path -hold  -end 7 -from $scan_enable -to [get_clocks core_clk]
set_multicycle_path -setup -end 4 -from $scan_enable -to [get_clocks lite_clk]
set_multicycle_path -hold  -end 3 -from $scan_enable -to [get_clocks lite_clk]
