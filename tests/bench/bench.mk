# ============================================================================
# bench.mk  Top-level testbench and reference model self-test
# ============================================================================

SHELL            := /bin/bash
FLOW_HOME        ?= /opt/orfs/flow
BENCH_BUILD      ?= build/bench
BENCH_JOBS       ?= 4
BENCH_TIMEOUT    ?= 120
BENCH_PERIOD_NS  ?= 0.938
# A run is a test name, with further plusargs after commas (random,seed=2 is +test=random +seed=2)
BENCH_RUNS       ?= workload latency fill_stream pinned random random,seed=2 errors config codes resets conflict

BENCH_CELLS      := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_RTL        := rtl/tdu_pkg.sv $(filter-out rtl/tdu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_TB         := model/tdu_model_pkg.sv tb/tdu_tb_pkg.sv tb/tdu_tb_memory.sv tb/tdu_tb_lite.sv tb/tdu_tb.sv
BENCH_SOURCES    := $(BENCH_RTL) $(sort $(wildcard tb/sram/*.sv)) \
                    $(BENCH_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                    $(BENCH_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                    $(BENCH_TB)

# Built as the sign-off check builds it: a binary with timing, warnings not fatal
BENCH_VERILATOR  := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
                    -Wno-TIMESCALEMOD -Wno-ZERODLY --timescale 1ns/1ps -j $(BENCH_JOBS)

.PHONY: bench-model bench-build bench-runs bench-always

# ----------------------------------------------------------------------------
# Reference model self-test
# ----------------------------------------------------------------------------

bench-model:
	@mkdir -p $(BENCH_BUILD)/model
	@$(BENCH_VERILATOR) --unroll-count 4 --top-module tdu_model_selftest --Mdir $(BENCH_BUILD)/model/obj \
	  -o selftest model/tdu_model_pkg.sv tests/bench/tdu_model_selftest.sv > $(BENCH_BUILD)/model/build.log 2>&1 \
	  || { tail -20 $(BENCH_BUILD)/model/build.log; exit 1; }
	@$(BENCH_BUILD)/model/obj/selftest > $(BENCH_BUILD)/model/selftest.log 2>&1; \
	  grep '^MODEL' $(BENCH_BUILD)/model/selftest.log; \
	  grep -q '^MODEL PASS' $(BENCH_BUILD)/model/selftest.log

# ----------------------------------------------------------------------------
# Testbench build and runs
# ----------------------------------------------------------------------------

$(BENCH_BUILD)/sources.f: $(BENCH_SOURCES) tests/bench/bench.mk bench-always
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_SOURCES) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(BENCH_BUILD)/obj/tdu_tb: $(BENCH_BUILD)/sources.f $(BENCH_SOURCES)
	@$(BENCH_VERILATOR) --top-module tdu_tb --Mdir $(BENCH_BUILD)/obj -o tdu_tb -f $< \
	  > $(BENCH_BUILD)/build.log 2>&1 || { grep -E '%Error' $(BENCH_BUILD)/build.log | head -20; exit 1; }

bench-build: $(BENCH_BUILD)/obj/tdu_tb

# Every run is counted before the verdict. A run passes on its last line alone.
bench-runs: $(BENCH_BUILD)/obj/tdu_tb
	@passed=0; failed=0; start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/$${run//,/_}.log; \
	  timeout $(BENCH_TIMEOUT) $(BENCH_BUILD)/obj/tdu_tb +test=$${run//,/ +} +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); grep -E '^FAIL' $$log | head -5; echo "bench: $$run failed, log $$log"; \
	  fi; \
	  grep -h '^FIGURE' $$log; \
	done; \
	echo "bench: $$(echo "$$(date +%s.%N) - $$start" | bc) s for $(words $(BENCH_RUNS)) runs"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
