# ============================================================================
# derate.sdc  On-chip variation derates for both levels
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the derate of the
# standard cells on their arcs. Their setup and hold times grow by the same
# share in both checks.
foreach sram {fakeram7_256x32 fakeram7_64x21} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */$sram]
  set_timing_derate -late  1.10 -cell_check [get_lib_cells */$sram]
}
