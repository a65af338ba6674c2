# ============================================================================
# bench_sim.mk  Top-level testbench runs in the four-state simulator
# ============================================================================

# Sources and runs come from tests/bench/bench.mk. Each run compiles and runs
# at once, and passes on a zero exit and the testbench's pass line alone.
BENCH_SIM         ?= poppy
BENCH_SIM_THREADS ?= 4
BENCH_SIM_BUILD   ?= build/bench/sim
BENCH_SIM_RUNS    ?= $(BENCH_RUNS)

.PHONY: bench-sim

bench-sim: $(BENCH_BUILD)/sources.f
	@mkdir -p $(BENCH_SIM_BUILD)
	@passed=0; failed=0; \
	for run in $(BENCH_SIM_RUNS); do \
	  log=$(BENCH_SIM_BUILD)/$${run//,/_}.log; \
	  timeout $(BENCH_TIMEOUT) $(BENCH_SIM) sim -f $< --top tdu_tb --timescale 1ns/1ps \
	    --threads $(BENCH_SIM_THREADS) --build-threads $(BENCH_SIM_THREADS) +test=$${run//,/ +} +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); grep -E '^FAIL|rror' $$log | head -5; echo "bench-sim: $$run failed, log $$log"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
