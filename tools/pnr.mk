# ============================================================================
# pnr.mk  Layout stages with laypnr, pictures with OpenROAD
# ============================================================================

PNR_TOOL      ?= laypnr
PNR_THREADS   ?= 4
PNR_TIMEOUT   ?= 3600
PICTURE_TOOL  ?= openroad
PNR_BUILD     ?= build/pnr

SLICE_NETLIST ?= build/synth/tdu_slice/synth.v
SLICE_SDC     ?= constraints/tdu_slice.flow.sdc
TOP_NETLIST   ?= build/synth/tdu_top/synth.v
TOP_SDC       ?= constraints/tdu_top.flow.sdc

PNR_SLICE_DIR := $(PNR_BUILD)/slice
PNR_TOP_DIR   := $(PNR_BUILD)/top
PNR_COMMON    := $(wildcard flow/common/*.tcl)

# The thread count is pinned: placement repeats exactly only at a fixed count.
# A constraint that matches nothing is only a warning to the tool, so the
# stage fails on it here.
# stage: $(1) folder, $(2) script, $(3) stage name, $(4) environment
define pnr_stage
	@mkdir -p $(1)
	@echo "pnr: $(3) in $(1)"
	@$(4) PNR_DIR=$(1) timeout $(PNR_TIMEOUT) $(PNR_TOOL) -threads $(PNR_THREADS) -exit $(2) \
	  > $(1)/$(3).log 2>&1 || { tail -20 $(1)/$(3).log; echo "pnr: $(3) failed, log $(1)/$(3).log"; exit 1; }
	@! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing|left out)' $(1)/$(3).log \
	  || { echo "pnr: $(3) has constraints that match nothing"; rm -f $(1)/$(3).odb; exit 1; }
	@grep -E '^(slice|top|scan|pins|macro|timing|utilization|overflow|region|saved)' $(1)/$(3).log || true
endef

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
SLICE_ENV = PNR_SDC=$(SLICE_SDC) PNR_NETLIST=$(SLICE_NETLIST)

$(PNR_SLICE_DIR)/1_floorplan.odb: flow/slice/floorplan.tcl $(PNR_COMMON) $(SLICE_NETLIST) $(SLICE_SDC)
	$(call pnr_stage,$(PNR_SLICE_DIR),flow/slice/floorplan.tcl,1_floorplan,$(SLICE_ENV))

$(PNR_SLICE_DIR)/2_pdn.odb: flow/slice/pdn.tcl $(PNR_SLICE_DIR)/1_floorplan.odb
	$(call pnr_stage,$(PNR_SLICE_DIR),flow/slice/pdn.tcl,2_pdn,$(SLICE_ENV))

$(PNR_SLICE_DIR)/3_scan_swap.odb: flow/slice/scan_swap.tcl $(PNR_SLICE_DIR)/2_pdn.odb
	$(call pnr_stage,$(PNR_SLICE_DIR),flow/slice/scan_swap.tcl,3_scan_swap,$(SLICE_ENV))

$(PNR_SLICE_DIR)/4_global_place.odb: flow/slice/place.tcl $(PNR_SLICE_DIR)/3_scan_swap.odb
	$(call pnr_stage,$(PNR_SLICE_DIR),flow/slice/place.tcl,4_global_place,$(SLICE_ENV))

$(PNR_SLICE_DIR)/5_scan_stitch.odb: flow/slice/scan_stitch.tcl $(PNR_SLICE_DIR)/4_global_place.odb
	$(call pnr_stage,$(PNR_SLICE_DIR),flow/slice/scan_stitch.tcl,5_scan_stitch,$(SLICE_ENV))

$(PNR_SLICE_DIR)/6_place.odb: flow/slice/place_repair.tcl $(PNR_SLICE_DIR)/5_scan_stitch.odb
	$(call pnr_stage,$(PNR_SLICE_DIR),flow/slice/place_repair.tcl,6_place,$(SLICE_ENV))

$(PNR_SLICE_DIR)/tdu_slice.lef: flow/slice/abstract.tcl $(PNR_SLICE_DIR)/6_place.odb
	$(call pnr_stage,$(PNR_SLICE_DIR),flow/slice/abstract.tcl,7_abstract,$(SLICE_ENV))

.PHONY: pnr-slice-floorplan pnr-slice-pdn pnr-slice-scan pnr-slice-global-place \
        pnr-slice-stitch pnr-slice-place pnr-slice-abstract
pnr-slice-floorplan:    $(PNR_SLICE_DIR)/1_floorplan.odb
pnr-slice-pdn:          $(PNR_SLICE_DIR)/2_pdn.odb
pnr-slice-scan:         $(PNR_SLICE_DIR)/3_scan_swap.odb
pnr-slice-global-place: $(PNR_SLICE_DIR)/4_global_place.odb
pnr-slice-stitch:       $(PNR_SLICE_DIR)/5_scan_stitch.odb
pnr-slice-place:        $(PNR_SLICE_DIR)/6_place.odb
pnr-slice-abstract:     $(PNR_SLICE_DIR)/tdu_slice.lef

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
$(PNR_SLICE_DIR)/%.png: $(PNR_SLICE_DIR)/%.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_SLICE_DIR)/$*.def PICTURE_PNG=$@ \
	  $(PICTURE_TOOL) -no_init -exit flow/picture.tcl > $(PNR_SLICE_DIR)/$*.picture.log 2>&1

.PHONY: pnr-pictures pnr-picture-slice
pnr-pictures: pnr-picture-slice
pnr-picture-slice: $(PNR_SLICE_DIR)/6_place.png

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
.PHONY: check-floorplan check-floorplan-slice
check-floorplan: check-floorplan-slice
check-floorplan-slice: $(PNR_SLICE_DIR)/6_place.odb
	python3 scripts/check_floorplan.py --level slice --def $(PNR_SLICE_DIR)/6_place.def --plan flow/common/plan.tcl
