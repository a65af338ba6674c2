# ============================================================================
# tdu_top.toml  Sign-off configuration of the top
# ============================================================================

include = ["signoff/tdu_top.limits.toml", "signoff/tdu_top.power.toml"]
design  = "design.json"

# The layout comes from the flow's build folder; -D pnr=FOLDER judges another,
# and -D workload=test=NAME takes power from another bench run
[vars]
pnr      = "build/pnr"
workload = "test=workload"

[power]
workload = "$workload"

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
