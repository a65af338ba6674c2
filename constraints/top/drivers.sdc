# ============================================================================
# drivers.sdc  Top port drivers
# ============================================================================
# The timing views leave this file out, because a view that holds the driver
# counts it into every arc and the level above then counts it twice.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
