# ============================================================================
# plan_top.tcl  Top pin order, placed groups and route limits
# ============================================================================
# Plain values only: scripts/check_floorplan.py reads this file as well.

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Request pins go lane by lane. Texel pins go bit by bit, with the four lanes
# of a bit side by side, and are cut into one band per channel, each reaching
# this share of the edge to either side of its channel's middle. Fields are
# port, width of one lane, first and last bit, south to north.
set top_request_order     {req_valid 1 0 0 req_ready 1 0 0 req_tag 8 0 7 req_desc 3 0 2 \
                           req_block_x 11 0 10 req_block_y 11 0 10 req_texel_x 2 0 1 req_texel_y 2 0 1}
set top_texel_order       {tex_data 128 0 63 tex_valid 1 0 0 tex_error 1 0 0 tex_tag 8 0 7 \
                           tex_data 128 64 127}
set top_texel_band        0.075
set top_lanes             4

# ----------------------------------------------------------------------------
# East strip
# ----------------------------------------------------------------------------
# Between the channels the east strip is a soft blockage, kept for the wires
# from the lane output registers to their pins.
set top_east_strip_free   1

# ----------------------------------------------------------------------------
# Groups placed by the flow
# ----------------------------------------------------------------------------
# The entries of each crossbar input stand in the channel under the response
# pins of their slice, in columns of this many rows at this density.
set top_input_registers   {u_resp_xbar.g_input*.held_entry* u_resp_xbar.g_input*.g_entry*.stored*}
set top_input_rows        26
set top_input_density     0.5

# Each lane output register and its private select logic form a cluster in a
# slot of this width and height in rows, in the east half of its channel, no
# nearer the column boundary than the setback (um).
set top_output_registers  {u_resp_xbar.g_lane* u_resp_xbar.tex_valid*}
set top_cluster_width     4.05
set top_cluster_rows      4
set top_cluster_setback   7.5

# ----------------------------------------------------------------------------
# Route trial
# ----------------------------------------------------------------------------
# The share of the usable tracks that a channel may fill, and the width of the
# M7 corridor over the outer part of each column
set top_channel_limit     0.75
set top_corridor_width    40.0
