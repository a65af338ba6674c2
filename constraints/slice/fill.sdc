# ============================================================================
# fill.sdc  Slice fill link from the fetch generator
# ============================================================================

set fill_inputs [get_ports -filter "direction == input" fill_*]

set_input_delay  {*}$core_clk_edge -max 400 $fill_inputs
set_input_delay  {*}$core_clk_edge -min 0   $fill_inputs
set_output_delay {*}$core_clk_edge -max 400 [get_ports fill_credit]
set_output_delay {*}$core_clk_edge -min 0   [get_ports fill_credit]
