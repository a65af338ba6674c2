# ============================================================================
# top.mk  Top-level smoke test runs
# ============================================================================

# The simulator is called through top_sim_run from the tools make include:
#   $(call top_sim_run,FILE_LIST,TOP,SEED,LOG)
# It must return non-zero on an error or a failed assertion.
ifndef top_sim_run
include tools/top_sim.mk
endif

FLOW_HOME         ?= /opt/orfs/flow
TOP_TEST_DIR      ?= build/top/tests
TOP_TIMEOUT       ?= 1800
TOP_SEEDS         ?= 1 2 3
TOP_VERILATOR_JOBS ?= 4
TOP_VERILATOR_FLAGS ?=

TOP_CELL_MODELS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
TOP_UNIT_SOURCES  := rtl/tdu_clock_gate.sv rtl/tdu_reset_sync.sv rtl/tdu_sync.sv rtl/tdu_clk_rst.sv \
                     rtl/tdu_req_lane.sv rtl/tdu_req_dist.sv rtl/tdu_fetch.sv rtl/tdu_cfg_regs.sv \
                     rtl/tdu_resp_xbar.sv rtl/tdu_ctrl.sv rtl/tdu_top.sv
TOP_SLICE_SOURCES ?= $(filter-out rtl/tdu_pkg.sv $(TOP_UNIT_SOURCES),$(wildcard rtl/*.sv)) \
                     $(wildcard tb/sram/*.sv)
TOP_SOURCES       := rtl/tdu_pkg.sv model/tdu_model_pkg.sv $(TOP_UNIT_SOURCES) $(TOP_SLICE_SOURCES) \
                     $(TOP_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                     $(TOP_CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                     tests/top/tb_top_smoke.sv

TOP_RUNS := $(foreach seed,$(TOP_SEEDS),$(TOP_TEST_DIR)/smoke.$(seed).log)

.PHONY: test-top test-top-verilator top-figures top-always

# ----------------------------------------------------------------------------
# Simulator runs
# ----------------------------------------------------------------------------

$(TOP_TEST_DIR)/sources.f: $(TOP_SOURCES) tests/top/top.mk top-always
	@mkdir -p $(@D)
	@printf '%s\n' $(TOP_SOURCES) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# A run passes only on a zero exit and the testbench's own pass line. The
# recipe never stops make, so that every seed is counted.
$(TOP_TEST_DIR)/smoke.%.log: $(TOP_TEST_DIR)/sources.f top-always
	@rm -f $@ $@.pass
	@timeout $(TOP_TIMEOUT) $(call top_sim_run,$<,tb_top_smoke,$*,$@) \
	  && grep -q '^PASS tb_top_smoke' $@ && touch $@.pass \
	  || { grep -E 'ERROR|FATAL|FAIL' $@ | head -5; echo "top: smoke seed $* failed, log $@"; }

test-top: $(TOP_RUNS)
	@passed=0; failed=0; \
	for run in $(TOP_RUNS); do \
	  if [ -f $$run.pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "top: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

top-figures: test-top
	@grep -h '^FIGURE' $(TOP_RUNS) | sort -u

# ----------------------------------------------------------------------------
# Verilator build
# ----------------------------------------------------------------------------

# The sign-off testbench runs in Verilator, so the top must build there as
# well. Registers without a reset start from random values.
TOP_VERILATOR_DIR := $(TOP_TEST_DIR)/verilator

test-top-verilator: $(TOP_TEST_DIR)/sources.f
	@rm -rf $(TOP_VERILATOR_DIR)
	@mkdir -p $(TOP_VERILATOR_DIR)
	@timeout $(TOP_TIMEOUT) verilator --binary --timing -j $(TOP_VERILATOR_JOBS) --timescale 1ps/1ps \
	  --x-assign unique --x-initial unique -Wno-SPECIFYIGN -Wno-INITIALDLY $(TOP_VERILATOR_FLAGS) \
	  --top-module tb_top_smoke -f $< -Mdir $(TOP_VERILATOR_DIR)/obj \
	  > $(TOP_VERILATOR_DIR)/build.log 2>&1 \
	  || { grep -E '^%Error' $(TOP_VERILATOR_DIR)/build.log | head -5; echo "top: Verilator build failed"; exit 1; }
	@timeout $(TOP_TIMEOUT) $(TOP_VERILATOR_DIR)/obj/Vtb_top_smoke +verilator+rand+reset+2 +verilator+seed+1 \
	  > $(TOP_VERILATOR_DIR)/run.log 2>&1 \
	  && grep -q '^PASS tb_top_smoke' $(TOP_VERILATOR_DIR)/run.log \
	  || { grep -E 'Error|FAIL' $(TOP_VERILATOR_DIR)/run.log | head -5; echo "top: Verilator run failed"; exit 1; }
	@echo "top: Verilator build and run passed"
