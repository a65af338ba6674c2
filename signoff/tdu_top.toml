# ============================================================================
# tdu_top.toml  Sign-off configuration of the top
# ============================================================================

include = "signoff/tdu_top.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/tdu_top/synth.v"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/tdu_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tdu_top.shift.sdc"]

# Macros
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x21"
model = ["tb/sram/fakeram7_64x21.sv"]

[[macro]]
name = "tdu_slice"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"
