# ============================================================================
# tdu_top.toml  Sign-off configuration of the top
# ============================================================================

include = "signoff/tdu_top.limits.toml"
design  = "design.json"

# The layout comes from the flow's build folder; -D pnr=FOLDER judges another
[vars]
pnr = "build/pnr"

[files]
synth = "build/synth/tdu_top/synth.v"
def   = "$pnr/top/8_final.def"
gds   = "$pnr/top/tdu_top.gds"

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
lef  = "$pnr/slice/tdu_slice.lef"
gds  = "$pnr/slice/tdu_slice.gds"
lib  = { slow = "$pnr/slice/tdu_slice_ss.lib", typical = "$pnr/slice/tdu_slice_tt.lib", fast = "$pnr/slice/tdu_slice_ff.lib" }

# Reset crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clk_rst.u_core_sync.first_n", "u_clk_rst.u_core_sync.second_n",
          "u_clk_rst.g_port[0].u_port_sync.first_n", "u_clk_rst.g_port[0].u_port_sync.second_n",
          "u_clk_rst.g_port[1].u_port_sync.first_n", "u_clk_rst.g_port[1].u_port_sync.second_n",
          "u_clk_rst.g_port[2].u_port_sync.first_n", "u_clk_rst.g_port[2].u_port_sync.second_n"]
reason = "rst_n asserts at once and leaves through the core's two-stage synchronizer and one for each port group (specification, resets)"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_clk_rst.core_stage_n", "u_clk_rst.core_rst_n", "u_clk_rst.row_rst_n",
          "u_clk_rst.g_port[0].release_n", "u_clk_rst.g_port[1].release_n", "u_clk_rst.g_port[2].release_n"]
reason = "reset pipeline stages: rst_n clears each at once and each releases one core cycle after the synchronizer or stage before it, so only the release is timed (design review, case L3)"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
to     = ["u_clk_rst.u_lite_sync.first_n", "u_clk_rst.u_lite_sync.second_n"]
reason = "cfg_rst_n asserts at once and leaves through the lite domain's two-stage synchronizer (specification, resets)"

[[crossing]]
scheme = "synchroniser"
from   = ["cfg_rst_n"]
to     = ["u_clk_rst.u_config_sync.first"]
reason = "the core sees the configuration reset through a synchronizer of its own, also with the lite clock stopped (design review, case S3)"

[[crossing]]
scheme = "other"
from   = ["cfg_rst_n"]
to     = ["u_clk_rst.lite_stage_n", "u_clk_rst.lite_rst_n"]
reason = "reset pipeline stages of the lite domain: cleared at once, released one lite cycle after the synchronizer or stage before it"

# Ports that the interface fixes
[[allow]]
what   = "constant_output"
names  = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_arcache", "m_axi_arprot",
          "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]"]
reason = "every read is one 16-byte INCR beat of an aligned block, with fixed cache and protection attributes (interface specification, AXI4 read port)"

[[allow]]
what   = "unread_input"
names  = ["m_axi_rlast", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]",
          "s_axil_arprot", "s_axil_awprot"]
reason = "reads are single beats, so RLAST carries nothing; the register file is word-addressed and ignores the byte offset and the protection attributes (interface specification)"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Static drop, fed only under the bumps. Each rail's bumps stand on a 43.2 um
# grid (two pitches of the M8 and M9 mesh) at the crossings of its own
# straps, with the VSS grid offset by half a pitch in both directions, and no
# bump where the strap would pass the die's edge. Each 16 um pad feeds the M9
# strap under it at three points 6 um apart.
[power]
sources.VDD = [
  ["M9", 7.2, 1.2], ["M9", 7.2, 7.2], ["M9", 7.2, 13.2],
  ["M9", 7.2, 44.4], ["M9", 7.2, 50.4], ["M9", 7.2, 56.4],
  ["M9", 7.2, 87.6], ["M9", 7.2, 93.6], ["M9", 7.2, 99.6],
  ["M9", 7.2, 130.8], ["M9", 7.2, 136.8], ["M9", 7.2, 142.8],
  ["M9", 7.2, 174.0], ["M9", 7.2, 180.0], ["M9", 7.2, 186.0],
  ["M9", 7.2, 217.2], ["M9", 7.2, 223.2], ["M9", 7.2, 229.2],
  ["M9", 7.2, 260.4], ["M9", 7.2, 266.4], ["M9", 7.2, 272.4],
  ["M9", 7.2, 303.6], ["M9", 7.2, 309.6], ["M9", 7.2, 315.6],
  ["M9", 7.2, 346.8], ["M9", 7.2, 352.8], ["M9", 7.2, 358.8],
  ["M9", 7.2, 390.0], ["M9", 7.2, 396.0],
  ["M9", 50.4, 1.2], ["M9", 50.4, 7.2], ["M9", 50.4, 13.2],
  ["M9", 50.4, 44.4], ["M9", 50.4, 50.4], ["M9", 50.4, 56.4],
  ["M9", 50.4, 87.6], ["M9", 50.4, 93.6], ["M9", 50.4, 99.6],
  ["M9", 50.4, 130.8], ["M9", 50.4, 136.8], ["M9", 50.4, 142.8],
  ["M9", 50.4, 174.0], ["M9", 50.4, 180.0], ["M9", 50.4, 186.0],
  ["M9", 50.4, 217.2], ["M9", 50.4, 223.2], ["M9", 50.4, 229.2],
  ["M9", 50.4, 260.4], ["M9", 50.4, 266.4], ["M9", 50.4, 272.4],
  ["M9", 50.4, 303.6], ["M9", 50.4, 309.6], ["M9", 50.4, 315.6],
  ["M9", 50.4, 346.8], ["M9", 50.4, 352.8], ["M9", 50.4, 358.8],
  ["M9", 50.4, 390.0], ["M9", 50.4, 396.0],
  ["M9", 93.6, 1.2], ["M9", 93.6, 7.2], ["M9", 93.6, 13.2],
  ["M9", 93.6, 44.4], ["M9", 93.6, 50.4], ["M9", 93.6, 56.4],
  ["M9", 93.6, 87.6], ["M9", 93.6, 93.6], ["M9", 93.6, 99.6],
  ["M9", 93.6, 130.8], ["M9", 93.6, 136.8], ["M9", 93.6, 142.8],
  ["M9", 93.6, 174.0], ["M9", 93.6, 180.0], ["M9", 93.6, 186.0],
  ["M9", 93.6, 217.2], ["M9", 93.6, 223.2], ["M9", 93.6, 229.2],
  ["M9", 93.6, 260.4], ["M9", 93.6, 266.4], ["M9", 93.6, 272.4],
  ["M9", 93.6, 303.6], ["M9", 93.6, 309.6], ["M9", 93.6, 315.6],
  ["M9", 93.6, 346.8], ["M9", 93.6, 352.8], ["M9", 93.6, 358.8],
  ["M9", 93.6, 390.0], ["M9", 93.6, 396.0],
  ["M9", 136.8, 1.2], ["M9", 136.8, 7.2], ["M9", 136.8, 13.2],
  ["M9", 136.8, 44.4], ["M9", 136.8, 50.4], ["M9", 136.8, 56.4],
  ["M9", 136.8, 87.6], ["M9", 136.8, 93.6], ["M9", 136.8, 99.6],
  ["M9", 136.8, 130.8], ["M9", 136.8, 136.8], ["M9", 136.8, 142.8],
  ["M9", 136.8, 174.0], ["M9", 136.8, 180.0], ["M9", 136.8, 186.0],
  ["M9", 136.8, 217.2], ["M9", 136.8, 223.2], ["M9", 136.8, 229.2],
  ["M9", 136.8, 260.4], ["M9", 136.8, 266.4], ["M9", 136.8, 272.4],
  ["M9", 136.8, 303.6], ["M9", 136.8, 309.6], ["M9", 136.8, 315.6],
  ["M9", 136.8, 346.8], ["M9", 136.8, 352.8], ["M9", 136.8, 358.8],
  ["M9", 136.8, 390.0], ["M9", 136.8, 396.0],
  ["M9", 180.0, 1.2], ["M9", 180.0, 7.2], ["M9", 180.0, 13.2],
  ["M9", 180.0, 44.4], ["M9", 180.0, 50.4], ["M9", 180.0, 56.4],
  ["M9", 180.0, 87.6], ["M9", 180.0, 93.6], ["M9", 180.0, 99.6],
  ["M9", 180.0, 130.8], ["M9", 180.0, 136.8], ["M9", 180.0, 142.8],
  ["M9", 180.0, 174.0], ["M9", 180.0, 180.0], ["M9", 180.0, 186.0],
  ["M9", 180.0, 217.2], ["M9", 180.0, 223.2], ["M9", 180.0, 229.2],
  ["M9", 180.0, 260.4], ["M9", 180.0, 266.4], ["M9", 180.0, 272.4],
  ["M9", 180.0, 303.6], ["M9", 180.0, 309.6], ["M9", 180.0, 315.6],
  ["M9", 180.0, 346.8], ["M9", 180.0, 352.8], ["M9", 180.0, 358.8],
  ["M9", 180.0, 390.0], ["M9", 180.0, 396.0],
  ["M9", 223.2, 1.2], ["M9", 223.2, 7.2], ["M9", 223.2, 13.2],
  ["M9", 223.2, 44.4], ["M9", 223.2, 50.4], ["M9", 223.2, 56.4],
  ["M9", 223.2, 87.6], ["M9", 223.2, 93.6], ["M9", 223.2, 99.6],
  ["M9", 223.2, 130.8], ["M9", 223.2, 136.8], ["M9", 223.2, 142.8],
  ["M9", 223.2, 174.0], ["M9", 223.2, 180.0], ["M9", 223.2, 186.0],
  ["M9", 223.2, 217.2], ["M9", 223.2, 223.2], ["M9", 223.2, 229.2],
  ["M9", 223.2, 260.4], ["M9", 223.2, 266.4], ["M9", 223.2, 272.4],
  ["M9", 223.2, 303.6], ["M9", 223.2, 309.6], ["M9", 223.2, 315.6],
  ["M9", 223.2, 346.8], ["M9", 223.2, 352.8], ["M9", 223.2, 358.8],
  ["M9", 223.2, 390.0], ["M9", 223.2, 396.0],
  ["M9", 266.4, 1.2], ["M9", 266.4, 7.2], ["M9", 266.4, 13.2],
  ["M9", 266.4, 44.4], ["M9", 266.4, 50.4], ["M9", 266.4, 56.4],
  ["M9", 266.4, 87.6], ["M9", 266.4, 93.6], ["M9", 266.4, 99.6],
  ["M9", 266.4, 130.8], ["M9", 266.4, 136.8], ["M9", 266.4, 142.8],
  ["M9", 266.4, 174.0], ["M9", 266.4, 180.0], ["M9", 266.4, 186.0],
  ["M9", 266.4, 217.2], ["M9", 266.4, 223.2], ["M9", 266.4, 229.2],
  ["M9", 266.4, 260.4], ["M9", 266.4, 266.4], ["M9", 266.4, 272.4],
  ["M9", 266.4, 303.6], ["M9", 266.4, 309.6], ["M9", 266.4, 315.6],
  ["M9", 266.4, 346.8], ["M9", 266.4, 352.8], ["M9", 266.4, 358.8],
  ["M9", 266.4, 390.0], ["M9", 266.4, 396.0],
]
sources.VSS = [
  ["M9", 25.6, 19.6], ["M9", 25.6, 25.6], ["M9", 25.6, 31.6],
  ["M9", 25.6, 62.8], ["M9", 25.6, 68.8], ["M9", 25.6, 74.8],
  ["M9", 25.6, 106.0], ["M9", 25.6, 112.0], ["M9", 25.6, 118.0],
  ["M9", 25.6, 149.2], ["M9", 25.6, 155.2], ["M9", 25.6, 161.2],
  ["M9", 25.6, 192.4], ["M9", 25.6, 198.4], ["M9", 25.6, 204.4],
  ["M9", 25.6, 235.6], ["M9", 25.6, 241.6], ["M9", 25.6, 247.6],
  ["M9", 25.6, 278.8], ["M9", 25.6, 284.8], ["M9", 25.6, 290.8],
  ["M9", 25.6, 322.0], ["M9", 25.6, 328.0], ["M9", 25.6, 334.0],
  ["M9", 25.6, 365.2], ["M9", 25.6, 371.2], ["M9", 25.6, 377.2],
  ["M9", 68.8, 19.6], ["M9", 68.8, 25.6], ["M9", 68.8, 31.6],
  ["M9", 68.8, 62.8], ["M9", 68.8, 68.8], ["M9", 68.8, 74.8],
  ["M9", 68.8, 106.0], ["M9", 68.8, 112.0], ["M9", 68.8, 118.0],
  ["M9", 68.8, 149.2], ["M9", 68.8, 155.2], ["M9", 68.8, 161.2],
  ["M9", 68.8, 192.4], ["M9", 68.8, 198.4], ["M9", 68.8, 204.4],
  ["M9", 68.8, 235.6], ["M9", 68.8, 241.6], ["M9", 68.8, 247.6],
  ["M9", 68.8, 278.8], ["M9", 68.8, 284.8], ["M9", 68.8, 290.8],
  ["M9", 68.8, 322.0], ["M9", 68.8, 328.0], ["M9", 68.8, 334.0],
  ["M9", 68.8, 365.2], ["M9", 68.8, 371.2], ["M9", 68.8, 377.2],
  ["M9", 112.0, 19.6], ["M9", 112.0, 25.6], ["M9", 112.0, 31.6],
  ["M9", 112.0, 62.8], ["M9", 112.0, 68.8], ["M9", 112.0, 74.8],
  ["M9", 112.0, 106.0], ["M9", 112.0, 112.0], ["M9", 112.0, 118.0],
  ["M9", 112.0, 149.2], ["M9", 112.0, 155.2], ["M9", 112.0, 161.2],
  ["M9", 112.0, 192.4], ["M9", 112.0, 198.4], ["M9", 112.0, 204.4],
  ["M9", 112.0, 235.6], ["M9", 112.0, 241.6], ["M9", 112.0, 247.6],
  ["M9", 112.0, 278.8], ["M9", 112.0, 284.8], ["M9", 112.0, 290.8],
  ["M9", 112.0, 322.0], ["M9", 112.0, 328.0], ["M9", 112.0, 334.0],
  ["M9", 112.0, 365.2], ["M9", 112.0, 371.2], ["M9", 112.0, 377.2],
  ["M9", 155.2, 19.6], ["M9", 155.2, 25.6], ["M9", 155.2, 31.6],
  ["M9", 155.2, 62.8], ["M9", 155.2, 68.8], ["M9", 155.2, 74.8],
  ["M9", 155.2, 106.0], ["M9", 155.2, 112.0], ["M9", 155.2, 118.0],
  ["M9", 155.2, 149.2], ["M9", 155.2, 155.2], ["M9", 155.2, 161.2],
  ["M9", 155.2, 192.4], ["M9", 155.2, 198.4], ["M9", 155.2, 204.4],
  ["M9", 155.2, 235.6], ["M9", 155.2, 241.6], ["M9", 155.2, 247.6],
  ["M9", 155.2, 278.8], ["M9", 155.2, 284.8], ["M9", 155.2, 290.8],
  ["M9", 155.2, 322.0], ["M9", 155.2, 328.0], ["M9", 155.2, 334.0],
  ["M9", 155.2, 365.2], ["M9", 155.2, 371.2], ["M9", 155.2, 377.2],
  ["M9", 198.4, 19.6], ["M9", 198.4, 25.6], ["M9", 198.4, 31.6],
  ["M9", 198.4, 62.8], ["M9", 198.4, 68.8], ["M9", 198.4, 74.8],
  ["M9", 198.4, 106.0], ["M9", 198.4, 112.0], ["M9", 198.4, 118.0],
  ["M9", 198.4, 149.2], ["M9", 198.4, 155.2], ["M9", 198.4, 161.2],
  ["M9", 198.4, 192.4], ["M9", 198.4, 198.4], ["M9", 198.4, 204.4],
  ["M9", 198.4, 235.6], ["M9", 198.4, 241.6], ["M9", 198.4, 247.6],
  ["M9", 198.4, 278.8], ["M9", 198.4, 284.8], ["M9", 198.4, 290.8],
  ["M9", 198.4, 322.0], ["M9", 198.4, 328.0], ["M9", 198.4, 334.0],
  ["M9", 198.4, 365.2], ["M9", 198.4, 371.2], ["M9", 198.4, 377.2],
  ["M9", 241.6, 19.6], ["M9", 241.6, 25.6], ["M9", 241.6, 31.6],
  ["M9", 241.6, 62.8], ["M9", 241.6, 68.8], ["M9", 241.6, 74.8],
  ["M9", 241.6, 106.0], ["M9", 241.6, 112.0], ["M9", 241.6, 118.0],
  ["M9", 241.6, 149.2], ["M9", 241.6, 155.2], ["M9", 241.6, 161.2],
  ["M9", 241.6, 192.4], ["M9", 241.6, 198.4], ["M9", 241.6, 204.4],
  ["M9", 241.6, 235.6], ["M9", 241.6, 241.6], ["M9", 241.6, 247.6],
  ["M9", 241.6, 278.8], ["M9", 241.6, 284.8], ["M9", 241.6, 290.8],
  ["M9", 241.6, 322.0], ["M9", 241.6, 328.0], ["M9", 241.6, 334.0],
  ["M9", 241.6, 365.2], ["M9", 241.6, 371.2], ["M9", 241.6, 377.2],
]
