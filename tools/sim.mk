# ============================================================================
# sim.mk  Simulator call shared by the unit tests
# ============================================================================

# $(call sim_run,FILE_LIST,TOP,PLUSARGS,LOG) compiles and runs one test in four
# states. It exits non-zero on $error or a failed assertion.
SIM     ?= poppy
sim_run  = $(SIM) sim -f $(1) --top $(2) $(3) > $(4) 2>&1
