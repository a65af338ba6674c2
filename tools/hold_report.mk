# ============================================================================
# hold_report.mk  Top hold buffer and clock insertion reports, with laypnr
# ============================================================================

HOLD_PNR        ?= laypnr
HOLD_THREADS    ?= 2
HOLD_TIMEOUT    ?= 1800
HOLD_TOP_DIR    ?= build/pnr/top
HOLD_SLICE_DIR  ?= build/pnr/slice
HOLD_OUT        ?= build/hold
HOLD_SDC        ?= constraints/tdu_top.flow.sdc
HOLD_STAGE      ?= 8_final
HOLD_PARASITICS ?= $(HOLD_TOP_DIR)/tdu_top.spef
HOLD_CORNERS    ?= SS FF

# The repair stops when its worst endpoint reaches the margin: on run
# hold-top-1's layout the route stage's table ended at +7.4 ps at FF on the
# global routes with the 6 ps margin, but it put 5,358 buffers on 648
# endpoints, so most paths were left well past it. The stage's own "hold
# +36.3 ps" line is the worst reset path alone, the first path group, and
# shows nothing of that. Left empty, the model takes the margin.
HOLD_REPAIR_SLACK ?=
HOLD_SLICE_SHIFTS ?=

# The clock tree stage's DEF splits the buffers by the stage that added them,
# and the placed stage's DEF, ahead of any repair, must hold none.
HOLD_EARLIER_DEF ?= $(HOLD_TOP_DIR)/6_cts.def
HOLD_BEFORE_DEF  ?= $(HOLD_TOP_DIR)/4_place.def

# The views of the slice are loaded as the top's layout stages load them
HOLD_ENV = PNR_DIR=$(HOLD_OUT) PNR_SDC=$(HOLD_SDC) PNR_EXTRA_LEFS=$(HOLD_SLICE_DIR)/tdu_slice.lef \
           PNR_EXTRA_LIBS=$(HOLD_SLICE_DIR)/tdu_slice_ss.lib HOLD_DB=$(HOLD_TOP_DIR)/$(HOLD_STAGE).odb \
           HOLD_CORNERS="$(HOLD_CORNERS)" HOLD_PARASITICS=$(HOLD_PARASITICS) \
           HOLD_EARLIER_DEF=$(HOLD_EARLIER_DEF) HOLD_BEFORE_DEF=$(HOLD_BEFORE_DEF) \
           $(if $(HOLD_REPAIR_SLACK),HOLD_REPAIR_SLACK=$(HOLD_REPAIR_SLACK)) HOLD_SLICE_SHIFTS="$(HOLD_SLICE_SHIFTS)"

# One session with both corners, as the repair ran. A session that ends
# without its report line fails the target.
.PHONY: report-top-hold-buffers
report-top-hold-buffers:
	@mkdir -p $(HOLD_OUT)
	@name=$(HOLD_OUT)/$(HOLD_STAGE); rm -f $$name.rpt; \
	$(HOLD_ENV) HOLD_REPORT=$$name timeout $(HOLD_TIMEOUT) $(HOLD_PNR) -threads $(HOLD_THREADS) -exit \
	  scripts/hold_buffers.tcl > $$name.log 2>&1; status=$$?; \
	grep -E '^(FAIL )?hold buffers' $$name.log || tail -5 $$name.log; \
	test $$status -eq 0 && grep -q '^hold buffers .*: report ' $$name.log \
	  || { echo "hold buffers: the session failed (exit $$status), log $$name.log"; exit 1; }

# ----------------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------------
INSERTION_PNR       ?= laypnr
INSERTION_THREADS   ?= 4
INSERTION_TIMEOUT   ?= 900
INSERTION_TOP_DIR   ?= build/pnr/top
INSERTION_DB        ?= $(INSERTION_TOP_DIR)/8_final.odb
INSERTION_SLICE_DIR ?= build/pnr/slice
INSERTION_OUT       ?= build/clock_insertion
INSERTION_SDC       ?= constraints/tdu_top.flow.sdc
INSERTION_CORNERS   ?= SS FF

INSERTION_ENV = PNR_DIR=$(INSERTION_OUT) PNR_SDC=$(INSERTION_SDC) \
                PNR_EXTRA_LEFS=$(INSERTION_SLICE_DIR)/tdu_slice.lef \
                PNR_EXTRA_LIBS=$(INSERTION_SLICE_DIR)/tdu_slice_ss.lib INSERTION_DB=$(INSERTION_DB)

# One session a corner, because with both loaded the slice's insertion is
# read at the larger of the two slews. The sessions can run side by side
# under make -j.
INSERTION_TARGETS = $(addprefix report-top-clock-insertion-,$(INSERTION_CORNERS))

.PHONY: report-top-clock-insertion $(INSERTION_TARGETS)
report-top-clock-insertion: $(INSERTION_TARGETS)

$(INSERTION_TARGETS): report-top-clock-insertion-%:
	@mkdir -p $(INSERTION_OUT)
	@name=$(INSERTION_OUT)/clock_insertion_$*; rm -f $$name.rpt; \
	$(INSERTION_ENV) INSERTION_CORNER=$* INSERTION_REPORT=$$name timeout $(INSERTION_TIMEOUT) \
	  $(INSERTION_PNR) -threads $(INSERTION_THREADS) -exit scripts/clock_insertion.tcl > $$name.log 2>&1; \
	status=$$?; \
	grep -E '^(FAIL )?clock insertion' $$name.log || tail -5 $$name.log; \
	test $$status -eq 0 && grep -q '^clock insertion .*: report ' $$name.log \
	  || { echo "clock insertion: the $* session failed (exit $$status), log $$name.log"; exit 1; }
