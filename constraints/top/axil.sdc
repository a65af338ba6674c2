# ============================================================================
# axil.sdc  AXI4-Lite slave on the north edge
# ============================================================================

set axil_inputs  [get_ports -filter "direction == input"  s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]

set_input_delay  {*}$lite_clk_edge -max 940 $axil_inputs
set_input_delay  {*}$lite_clk_edge -min 0   $axil_inputs
set_output_delay {*}$lite_clk_edge -max 940 $axil_outputs
set_output_delay {*}$lite_clk_edge -min 0   $axil_outputs
