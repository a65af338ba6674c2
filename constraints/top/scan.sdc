# ============================================================================
# scan.sdc  Scan ports against the core clock
# ============================================================================

set scan_inputs [get_ports {scan_en scan_in*}]

set_input_delay  {*}$core_clk_edge -max 375 $scan_inputs
set_input_delay  {*}$core_clk_edge -min 0   $scan_inputs
set_output_delay {*}$core_clk_edge -max 375 [get_ports scan_out*]
set_output_delay {*}$core_clk_edge -min 0   [get_ports scan_out*]
