# ============================================================================
# tdu_slice.shift.sdc  Slice constraints, scan shift mode
# ============================================================================

set here [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

source [file join $here slice/scan_clk.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode opens every clock gate
set_case_analysis 1 [get_ports scan_en]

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
set scan_clk_edge [at_mean_arrival scan_clk]

source [file join $here slice/shift_ports.sdc]
