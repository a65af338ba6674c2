# Balistes-TDU slice: limits from the specification
kind = "block"
kit  = "asap7"

# planned ceiling: twice the estimate of 25,000 cells
cells = 50000

[limits]
# the 3% static drop per rail is shared: 0.5% in the slice, 2.5% at the top
ir_drop_pct = 0.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_256x32 = 2.0
fakeram7_64x21  = 0.6

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.938
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# outline at RTL freeze: the routed slice at 52% utilization
[[goal]]
figure = "die_area_um2"
max    = 11500
