# ============================================================================
# texel.sdc  Texel lanes on the east edge
# ============================================================================

set texel_outputs [get_ports tex_*]

set_output_delay {*}$core_clk_edge -max 375 $texel_outputs
set_output_delay {*}$core_clk_edge -min 0   $texel_outputs
