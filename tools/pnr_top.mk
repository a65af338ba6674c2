# ============================================================================
# pnr_top.mk  Layout stages of the top with laypnr
# ============================================================================

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
TOP_ENV = PNR_SDC=$(TOP_SDC) PNR_NETLIST=$(TOP_NETLIST) \
          PNR_EXTRA_LEFS=$(PNR_SLICE_DIR)/tdu_slice.lef PNR_EXTRA_LIBS=$(PNR_SLICE_DIR)/tdu_slice_ss.lib
TOP_PLAN = flow/top/plan_top.tcl

$(PNR_TOP_DIR)/1_floorplan.odb: flow/top/floorplan.tcl $(TOP_PLAN) $(PNR_COMMON) $(TOP_NETLIST) $(TOP_SDC) \
                                $(PNR_SLICE_DIR)/tdu_slice.lef
	$(call pnr_stage,$(PNR_TOP_DIR),flow/top/floorplan.tcl,1_floorplan,$(TOP_ENV))

$(PNR_TOP_DIR)/2_pdn.odb: flow/top/pdn.tcl $(TOP_PLAN) $(PNR_TOP_DIR)/1_floorplan.odb
	$(call pnr_stage,$(PNR_TOP_DIR),flow/top/pdn.tcl,2_pdn,$(TOP_ENV))

$(PNR_TOP_DIR)/3_scan_swap.odb: flow/top/scan_swap.tcl $(PNR_TOP_DIR)/2_pdn.odb
	$(call pnr_stage,$(PNR_TOP_DIR),flow/top/scan_swap.tcl,3_scan_swap,$(TOP_ENV))

$(PNR_TOP_DIR)/4_place.odb: flow/top/place.tcl flow/top/scan_out.tcl $(TOP_PLAN) $(PNR_TOP_DIR)/3_scan_swap.odb
	$(call pnr_stage,$(PNR_TOP_DIR),flow/top/place.tcl,4_place,$(TOP_ENV))
	@grep -E '^placed' $(PNR_TOP_DIR)/4_place.log

$(PNR_TOP_DIR)/5_groute.odb: flow/top/groute.tcl $(TOP_PLAN) $(PNR_TOP_DIR)/4_place.odb
	$(call pnr_stage,$(PNR_TOP_DIR),flow/top/groute.tcl,5_groute,$(TOP_ENV))

# From the clock tree on, the stages run on more threads, pinned as well.
# The tree takes the slices' insertion delay from their views at SS and FF.
TOP_FINAL := $(addprefix $(PNR_TOP_DIR)/,8_final.odb tdu_top.gds tdu_top.v tdu_top.spef tdu_top.sdc)
TOP_LATE_STAGES := $(addprefix $(PNR_TOP_DIR)/,6_cts.odb 7_route.odb 7_recover.odb) $(TOP_FINAL)
$(TOP_LATE_STAGES): private PNR_THREADS = $(PNR_LATE_THREADS)

$(PNR_TOP_DIR)/6_cts.odb: flow/top/cts.tcl flow/top/clock.tcl $(PNR_TOP_DIR)/4_place.odb \
                          $(PNR_SLICE_DIR)/tdu_slice_ss.lib $(PNR_SLICE_DIR)/tdu_slice_ff.lib
	$(call pnr_stage,$(PNR_TOP_DIR),flow/top/cts.tcl,6_cts,$(TOP_ENV))

# Stops ahead of the detailed route when the global route's overflow passes
# the plan's limit
$(PNR_TOP_DIR)/7_route.odb: flow/top/route.tcl flow/top/clock.tcl $(TOP_PLAN) $(PNR_TOP_DIR)/6_cts.odb
	$(call pnr_stage,$(PNR_TOP_DIR),flow/top/route.tcl,7_route,$(TOP_ENV))

# Hold buffers that the routed wires do not need are taken out again
$(PNR_TOP_DIR)/7_recover.odb: flow/top/recover.tcl flow/top/hold_bound_ends.txt $(PNR_TOP_DIR)/7_route.odb
	$(call pnr_stage,$(PNR_TOP_DIR),flow/top/recover.tcl,7_recover,$(TOP_ENV))

# The final stage also writes the netlist, parasitics and constraints, and
# streams the GDS with the slices' own layouts
$(TOP_FINAL) &: flow/top/finish.tcl flow/top/clock.tcl flow/common/merge_gds.py $(PNR_TOP_DIR)/7_recover.odb \
                $(PNR_SLICE_DIR)/tdu_slice.gds
	$(call pnr_stage,$(PNR_TOP_DIR),flow/top/finish.tcl,8_final,$(TOP_ENV) PNR_EXTRA_GDS=$(PNR_SLICE_DIR)/tdu_slice.gds)

# Hand-off views, one corner a session, from the constraints without drivers
TOP_VIEW_SDC  ?= constraints/tdu_top.views.sdc
TOP_VIEW_ENV   = $(subst PNR_SDC=$(TOP_SDC),PNR_SDC=$(TOP_VIEW_SDC),$(TOP_ENV))
TOP_VIEW_DEPS  = flow/top/views.tcl $(TOP_VIEW_SDC) $(PNR_TOP_DIR)/8_final.odb \
                 $(PNR_SLICE_DIR)/tdu_slice_tt.lib $(PNR_SLICE_DIR)/tdu_slice_ff.lib
TOP_VIEWS     := $(addprefix $(PNR_TOP_DIR)/,tdu_top.lef tdu_top_ss.lib tdu_top_tt.lib tdu_top_ff.lib)
$(TOP_VIEWS): private PNR_THREADS = $(PNR_LATE_THREADS)

$(PNR_TOP_DIR)/tdu_top_ss.lib $(PNR_TOP_DIR)/tdu_top.lef &: $(TOP_VIEW_DEPS)
	$(call pnr_stage,$(PNR_TOP_DIR),flow/top/views.tcl,9_views_ss,$(TOP_VIEW_ENV) PNR_VIEW_CORNER=SS)

$(PNR_TOP_DIR)/tdu_top_tt.lib: $(TOP_VIEW_DEPS)
	$(call pnr_stage,$(PNR_TOP_DIR),flow/top/views.tcl,9_views_tt,$(TOP_VIEW_ENV) PNR_VIEW_CORNER=TT)

$(PNR_TOP_DIR)/tdu_top_ff.lib: $(TOP_VIEW_DEPS)
	$(call pnr_stage,$(PNR_TOP_DIR),flow/top/views.tcl,9_views_ff,$(TOP_VIEW_ENV) PNR_VIEW_CORNER=FF)

.PHONY: pnr-top-floorplan pnr-top-pdn pnr-top-scan pnr-top-place pnr-top-groute \
        pnr-top-cts pnr-top-route pnr-top-recover pnr-top-final pnr-top-views pnr-top-handoff
pnr-top-floorplan: $(PNR_TOP_DIR)/1_floorplan.odb
pnr-top-pdn:       $(PNR_TOP_DIR)/2_pdn.odb
pnr-top-scan:      $(PNR_TOP_DIR)/3_scan_swap.odb
pnr-top-place:     $(PNR_TOP_DIR)/4_place.odb
pnr-top-groute:    $(PNR_TOP_DIR)/5_groute.odb
pnr-top-cts:       $(PNR_TOP_DIR)/6_cts.odb
pnr-top-route:     $(PNR_TOP_DIR)/7_route.odb
pnr-top-recover:   $(PNR_TOP_DIR)/7_recover.odb
pnr-top-final:     $(TOP_FINAL)
pnr-top-views:     $(TOP_VIEWS)
pnr-top-handoff:   pnr-top-final pnr-top-views

# ----------------------------------------------------------------------------
# Route trial against the plan
# ----------------------------------------------------------------------------
# The trial keeps its figures either way. This target fails unless every
# channel and strip is free of overflow and no channel is over its limit.
.PHONY: check-top-groute
check-top-groute: $(PNR_TOP_DIR)/5_groute.odb
	@grep -E '^overflow' $(PNR_TOP_DIR)/5_groute.log
	@grep -qx 'overflow verdict: within the plan' $(PNR_TOP_DIR)/5_groute.log \
	  || { echo "pnr: the top's route trial is over the plan"; exit 1; }

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
$(PNR_TOP_DIR)/%.png: $(PNR_TOP_DIR)/%.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_TOP_DIR)/$*.def PICTURE_PNG=$@ \
	  PICTURE_LEFS=$(PNR_SLICE_DIR)/tdu_slice.lef $(PICTURE_SETTINGS) \
	  $(PICTURE_TOOL) -no_init -exit flow/picture.tcl > $(PNR_TOP_DIR)/$*.picture.log 2>&1

# The routed top, with its wires over the slices and the M8 and M9 mesh
# left out, so that slices, channels and strips can be seen
$(PNR_TOP_DIR)/8_final.png: private PICTURE_SETTINGS = PICTURE_VIEW=grid PICTURE_WIDTH=700 PICTURE_HIDE="V7 M8 V8 M9"

.PHONY: pnr-picture-top check-floorplan-top
pnr-pictures: pnr-picture-top
pnr-picture-top: $(PNR_TOP_DIR)/4_place.png $(PNR_TOP_DIR)/8_final.png

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
check-floorplan: check-floorplan-top
check-floorplan-top: $(PNR_TOP_DIR)/4_place.odb
	python3 scripts/check_floorplan.py --level top --def $(PNR_TOP_DIR)/4_place.def --plan flow/common/plan.tcl \
	  --plan $(TOP_PLAN) --lef $(PNR_SLICE_DIR)/tdu_slice.lef
