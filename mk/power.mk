# ============================================================================
# power.mk  Power by unit and group, and its negative test
# ============================================================================

POWER_REPORT    := python3 scripts/power_report.py
POWER_OUT       ?= build/power
POWER_JOBS      ?= 3
POWER_KIT       ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lef
POWER_LEFS      ?= $(foreach vt,R L SL,$(POWER_KIT)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(POWER_KIT)/fakeram7_256x32.lef $(POWER_KIT)/fakeram7_64x21.lef
POWER_SLICE_LEF ?= $(PNR_SLICE_DIR)/tdu_slice.lef

# Sign-off runs that the reports read: the full runs on the workload, and
# power-only runs on a second test of the bench
POWER_TEST           ?= fill_stream
POWER_SLICE_RUN      ?= build/signoff/tdu_slice
POWER_TOP_RUN        ?= build/signoff/tdu_top
POWER_SLICE_TEST_RUN ?= $(POWER_OUT)/tdu_slice.$(POWER_TEST)
POWER_TOP_TEST_RUN   ?= $(POWER_OUT)/tdu_top.$(POWER_TEST)

# Units, first match wins. Synthesis keeps the unit level of the hierarchy
# only, so the decoder's logic is split by the registers it feeds, and the
# dequantizer and color transform, which have no registers, are the cells
# between the registers named on either side of the '>'.
POWER_SLICE_UNITS ?= \
  tag_miss=u_tag_miss.*,spare_tag_miss_* \
  fill_buf=u_fill_buf.* \
  unpacker=u_decoder.u_unpacker.*,spare_unpacker_* \
  dequant=u_decoder.u_unpacker.subblock*,u_decoder.u_unpacker.field_exponent*>u_decoder.u_predict.* \
  predict=u_decoder.u_predict.*,spare_predict_* \
  color_xform=u_decoder.u_predict.value[[]*,u_decoder.u_predict.value_transform*>u_decoder.out_texels* \
  decoder=u_decoder.* \
  bank_write=u_banks.g_write*,u_banks.write_*,u_banks.steal_held*,spare_bank_write_* \
  banks=u_banks.* \
  slice=*$$_*

POWER_TOP_UNITS ?= \
  lanes=g_lane* \
  req_dist=u_req_dist.*,spare_req_dist_* \
  fetch=u_fetch.*,spare_fetch_* \
  cfg_regs=u_cfg_regs.*,spare_cfg_regs_* \
  resp_xbar=u_resp_xbar.*,spare_resp_xbar_* \
  clk_rst=u_clk_rst.* \
  ctrl=u_ctrl.* \
  top=*$$_*,scan_terminal_*

.PHONY: report-power report-power-slice report-power-top report-power-test report-power-slice-test \
        report-power-top-test signoff-power-test signoff-power-slice-test signoff-power-top-test check-power-report

report-power: report-power-slice report-power-top

report-power-test: report-power-slice-test report-power-top-test

# One sign-off run at a time
signoff-power-test:
	$(MAKE) signoff-power-slice-test
	$(MAKE) signoff-power-top-test

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# The sign-off runs are not prerequisites, so a missing run fails the report
# and never starts a layout or a sign-off.
# report: $(1) run folder, $(2) configuration, $(3) units, $(4) further options
define power_report
	@mkdir -p $(POWER_OUT)
	@$(POWER_REPORT) --run $(1) --config $(2) $(addprefix --lef ,$(POWER_LEFS)) \
	  $(foreach unit,$(3),--unit '$(unit)') $(4) --json $(POWER_OUT)/$(notdir $(1)).json \
	  > $(POWER_OUT)/$(notdir $(1)).rpt 2>&1; \
	  status=$$?; cat $(POWER_OUT)/$(notdir $(1)).rpt; exit $$status
endef

report-power-slice:
	$(call power_report,$(POWER_SLICE_RUN),signoff/tdu_slice.toml,$(POWER_SLICE_UNITS))

report-power-top:
	$(call power_report,$(POWER_TOP_RUN),signoff/tdu_top.toml,$(POWER_TOP_UNITS),--lef $(POWER_SLICE_LEF) --block tdu_slice)

report-power-slice-test:
	$(call power_report,$(POWER_SLICE_TEST_RUN),signoff/tdu_slice.toml,$(POWER_SLICE_UNITS))

# The top's run takes a slice's power only from a passing sign-off run of
# the slice, which is the workload's, and a power-only run never passes. The
# slice's run on the same test replaces that figure here.
report-power-top-test:
	$(call power_report,$(POWER_TOP_TEST_RUN),signoff/tdu_top.toml,$(POWER_TOP_UNITS),--lef $(POWER_SLICE_LEF) \
	  --block tdu_slice=$(POWER_SLICE_TEST_RUN)/report.json)

# ----------------------------------------------------------------------------
# Power on the second test
# ----------------------------------------------------------------------------
signoff-power-slice-test:
	signoff run signoff/tdu_slice.toml -j $(POWER_JOBS) --only power -D workload=test=$(POWER_TEST) \
	  --out $(POWER_SLICE_TEST_RUN)

signoff-power-top-test:
	signoff run signoff/tdu_top.toml -j $(POWER_JOBS) --only power -D workload=test=$(POWER_TEST) \
	  --out $(POWER_TOP_TEST_RUN)

# ----------------------------------------------------------------------------
# Negative test
# ----------------------------------------------------------------------------
# Each bad case must fail with its own line and no other. The power_absent
# files are never committed.
POWER_CASES    := tests/cases
POWER_CASE_OUT := $(POWER_OUT)/cases
POWER_CASE_ARGS = --report $(POWER_CASES)/power_good.json --instances $(POWER_CASES)/power_good.tsv \
                  --activity $(POWER_CASES)/power_good.tcl --netlist $(POWER_CASES)/power_good.v \
                  --config $(POWER_CASES)/power_good.toml --lef $(POWER_KIT)/asap7sc7p5t_28_R_1x_220121a.lef \
                  --lef $(POWER_KIT)/fakeram7_64x21.lef --unit 'left=u_alpha.u_left.*' \
                  --unit 'mix=u_alpha.u_left.count*>u_beta.*' --unit 'alpha=u_alpha.*,spare_alpha_*' \
                  --unit 'beta=u_beta.*'

# case: $(1) log name, $(2) expected failure, $(3) further options
define power_case
	@$(POWER_REPORT) $(POWER_CASE_ARGS) $(3) > $(POWER_CASE_OUT)/$(1).log 2>&1; \
	  status=$$?; \
	  expected=$$(grep '^FAIL power report: ' $(POWER_CASE_OUT)/$(1).log | grep -cF -e '$(2)'); \
	  others=$$(grep -e '^FAIL' -e Traceback $(POWER_CASE_OUT)/$(1).log | grep -vcF -e '$(2)'); \
	  if [ $$status -eq 1 ] && [ $$expected -ge 1 ] && [ $$others -eq 0 ]; then \
	    echo "pass $(1): $$(grep -F -e '$(2)' $(POWER_CASE_OUT)/$(1).log | head -1)"; \
	  else \
	    cat $(POWER_CASE_OUT)/$(1).log; \
	    echo "FAIL $(1): exit $$status, expected 'FAIL power report: $(2)' alone"; exit 1; \
	  fi
endef

check-power-report:
	@mkdir -p $(POWER_CASE_OUT)
	@$(POWER_REPORT) $(POWER_CASE_ARGS) > $(POWER_CASE_OUT)/good.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^PASS power report:' $(POWER_CASE_OUT)/good.log \
	      && grep -q '^unassigned *1 ' $(POWER_CASE_OUT)/good.log \
	      && grep -q '^mix *1 ' $(POWER_CASE_OUT)/good.log \
	      && ! grep -q '^FAIL' $(POWER_CASE_OUT)/good.log; then \
	    echo "pass good: $$(grep '^PASS power report:' $(POWER_CASE_OUT)/good.log)"; \
	  else \
	    cat $(POWER_CASE_OUT)/good.log; echo "FAIL good: exit $$status, expected a pass"; exit 1; \
	  fi
	$(call power_case,activity,cannot read $(POWER_CASES)/power_absent.tcl,--activity $(POWER_CASES)/power_absent.tcl)
	$(call power_case,instances,cannot read $(POWER_CASES)/power_absent.tsv,--instances $(POWER_CASES)/power_absent.tsv)
	$(call power_case,unit,unit ghost: pattern u_ghost.* matches no cell,--unit 'ghost=u_ghost.*')
	$(call power_case,total,off the reference 3.780 mW,--report $(POWER_CASES)/power_total.json)
