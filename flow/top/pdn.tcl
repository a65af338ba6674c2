# ============================================================================
# pdn.tcl  Top power grid, rails to the M8 and M9 mesh
# ============================================================================

source [file dirname [info script]]/../common/procs.tcl
source [file dirname [info script]]/plan_top.tcl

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
# Rails in the channels and strips rise by via stacks to the M7 straps, which
# also cross the slices. M8 and M9 form the mesh under the bumps.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8  -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.6   -pitch 21.6  -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.6   -pitch 21.6  -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
# The stacks' V6 arrays need the wider pitch as well, or their cuts stand
# 34 nm apart where the deck asks for 45
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}

# Default cut arrays break the V8 rules: the cuts are spread out
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Slice grid
# ----------------------------------------------------------------------------
# The M7 straps of the core grid cross the slices and join their M6 supply
# pins. The slice grid adds no straps of its own, because a second set would
# take a quarter of M7 over the slices, which the north-south wires need. The
# V6 cuts are spread to keep the via spacing rule. The rails stop short of the
# slices' sides, where the slice closes M1 and M2.
define_pdn_grid -name slice -macro -cells tdu_slice -voltage_domains CORE \
  -halo [list $top_side_halo 0 $top_side_halo 0]
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
