# ============================================================================
# lite_clk.sdc  AXI4-Lite clock from the core clock gate
# ============================================================================

# cfg_clk_en is high in every second core cycle, so the gate passes every
# second core pulse. The clock is defined on the gate's output pin, where
# the tree builder can follow it, and is timed with core_clk as one pair.
create_generated_clock -name lite_clk \
  -source [get_ports clk] \
  -edges  {1 2 5} \
  [get_pins u_clk_rst.u_lite_gate.u_icg/GCLK]
set_clock_uncertainty -setup 30 [get_clocks lite_clk]
set_clock_uncertainty -hold  10 [get_clocks lite_clk]
