# ============================================================================
# handoff.mk  Hand-off folder and loop slack with laypnr
# ============================================================================

HANDOFF_SOURCE    ?= build
HANDOFF_DIR       ?= build/handoff
HANDOFF_PYTHON    ?= python3
HANDOFF_ALL_PARTS := A0/slice B0/slice A0/top B0/top
HANDOFF_PARTS     ?= $(HANDOFF_ALL_PARTS)
HANDOFF_MODES     := func shift
HANDOFF_CORNERS   := SS TT FF
HANDOFF_NETS      := VDD VSS
HANDOFF_WORK      ?= build/handoff_work
HANDOFF_LOOP      := $(HANDOFF_WORK)/loop

LOOP_TOOL         ?= laypnr
LOOP_CORNER       ?= SS
LOOP_TIMEOUT      ?= 900
LOOP_STEPPINGS    ?= $(patsubst %/slice,%,$(filter %/slice,$(HANDOFF_PARTS)))

# The B0 top's GDS is streamed outside the router, with its own log
HANDOFF_B0_TOP_GDS_STAGE  ?= tdu_top.gds
HANDOFF_B0_TOP_VIEW_STAGE ?= 9_views

.PHONY: handoff-gather loop-slack

# ----------------------------------------------------------------------------
# Parts
# ----------------------------------------------------------------------------
# $(call handoff_layout,FOLDER,DESIGN,GDS STAGE,VIEW STAGE) and
# $(call handoff_netlist,FOLDER,DESIGN,STAGE) name the flow's files, each with
# the stage that writes it. A view stage runs once a corner.
handoff_stage   = $(if $(1),@$(1)$(2))
handoff_layout  = gds=$(1)/$(2).gds$(call handoff_stage,$(3)) lef=$(1)/$(2).lef$(call handoff_stage,$(4),_ss) \
                  $(foreach corner,ss tt ff,liberty_$(corner)=$(1)/$(2)_$(corner).lib$(call handoff_stage,$(4),_$(corner)))
handoff_netlist = netlist=$(1)/$(2).v@$(3) spef=$(1)/$(2).spef@$(3) sdc=$(1)/$(2).sdc@$(3)

HANDOFF_A0_SLICE_FLOW := $(HANDOFF_SOURCE)/pnr/slice
HANDOFF_B0_SLICE_FLOW := $(HANDOFF_SOURCE)/eco/b0/pnr
HANDOFF_A0_TOP_FLOW   := $(HANDOFF_SOURCE)/pnr/top
HANDOFF_B0_TOP_FLOW   := $(HANDOFF_SOURCE)/eco/b0/top

HANDOFF_PART_A0_slice := design=tdu_slice config=signoff/tdu_slice.toml \
  signoff=$(HANDOFF_SOURCE)/signoff/tdu_slice loop=$(HANDOFF_LOOP)/A0 \
  $(call handoff_layout,$(HANDOFF_A0_SLICE_FLOW),tdu_slice,9_final,10_views) \
  $(call handoff_netlist,$(HANDOFF_A0_SLICE_FLOW),tdu_slice,9_final)

HANDOFF_PART_B0_slice := design=tdu_slice config=signoff/tdu_slice_b0.toml \
  signoff=$(HANDOFF_SOURCE)/signoff/tdu_slice_b0 loop=$(HANDOFF_LOOP)/B0 \
  $(call handoff_layout,$(HANDOFF_B0_SLICE_FLOW),tdu_slice,9_final,10_views) \
  $(call handoff_netlist,$(HANDOFF_B0_SLICE_FLOW),tdu_slice,9_final)

HANDOFF_PART_A0_top := design=tdu_top config=signoff/tdu_top.toml \
  signoff=$(HANDOFF_SOURCE)/signoff/tdu_top copies=8 slice_gds=$(HANDOFF_A0_SLICE_FLOW)/tdu_slice.gds \
  $(call handoff_layout,$(HANDOFF_A0_TOP_FLOW),tdu_top,8_final,9_views) \
  $(call handoff_netlist,$(HANDOFF_A0_TOP_FLOW),tdu_top,8_final)

# The B0 top keeps the A0 top's netlist, parasitics and constraints
HANDOFF_PART_B0_top := design=tdu_top config=signoff/tdu_top_b0.toml \
  signoff=$(HANDOFF_SOURCE)/signoff/tdu_top_b0 copies=8 slice_gds=$(HANDOFF_B0_SLICE_FLOW)/tdu_slice.gds \
  $(call handoff_layout,$(HANDOFF_B0_TOP_FLOW),tdu_top,$(HANDOFF_B0_TOP_GDS_STAGE),$(HANDOFF_B0_TOP_VIEW_STAGE)) \
  $(call handoff_netlist,$(HANDOFF_A0_TOP_FLOW),tdu_top,8_final)

handoff_settings = $(HANDOFF_PART_$(subst /,_,$(1)))

# ----------------------------------------------------------------------------
# Prerequisites
# ----------------------------------------------------------------------------
# In the live build the views are made by their own rules. Elsewhere, as in
# a frozen copy, only the files present are named, and the gathering script
# lists every one that is missing.
HANDOFF_VIEW_KEYS := gds lef liberty_ss liberty_tt liberty_ff netlist spef sdc slice_gds
handoff_files     = $(foreach setting,$(1),$(if $(filter $(HANDOFF_VIEW_KEYS),$(firstword $(subst =, ,$(setting)))),\
                      $(firstword $(subst @, ,$(lastword $(subst =, ,$(setting)))))))
HANDOFF_VIEWS     := $(sort $(foreach part,$(HANDOFF_PARTS),$(call handoff_files,$(call handoff_settings,$(part)))))
HANDOFF_REPORTS   := $(foreach part,$(HANDOFF_PARTS),$(patsubst signoff=%,%/report.json,\
                       $(filter signoff=%,$(call handoff_settings,$(part)))))
HANDOFF_NEEDED    := $(if $(filter build,$(HANDOFF_SOURCE)),$(HANDOFF_VIEWS),$(wildcard $(HANDOFF_VIEWS))) \
                     $(wildcard $(HANDOFF_REPORTS))

# ----------------------------------------------------------------------------
# Loop slack
# ----------------------------------------------------------------------------
# Each stepping's routed slice is timed on its sign-off output at one corner.
# The run takes a few seconds, so it is repeated on every call.
LOOP_SIGNOFF_A0 := $(HANDOFF_SOURCE)/signoff/tdu_slice
LOOP_SIGNOFF_B0 := $(HANDOFF_SOURCE)/signoff/tdu_slice_b0

loop-slack:
	@mkdir -p $(HANDOFF_LOOP)
	@failed=0; \
	for stepping in $(LOOP_STEPPINGS); do \
	  case $$stepping in A0) folder=$(LOOP_SIGNOFF_A0) ;; B0) folder=$(LOOP_SIGNOFF_B0) ;; \
	    *) echo "loop slack $$stepping: no sign-off folder for this stepping"; failed=1; continue ;; esac; \
	  name=$(HANDOFF_LOOP)/$$stepping; \
	  rm -f $$name.rpt $$name.rpt.new; \
	  if LOOP_DIR=$$folder LOOP_CORNER=$(LOOP_CORNER) LOOP_REPORT=$$name.rpt.new \
	       timeout $(LOOP_TIMEOUT) $(LOOP_TOOL) -threads 1 -exit scripts/loop_slack.tcl > $$name.log 2>&1 \
	     && grep -q '^loop slack: ' $$name.rpt.new && grep -q '^block into pointer slack: ' $$name.rpt.new; then \
	    mv $$name.rpt.new $$name.rpt; \
	    echo "loop slack $$stepping: $$(sed -n 's/^loop slack: //p' $$name.rpt), $$(sed -n 's/^loop worst path: //p' $$name.rpt)"; \
	    echo "loop slack $$stepping: block into pointer $$(sed -n 's/^block into pointer slack: //p' $$name.rpt), $$(sed -n 's/^block into pointer worst path: //p' $$name.rpt)"; \
	  else \
	    rm -f $$name.rpt.new; failed=1; \
	    grep -E '^ERROR' $$name.log || tail -5 $$name.log; \
	    echo "loop slack $$stepping: no figure from $$folder, log $$name.log"; \
	  fi; \
	done; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Gathering
# ----------------------------------------------------------------------------
# The reports, sign-off parasitics and IR tables come from the sign-off runs
# that make signoff leaves in build/signoff. None is started from here,
# because a whole run takes most of an hour. The gathering fails when a run
# is missing, or when a file that it read has changed since.
handoff-gather: loop-slack $(HANDOFF_NEEDED) scripts/handoff.py
	$(if $(filter-out $(HANDOFF_ALL_PARTS),$(HANDOFF_PARTS)),$(error HANDOFF_PARTS names $(filter-out $(HANDOFF_ALL_PARTS),$(HANDOFF_PARTS)), not one of $(HANDOFF_ALL_PARTS)))
	$(HANDOFF_PYTHON) scripts/handoff.py --out $(HANDOFF_DIR) --source $(HANDOFF_SOURCE) \
	  --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) $(addprefix --net ,$(HANDOFF_NETS)) \
	  --expected $(HANDOFF_ALL_PARTS) \
	  $(foreach part,$(HANDOFF_PARTS),--part $(part) $(call handoff_settings,$(part)))
