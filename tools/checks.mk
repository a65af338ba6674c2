# ============================================================================
# checks.mk  Project checks beside sign-off
# ============================================================================

CHECK_DIR          ?= build/checks
CHECK_SIM          ?= poppy
CHECK_PNR          ?= laypnr
CHECK_THREADS      ?= 3
CHECK_TIMEOUT      ?= 1800
CHECK_SCAN_TIMEOUT ?= 3600
CHECK_SEEDS        ?= 1 2 3 4
CHECK_SYNTH_DIR    ?= build/synth
CHECK_SLICE_PNR    ?= build/pnr/slice
CHECK_TOP_PNR      ?= build/pnr/top

# The latest numbered stage after scan stitching, or the placed stage, which
# the layout rules can build. Stages numbered 10 and over are not picked.
check_latest       = $(lastword $(sort $(wildcard $(1)/[$(2)-9]_*.odb)))
CHECK_SLICE_DB     ?= $(or $(call check_latest,$(CHECK_SLICE_PNR),5),$(CHECK_SLICE_PNR)/6_place.odb)
CHECK_TOP_DB       ?= $(or $(call check_latest,$(CHECK_TOP_PNR),4),$(CHECK_TOP_PNR)/4_place.odb)
CHECK_SLICE_LEF    ?= $(CHECK_SLICE_PNR)/tdu_slice.lef

CHECK_CELLS        := $(CHECK_DIR)/cells
CHECK_SDF          := $(CHECK_CELLS)/registers.sdf
CHECK_SRAM_MODELS  := tb/sram/fakeram7_256x32.sv tb/sram/fakeram7_64x21.sv

# $(call check_sim_run,FILE_LIST,TOP,SEED,LOG,GATES) runs one four-state test,
# with the register delays of the cell models where GATES is set. It exits
# non-zero on $error.
check_sim_run = timeout $(CHECK_TIMEOUT) $(CHECK_SIM) sim -f $(1) --top $(2) --seed $(3) \
                --threads $(CHECK_THREADS) $(if $(5),-sdf typ:$(2)=$(CHECK_SDF) -notimingchecks) > $(4) 2>&1

.PHONY: check-ir-cells check-utilization
.PHONY: checks checks-slice check-scan check-scan-slice check-scan-top check-scan-b0 check-scan-slice-b0 \
        check-scan-top-b0 check-scan-enable-pace check-xprop \
        check-xprop-rtl check-xprop-netlist check-vt check-vt-slice check-clock-slew \
        check-clock-slew-slice check-clock-slew-top check-flat-timing check-flat-timing-slice

checks: check-scan check-xprop check-vt check-clock-slew check-flat-timing check-ir-cells check-utilization check-spares

checks-slice: check-scan-slice check-scan-enable-pace check-xprop check-vt-slice check-clock-slew-slice

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
$(CHECK_CELLS)/cells.f: scripts/cell_models.py
	@python3 scripts/cell_models.py --out $(@D)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
CHECK_SCAN    := $(CHECK_DIR)/scan
CHECK_SCAN_B0 := $(CHECK_DIR)/scan_b0

# Stepping B0 is read from its final databases: the ECO slice, and the copy
# of the A0 top that the B0 views and GDS are made from
CHECK_SLICE_B0_DB  ?= $(ECO_B0_PNR)/9_final.odb
CHECK_SLICE_B0_LEF ?= $(ECO_B0_PNR)/tdu_slice.lef
CHECK_TOP_B0_DB    ?= $(ECO_B0_TOP_DIR)/8_final.odb

# $(call scan_netlist,EXTRA_LEFS) writes the netlist of the first prerequisite
define scan_netlist
	@mkdir -p $(@D)
	@rm -f $@
	@CHECK_DB=$< CHECK_NETLIST=$@ $(if $(1),CHECK_EXTRA_LEFS=$(1)) timeout $(CHECK_TIMEOUT) \
	  $(CHECK_PNR) -threads 1 -exit tools/write_netlist.tcl \
	  > $(@:.v=.netlist.log) 2>&1 || { rm -f $@; tail -5 $(@:.v=.netlist.log); exit 1; }
endef

$(CHECK_SCAN)/tdu_slice.v: $(CHECK_SLICE_DB) tools/write_netlist.tcl
	$(call scan_netlist)

$(CHECK_SCAN)/tdu_top.v: $(CHECK_TOP_DB) $(CHECK_SLICE_LEF) tools/write_netlist.tcl
	$(call scan_netlist,$(CHECK_SLICE_LEF))

$(CHECK_SCAN_B0)/tdu_slice.v: $(CHECK_SLICE_B0_DB) tools/write_netlist.tcl
	$(call scan_netlist)

$(CHECK_SCAN_B0)/tdu_top.v: $(CHECK_TOP_B0_DB) $(CHECK_SLICE_B0_LEF) tools/write_netlist.tcl
	$(call scan_netlist,$(CHECK_SLICE_B0_LEF))

# Chain trace
CHECK_SCAN_DIRS := $(CHECK_SCAN) $(CHECK_SCAN_B0)

$(CHECK_SCAN_DIRS:=/tdu_slice.json): %/tdu_slice.json: %/tdu_slice.v scripts/scan_chains.py scripts/netlist.py
	@rm -f $@
	@python3 scripts/scan_chains.py --netlist $< --top tdu_slice --json $@.new --plusargs $(@D)/tdu_slice.args
	@mv $@.new $@

$(CHECK_SCAN_DIRS:=/tdu_top.json): %/tdu_top.json: %/tdu_top.v %/tdu_slice.json scripts/scan_chains.py \
                                   scripts/netlist.py
	@rm -f $@
	@python3 scripts/scan_chains.py --netlist $< --top tdu_top --block tdu_slice=$(@D)/tdu_slice.json \
	  --json $@.new --plusargs $(@D)/tdu_top.args
	@mv $@.new $@

# $(call scan_shift_slice,FOLDER,NAME) shifts every chain of the slice
define scan_shift_slice
	@printf '%s\n' $$(cat $(CHECK_CELLS)/cells.f) $(CHECK_SRAM_MODELS) $(1)/tdu_slice.v \
	  tests/scan/scan_shifter.sv tests/scan/tb_scan_slice.sv > $(1)/tdu_slice.f
	@$(call check_sim_run,$(1)/tdu_slice.f -f $(1)/tdu_slice.args,tb_scan_slice,1,$(1)/tdu_slice.log,gates) \
	  && grep -q '^PASS scan shift' $(1)/tdu_slice.log \
	  || { grep -E '^(chain|scan shift|ERROR|FAIL)' $(1)/tdu_slice.log | head -20; \
	       echo "FAIL scan shift of $(2), log $(1)/tdu_slice.log"; exit 1; }
	@grep -E '^(chain|scan shift)' $(1)/tdu_slice.log
	@echo "PASS scan shift of $(2)"
endef

# $(call scan_shift_top,FOLDER,NAME) shifts every chain of the top. The top
# runs with the slice netlist of the same folder in place of every slice
# instance, so all 36 chains are shifted end to end.
define scan_shift_top
	@printf '%s\n' $$(cat $(CHECK_CELLS)/cells.f) $(CHECK_SRAM_MODELS) $(1)/tdu_slice.v \
	  $(1)/tdu_top.v tests/scan/scan_shifter.sv tests/scan/scan_enable_pace.sv \
	  tests/scan/tb_scan_top.sv > $(1)/tdu_top.f
	@$(call check_sim_run,$(1)/tdu_top.f -f $(1)/tdu_top.args,tb_scan_top,1,$(1)/tdu_top.log,gates) \
	  && grep -q '^PASS scan shift' $(1)/tdu_top.log \
	  || { grep -E '^(chain|scan shift|ERROR|FAIL)' $(1)/tdu_top.log | head -40; \
	       echo "FAIL scan shift of $(2), log $(1)/tdu_top.log"; exit 1; }
	@grep -E '^(chain|scan shift|scan_en pace)' $(1)/tdu_top.log
	@echo "PASS scan shift of $(2)"
endef

check-scan-slice: $(CHECK_SCAN)/tdu_slice.json $(CHECK_CELLS)/cells.f
	$(call scan_shift_slice,$(CHECK_SCAN),the slice)

check-scan-top: CHECK_TIMEOUT = $(CHECK_SCAN_TIMEOUT)
check-scan-top: $(CHECK_SCAN)/tdu_top.json $(CHECK_SCAN)/tdu_slice.v $(CHECK_CELLS)/cells.f
	$(call scan_shift_top,$(CHECK_SCAN),the top)

# Stepping B0
check-scan-slice-b0: $(CHECK_SCAN_B0)/tdu_slice.json $(CHECK_CELLS)/cells.f
	$(call scan_shift_slice,$(CHECK_SCAN_B0),the B0 slice)

check-scan-top-b0: CHECK_TIMEOUT = $(CHECK_SCAN_TIMEOUT)
check-scan-top-b0: $(CHECK_SCAN_B0)/tdu_top.json $(CHECK_SCAN_B0)/tdu_slice.v $(CHECK_CELLS)/cells.f
	$(call scan_shift_top,$(CHECK_SCAN_B0),the B0 top)

check-scan-b0: check-scan-slice-b0 check-scan-top-b0

# The assertion behind the flow's multicycle on scan_en must pass at scan
# pace and must fail with the clock at core pace around a change.
SCAN_PACE_FILES := tests/scan/scan_enable_pace.sv tests/scan/tb_scan_enable_pace.sv

check-scan-enable-pace:
	@mkdir -p $(CHECK_SCAN)
	@printf '%s\n' $(SCAN_PACE_FILES) > $(CHECK_SCAN)/scan_enable_pace.f
	@$(call check_sim_run,$(CHECK_SCAN)/scan_enable_pace.f,tb_scan_enable_pace,1,$(CHECK_SCAN)/scan_enable_pace.log) \
	  && grep -q '^scan_en pace: [1-9][0-9]* changes.* 0 violations' $(CHECK_SCAN)/scan_enable_pace.log \
	  || { grep -E '^(scan_en pace|ERROR)' $(CHECK_SCAN)/scan_enable_pace.log | head -5; \
	       echo "FAIL scan_en pace at scan pace, log $(CHECK_SCAN)/scan_enable_pace.log"; exit 1; }
	@grep '^scan_en pace' $(CHECK_SCAN)/scan_enable_pace.log
	@if $(call check_sim_run,$(CHECK_SCAN)/scan_enable_pace.f +period_ps=938 +delay_ps=375,tb_scan_enable_pace,1,$(CHECK_SCAN)/scan_enable_pace_fast.log); then \
	  echo "FAIL scan_en pace: a core-pace clock around the changes passed, log $(CHECK_SCAN)/scan_enable_pace_fast.log"; exit 1; fi
	@grep -q 'FAIL scan_en pace: rising clk edge 563 ps after' $(CHECK_SCAN)/scan_enable_pace_fast.log \
	  || { echo "FAIL scan_en pace: the core-pace run failed without the expected error, log $(CHECK_SCAN)/scan_enable_pace_fast.log"; exit 1; }
	@grep '^scan_en pace' $(CHECK_SCAN)/scan_enable_pace_fast.log
	@echo "PASS scan_en pace: met at scan pace, refused at core pace"

check-scan: check-scan-slice check-scan-top check-scan-b0 check-scan-enable-pace

# ----------------------------------------------------------------------------
# Four-state reset run
# ----------------------------------------------------------------------------
CHECK_XPROP := $(CHECK_DIR)/xprop
XPROP_RTL   := rtl/tdu_pkg.sv $(filter-out rtl/tdu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
XPROP_GATES := rtl/tdu_pkg.sv $(CHECK_SYNTH_DIR)/tdu_top/synth.v $(CHECK_SYNTH_DIR)/tdu_slice/synth.v

# $(call xprop_runs,NAME,SOURCES,GATES) runs every seed and fails if any fails
define xprop_runs
	@mkdir -p $(CHECK_XPROP)
	@printf '%s\n' $(2) $(CHECK_SRAM_MODELS) $$(cat $(CHECK_CELLS)/cells.f) tests/xprop/tb_xprop.sv \
	  > $(CHECK_XPROP)/$(1).f
	@passed=0; failed=0; \
	for seed in $(CHECK_SEEDS); do \
	  log=$(CHECK_XPROP)/$(1).$$seed.log; \
	  if $(call check_sim_run,$(CHECK_XPROP)/$(1).f,tb_xprop,$$seed,$$log,$(3)) && grep -q '^PASS xprop' $$log; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    grep -E '^(xprop|ERROR|FAIL)' $$log | head -12; \
	    echo "FAIL xprop $(1) seed $$seed, log $$log"; \
	  fi; \
	done; \
	echo "xprop $(1): $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

check-xprop-rtl: $(CHECK_CELLS)/cells.f $(XPROP_RTL) tests/xprop/tb_xprop.sv
	$(call xprop_runs,rtl,$(XPROP_RTL))

check-xprop-netlist: $(CHECK_CELLS)/cells.f $(XPROP_GATES) tests/xprop/tb_xprop.sv
	$(call xprop_runs,netlist,$(XPROP_GATES),gates)

check-xprop: check-xprop-rtl check-xprop-netlist

# ----------------------------------------------------------------------------
# Threshold voltage share
# ----------------------------------------------------------------------------
VT_LIMIT := 32

check-vt-slice: $(CHECK_SLICE_DB)
	@python3 scripts/check_vt.py --limit $(VT_LIMIT) --level slice=$(<:.odb=.def)

check-vt: $(CHECK_SLICE_DB) $(CHECK_TOP_DB)
	@python3 scripts/check_vt.py --limit $(VT_LIMIT) --level slice=$(CHECK_SLICE_DB:.odb=.def) \
	  --level top=$(CHECK_TOP_DB:.odb=.def) --block tdu_slice=slice

# ----------------------------------------------------------------------------
# Clock tree slew
# ----------------------------------------------------------------------------
# The databases are no prerequisites, so a design whose constraints set no
# clock-path limit is never laid out for this check.
CLOCK_SLEW_CORNERS ?= SS FF
CLOCK_SLEW_MODES   ?= func shift
CHECK_CLOCK_SLEW   := $(CHECK_DIR)/clock_slew

# $(call clock_slew_runs,LEVEL,DATABASE,ENVIRONMENT) measures every corner and mode
define clock_slew_runs
	@mkdir -p $(CHECK_CLOCK_SLEW)
	@failed=0; \
	for corner in $(CLOCK_SLEW_CORNERS); do \
	  for mode in $(CLOCK_SLEW_MODES); do \
	    log=$(CHECK_CLOCK_SLEW)/$(1).$$corner.$$mode.log; \
	    CHECK_CONSTRAINTS=constraints CHECK_SDC=constraints/$(1).$$mode.sdc CHECK_MODE=$$mode \
	    CHECK_CORNER=$$corner CHECK_DB=$(2) CHECK_REPORT=$(CHECK_CLOCK_SLEW)/$(1).$$corner.$$mode.rpt $(3) \
	      timeout $(CHECK_TIMEOUT) $(CHECK_PNR) -threads $(CHECK_THREADS) -exit tools/clock_slew.tcl > $$log 2>&1 \
	      && grep -q -E '^(PASS clock slew|clock slew .*: not required)' $$log || failed=$$((failed + 1)); \
	    grep -E '^(PASS |FAIL )?clock slew' $$log | tail -3; \
	    grep -q -E '^(PASS |FAIL )?clock slew' $$log || echo "FAIL clock slew $$corner $$mode: no result, log $$log"; \
	  done; \
	done; \
	test $$failed -eq 0
endef

check-clock-slew-slice:
	$(call clock_slew_runs,tdu_slice,$(CHECK_SLICE_DB),)

check-clock-slew-top:
	$(call clock_slew_runs,tdu_top,$(CHECK_TOP_DB),CHECK_EXTRA_LEFS=$(CHECK_SLICE_LEF) \
	  CHECK_EXTRA_LIBS=$(CHECK_SLICE_PNR)/tdu_slice_@corner@.lib)

check-clock-slew: check-clock-slew-slice check-clock-slew-top

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# Each level is read as its sign-off run wrote it out: the netlist of the
# layout and the parasitics of each corner, the slice's read into every copy.
FLAT_RUNS             ?= func:SS shift:SS func:FF shift:FF
FLAT_SIGNOFF_DIR      ?= build/signoff
FLAT_TOP_SIGNOFF      ?= $(FLAT_SIGNOFF_DIR)/tdu_top
FLAT_SLICE_SIGNOFF    ?= $(FLAT_SIGNOFF_DIR)/tdu_slice
FLAT_SLICE_B0_SIGNOFF ?= $(FLAT_SIGNOFF_DIR)/tdu_slice_b0
FLAT_TOP_NETLIST      ?= $(FLAT_TOP_SIGNOFF)/layout/final.v
FLAT_SLICE_NETLIST    ?= $(FLAT_SLICE_SIGNOFF)/layout/final.v
FLAT_SLICE_B0_NETLIST ?= $(FLAT_SLICE_B0_SIGNOFF)/layout/final.v
FLAT_TOP_SPEF         ?= $(FLAT_TOP_SIGNOFF)/parasitics/@corner@.spef
FLAT_SLICE_SPEF       ?= $(FLAT_SLICE_SIGNOFF)/parasitics/@corner@.spef
FLAT_SLICE_B0_SPEF    ?= $(FLAT_SLICE_B0_SIGNOFF)/parasitics/@corner@.spef
FLAT_SLICES           ?= $(foreach index,0 1 2 3 4 5 6 7,u_slice_$(index))
CHECK_FLAT            := $(CHECK_DIR)/flat_timing

# Coupling bound between the top's M6 over the slices and the slices' M5,
# from the routed DEF files and the slice outline
FLAT_COUPLING         ?= 1
FLAT_TOP_DEF          ?= $(FLAT_TOP_SIGNOFF)/layout/final.def
FLAT_SLICE_DEF        ?= $(FLAT_SLICE_SIGNOFF)/layout/final.def
FLAT_SLICE_B0_DEF     ?= $(FLAT_SLICE_B0_SIGNOFF)/layout/final.def
FLAT_SLICE_LEF        ?= $(CHECK_SLICE_LEF)

# $(call flat_timing_runs,LEVEL,NETLISTS,SPEF,SIGNOFF,ENVIRONMENT,NAME) times
# every mode and corner, one session each. @corner@ in a path names the
# corner. NAME labels the logs and defaults to LEVEL.
define flat_timing_runs
	@mkdir -p $(CHECK_FLAT)
	@failed=0; \
	for run in $(FLAT_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  name=$(CHECK_FLAT)/$(or $(6),$(1)).$$mode.$$corner; \
	  FLAT_TOP=$(1) FLAT_NETLISTS="$(2)" FLAT_SDC=constraints/$(1).$$mode.sdc FLAT_MODE=$$mode \
	  FLAT_CORNER=$$corner FLAT_SPEF=$(subst @corner@,$$corner,$(3)) FLAT_SIGNOFF=$(4) FLAT_REPORT=$$name \
	  $(subst @corner@,$$corner,$(5)) \
	    timeout $(CHECK_TIMEOUT) $(CHECK_PNR) -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl > $$name.log 2>&1 \
	    && grep -q '^PASS flat timing' $$name.log || failed=$$((failed + 1)); \
	  grep -E '^(PASS |FAIL )?flat timing' $$name.log; \
	  tail -n 1 $$name.log | grep -q -E '^(PASS|FAIL) flat timing' \
	    || echo "FAIL flat timing $(1) $$mode $$corner: no verdict, log $$name.log"; \
	done; \
	echo "flat timing $(or $(6),$(1)): $$(( $(words $(FLAT_RUNS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0
endef

# $(call flat_top_block,SPEF,DEF) gives the slice master of every copy
flat_top_block = FLAT_BLOCK=tdu_slice FLAT_BLOCK_SPEF=$(1) FLAT_INSTANCES="$(FLAT_SLICES)" \
                 FLAT_COUPLING=$(FLAT_COUPLING) FLAT_TOP_DEF=$(FLAT_TOP_DEF) FLAT_BLOCK_DEF=$(2) \
                 FLAT_BLOCK_LEF=$(FLAT_SLICE_LEF)

.PHONY: check-flat-timing-b0

check-flat-timing:
	$(call flat_timing_runs,tdu_top,$(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_TOP_SIGNOFF),\
	  $(call flat_top_block,$(FLAT_SLICE_SPEF),$(FLAT_SLICE_DEF)))

# Stepping B0 in every copy, against the top's sign-off with the A0 views,
# since the ECO leaves the top, the slice pins and the clock tree as they are
check-flat-timing-b0:
	$(call flat_timing_runs,tdu_top,$(FLAT_TOP_NETLIST) $(FLAT_SLICE_B0_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_TOP_SIGNOFF),\
	  $(call flat_top_block,$(FLAT_SLICE_B0_SPEF),$(FLAT_SLICE_B0_DEF)),tdu_top_b0)

# The slice alone, as one level, reproduces its own sign-off
check-flat-timing-slice:
	$(call flat_timing_runs,tdu_slice,$(FLAT_SLICE_NETLIST),$(FLAT_SLICE_SPEF),$(FLAT_SLICE_SIGNOFF),)

# ----------------------------------------------------------------------------
# Static drop at the top's own cells
# ----------------------------------------------------------------------------
# Sign-off's drop analysis takes each slice as one node carrying its whole
# current, which overstates the drop there; the top's own cells are judged
# from the same run against the top's share, the slices by their own runs.
IR_TOP_DIR ?= $(FLAT_TOP_SIGNOFF)/ir

check-ir-cells:
	python3 scripts/ir_cells.py --dir $(IR_TOP_DIR) --volts 0.7 --limit-pct 2.5 --block u_slice_

# ----------------------------------------------------------------------------
# Routed slice utilization
# ----------------------------------------------------------------------------
check-utilization:
	python3 scripts/slice_utilization.py --def $(CHECK_SLICE_PNR)/9_final.def
