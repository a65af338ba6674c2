# ============================================================================
# shift_ports.sdc  Every slice port against the scan clock
# ============================================================================

set shift_inputs [all_inputs -no_clocks]

set_input_delay  {*}$scan_clk_edge -max 2500 $shift_inputs
set_input_delay  {*}$scan_clk_edge -min 0    $shift_inputs
set_output_delay {*}$scan_clk_edge -max 2500 [all_outputs]
set_output_delay {*}$scan_clk_edge -min 0    [all_outputs]
