# ============================================================================
# tdu_slice.flow.sdc  Slice constraints for placement, tree and routing
# ============================================================================

# The functional constraints without the case analysis on scan_en, so the
# scan paths are timed on core_clk and the flow repairs their hold.

set here [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

source [file join $here slice/core_clk.sdc]

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------

source [file join $here slice/drivers.sdc]
source [file join $here slice/loads.sdc]
source [file join $here common/derate.sdc]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clk_edge [at_mean_arrival core_clk]

source [file join $here slice/request.sdc]
source [file join $here slice/miss.sdc]
source [file join $here slice/fill.sdc]
source [file join $here slice/response.sdc]
source [file join $here slice/control.sdc]
source [file join $here slice/scan.sdc]
