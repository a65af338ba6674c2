# ============================================================================
# core_clk.sdc  Slice core clock
# ============================================================================

create_clock -name core_clk -period 938 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]
