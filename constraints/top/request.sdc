# ============================================================================
# request.sdc  Request lanes on the west edge
# ============================================================================

set request_inputs  [get_ports -filter "direction == input"  req_*]
set request_outputs [get_ports -filter "direction == output" req_*]

set_input_delay  {*}$core_clk_edge -max 375 $request_inputs
set_input_delay  {*}$core_clk_edge -min 0   $request_inputs
set_output_delay {*}$core_clk_edge -max 375 $request_outputs
set_output_delay {*}$core_clk_edge -min 0   $request_outputs
