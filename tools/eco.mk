# ============================================================================
# eco.mk  Stepping B0 change on the routed slice
# ============================================================================
# Needs synth.mk, pnr.mk and pnr_top.mk ahead of it.

ECO_B0_DIR     ?= build/eco/b0
# spares: the metal-only change on the spare cells of A0; cells: new cells
ECO_B0_KIND    ?= spares
ECO_B0_PATCH   := eco/b0_code7_flat.patch
ECO_B0_LIMIT   ?= 300
ECO_B0_RTL     := $(ECO_B0_DIR)/rtl
ECO_B0_SYNTH   := $(ECO_B0_DIR)/synth
ECO_B0_PNR     := $(ECO_B0_DIR)/pnr
ECO_B0_START   := $(PNR_SLICE_DIR)/9_final.odb
ECO_B0_SCRIPTS := flow/eco/patch.tcl flow/eco/signatures.tcl

.PHONY: eco-b0 eco-b0-synth eco-b0-frozen eco-b0-frozen-check signoff-b0 \
        eco-b0-top eco-b0-top-gds eco-b0-top-views signoff-top-b0

# ----------------------------------------------------------------------------
# Patched RTL and its synthesis
# ----------------------------------------------------------------------------
# The frozen rtl/ stays as it is. The copy takes the whole folder, because
# synthesis reads every file of it, as it does for stepping A0.
$(ECO_B0_RTL)/.patched: $(wildcard rtl/*.sv) $(ECO_B0_PATCH)
	rm -rf $(ECO_B0_RTL)
	mkdir -p $(ECO_B0_RTL)
	cp rtl/*.sv $(ECO_B0_RTL)/
	patch -p1 --batch --forward -d $(ECO_B0_DIR) -i $(CURDIR)/$(ECO_B0_PATCH)
	touch $@

# The synthesis script reads rtl/ from the folder that it runs in, so it runs
# in the B0 folder with the frozen constraints named in full.
$(ECO_B0_SYNTH)/synth.v: $(ECO_B0_RTL)/.patched tools/synth.tcl $(SYNTH_SLICE_SDC)
	mkdir -p $(@D)
	cd $(ECO_B0_DIR) && gatesyn --run-record synth/run.json $(CURDIR)/tools/synth.tcl tdu_slice synth \
	  $(CURDIR)/constraints/tdu_slice.func.sdc > synth/synth.log 2>&1 \
	  || { rm -f synth/synth.v; tail -20 synth/synth.log; exit 1; }
	grep "FLOW-040" $(ECO_B0_SYNTH)/synth.log

eco-b0-synth: $(ECO_B0_SYNTH)/synth.v

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
ECO_B0_ENV = PNR_SDC=$(SLICE_SDC) PNR_NETLIST=$(ECO_B0_SYNTH)/synth.v ECO_START=$(ECO_B0_START) \
             ECO_NETLIST=$(ECO_B0_SYNTH)/synth.v ECO_CELL_LIMIT=$(ECO_B0_LIMIT)

$(ECO_B0_PNR)/eco_patch.odb: $(ECO_B0_SCRIPTS) flow/eco/spare_netlist.tcl $(PNR_COMMON) $(ECO_B0_SYNTH)/synth.v \
                             $(ECO_B0_START) $(SLICE_SDC)
	$(call pnr_stage,$(ECO_B0_PNR),flow/eco/patch.tcl,eco_patch,$(ECO_B0_ENV))
	@grep -E '^eco:' $(ECO_B0_PNR)/eco_patch.log

# Metal only: the patch is written out as a netlist, synthesized onto the
# spare types alone, and bound to free spares of the routed A0 slice
ECO_B0_PATCH_NET := $(ECO_B0_PNR)/eco_patch.v $(ECO_B0_PNR)/eco_patch.ports $(ECO_B0_PNR)/eco_patch.sdc
ECO_B0_MAPPED    := $(ECO_B0_PNR)/eco_mapped.v
ECO_B0_SPARE_VT  ?= SL
ECO_B0_PATCH_SDC := constraints/eco_b0_patch.sdc

$(ECO_B0_PATCH_NET) &: $(ECO_B0_SCRIPTS) flow/eco/spare_netlist.tcl $(PNR_COMMON) $(ECO_B0_SYNTH)/synth.v \
                       $(ECO_B0_START) $(SLICE_SDC)
	$(call pnr_stage,$(ECO_B0_PNR),flow/eco/patch.tcl,eco_patch_netlist,$(ECO_B0_ENV) \
	  ECO_PATCH_NETLIST=$(ECO_B0_PNR)/eco_patch.v ECO_PATCH_PORTS=$(ECO_B0_PNR)/eco_patch.ports)
	@grep -E '^eco:' $(ECO_B0_PNR)/eco_patch_netlist.log

$(ECO_B0_MAPPED): tools/spare_map.tcl flow/common/spares.tcl $(ECO_B0_PATCH_SDC) $(ECO_B0_PATCH_NET)
	gatesyn --run-record $(ECO_B0_PNR)/eco_mapped.json tools/spare_map.tcl $(ECO_B0_PNR)/eco_patch.v $@.new \
	  $(ECO_B0_SPARE_VT) $(ECO_B0_PNR)/eco_patch.sdc $(ECO_B0_PATCH_SDC) > $(ECO_B0_PNR)/eco_mapped.log 2>&1 \
	  || { tail -20 $(ECO_B0_PNR)/eco_mapped.log; exit 1; }
	grep "FLOW-040" $(ECO_B0_PNR)/eco_mapped.log
	mv $@.new $@

ECO_B0_SPARE_ENV = $(ECO_B0_ENV) ECO_SPARE_NETLIST=$(ECO_B0_MAPPED) ECO_PATCH_PORTS=$(ECO_B0_PNR)/eco_patch.ports

$(ECO_B0_PNR)/eco_spares.odb: flow/eco/spare_patch.tcl flow/eco/signatures.tcl flow/eco/spare_netlist.tcl \
                              $(ECO_B0_MAPPED) $(ECO_B0_PATCH_NET) $(ECO_B0_START)
	$(call pnr_stage,$(ECO_B0_PNR),flow/eco/spare_patch.tcl,eco_spares,$(ECO_B0_SPARE_ENV))
	@grep -E '^eco:' $(ECO_B0_PNR)/eco_spares.log

ifeq ($(ECO_B0_KIND),spares)
$(ECO_B0_PNR)/8_route.odb: flow/eco/route.tcl $(ECO_B0_PNR)/eco_spares.odb
	$(call pnr_stage,$(ECO_B0_PNR),flow/eco/route.tcl,8_route,$(ECO_B0_ENV) ECO_STAGE=eco_spares)
else
$(ECO_B0_PNR)/8_route.odb: flow/eco/route.tcl $(ECO_B0_PNR)/eco_patch.odb
	$(call pnr_stage,$(ECO_B0_PNR),flow/eco/route.tcl,8_route,$(ECO_B0_ENV) ECO_STAGE=eco_patch)
endif

# Fill, database, netlist, parasitics and GDS, with the slice's own stage
ECO_B0_FINAL := $(addprefix $(ECO_B0_PNR)/,9_final.odb 9_final.def tdu_slice.gds tdu_slice.v tdu_slice.spef tdu_slice.sdc)

$(ECO_B0_FINAL) &: flow/slice/finish.tcl flow/common/merge_gds.py $(ECO_B0_PNR)/8_route.odb
	$(call pnr_stage,$(ECO_B0_PNR),flow/slice/finish.tcl,9_final,$(ECO_B0_ENV))

# Views, one corner a session
ECO_B0_VIEW_ENV  = PNR_SDC=$(SLICE_VIEW_SDC) PNR_NETLIST=$(ECO_B0_SYNTH)/synth.v
ECO_B0_VIEW_DEPS = flow/slice/views.tcl $(SLICE_VIEW_SDC) $(ECO_B0_PNR)/9_final.odb

$(ECO_B0_PNR)/tdu_slice_ss.lib $(ECO_B0_PNR)/tdu_slice.lef &: $(ECO_B0_VIEW_DEPS)
	$(call pnr_stage,$(ECO_B0_PNR),flow/slice/views.tcl,10_views_ss,$(ECO_B0_VIEW_ENV) PNR_VIEW_CORNER=SS)

$(ECO_B0_PNR)/tdu_slice_tt.lib: $(ECO_B0_VIEW_DEPS)
	$(call pnr_stage,$(ECO_B0_PNR),flow/slice/views.tcl,10_views_tt,$(ECO_B0_VIEW_ENV) PNR_VIEW_CORNER=TT)

$(ECO_B0_PNR)/tdu_slice_ff.lib: $(ECO_B0_VIEW_DEPS)
	$(call pnr_stage,$(ECO_B0_PNR),flow/slice/views.tcl,10_views_ff,$(ECO_B0_VIEW_ENV) PNR_VIEW_CORNER=FF)

eco-b0: $(ECO_B0_FINAL) $(addprefix $(ECO_B0_PNR)/,tdu_slice.lef tdu_slice_ss.lib tdu_slice_tt.lib tdu_slice_ff.lib)

# ----------------------------------------------------------------------------
# Frozen exceptions
# ----------------------------------------------------------------------------
# The registers with new cones and the removed A0 gates follow the patch, so
# their part of the sign-off configuration is written from its cell report.
ECO_B0_CONFIG  := signoff/tdu_slice_b0.toml
ECO_B0_CELLS   := $(ECO_B0_PNR)/eco_patch.cells.rpt

eco-b0-frozen: $(ECO_B0_PNR)/eco_patch.odb
	tclsh flow/eco/frozen_except.tcl $(ECO_B0_CELLS) $(ECO_B0_CONFIG)

eco-b0-frozen-check: $(ECO_B0_PNR)/eco_patch.odb
	tclsh flow/eco/frozen_except.tcl $(ECO_B0_CELLS) $(ECO_B0_CONFIG) -check

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# A change with new cells lists them as exceptions to the frozen placement;
# the metal-only change keeps every cell and needs none
ECO_B0_FROZEN_CHECK := $(if $(filter cells,$(ECO_B0_KIND)),eco-b0-frozen-check)

signoff-b0: eco-b0 $(ECO_B0_FROZEN_CHECK)
	signoff run signoff/tdu_slice_b0.toml -j 4 $(SIGNOFF_FLAGS) --out build/signoff/tdu_slice_b0

# ----------------------------------------------------------------------------
# Stepping B0 at the top
# ----------------------------------------------------------------------------
# The B0 top is the A0 top's routed database with the B0 slices in it. The
# database is copied to the B0 folder, where the view stage finds it and the
# B0 sign-off reads its DEF. The copy waits for the A0 top's final stage,
# which also writes the netlist that the frozen check starts from.
ECO_B0_TOP_DIR ?= $(ECO_B0_DIR)/top
ECO_B0_TOP_GDS := $(ECO_B0_TOP_DIR)/tdu_top.gds

$(ECO_B0_TOP_DIR)/8_final.odb $(ECO_B0_TOP_DIR)/8_final.def &: $(PNR_TOP_DIR)/8_final.odb
	mkdir -p $(ECO_B0_TOP_DIR)
	cp $(PNR_TOP_DIR)/8_final.odb $(PNR_TOP_DIR)/8_final.def $(ECO_B0_TOP_DIR)/

# Streamed as the A0 top, with the B0 slice layout
$(ECO_B0_TOP_GDS): flow/eco/top_gds.tcl flow/common/merge_gds.py $(ECO_B0_TOP_DIR)/8_final.def \
                   $(ECO_B0_PNR)/tdu_slice.gds $(ECO_B0_PNR)/tdu_slice.lef
	tclsh flow/eco/top_gds.tcl $(ECO_B0_TOP_DIR)/8_final.def $(ECO_B0_PNR)/tdu_slice.lef $(ECO_B0_PNR)/tdu_slice.gds $@ \
	  > $(ECO_B0_TOP_DIR)/tdu_top.gds.log 2>&1 || { rm -f $@; tail -20 $(ECO_B0_TOP_DIR)/tdu_top.gds.log; exit 1; }
	@grep -E '^merge' $(ECO_B0_TOP_DIR)/tdu_top.gds.log

# Views, one corner a session, against the B0 slice views
ECO_B0_TOP_VIEW_ENV  = PNR_SDC=$(TOP_VIEW_SDC) PNR_NETLIST=$(TOP_NETLIST) \
                       PNR_EXTRA_LEFS=$(ECO_B0_PNR)/tdu_slice.lef PNR_EXTRA_LIBS=$(ECO_B0_PNR)/tdu_slice_ss.lib
ECO_B0_TOP_VIEW_DEPS = flow/top/views.tcl $(TOP_VIEW_SDC) $(ECO_B0_TOP_DIR)/8_final.odb $(ECO_B0_PNR)/tdu_slice.lef \
                       $(addprefix $(ECO_B0_PNR)/,tdu_slice_ss.lib tdu_slice_tt.lib tdu_slice_ff.lib)
ECO_B0_TOP_VIEWS    := $(addprefix $(ECO_B0_TOP_DIR)/,tdu_top.lef tdu_top_ss.lib tdu_top_tt.lib tdu_top_ff.lib)
$(ECO_B0_TOP_VIEWS): private PNR_THREADS = $(PNR_LATE_THREADS)

$(ECO_B0_TOP_DIR)/tdu_top_ss.lib $(ECO_B0_TOP_DIR)/tdu_top.lef &: $(ECO_B0_TOP_VIEW_DEPS)
	$(call pnr_stage,$(ECO_B0_TOP_DIR),flow/top/views.tcl,9_views_ss,$(ECO_B0_TOP_VIEW_ENV) PNR_VIEW_CORNER=SS)

$(ECO_B0_TOP_DIR)/tdu_top_tt.lib: $(ECO_B0_TOP_VIEW_DEPS)
	$(call pnr_stage,$(ECO_B0_TOP_DIR),flow/top/views.tcl,9_views_tt,$(ECO_B0_TOP_VIEW_ENV) PNR_VIEW_CORNER=TT)

$(ECO_B0_TOP_DIR)/tdu_top_ff.lib: $(ECO_B0_TOP_VIEW_DEPS)
	$(call pnr_stage,$(ECO_B0_TOP_DIR),flow/top/views.tcl,9_views_ff,$(ECO_B0_TOP_VIEW_ENV) PNR_VIEW_CORNER=FF)

eco-b0-top-gds:   $(ECO_B0_TOP_GDS)
eco-b0-top-views: $(ECO_B0_TOP_VIEWS)
eco-b0-top:       eco-b0-top-gds eco-b0-top-views

# The levels check reads the B0 slice's own run, so signoff-b0 comes first
# and leaves it in build/signoff/tdu_slice_b0. The testbench reads the
# patched RTL copy, and the bump sources are the A0 top's.
signoff-top-b0: signoff-b0 synth-top check-bump-sources $(ECO_B0_RTL)/.patched $(ECO_B0_TOP_GDS) \
                $(addprefix $(ECO_B0_PNR)/,tdu_slice_ss.lib tdu_slice_tt.lib tdu_slice_ff.lib)
	signoff run signoff/tdu_top_b0.toml -j 4 $(SIGNOFF_FLAGS) --out build/signoff/tdu_top_b0
