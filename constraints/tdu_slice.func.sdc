# ============================================================================
# tdu_slice.func.sdc  Slice constraints, functional mode
# ============================================================================

set here [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

source [file join $here slice/core_clk.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds the shift enable low
set_case_analysis 0 [get_ports scan_en]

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
