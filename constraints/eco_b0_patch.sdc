# ============================================================================
# eco_b0_patch.sdc  Mapping target of the B0 patch on spares
# ============================================================================

# ----------------------------------------------------------------------------
# Budget
# ----------------------------------------------------------------------------
# The patch is mapped as a block of logic between the slice nets that it
# reads and the pins that it drives. Its clock and port delays are written
# with the patch netlist, from the A0 slice's arrivals and required times.
# The bound spares stand a few um from where the patch wants them, so the
# budget keeps 20 ps for their wires. Mapped for area alone, the code 7
# decode ran four gates deep into a fanout of 24.
set_clock_uncertainty 60 [get_clocks patch_clk]
set_load 2.0 [all_outputs]

# ----------------------------------------------------------------------------
# Fanout
# ----------------------------------------------------------------------------
set_max_fanout 8 [current_design]
