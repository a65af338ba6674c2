# ============================================================================
# pdn.tcl  Slice power grid, M1 and M2 rails, M5 and M6 straps
# ============================================================================

source [file dirname [info script]]/../common/procs.tcl

load_stage 1_floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The M6 straps are the slice's supply pins, joined from M7 at the top.
define_pdn_grid -name slice -voltage_domains CORE -pins $slice_supply_pin_layer
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------
# The SRAM supply pins are M4 bars across the macro, reached from the M5 straps.
# Its halo is half the row halo, so that the rails next to a macro keep vias.
set sram_halo [lrepeat 4 [expr {$macro_halo / 2}]]

define_pdn_grid -name banks -macro -cells [list $bank_master] -halo $sram_halo -voltage_domains CORE
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# The tag SRAM draws about four times a bank's current for its area, and the
# core pitch lands only two VDD straps on its 5.5 um width. It gets its own M5
# straps at half that pitch, five of each net, which replace the core straps
# over it and its halo.
define_pdn_grid -name tag -macro -cells [list $tag_master] -halo $sram_halo -voltage_domains CORE
add_pdn_stripe -grid tag -layer M5 -width 0.12 -pitch 1.08 -offset 0.3
add_pdn_connect -grid tag -layers {M4 M5}
add_pdn_connect -grid tag -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
