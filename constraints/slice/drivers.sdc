# ============================================================================
# drivers.sdc  Slice port drivers
# ============================================================================

# Every slice input is driven by a repeater of the top. The timing views
# leave this file out, because a view that holds the driver counts it into
# every arc and the top then counts it twice.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
