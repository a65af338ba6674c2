# ============================================================================
# signoff_early.mk  Early sign-off of each level's constraints
# ============================================================================

# The netlists stand in until the layout places each level, and then its
# placed DEF is named here instead.
EARLY_CONFIGS ?= signoff
EARLY_SLICE   ?= build/synth/tdu_slice/synth.v
EARLY_TOP     ?= build/synth/tdu_top/synth.v

.PHONY: early early-slice early-top

early: early-slice early-top

early-slice: $(EARLY_SLICE)
	signoff run $(EARLY_CONFIGS)/tdu_slice.toml -j 4 --early $(EARLY_SLICE) --out build/early/tdu_slice

early-top: $(EARLY_TOP)
	signoff run $(EARLY_CONFIGS)/tdu_top.toml -j 4 --early $(EARLY_TOP) --out build/early/tdu_top
