# ============================================================================
# equiv_placed.mk  Equivalence of the placed slice against its RTL
# ============================================================================

EQUIV_PLACED_DIR    ?= build/equiv_placed
EQUIV_PLACED_DB     ?= build/pnr/slice/6_place.odb
EQUIV_PLACED_STAGES ?= build/synth/tdu_slice/stages

.PHONY: equiv-slice-placed

equiv-slice-placed: $(EQUIV_PLACED_DB)
	sh tools/eqcheck_placed.sh tdu_slice $(EQUIV_PLACED_DB) $(EQUIV_PLACED_DIR) $(EQUIV_PLACED_STAGES)
