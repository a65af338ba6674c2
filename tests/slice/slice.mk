# ============================================================================
# slice.mk  Slice testbench runs
# ============================================================================

# The simulator is called through sim_run from the tools make include:
#   $(call sim_run,FILE_LIST,TOP,PLUSARGS,LOG)
# It must return non-zero on an error or a failed assertion.

FLOW_HOME        ?= /opt/orfs/flow
SLICE_TEST_DIR   ?= build/slice/tests
SLICE_TIMEOUT    ?= 900
SLICE_SEEDS      ?= 1 2 3
SLICE_TESTS      ?= hit_stream hit_backpressure fill_stream miss_under_hits fills_under_hits \
                    bypass errors invalidate reset random conflict stress

SLICE_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SLICE_SOURCES     := rtl/tdu_pkg.sv model/tdu_model_pkg.sv \
                     rtl/tdu_code_length.sv rtl/tdu_unpacker.sv rtl/tdu_dequant.sv \
                     rtl/tdu_predict.sv rtl/tdu_color_xform.sv rtl/tdu_block_decoder.sv \
                     rtl/tdu_clock_gate.sv rtl/tdu_sram_256x32.sv rtl/tdu_sram_64x21.sv \
                     rtl/tdu_tag_miss.sv rtl/tdu_fill_buf.sv rtl/tdu_texel_banks.sv rtl/tdu_slice.sv \
                     tb/sram/fakeram7_256x32.sv tb/sram/fakeram7_64x21.sv \
                     tests/slice/tb_slice.sv \
                     $(SLICE_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                     $(SLICE_CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v

SLICE_RUNS := $(foreach test,$(SLICE_TESTS),$(foreach seed,$(SLICE_SEEDS),$(SLICE_TEST_DIR)/$(test).$(seed).log))

.PHONY: test-slice slice-figures slice-always

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

$(SLICE_TEST_DIR)/sources.f: $(SLICE_SOURCES) tests/slice/slice.mk
	@mkdir -p $(@D)
	@printf '%s\n' $(SLICE_SOURCES) > $@

# A run passes only on a zero exit and the testbench's own pass line. The
# recipe never stops make, so that every run is counted.
$(SLICE_TEST_DIR)/%.log: $(SLICE_TEST_DIR)/sources.f slice-always
	@test -n '$(value sim_run)' || { echo "slice: sim_run is not defined"; exit 1; }
	@rm -f $@ $@.pass
	@timeout $(SLICE_TIMEOUT) $(call sim_run,$<,tb_slice,+test=$(basename $(*F)) +seed=$(subst .,,$(suffix $(*F))),$@) \
	  && grep -q '^tb_slice $(basename $(*F)): PASS' $@ && touch $@.pass \
	  || { grep -E 'ERROR|FATAL|FAIL' $@ | head -5; echo "slice: $(*F) failed, log $@"; }

test-slice: $(SLICE_RUNS)
	@passed=0; failed=0; \
	for run in $(SLICE_RUNS); do \
	  if [ -f $$run.pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "slice: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

slice-figures: test-slice
	@grep -h '^FIGURE' $(SLICE_RUNS) | sort -u
