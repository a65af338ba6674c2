# ============================================================================
# shift_electrical.sdc  Top port drivers and loads in scan shift
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]
