# ============================================================================
# response.sdc  Slice response link to the crossbar
# ============================================================================

set response_outputs [get_ports -filter "direction == output" resp_*]

set_output_delay {*}$core_clk_edge -max 400 $response_outputs
set_output_delay {*}$core_clk_edge -min 0   $response_outputs
set_input_delay  {*}$core_clk_edge -max 400 [get_ports resp_credit]
set_input_delay  {*}$core_clk_edge -min 0   [get_ports resp_credit]
