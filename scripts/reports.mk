# ------------------------------------------------------------------------------
# reports.mk
# Layout and netlist reports beyond sign-off
# ------------------------------------------------------------------------------

include tools/sim.mk

# ---- Inputs ------------------------------------------------------------------

FINAL_DEF     ?= $(BUILD)/final.def
FINAL_NETLIST ?= $(BUILD)/final.v
SYNTH_NETLIST ?= $(BUILD)/1_synth.v
SCAN_REPORT   ?= $(BUILD)/reports/3_1_scan_chains.rpt
PADDING_LIST  ?= $(BUILD)/reports/2_2_padding_masters.rpt

# Until the final netlist exists, the reset simulation runs on the
# synthesized netlist and the shift simulation on the stitched placement
RESET_NETLIST ?= $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(SYNTH_NETLIST))
SHIFT_NETLIST ?= $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(BUILD)/3_2_dpl.v)

# --placed lets the layout reports run on a DEF without signal routing
REPORT_FLAGS  ?=
REPORT_DIR    ?= $(BUILD)/reports
SELFTEST_DIR  ?= $(BUILD)/selftest

# ---- Settings ----------------------------------------------------------------

# The chip owns the layer above the block's top routing layer
CHIP_LAYER      ?= TopMetal2
UTIL_TOLERANCE  ?= 0.5
CLOCK_RCX_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
CLOCK_SPEF_DIR  ?= build/signoff/$(DESIGN_TOP)/parasitics

LAYOUT_LEFS    = $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS)
REPORT_PYTHON ?= openroad -python -no_init -exit
REPORT_TCL    ?= $(OPENROAD)
RUN_REPORT     = scripts/run_report.sh
CAUGHT         = 'self-test: .* is caught'

# ---- Layout reports ----------------------------------------------------------

TRUNKS_ARGS  = --def $(FINAL_DEF) --lef $(LAYOUT_LEFS) --clocks $(CLOCK_PORTS) \
               --layers $(CLOCK_TRUNK_MIN) $(CLOCK_TRUNK_MAX)
PADDING_ARGS = --def $(FINAL_DEF) --lef $(LAYOUT_LEFS) --min-pins $(PAD_MIN_PINS) --sites $(PAD_SITES) \
               --fill $(FILL_CELLS) --flow-list $(PADDING_LIST)
TRACKS_ARGS  = --def $(FINAL_DEF) --lef $(LAYOUT_LEFS) --layer $(RESERVED_LAYER) --period $(RESERVED_PERIOD) \
               $(REPORT_FLAGS)
KEEPOUT_ARGS = --def $(FINAL_DEF) --lef $(LAYOUT_LEFS) --size $(KEEPOUT_SIZE) --layers $(KEEPOUT_LAYERS) \
               $(REPORT_FLAGS)
TM2_ARGS     = --def $(FINAL_DEF) --lef $(LAYOUT_LEFS) --layer $(CHIP_LAYER) $(REPORT_FLAGS)
UTIL_ARGS    = --def $(FINAL_DEF) --lef $(LAYOUT_LEFS) --netlist $(SYNTH_NETLIST) \
               --swap-pattern '$(SCAN_SWAP_PATTERN)' --scan-flop $(SCAN_FLOP_CELL) \
               --target $(CORE_UTILIZATION) --tolerance $(UTIL_TOLERANCE) --fill $(FILL_CELLS)

report-trunks: $(FINAL_DEF)
	@$(RUN_REPORT) $(REPORT_DIR)/report_trunks.rpt $(REPORT_PYTHON) scripts/report_trunks.py $(TRUNKS_ARGS)

report-padding: $(FINAL_DEF)
	@$(RUN_REPORT) $(REPORT_DIR)/report_padding.rpt $(REPORT_PYTHON) scripts/report_padding.py $(PADDING_ARGS)

report-tracks: $(FINAL_DEF)
	@$(RUN_REPORT) $(REPORT_DIR)/report_tracks.rpt $(REPORT_PYTHON) scripts/report_tracks.py $(TRACKS_ARGS)

report-keepout: $(FINAL_DEF)
	@$(RUN_REPORT) $(REPORT_DIR)/report_keepout.rpt $(REPORT_PYTHON) scripts/report_keepout.py $(KEEPOUT_ARGS)

report-tm2: $(FINAL_DEF)
	@$(RUN_REPORT) $(REPORT_DIR)/report_tm2.rpt $(REPORT_PYTHON) scripts/report_tm2.py $(TM2_ARGS)

# A layout on an earlier outline states its starting utilization; UTIL_STATED
# gives the reason, and the self-test still holds the figure to the target
report-util: $(FINAL_DEF) $(SYNTH_NETLIST)
	@$(RUN_REPORT) $(REPORT_DIR)/report_util.rpt $(REPORT_PYTHON) scripts/report_util.py $(UTIL_ARGS) \
	    $(if $(UTIL_STATED),--stated '$(UTIL_STATED)')

selftest-report-trunks: $(FINAL_DEF)
	@$(RUN_REPORT) --expect $(CAUGHT) $(SELFTEST_DIR)/report_trunks.rpt \
	    $(REPORT_PYTHON) scripts/report_trunks.py $(TRUNKS_ARGS) --spoil metal2
	@$(RUN_REPORT) --expect $(CAUGHT) $(SELFTEST_DIR)/report_trunks_gate.rpt \
	    $(REPORT_PYTHON) scripts/report_trunks.py $(TRUNKS_ARGS) --spoil gate_input

selftest-report-padding: $(FINAL_DEF)
	@$(RUN_REPORT) --expect $(CAUGHT) $(SELFTEST_DIR)/report_padding.rpt \
	    $(REPORT_PYTHON) scripts/report_padding.py $(PADDING_ARGS) --spoil neighbour

selftest-report-tracks: $(FINAL_DEF)
	@$(RUN_REPORT) --expect $(CAUGHT) $(SELFTEST_DIR)/report_tracks.rpt \
	    $(REPORT_PYTHON) scripts/report_tracks.py $(TRACKS_ARGS) --spoil stripe

selftest-report-keepout: $(FINAL_DEF)
	@$(RUN_REPORT) --expect $(CAUGHT) $(SELFTEST_DIR)/report_keepout_cell.rpt \
	    $(REPORT_PYTHON) scripts/report_keepout.py $(KEEPOUT_ARGS) --spoil cell
	@$(RUN_REPORT) --expect $(CAUGHT) $(SELFTEST_DIR)/report_keepout_rail.rpt \
	    $(REPORT_PYTHON) scripts/report_keepout.py $(KEEPOUT_ARGS) --spoil rail

selftest-report-tm2: $(FINAL_DEF)
	@$(RUN_REPORT) --expect $(CAUGHT) $(SELFTEST_DIR)/report_tm2.rpt \
	    $(REPORT_PYTHON) scripts/report_tm2.py $(TM2_ARGS) --spoil stripe
	@$(RUN_REPORT) --expect $(CAUGHT) $(SELFTEST_DIR)/report_tm2_wide.rpt \
	    $(REPORT_PYTHON) scripts/report_tm2.py $(TM2_ARGS) --spoil wide

selftest-report-util: $(FINAL_DEF) $(SYNTH_NETLIST)
	@$(RUN_REPORT) --expect $(CAUGHT) $(SELFTEST_DIR)/report_util.rpt \
	    $(REPORT_PYTHON) scripts/report_util.py $(UTIL_ARGS) --spoil macro

# ---- Clock trees -------------------------------------------------------------

# The first mode extracts the layout and the second reads its SPEF again,
# unless sign-off has left parasitics of its own
CLOCK_ENV = CLOCK_DEF=$(FINAL_DEF) CLOCK_RCX_RULES=$(CLOCK_RCX_RULES) CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR) \
            CLOCK_INSERTION_MAX=$(CLOCK_INSERTION_MAX) CLOCK_SKEW_MAX=$(CLOCK_SKEW_MAX)

# $(call clock_mode,MODE,SDC,DIR,SPOIL)
clock_mode = env $(CLOCK_ENV) CLOCK_MODE=$(1) CLOCK_SDC=$(2) CLOCK_WORK=$(3) CLOCK_SPEF=$(3)/final.spef \
             CLOCK_SPOIL=$(4) $(REPORT_TCL) scripts/report_clocks.tcl

report-clocks: $(FINAL_DEF)
	@rm -f $(REPORT_DIR)/clocks/final.spef
	@status=0; \
	$(RUN_REPORT) $(REPORT_DIR)/report_clocks_func.rpt $(call clock_mode,func,$(SDC_FUNC),$(REPORT_DIR)/clocks,) \
	    || status=$$?; \
	$(RUN_REPORT) $(REPORT_DIR)/report_clocks_shift.rpt $(call clock_mode,shift,$(SDC_SHIFT),$(REPORT_DIR)/clocks,) \
	    || { shift_status=$$?; [ $$status -eq 2 ] || status=$$shift_status; }; \
	exit $$status

selftest-report-clocks: $(FINAL_DEF)
	@rm -f $(SELFTEST_DIR)/clocks/final.spef
	@$(RUN_REPORT) --expect $(CAUGHT) $(SELFTEST_DIR)/report_clocks_delay.rpt \
	    $(call clock_mode,func,$(SDC_FUNC),$(SELFTEST_DIR)/clocks,delay)
	@$(RUN_REPORT) --expect $(CAUGHT) $(SELFTEST_DIR)/report_clocks_slew.rpt \
	    $(call clock_mode,func,$(SDC_FUNC),$(SELFTEST_DIR)/clocks,slew)

# ---- Simulations -------------------------------------------------------------

RESET_BENCH = tests/reset_sim/hse_reset_tb.sv
SHIFT_BENCH = tests/scan_sim/hse_scan_tb.sv

reset-sim: $(RESET_NETLIST)
	@echo "netlist: $(RESET_NETLIST)"
	@$(RUN_REPORT) $(REPORT_DIR)/reset_sim.log $(call sim_netlist,hse_reset_tb,$(RESET_NETLIST) $(RESET_BENCH),)

selftest-reset-sim: $(RESET_NETLIST)
	@mkdir -p $(SELFTEST_DIR)
	@python3 scripts/float_port.py $(RESET_NETLIST) $(SELFTEST_DIR)/reset_floated.v hreadyout
	@$(RUN_REPORT) --expect 'hreadyout z' $(SELFTEST_DIR)/reset_sim.log \
	    $(call sim_netlist,hse_reset_tb,$(SELFTEST_DIR)/reset_floated.v $(RESET_BENCH),)

scan-sim: $(SHIFT_NETLIST)
	@echo "netlist: $(SHIFT_NETLIST)"
	@lengths=$$(python3 scripts/scan_chains.py lengths $(SCAN_REPORT) --chains $(SCAN_CHAINS)) \
	    || { echo "$$lengths"; exit 2; }; \
	$(RUN_REPORT) $(REPORT_DIR)/scan_sim.log $(call sim_netlist,hse_scan_tb,$(SHIFT_NETLIST) $(SHIFT_BENCH),$$lengths)

selftest-scan-sim: $(SHIFT_NETLIST)
	@mkdir -p $(SELFTEST_DIR)
	@python3 scripts/scan_chains.py cut $(SCAN_REPORT) $(SHIFT_NETLIST) $(SELFTEST_DIR)/scan_cut.v --chain 3
	@lengths=$$(python3 scripts/scan_chains.py lengths $(SCAN_REPORT) --chains $(SCAN_CHAINS)) \
	    || { echo "$$lengths"; exit 2; }; \
	$(RUN_REPORT) --expect '^FAIL chain 3:' $(SELFTEST_DIR)/scan_sim.log \
	    $(call sim_netlist,hse_scan_tb,$(SELFTEST_DIR)/scan_cut.v $(SHIFT_BENCH),$$lengths)

# The self-test delays the bank requests by two cycles, one past the margin
HIT_LATENCY_BENCH = tests/hit_latency/hse_hit_latency_tb.sv

hit-latency: $(RTL_INPUTS) $(HIT_LATENCY_BENCH)
	@$(RUN_REPORT) $(REPORT_DIR)/hit_latency.log $(call sim_rtl,hse_hit_latency_tb,$(HIT_LATENCY_BENCH),)

selftest-hit-latency: $(RTL_INPUTS) $(HIT_LATENCY_BENCH)
	@$(RUN_REPORT) --expect 'RESULT hit latency: FAIL' $(SELFTEST_DIR)/hit_latency.log \
	    $(call sim_rtl,hse_hit_latency_tb,$(HIT_LATENCY_BENCH),EXTRA_STAGES=2)

# ---- All ---------------------------------------------------------------------

REPORTS_ALL = report-trunks report-padding report-tracks report-keepout report-tm2 report-clocks \
              report-util reset-sim scan-sim hit-latency

# Every report runs, and the summary names those that missed or could not run
reports selftest-reports:
	@failed=""; \
	for target in $(if $(filter selftest-%,$@),$(addprefix selftest-,$(REPORTS_ALL)),$(REPORTS_ALL)); do \
	    echo "---- $$target"; \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@ failed:$$failed"; exit 1; fi; \
	echo "$@: all passed"

.PHONY: $(REPORTS_ALL) $(addprefix selftest-,$(REPORTS_ALL)) reports selftest-reports
