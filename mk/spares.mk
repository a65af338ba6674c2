# ============================================================================
# spares.mk  Spare cell reports and their negative test
# ============================================================================

SPARE_REPORT := python3 scripts/spare_report.py
SPARE_OUT    ?= build/checks/spares
SPARE_KIT    ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lef
SPARE_LEFS   ?= $(foreach vt,R L SL,$(SPARE_KIT)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

SPARE_SLICE_DEF ?= $(PNR_SLICE_DIR)/9_final.def
SPARE_B0_DEF    ?= $(ECO_B0_PNR)/9_final.def
SPARE_TOP_DEF   ?= $(PNR_TOP_DIR)/8_final.def

# Registers of the stepping B0 patch: the new pointer cones and the gated
# subblock bits 3 to 38, as globs on the unescaped names
SPARE_B0_REGISTERS ?= \
  u_decoder.u_unpacker.pointer[[][2-7]]* \
  u_decoder.u_unpacker.shift_pointer[[][2-7]]* \
  u_decoder.u_unpacker.subblock[[][3-9]]* \
  u_decoder.u_unpacker.subblock[[][12][0-9]]* \
  u_decoder.u_unpacker.subblock[[]3[0-8]]*
SPARE_TOP_REGISTERS ?=

# Counts that the slice's spare stage inserts. A metal-only change keeps them.
SPARE_SLICE_EXPECT ?= unpacker=216 tag_miss=40 bank_write=40 predict=40
SPARE_TOP_EXPECT   ?= req_dist=45 resp_xbar=45 fetch=45 cfg_regs=45

.PHONY: report-spares-slice report-spares-b0 report-spares-top check-spare-report check-spares

check-spares: check-spare-report report-spares-slice report-spares-b0 report-spares-top

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# The layout is not a prerequisite. Its own rule would rerun the layout
# stages whenever a flow script is newer, so a missing DEF fails the report
# instead.
# report: $(1) DEF, $(2) report name, $(3) registers, $(4) expected counts
define spare_report
	@mkdir -p $(SPARE_OUT)
	@$(SPARE_REPORT) --def $(1) $(addprefix --lef ,$(SPARE_LEFS)) $(foreach pattern,$(3),--near '$(pattern)') \
	  $(addprefix --expect ,$(4)) --json $(SPARE_OUT)/$(2).json > $(SPARE_OUT)/$(2).rpt 2>&1; \
	  status=$$?; cat $(SPARE_OUT)/$(2).rpt; exit $$status
endef

report-spares-slice:
	$(call spare_report,$(SPARE_SLICE_DEF),slice,$(SPARE_B0_REGISTERS),$(SPARE_SLICE_EXPECT))

report-spares-b0:
	$(call spare_report,$(SPARE_B0_DEF),b0,$(SPARE_B0_REGISTERS),$(SPARE_SLICE_EXPECT))

report-spares-top:
	$(call spare_report,$(SPARE_TOP_DEF),top,$(SPARE_TOP_REGISTERS),$(SPARE_TOP_EXPECT))

# ----------------------------------------------------------------------------
# Negative test
# ----------------------------------------------------------------------------
# Each bad case must fail with its own line and no other, so that a crash or
# an unrelated fault does not count as the expected failure.
SPARE_CASES    := tests/cases
SPARE_CASE_OUT := $(SPARE_OUT)/cases

# case: $(1) DEF, $(2) log name, $(3) expected failure, $(4) further options
define spare_case
	@$(SPARE_REPORT) --def $(1) $(addprefix --lef ,$(SPARE_LEFS)) $(4) > $(SPARE_CASE_OUT)/$(2).log 2>&1; \
	  status=$$?; \
	  expected=$$(grep '^FAIL spares: ' $(SPARE_CASE_OUT)/$(2).log | grep -cF -e '$(3)'); \
	  others=$$(grep -e '^FAIL' -e Traceback $(SPARE_CASE_OUT)/$(2).log | grep -vcF -e '$(3)'); \
	  if [ $$status -eq 1 ] && [ $$expected -ge 1 ] && [ $$others -eq 0 ]; then \
	    echo "pass $(2): $$(grep -F -e '$(3)' $(SPARE_CASE_OUT)/$(2).log | head -1)"; \
	  else \
	    cat $(SPARE_CASE_OUT)/$(2).log; \
	    echo "FAIL $(2): exit $$status, expected 'FAIL spares: $(3)' alone"; exit 1; \
	  fi
endef

check-spare-report:
	@mkdir -p $(SPARE_CASE_OUT)
	@$(SPARE_REPORT) --def $(SPARE_CASES)/spares_good.def $(addprefix --lef ,$(SPARE_LEFS)) --near 'u_core.state*' \
	  --expect alpha=4 --expect tag_miss=1 > $(SPARE_CASE_OUT)/good.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^PASS spares:' $(SPARE_CASE_OUT)/good.log \
	      && ! grep -q '^FAIL' $(SPARE_CASE_OUT)/good.log; then \
	    echo "pass good: $$(grep '^PASS spares:' $(SPARE_CASE_OUT)/good.log)"; \
	  else \
	    cat $(SPARE_CASE_OUT)/good.log; echo "FAIL good: exit $$status, expected a pass"; exit 1; \
	  fi
	$(call spare_case,$(SPARE_CASES)/spares_floating.def,floating,floating input spare_alpha_nand2_1/B)
	$(call spare_case,$(SPARE_CASES)/spares_tied_read.def,tied_read,spare_alpha_aoi22_1 drives _101_/A while every input is still on a tie)
	$(call spare_case,$(SPARE_CASES)/spares_unread.def,unread,spare_alpha_aoi22_1 has inputs on logic nets)
	$(call spare_case,$(SPARE_CASES)/spares_garbled.def,garbled,line 14: cannot read COMPONENTS)
	$(call spare_case,$(SPARE_CASES)/spares_good.def,expect,region alpha has 4 spares,--expect alpha=5)
	$(call spare_case,$(SPARE_CASES)/spares_good.def,near,--near u_core.missing* matches no component,--near 'u_core.missing*')
