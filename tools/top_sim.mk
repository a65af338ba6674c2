# ============================================================================
# top_sim.mk  Simulator calls for the top-level tests
# ============================================================================

TOP_SIM         ?= poppy
TOP_SIM_THREADS ?= 4

# $(call top_sim_run,FILE_LIST,TOP,SEED,LOG) compiles and runs one test in
# four states and exits non-zero on $error or a failed assertion. Sources
# without a timescale of their own take 1ps/1ps.
top_sim_run = $(TOP_SIM) sim -f $(1) --top $(2) --timescale 1ps/1ps --seed $(3) \
              --threads $(TOP_SIM_THREADS) > $(4) 2>&1
