# ============================================================================
# plan_top.tcl  Top pin order, placed groups and route limits
# ============================================================================
# Plain values only: scripts/check_floorplan.py reads this file as well.

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Request pins go lane by lane. Texel pins go bit by bit, with the four lanes
# of a bit side by side, evenly over the east edge. Fields are port, width of
# one lane, first and last bit, south to north.
set top_request_order     {req_valid 1 0 0 req_ready 1 0 0 req_tag 8 0 7 req_desc 3 0 2 \
                           req_block_x 11 0 10 req_block_y 11 0 10 req_texel_x 2 0 1 req_texel_y 2 0 1}
set top_texel_order       {tex_data 128 0 63 tex_valid 1 0 0 tex_error 1 0 0 tex_tag 8 0 7 \
                           tex_data 128 64 127}
set top_lanes             4

# ----------------------------------------------------------------------------
# Rows and rails beside the slices
# ----------------------------------------------------------------------------
# Gap (um) between a slice's side and the ends of the rows and rails
set top_side_halo         0.108

# Layer of the north edge's pins, and the clearance (um) that the rails'
# via stacks keep from them
set top_edge_pin_layer    M5
set top_edge_pin_clearance 0.1

# ----------------------------------------------------------------------------
# Groups placed by the flow
# ----------------------------------------------------------------------------
# Buffer of each fill bit over a slice column, and the channels that hold
# these buffers (all four: channels 1 and 2 alone took channel 2 to 94%)
set top_fill_buffer       BUFx4f_ASAP7_75t_R
set top_fill_first_channel 0
set top_fill_channels     4

# ----------------------------------------------------------------------------
# Crossbar
# ----------------------------------------------------------------------------
# The entries of each crossbar input stand in the channel under the response
# pins of their slice, in columns of this many rows at this density.
set top_input_registers   {u_resp_xbar.g_input*.held_entry* u_resp_xbar.g_input*.g_entry*.stored*}
set top_input_rows        26
set top_input_density     0.5

# Each lane output register and its private select logic form a cluster in a
# slot of this width and height in rows, in the east strip beside its pin.
set top_output_registers  {u_resp_xbar.g_lane* u_resp_xbar.tex_valid*}
set top_cluster_width     4.05
set top_cluster_rows      4

# State of lane k's arbiter (@ stands for k), placed at the east end of
# channel k, this far (um) west of the strip
set top_arbiter_registers {u_resp_xbar.g_lane?@?.above*}
set top_arbiter_setback   12.0

# ----------------------------------------------------------------------------
# Route trial
# ----------------------------------------------------------------------------
# The share of the usable tracks that a channel may fill, and the width of the
# M7 corridor over the outer part of each column
set top_channel_limit     0.75
set top_corridor_width    40.0

# Global route overflow (tracks) past which the route stage stops before
# detailed routing
set top_route_overflow_limit 2000
