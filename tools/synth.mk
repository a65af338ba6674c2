# ============================================================================
# synth.mk  Synthesis and equivalence of both levels
# ============================================================================

SYNTH_DIR       := build/synth
SYNTH_SLICE_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/tdu_slice.json'))['files']))")
SYNTH_TOP_RTL   := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SYNTH_SLICE_SDC := $(wildcard constraints/tdu_slice.*.sdc constraints/slice/*.sdc constraints/common/*.sdc)
SYNTH_TOP_SDC   := $(wildcard constraints/tdu_top.*.sdc constraints/top/*.sdc constraints/common/*.sdc)

.PHONY: synth synth-slice synth-top equiv equiv-slice equiv-top

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: synth-slice synth-top

synth-slice: $(SYNTH_DIR)/tdu_slice/synth.v

synth-top: $(SYNTH_DIR)/tdu_top/synth.v

# A level is synthesized again only when its own sources change
$(SYNTH_DIR)/tdu_slice/synth.v: $(SYNTH_SLICE_RTL) $(SYNTH_SLICE_SDC)
$(SYNTH_DIR)/tdu_top/synth.v: $(SYNTH_TOP_RTL) $(SYNTH_TOP_SDC)

# A failed run leaves no netlist behind, so make never takes it for current
$(SYNTH_DIR)/%/synth.v: tools/synth.tcl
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
