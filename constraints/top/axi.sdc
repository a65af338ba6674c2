# ============================================================================
# axi.sdc  AXI4 read master on the west edge
# ============================================================================

set axi_inputs  [get_ports -filter "direction == input"  m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]

set_input_delay  {*}$core_clk_edge -max 470 $axi_inputs
set_input_delay  {*}$core_clk_edge -min 0   $axi_inputs
set_output_delay {*}$core_clk_edge -max 470 $axi_outputs
set_output_delay {*}$core_clk_edge -min 0   $axi_outputs
