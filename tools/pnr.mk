# ============================================================================
# pnr.mk  Layout stages with laypnr, pictures with OpenROAD
# ============================================================================

PNR_TOOL      ?= laypnr
PNR_THREADS   ?= 4
PNR_LATE_THREADS ?= 6
PNR_TIMEOUT   ?= 3600
PICTURE_TOOL  ?= openroad
PNR_BUILD     ?= build/pnr

SLICE_NETLIST ?= build/synth/tdu_slice/synth.v
SLICE_SDC     ?= constraints/tdu_slice.flow.sdc
SLICE_VIEW_SDC ?= constraints/tdu_slice.views.sdc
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
	@grep -E '^(slice|top|scan|spares|pins|macro|timing|utilization|overflow|region|clock|route|merge|saved)' $(1)/$(3).log || true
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

$(PNR_SLICE_DIR)/5_spares.odb: flow/slice/spares.tcl flow/common/spares.tcl $(PNR_SLICE_DIR)/5_scan_stitch.odb
	$(call pnr_stage,$(PNR_SLICE_DIR),flow/slice/spares.tcl,5_spares,$(SLICE_ENV))

$(PNR_SLICE_DIR)/6_place.odb: flow/slice/place_repair.tcl flow/common/spares.tcl $(PNR_SLICE_DIR)/5_spares.odb
	$(call pnr_stage,$(PNR_SLICE_DIR),flow/slice/place_repair.tcl,6_place,$(SLICE_ENV))

# From the clock tree on, the stages run on more threads, pinned as well
SLICE_LATE_STAGES := $(addprefix $(PNR_SLICE_DIR)/,7_cts.odb 8_route.odb 9_final.odb \
                       tdu_slice_ss.lib tdu_slice_tt.lib tdu_slice_ff.lib)
$(SLICE_LATE_STAGES): private PNR_THREADS = $(PNR_LATE_THREADS)

$(PNR_SLICE_DIR)/7_cts.odb: flow/slice/cts.tcl flow/slice/clock.tcl flow/slice/scan_order.tcl flow/slice/reserve.tcl \
                            $(PNR_SLICE_DIR)/6_place.odb
	$(call pnr_stage,$(PNR_SLICE_DIR),flow/slice/cts.tcl,7_cts,$(SLICE_ENV))

$(PNR_SLICE_DIR)/8_route.odb: flow/slice/route.tcl flow/slice/clock.tcl flow/slice/reserve.tcl $(PNR_SLICE_DIR)/7_cts.odb
	$(call pnr_stage,$(PNR_SLICE_DIR),flow/slice/route.tcl,8_route,$(SLICE_ENV))

# The final stage also writes the netlist, parasitics and constraints, and
# streams the GDS with the kit's cell layouts
SLICE_FINAL := $(addprefix $(PNR_SLICE_DIR)/,9_final.odb tdu_slice.gds tdu_slice.v tdu_slice.spef tdu_slice.sdc)

$(SLICE_FINAL) &: flow/slice/finish.tcl flow/slice/clock.tcl flow/slice/hold_causes.tcl flow/common/merge_gds.py \
                  $(PNR_SLICE_DIR)/8_route.odb
	$(call pnr_stage,$(PNR_SLICE_DIR),flow/slice/finish.tcl,9_final,$(SLICE_ENV))

# Hand-off views, one corner a session, from the constraints without drivers
SLICE_VIEW_ENV = PNR_SDC=$(SLICE_VIEW_SDC) PNR_NETLIST=$(SLICE_NETLIST)
SLICE_VIEW_DEPS = flow/slice/views.tcl $(SLICE_VIEW_SDC) $(PNR_SLICE_DIR)/9_final.odb

$(PNR_SLICE_DIR)/tdu_slice_ss.lib $(PNR_SLICE_DIR)/tdu_slice.lef &: $(SLICE_VIEW_DEPS)
	$(call pnr_stage,$(PNR_SLICE_DIR),flow/slice/views.tcl,10_views_ss,$(SLICE_VIEW_ENV) PNR_VIEW_CORNER=SS)

$(PNR_SLICE_DIR)/tdu_slice_tt.lib: $(SLICE_VIEW_DEPS)
	$(call pnr_stage,$(PNR_SLICE_DIR),flow/slice/views.tcl,10_views_tt,$(SLICE_VIEW_ENV) PNR_VIEW_CORNER=TT)

$(PNR_SLICE_DIR)/tdu_slice_ff.lib: $(SLICE_VIEW_DEPS)
	$(call pnr_stage,$(PNR_SLICE_DIR),flow/slice/views.tcl,10_views_ff,$(SLICE_VIEW_ENV) PNR_VIEW_CORNER=FF)

.PHONY: pnr-slice-floorplan pnr-slice-pdn pnr-slice-scan pnr-slice-global-place pnr-slice-stitch pnr-slice-spares \
        pnr-slice-place pnr-slice-cts pnr-slice-route pnr-slice-final pnr-slice-abstract pnr-slice-views \
        pnr-slice-handoff
pnr-slice-floorplan:    $(PNR_SLICE_DIR)/1_floorplan.odb
pnr-slice-pdn:          $(PNR_SLICE_DIR)/2_pdn.odb
pnr-slice-scan:         $(PNR_SLICE_DIR)/3_scan_swap.odb
pnr-slice-global-place: $(PNR_SLICE_DIR)/4_global_place.odb
pnr-slice-stitch:       $(PNR_SLICE_DIR)/5_scan_stitch.odb
pnr-slice-spares:       $(PNR_SLICE_DIR)/5_spares.odb
pnr-slice-place:        $(PNR_SLICE_DIR)/6_place.odb
pnr-slice-cts:          $(PNR_SLICE_DIR)/7_cts.odb
pnr-slice-route:        $(PNR_SLICE_DIR)/8_route.odb
pnr-slice-final:        $(SLICE_FINAL)
pnr-slice-abstract:     $(PNR_SLICE_DIR)/tdu_slice.lef $(PNR_SLICE_DIR)/tdu_slice_ss.lib
pnr-slice-views:        pnr-slice-abstract $(PNR_SLICE_DIR)/tdu_slice_tt.lib $(PNR_SLICE_DIR)/tdu_slice_ff.lib
pnr-slice-handoff:      pnr-slice-final pnr-slice-views

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
$(PNR_SLICE_DIR)/%.png: $(PNR_SLICE_DIR)/%.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_SLICE_DIR)/$*.def PICTURE_PNG=$@ $(PICTURE_SETTINGS) \
	  $(PICTURE_TOOL) -no_init -exit flow/picture.tcl > $(PNR_SLICE_DIR)/$*.picture.log 2>&1

.PHONY: pnr-pictures pnr-picture-slice
pnr-pictures: pnr-picture-slice
pnr-picture-slice: $(PNR_SLICE_DIR)/9_final.png $(PNR_SLICE_DIR)/spares.png

# The routed slice's cells, with the spares highlighted
$(PNR_SLICE_DIR)/spares.png: $(PNR_SLICE_DIR)/9_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_SLICE_DIR)/9_final.def PICTURE_PNG=$@ PICTURE_WIDTH=700 \
	  PICTURE_MARK='spare_*' $(PICTURE_TOOL) -no_init -exit flow/picture.tcl > $(PNR_SLICE_DIR)/spares.picture.log 2>&1

# The routed slice, drawn small with its wires
$(PNR_SLICE_DIR)/9_final.png: private PICTURE_SETTINGS = PICTURE_VIEW=grid PICTURE_WIDTH=560

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
.PHONY: check-floorplan check-floorplan-slice
check-floorplan: check-floorplan-slice
check-floorplan-slice: $(PNR_SLICE_DIR)/6_place.odb
	python3 scripts/check_floorplan.py --level slice --def $(PNR_SLICE_DIR)/6_place.def --plan flow/common/plan.tcl
