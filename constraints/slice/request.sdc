# ============================================================================
# request.sdc  Slice request link from the distributor
# ============================================================================

set request_inputs [get_ports -filter "direction == input" req_*]

set_input_delay  {*}$core_clk_edge -max 400 $request_inputs
set_input_delay  {*}$core_clk_edge -min 0   $request_inputs
set_output_delay {*}$core_clk_edge -max 400 [get_ports req_credit]
set_output_delay {*}$core_clk_edge -min 0   [get_ports req_credit]
