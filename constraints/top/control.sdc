# ============================================================================
# control.sdc  Clock enable, resets and test mode on the north edge
# ============================================================================

set_input_delay {*}$core_clk_edge -max 375 [get_ports {cfg_clk_en test_mode}]
set_input_delay {*}$core_clk_edge -min 0   [get_ports {cfg_clk_en test_mode}]

# ----------------------------------------------------------------------------
# Resets into the synchronizers
# ----------------------------------------------------------------------------

# Both resets are asserted without regard to any clock and are released
# through a synchronizer of their own clock, so recovery and removal at the
# first stages are not timed. Instead the wire to the synchronizers is
# bounded to one core cycle.
set_max_delay -ignore_clock_latency 938 -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# ----------------------------------------------------------------------------
# Resets to the handshake outputs
# ----------------------------------------------------------------------------

# An asserted reset closes the handshake outputs of its domain through the
# asynchronous clear of the port group's synchronizer and release register,
# at no particular clock edge. With test_mode at 0 only that clear closes
# the port, and the timer leaves clear-to-output arcs out unless they are
# enabled, so they are enabled here.
set ::sta_preset_clear_arcs_enabled 1

# The last pipeline stages, with the copies for the slice rows, are cleared
# at once as well. Their clears reach the units' synchronous resets, which
# sample them on a clock edge within the reset's minimum length, and the
# slices' reset registers, which fan out in the same way. Those arcs close
# no port, and the lite port gate also closes through its synchronizer's
# clear, so they are left out of the bounds.
set_disable_timing -from RESETN -to QN \
  [get_cells {u_clk_rst.core_rst_n$_DFF_PN0_ u_clk_rst.row_rst_n*$_DFF_PN0_ u_clk_rst.lite_rst_n$_DFF_PN0_}]

# Each path to a handshake output is bounded to the port's output delay plus
# one core cycle, so the receiver sees the port low no later than the third
# edge after the assertion, the edge on which the reset pipeline clears the
# logic behind the port.
set_max_delay -ignore_clock_latency 1313 \
  -from [get_ports rst_n] \
  -to   [get_ports {req_ready[*] tex_valid[*]}]
set_max_delay -ignore_clock_latency 1408 \
  -from [get_ports rst_n] \
  -to   [get_ports {m_axi_arvalid m_axi_rready}]
set_max_delay -ignore_clock_latency 1878 \
  -from [get_ports cfg_rst_n] \
  -to   [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid}]
