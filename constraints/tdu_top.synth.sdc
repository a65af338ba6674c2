# ============================================================================
# tdu_top.synth.sdc  Top constraints for synthesis
# ============================================================================

# The functional constraints without the clear arcs of the reset registers.
# The handshake bounds that need those arcs are wire bounds, which layout
# closes. The pipeline registers whose clear arcs the functional
# constraints disable have those pins only once they are mapped, and the
# disable on the unmapped registers changes the netlist beyond those arcs.

set here [file dirname [info script]]

source [file join $here tdu_top.func.sdc]

set ::sta_preset_clear_arcs_enabled 0
unset_disable_timing -from RESETN -to QN \
  [get_cells {u_clk_rst.core_rst_n$_DFF_PN0_ u_clk_rst.row_rst_n*$_DFF_PN0_ u_clk_rst.lite_rst_n$_DFF_PN0_}]
