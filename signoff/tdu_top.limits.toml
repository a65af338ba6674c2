# Balistes-TDU top: limits from the specification
kind = "block"
kit  = "asap7"

# planned ceiling: twice the estimate of 15,000 cells for the top's own logic
cells = 30000

[limits]
# the 3% static drop per rail is shared: 0.5% in the slice, 2.5% at the top
ir_drop_pct = 2.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# clocks
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.938
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["lite_clk"]
modes          = ["func"]
period_ns      = 1.876
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# port budgets, functional mode
[[timing.port]]
name      = ["req_*"]
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["m_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 8.0

[[timing.port]]
name      = ["tex_*"]
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["s_axil_*"]
modes     = ["func"]
input_ns  = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 8.0

# port budgets, scan shift: every port against scan_clk
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 8.0

# clock, resets, clock enable and scan ports in functional mode
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 8.0

# throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_hit_quads_per_cycle"
min    = 3.95

[[goal]]
figure = "bench_max_hit_latency_cycles"
max    = 10

[[goal]]
figure = "bench_max_decode_cycles_per_block"
max    = 4.0

# outline at RTL freeze: 1.4 times as tall as wide, slices at 52%
# utilization, channels and strips at most 10 um
[[goal]]
figure = "die_area_um2"
max    = 110000
