# ============================================================================
# tdu_slice.toml  Sign-off configuration of the slice
# ============================================================================

include = "signoff/tdu_slice.limits.toml"
design  = "designs/tdu_slice.json"

# The bench run whose activity gives power; -D workload=test=NAME takes another
[vars]
workload = "test=workload"

[power]
workload = "$workload"

[files]
synth = "build/synth/tdu_slice/synth.v"
def   = "build/pnr/slice/9_final.def"
gds   = "build/pnr/slice/tdu_slice.gds"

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
