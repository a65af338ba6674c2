# ============================================================================
# tdu_top.views.sdc  Top constraints for the timing views
# ============================================================================

# The functional constraints without the input drivers, which the chip's own
# repeaters take the place of.

set here [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

source [file join $here top/core_clk.sdc]
source [file join $here top/lite_clk.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds the test ports low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------

source [file join $here top/loads.sdc]
source [file join $here common/derate.sdc]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clk_edge [at_mean_arrival core_clk]
set lite_clk_edge [at_mean_arrival lite_clk]

source [file join $here top/request.sdc]
source [file join $here top/texel.sdc]
source [file join $here top/axi.sdc]
source [file join $here top/axil.sdc]
source [file join $here top/control.sdc]
source [file join $here top/scan.sdc]
