# ============================================================================
# Makefile  Build, test and sign-off of Balistes-TDU
# ============================================================================

SHELL := /bin/bash

.PHONY: all test bench ci handoff signoff release signoff-slice signoff-top bump-sources check-bump-sources top-hold-ends clean

all: handoff

# ----------------------------------------------------------------------------
# Parts
# ----------------------------------------------------------------------------

include tools/sim.mk
include tools/synth.mk
include tools/equiv_placed.mk
include tools/signoff_early.mk
include tools/b0_cell_diff.mk
include tools/pnr.mk
include tools/pnr_top.mk
include tools/eco.mk
include mk/model.mk
include mk/spares.mk
include mk/power.mk
include tests/decoder/decoder.mk
include tests/slice/slice.mk
include tests/top/top.mk
include tests/bench/bench.mk
include tools/bench_sim.mk
include tools/top_sim.mk
include tools/checks.mk
include tools/hold_report.mk
include tools/handoff.mk

# ----------------------------------------------------------------------------
# Testbench under sign-off
# ----------------------------------------------------------------------------

bench: bench-slice bench-top

# Mutants run from the first testbench that passed, coverage from RTL freeze
bench-slice:
	signoff run signoff/tdu_slice.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff_bench/tdu_slice

bench-top:
	signoff run signoff/tdu_top.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff_bench/tdu_top

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

test: decoder-check test-slice test-top bench

# ----------------------------------------------------------------------------
# Hand-off views and sign-off
# ----------------------------------------------------------------------------

handoff: pnr-slice-handoff eco-b0 pnr-top-handoff eco-b0-top-gds eco-b0-top-views handoff-gather

# The project's checks read the sign-off runs' layouts and reports, so they
# follow the runs
signoff: signoff-slice signoff-b0 signoff-top signoff-top-b0
	$(MAKE) checks

# The release run is the same sign-off under the release bars, where an open
# item fails
SIGNOFF_FLAGS ?=

release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

signoff-slice: pnr-slice-handoff
	signoff run signoff/tdu_slice.toml -j 4 $(SIGNOFF_FLAGS) --out build/signoff/tdu_slice

# The top's sign-off judges each slice copy by the slice's own run on the
# same GDS, so that run comes first
signoff-top: synth-top pnr-top-final check-bump-sources signoff-slice
	signoff run signoff/tdu_top.toml -j 4 $(SIGNOFF_FLAGS) --out build/signoff/tdu_top

# The top's bump feed points follow its grid: generated and committed, and
# compared with the grid of the current layout before each sign-off
TOP_POWER_SOURCES := signoff/tdu_top.power.toml

bump-sources: build/pnr/top/2_pdn.odb
	python3 scripts/bump_sources.py build/pnr/top/2_pdn.def $(TOP_POWER_SOURCES)

check-bump-sources: build/pnr/top/2_pdn.odb
	@mkdir -p build/checks
	python3 scripts/bump_sources.py build/pnr/top/2_pdn.def build/checks/tdu_top.power.toml
	diff -u $(TOP_POWER_SOURCES) build/checks/tdu_top.power.toml \
	  || { echo "FAIL bump sources: $(TOP_POWER_SOURCES) differs from the grid, run make bump-sources"; exit 1; }

# Hold ends of the top that the flat timing check finds short under the
# coupling bound, for the recovery stage to buffer. Generated and committed;
# ends of an earlier list are kept.
TOP_HOLD_ENDS := flow/top/hold_bound_ends.txt

top-hold-ends:
	python3 scripts/hold_bound_ends.py --keep $(TOP_HOLD_ENDS) --out $(TOP_HOLD_ENDS) \
	  $(foreach mode,func shift,--negative build/checks/flat_timing/tdu_top.$(mode).FF.coupling/negative.tsv)

# The slice is the main partition: CI takes it through placement and holds
# it to the floorplan, and judges the top's constraints on its netlist.
ci: test b0-cell-diff synth equiv pnr-slice-place equiv-slice-placed check-floorplan-slice checks-slice check-spare-report check-power-report
	$(MAKE) early EARLY_SLICE=build/pnr/slice/6_place.def

clean:
	rm -rf build/*
