# ============================================================================
# settings.tcl  Tree, repair, routing and finishing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The clock-pin slew limit is 60 ps at TT. The tree is built to 45 ps at SS,
# where edges are about 1.5 times as slow, so the SRAM pins that join it later
# stay under the limit at SS as well. The skew bound keeps the port registers
# well inside 5% of the period from the mean arrival.
set clock_buffers      {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_root_buffer  BUFx16f_ASAP7_75t_R
set clock_slew_aim     45
set clock_slew_limit   60
set clock_skew_limit   30
set clock_wire_layer   M5
set sram_clock_pin     clk

# Taps of the top's trunk are brought within this of each other at SS, about
# the delay of one buffer of the smallest clock size
set clock_tap_step     10

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold inside the slice keeps 6 ps for flat timing across the hierarchy.
set setup_margin       5
set hold_margin        6

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_adjustment        0.25
set route_adjustment_across 0.15
set route_iterations        64

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
set fill_cells         {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set extraction_rules   $kit_dir/rcx_patterns.rules
set kit_gds            [list $kit_dir/gds/asap7sc7p5t_28_R_220121a.gds \
                             $kit_dir/gds/asap7sc7p5t_28_L_220121a.gds \
                             $kit_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set kit_layer_tech     $kit_dir/KLayout/asap7.lyt
set view_corners       {SS TT FF}
