# ============================================================================
# tdu_top.flow.sdc  Top constraints for placement, tree and routing
# ============================================================================

# The functional constraints without the case analysis on test_mode and
# scan_en. With both free the scan paths are timed on core_clk, so the
# flow repairs their hold, and the reset bypass is timed as well.

set here [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

source [file join $here top/core_clk.sdc]
source [file join $here top/lite_clk.sdc]

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------

source [file join $here top/drivers.sdc]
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
source [file join $here top/flow_control.sdc]
source [file join $here top/scan.sdc]
