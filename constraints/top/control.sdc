# ============================================================================
# control.sdc  Clock enable, resets and test mode on the north edge
# ============================================================================

set_input_delay {*}$core_clk_edge -max 375 [get_ports {cfg_clk_en test_mode}]
set_input_delay {*}$core_clk_edge -min 0   [get_ports {cfg_clk_en test_mode}]

# Both resets are asserted without regard to any clock and are released
# through a synchronizer of their own clock, so recovery and removal at the
# first stages are not timed. Instead the wire to the synchronizers is
# bounded to one core cycle.
set_max_delay -ignore_clock_latency 938 -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# The synchronizer outputs close the handshake outputs as soon as a reset
# is asserted. Such a path ends on a port with its output delay counted in,
# so it gets one cycle of the port's own clock beyond that delay.
set_max_delay -ignore_clock_latency 1876 \
  -from [get_ports cfg_rst_n] \
  -to   [get_ports -filter "direction == output" s_axil_*]
