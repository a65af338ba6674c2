# ============================================================================
# scan_clk.sdc  Slice scan shift clock
# ============================================================================

create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold  10 [get_clocks scan_clk]
