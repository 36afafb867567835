# ------------------------------------------------------------------------------
# rdc.mk
# Reset-domain crossing report and its self-test
# ------------------------------------------------------------------------------

# ---- Inputs ------------------------------------------------------------------

RDC_LIST    ?= rdc/crossings.toml
RDC_LIBS    ?= $(LIB_TYP) $(MACRO_LIBS_TYP)
RDC_SCRIPT  := scripts/rdc.py
RDC_CHECK    = python3 $(RDC_SCRIPT) check --crossings $(RDC_LIST) --liberty $(RDC_LIBS)
RDC_SPOIL    = python3 $(RDC_SCRIPT) spoil --liberty $(RDC_LIBS)

# The list holds the crossings of ECO 3, whose routed netlist keeps the names
# of release 1.4. Until that netlist exists the synthesized one is read.
RDC_NETLIST ?= $(if $(wildcard $(ECO3)/final.v),$(ECO3)/final.v,$(ECO3_NETLIST))
RDC_REPORT  ?= $(dir $(RDC_NETLIST))reports/rdc.rpt

# Revision 2.0 has a list of its own, and its synthesized netlist stands in
# until the layout has a final one
REV2          ?= build/rev2
RDC_REV2_LIST ?= rdc/crossings_rev2.toml
RDC_REV2       = $(filter $(REV2)%,$(BUILD))

ifneq ($(RDC_REV2),)
RDC_LIST             = $(RDC_REV2_LIST)
RDC_NETLIST          = $(if $(wildcard $(BUILD)/final.v),$(BUILD)/final.v,$(BUILD)/1_synth.v)
RDC_SELFTEST_NETLIST = $(BUILD)/1_synth.v
endif

# ---- Report ------------------------------------------------------------------

rdc:
	@echo "netlist: $(RDC_NETLIST)"
	@$(RUN_REPORT) $(RDC_REPORT) $(RDC_CHECK) --netlist $(RDC_NETLIST)

# Release 1.4 predates the fix of the reset order, so the run must fail and
# name the four crossings that ECO 3 removes. It is kept as a record and is
# no part of sign-off.
RDC_14_NETLIST ?= $(ECO2)/final.v
RDC_14_REPORT  ?= $(dir $(RDC_14_NETLIST))reports/rdc.rpt
RDC_14_CASES    = 'under hist_rst_n async via u_cdc.u_host_side_reset: u_cdc \(.*(ack_seen|done_seen).*\) -> u_ahb ' \
                  'under hist_rst_n async: u_cdc.u_hist_running \(.*\) -> u_ahb ' \
                  'under hresetn async via u_cdc.u_host_side_reset: u_cdc \(.*held_.*\) -> u_regs ' \
                  'under hresetn sync hclk via u_cdc.host_reset_q > u_cdc.u_hist_side_reset: u_cdc.* -> u_regs '

rdc-1.4:
	@echo "netlist: $(RDC_14_NETLIST)"
	@status=0; $(RUN_REPORT) $(RDC_14_REPORT) $(RDC_CHECK) --netlist $(RDC_14_NETLIST) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "rdc-1.4: the report did not fail release 1.4 (status $$status)"; exit 1; fi; \
	for case in $(RDC_14_CASES); do \
	    grep -q -E "^FAIL .*$$case" $(RDC_14_REPORT) || { echo "rdc-1.4: the report does not name: $$case"; exit 1; }; \
	done; \
	echo "rdc-1.4: the report fails release 1.4 and names its four crossings, report in $(RDC_14_REPORT)"

# ---- Self-test ---------------------------------------------------------------

# The spoiled copies come from the synthesized netlist of the patched RTL,
# which CI builds without a layout
RDC_SELFTEST_NETLIST ?= $(ECO3_NETLIST)
RDC_SELFTEST_DIR     ?= $(dir $(RDC_SELFTEST_NETLIST))selftest

ifeq ($(RDC_REV2),)

selftest-rdc: $(RDC_SELFTEST_NETLIST)
	@mkdir -p $(RDC_SELFTEST_DIR)
	@$(RDC_SPOIL) --how host-reset --netlist $< --out $(RDC_SELFTEST_DIR)/rdc_host_reset.v
	@$(RUN_REPORT) --expect 'FAIL scheme a does not hold: under hist_rst_n async via u_cdc.u_host_side_reset: u_cdc .* -> u_ahb ' \
	    $(RDC_SELFTEST_DIR)/rdc_host_reset.rpt $(RDC_CHECK) --netlist $(RDC_SELFTEST_DIR)/rdc_host_reset.v
	@$(RDC_SPOIL) --how held-rdata --netlist $< --out $(RDC_SELFTEST_DIR)/rdc_held_rdata.v
	@$(RUN_REPORT) --expect 'FAIL unlisted: under hist_rst_n async .*: u_cdc \(held_rdata\) -> u_ahb \(read_data\)' \
	    $(RDC_SELFTEST_DIR)/rdc_held_rdata.rpt $(RDC_CHECK) --netlist $(RDC_SELFTEST_DIR)/rdc_held_rdata.v
	@$(RDC_SPOIL) --how truncate --netlist $< --out $(RDC_SELFTEST_DIR)/rdc_truncated.v
	@status=0; $(RUN_REPORT) $(RDC_SELFTEST_DIR)/rdc_truncated.rpt $(RDC_CHECK) \
	    --netlist $(RDC_SELFTEST_DIR)/rdc_truncated.v || status=$$?; \
	if [ $$status -ne 2 ]; then echo "self-test: FAIL, the report ran on a truncated netlist (status $$status)"; exit 1; fi; \
	echo "self-test: passed, the report could not run on a truncated netlist"

else

# Revision 2.0: each toggle cleared by the hist reset alone, the sampler of
# HIST_RESET cleared by its port, and the AHB state left without reset, which
# scheme (b) of the host half must catch. The netlist is not a prerequisite,
# because this build's synthesis reads the RTL of the revision.
selftest-rdc:
	@test -f $(RDC_SELFTEST_NETLIST) || { echo "CANNOT RUN: $(RDC_SELFTEST_NETLIST) is missing"; exit 2; }
	@mkdir -p $(RDC_SELFTEST_DIR)
	@$(RDC_SPOIL) --how toggle-reset --netlist $(RDC_SELFTEST_NETLIST) --out $(RDC_SELFTEST_DIR)/rdc_toggle_reset.v
	@$(RUN_REPORT) --expect 'FAIL unlisted: under hist_rst_n async via u_hist_reset_sync: u_cdc \(ack_toggle\) -> u_cdc.u_ack_sync \(stage\)' \
	    $(RDC_SELFTEST_DIR)/rdc_toggle_reset.rpt $(RDC_CHECK) --netlist $(RDC_SELFTEST_DIR)/rdc_toggle_reset.v
	@$(RDC_SPOIL) --how sampler-reset --netlist $(RDC_SELFTEST_NETLIST) --out $(RDC_SELFTEST_DIR)/rdc_sampler_reset.v
	@$(RUN_REPORT) --expect 'FAIL unlisted: under hist_rst_n async: u_cdc.u_hist_running \(released\) -> u_ahb ' \
	    $(RDC_SELFTEST_DIR)/rdc_sampler_reset.rpt $(RDC_CHECK) --netlist $(RDC_SELFTEST_DIR)/rdc_sampler_reset.v
	@$(RDC_SPOIL) --how ahb-unreset --netlist $(RDC_SELFTEST_NETLIST) --out $(RDC_SELFTEST_DIR)/rdc_ahb_unreset.v
	@$(RUN_REPORT) --expect 'FAIL scheme b does not hold: under hist_rst_n and hresetn async via u_cdc.u_host_link_reset: .* -> u_ahb \(state\)' \
	    $(RDC_SELFTEST_DIR)/rdc_ahb_unreset.rpt $(RDC_CHECK) --netlist $(RDC_SELFTEST_DIR)/rdc_ahb_unreset.v
	@$(RDC_SPOIL) --how truncate --netlist $(RDC_SELFTEST_NETLIST) --out $(RDC_SELFTEST_DIR)/rdc_truncated.v
	@status=0; $(RUN_REPORT) $(RDC_SELFTEST_DIR)/rdc_truncated.rpt $(RDC_CHECK) \
	    --netlist $(RDC_SELFTEST_DIR)/rdc_truncated.v || status=$$?; \
	if [ $$status -ne 2 ]; then echo "self-test: FAIL, the report ran on a truncated netlist (status $$status)"; exit 1; fi; \
	echo "self-test: passed, the report could not run on a truncated netlist"

endif

.PHONY: rdc rdc-1.4 selftest-rdc

# The reports of the ECO 3 layout include this one
ifneq ($(filter $(ECO3)%,$(BUILD)),)
REPORTS_ALL += rdc
endif
