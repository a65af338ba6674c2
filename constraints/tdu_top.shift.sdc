# ============================================================================
# tdu_top.shift.sdc  Top constraints, scan shift mode
# ============================================================================

set here [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

source [file join $here top/scan_clk.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds the test ports high, so every clock gate is open and the
# reset synchronizers are bypassed by the reset ports
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------

source [file join $here top/shift_electrical.sdc]
source [file join $here common/derate.sdc]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set scan_clk_edge [at_mean_arrival scan_clk]

source [file join $here top/shift_ports.sdc]
