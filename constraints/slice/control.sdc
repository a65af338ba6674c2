# ============================================================================
# control.sdc  Slice reset, invalidation and idle
# ============================================================================

# rst_n comes from the top's reset pipeline and is synchronous here
set control_inputs [get_ports {rst_n inval_start}]

set_input_delay  {*}$core_clk_edge -max 400 $control_inputs
set_input_delay  {*}$core_clk_edge -min 0   $control_inputs
set_output_delay {*}$core_clk_edge -max 400 [get_ports idle]
set_output_delay {*}$core_clk_edge -min 0   [get_ports idle]
