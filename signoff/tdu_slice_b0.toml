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

# The routed stepping A0 slice. Only the registers whose next state B0
# changes differ in logic, and only the dead gates of the old pointer cones
# leave the placement.
[frozen]
start  = "build/pnr/slice/9_final.def"
keep   = ["pins", "outline", "clock_tree", "placement", "logic"]
except = [
  # Bit pointer and its copy, bits 2 to 7: lengths 3 and 39 agree in bits 0 and 1
  "u_decoder.u_unpacker.pointer[2]", "u_decoder.u_unpacker.pointer[3]",
  "u_decoder.u_unpacker.pointer[4]", "u_decoder.u_unpacker.pointer[5]",
  "u_decoder.u_unpacker.pointer[6]", "u_decoder.u_unpacker.pointer[7]",
  "u_decoder.u_unpacker.shift_pointer[2]", "u_decoder.u_unpacker.shift_pointer[3]",
  "u_decoder.u_unpacker.shift_pointer[4]", "u_decoder.u_unpacker.shift_pointer[5]",
  "u_decoder.u_unpacker.shift_pointer[6]", "u_decoder.u_unpacker.shift_pointer[7]",
  # Predicted texels, which take the zero residuals of a flat subblock
  "u_decoder.u_predict.value*", "u_decoder.u_predict.texel_0_1*", "u_decoder.u_predict.texel_2_1*",
  # Gates of the A0 pointer cones, removed once nothing reads them
  "remap2924", "remap2925", "remap2926", "remap2927",
  "u_decoder._3729_", "u_decoder._3731_", "u_decoder._3740_", "u_decoder._3742_",
  "u_decoder._3743_", "u_decoder._3759_", "u_decoder._3761_", "u_decoder._3779_",
  "u_decoder._3784_", "u_decoder._3785_", "u_decoder._3799_", "u_decoder._3801_",
  "u_decoder._3813_", "u_decoder._3815_", "u_decoder._3818_", "u_decoder._3819_",
  "u_decoder._3820_", "u_decoder._3821_", "u_decoder._3822_", "u_decoder._3823_"
]
reason = "stepping B0 decodes allocation code 7 as a flat subblock: the bit pointer advances by 3 and every residual is zero, so these registers take new logic and the A0 pointer gates that nothing reads are removed"

# Goals of the change
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 300
