# ============================================================================
# miss.sdc  Slice miss link to the fetch generator
# ============================================================================

set miss_outputs [get_ports -filter "direction == output" miss_*]

set_output_delay {*}$core_clk_edge -max 400 $miss_outputs
set_output_delay {*}$core_clk_edge -min 0   $miss_outputs
set_input_delay  {*}$core_clk_edge -max 400 [get_ports miss_credit]
set_input_delay  {*}$core_clk_edge -min 0   [get_ports miss_credit]
