# ============================================================================
# synth.mk  Synthesis and equivalence of both levels
# ============================================================================

SYNTH_DIR := build/synth
SYNTH_RTL := $(wildcard rtl/*.sv)
SYNTH_SDC := $(wildcard constraints/*.sdc constraints/*/*.sdc)

.PHONY: synth synth-slice synth-top equiv equiv-slice equiv-top

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: synth-slice synth-top

synth-slice: $(SYNTH_DIR)/tdu_slice/synth.v

synth-top: $(SYNTH_DIR)/tdu_top/synth.v

# A failed run leaves no netlist behind, so make never takes it for current
$(SYNTH_DIR)/%/synth.v: tools/synth.tcl $(SYNTH_RTL) $(SYNTH_SDC)
	mkdir -p $(@D)
	gatesyn --run-record $(@D)/run.json tools/synth.tcl $* $(@D) > $(@D)/synth.log 2>&1 \
	  || { rm -f $@; tail -20 $(@D)/synth.log; exit 1; }
	grep "FLOW-040" $(@D)/synth.log

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

equiv: equiv-slice equiv-top

equiv-slice: $(SYNTH_DIR)/tdu_slice/synth.v
	sh tools/eqcheck/run.sh tdu_slice $(SYNTH_DIR)

equiv-top: $(SYNTH_DIR)/tdu_top/synth.v
	sh tools/eqcheck/run.sh tdu_top $(SYNTH_DIR)
