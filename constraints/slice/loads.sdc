# ============================================================================
# loads.sdc  Slice port loads
# ============================================================================

# Every slice output meets a repeater of the top within a short stub
set_load 8 [all_outputs]
