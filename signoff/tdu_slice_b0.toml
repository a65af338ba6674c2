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
  # Predicted texels, which take the zero residuals of a flat subblock
  "u_decoder.u_predict.value*", "u_decoder.u_predict.texel_0_1*", "u_decoder.u_predict.texel_2_1*",
  # Written from the patch's cell report by flow/eco/frozen_except.tcl
  # Registers given a new cone
  "u_decoder.u_unpacker.pointer[2]", "u_decoder.u_unpacker.pointer[3]",
  "u_decoder.u_unpacker.pointer[4]", "u_decoder.u_unpacker.pointer[5]",
  "u_decoder.u_unpacker.pointer[6]", "u_decoder.u_unpacker.pointer[7]",
  "u_decoder.u_unpacker.shift_pointer[2]", "u_decoder.u_unpacker.shift_pointer[3]",
  "u_decoder.u_unpacker.shift_pointer[4]", "u_decoder.u_unpacker.shift_pointer[5]",
  "u_decoder.u_unpacker.shift_pointer[6]", "u_decoder.u_unpacker.shift_pointer[7]",
  # Gates of the A0 cones, removed once nothing reads them
  "remap2976", "remap2977", "remap2989", "u_decoder._3648_", "u_decoder._3649_",
  "u_decoder._3651_", "u_decoder._3652_", "u_decoder._3663_", "u_decoder._3664_",
  "u_decoder._3673_", "u_decoder._3674_", "u_decoder._3679_", "u_decoder._3680_",
  "u_decoder._3681_", "u_decoder._3702_", "u_decoder._3703_", "u_decoder._3712_",
  "u_decoder._3713_", "u_decoder._3719_", "u_decoder._3720_", "u_decoder._3725_",
  "u_decoder._3726_", "u_decoder._3730_", "u_decoder._3731_", "u_decoder._3732_",
  "u_decoder._3735_", "u_decoder._3736_", "u_decoder._3737_", "u_decoder._3739_",
  "u_decoder._3740_"
]
reason = "stepping B0 decodes allocation code 7 as a flat subblock: the bit pointer advances by 3 and every residual is zero, so these registers take new logic and the A0 pointer gates that nothing reads are removed"

# Goals of the change
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 300
