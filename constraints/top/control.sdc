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
# synchronizers' asynchronous clear, at no particular clock edge. Each arc
# is bounded to the port's output delay plus one core cycle, so the receiver
# sees the port low no later than the third edge after the assertion, the
# edge on which the reset pipeline clears the logic behind the port. The
# AXI4 handshake outputs close only through their synchronizer's clear,
# which has no timing arc to its output, so no path runs from rst_n to them
# in this mode and they need no bound here.
set_max_delay -ignore_clock_latency 1313 \
  -from [get_ports rst_n] \
  -to   [get_ports {req_ready[*] tex_valid[*]}]
set_max_delay -ignore_clock_latency 1878 \
  -from [get_ports cfg_rst_n] \
  -to   [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid}]
