# ============================================================================
# tdu_slice_b0.toml  Sign-off configuration of the stepping B0 slice
# ============================================================================

include = "signoff/tdu_slice.limits.toml"
design  = "designs/tdu_slice_b0.json"

[files]
synth = "build/eco/b0/synth/synth.v"
def   = "build/eco/b0/pnr/9_final.def"
gds   = "build/eco/b0/pnr/tdu_slice.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/tdu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tdu_slice.shift.sdc"]

# Macros
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x21"
model = ["tb/sram/fakeram7_64x21.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Port budgets of the slice, derived from the floorplan in the constraints chapter
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 8.0

[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 8.0

# The routed stepping A0 slice. B0 is a metal-only change: it rewires spare
# cells that A0 carries, so every cell stays where A0 has it, with its master,
# and only the wires of M1 to M5 and their vias change.
[frozen]
start  = "build/pnr/slice/9_final.def"
keep   = ["base_layers", "clock_tree", "pins", "outline"]
layers = ["V5", "M6"]
reason = "stepping B0 decodes allocation code 7 as a flat subblock on the spare cells of A0: only signal wires on M1 to M5 and the vias V1 to V4 change, and the supply straps on M6 with their vias stay"

# Goals of the change
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_removed + cells_moved + cells_resized"
max    = 0
