# ============================================================================
# loads.sdc  Top port loads by interface
# ============================================================================

# Request and texel lanes
set_load 4 [get_ports -filter "direction == output" req_*]
set_load 4 [get_ports -filter "direction == output" tex_*]

# AXI4 read master
set_load 8 [get_ports -filter "direction == output" m_axi_*]

# AXI4-Lite slave
set_load 8 [get_ports -filter "direction == output" s_axil_*]

# Scan
set_load 8 [get_ports scan_out*]
