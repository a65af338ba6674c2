# ============================================================================
# decoder.mk  Block decoder unit tests and frozen trace
# ============================================================================

# The simulator is called through sim_run from the tools make include:
#   $(call sim_run,FILE_LIST,TOP,PLUSARGS,LOG)

FLOW_HOME       ?= /opt/orfs/flow
DECODER_BUILD   ?= build/decoder
DECODER_SEED    ?= 1
DECODER_BLOCKS  ?= 3000
DECODER_TIMEOUT ?= 600
DECODER_JOBS    ?= 4

DECODER_BENCH   := tests/decoder/tdu_block_decoder_tb.sv
DECODER_MODEL   := model/tdu_model_pkg.sv
DECODER_TRACE   := tests/cases/decoder_trace.txt
DECODER_PATCH   := eco/b0_code7_flat.patch
DECODER_MODULES := tdu_clock_gate tdu_code_length tdu_unpacker tdu_dequant tdu_predict tdu_color_xform tdu_block_decoder
DECODER_CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Sources from an RTL folder, in compile order. The cell model of the clock
# gate comes last, so that its timescale applies to no other file.
decoder_files = $(1)/tdu_pkg.sv $(DECODER_MODEL) $(DECODER_MODULES:%=$(1)/%.sv) $(DECODER_BENCH) $(DECODER_CELLS)

# $(call decoder_run,RTL_FOLDER,PLUSARGS,NAME) passes on a zero exit and the
# testbench's pass line
define decoder_run
	@test -n '$(value sim_run)' || { echo "decoder: sim_run is not defined"; exit 1; }
	@mkdir -p $(DECODER_BUILD)
	@printf '%s\n' $(call decoder_files,$(1)) > $(DECODER_BUILD)/$(3).f
	@rm -f $(DECODER_BUILD)/$(3).log
	@timeout $(DECODER_TIMEOUT) $(call sim_run,$(DECODER_BUILD)/$(3).f,tdu_block_decoder_tb,$(2),$(DECODER_BUILD)/$(3).log) \
	  && grep -q '^DECODER PASS' $(DECODER_BUILD)/$(3).log \
	  || { grep -E 'ERROR|FATAL|FAIL|frozen:|seen:' $(DECODER_BUILD)/$(3).log | head -8; echo "decoder: $(3) failed, log $(DECODER_BUILD)/$(3).log"; exit 1; }
	@grep '^decoder:' $(DECODER_BUILD)/$(3).log
endef

.PHONY: decoder-test decoder-test-b0 decoder-trace decoder-trace-check decoder-verilator decoder-check

# ----------------------------------------------------------------------------
# Runs against the reference model
# ----------------------------------------------------------------------------

decoder-test:
	$(call decoder_run,rtl,+seed=$(DECODER_SEED) +blocks=$(DECODER_BLOCKS),test)

# Stepping B0: the patch applied to a copy of the RTL
decoder-test-b0:
	rm -rf $(DECODER_BUILD)/b0
	mkdir -p $(DECODER_BUILD)/b0
	cp -r rtl $(DECODER_BUILD)/b0/rtl
	patch -p1 --batch --forward -d $(DECODER_BUILD)/b0 -i $(CURDIR)/$(DECODER_PATCH)
	$(call decoder_run,$(DECODER_BUILD)/b0/rtl,+b0 +seed=$(DECODER_SEED) +blocks=$(DECODER_BLOCKS),test_b0)

# ----------------------------------------------------------------------------
# Frozen trace
# ----------------------------------------------------------------------------

# Writes the trace anew, only for a deliberate change at the ports
decoder-trace:
	$(call decoder_run,rtl,+trace_write=$(CURDIR)/$(DECODER_TRACE),trace)

decoder-trace-check:
	test -f $(DECODER_TRACE)
	$(call decoder_run,rtl,+trace_check=$(CURDIR)/$(DECODER_TRACE),trace_check)

# The same check built by Verilator, which runs the top testbench
decoder-verilator:
	test -f $(DECODER_TRACE)
	rm -rf $(DECODER_BUILD)/verilator
	timeout $(DECODER_TIMEOUT) verilator --binary --timing --assert -j $(DECODER_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tdu_block_decoder_tb --Mdir $(DECODER_BUILD)/verilator -o decoder_tb $(call decoder_files,rtl) \
	  > $(DECODER_BUILD)/verilator_build.log 2>&1 || { tail -20 $(DECODER_BUILD)/verilator_build.log; exit 1; }
	timeout $(DECODER_TIMEOUT) $(DECODER_BUILD)/verilator/decoder_tb +trace_check=$(DECODER_TRACE) > $(DECODER_BUILD)/trace_check_verilator.log 2>&1 \
	  && grep -q '^DECODER PASS' $(DECODER_BUILD)/trace_check_verilator.log \
	  || { grep -E 'FAIL|frozen:|seen:' $(DECODER_BUILD)/trace_check_verilator.log | head -8; exit 1; }
	grep '^decoder:' $(DECODER_BUILD)/trace_check_verilator.log

decoder-check: decoder-test decoder-test-b0 decoder-trace-check decoder-verilator
