# ============================================================================
# flow_control.sdc  Clock enable, resets and test mode in the flow
# ============================================================================

set_input_delay {*}$core_clk_edge -max 375 [get_ports cfg_clk_en]
set_input_delay {*}$core_clk_edge -min 0   [get_ports cfg_clk_en]

# With test_mode free, the resets also reach the reset pipelines and the
# handshake gates through the synchronizer bypass, as they do in shift mode,
# where they are timed as inputs with no minimum delay. They take a minimum
# delay of 0 here, so that the flow repairs hold on those paths.
set static_inputs [get_ports {rst_n cfg_rst_n test_mode}]
set_input_delay {*}$core_clk_edge -max 0 $static_inputs
set_input_delay {*}$core_clk_edge -min 0 $static_inputs

# The resets are asserted without regard to any clock, and test_mode stands
# still between test sessions, so their long paths are bounded to one cycle
# of the clock that they end on, beyond the output delay where they end on a
# handshake output.
set_max_delay -ignore_clock_latency 938 -from $static_inputs
set_max_delay -ignore_clock_latency 1876 \
  -from [get_ports {cfg_rst_n test_mode}] \
  -to   [get_ports -filter "direction == output" s_axil_*]
