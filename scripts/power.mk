# ------------------------------------------------------------------------------
# power.mk
# Clock gate activity and idle power
# ------------------------------------------------------------------------------

ifndef sim_netlist
include tools/sim.mk
endif

REPORT_DIR    ?= $(BUILD)/reports
SELFTEST_DIR  ?= $(BUILD)/selftest
RUN_REPORT    ?= scripts/run_report.sh
POWER_WORK    ?= $(BUILD)/power
POWER_THREADS ?= 4

# ---- Clock gate activity -----------------------------------------------------

# The gates are counted on a source folder of its own, the low-power block's
# by default, with the bench that the folder holds
GATE_SOURCES ?= build/hse_lp/src
GATE_NETLIST ?= $(wildcard build/hse_lp/1_synth.v)
GATE_TEST    ?= workload
GATE_BOUNDS  ?= lowpower/gate_bounds.txt
GATE_MONITOR  = tests/gate_activity/hse_gate_monitor.sv tests/gate_activity/hse_gate_hold.sv
GATE_LOG      = $(REPORT_DIR)/gate_activity_sim.log

# Reads a key of the folder's design.json, as design_key does for the checkout
source_key = $(shell python3 -c 'import functools, json, sys; \
    value = functools.reduce(lambda node, key: node[int(key)] if isinstance(node, list) else (node or {}).get(key), \
                             sys.argv[2].split("."), json.load(open(sys.argv[1]))); \
    print(" ".join(map(str, value)) if isinstance(value, list) else ("" if value is None else value))' \
    $(GATE_SOURCES)/design.json $(1))

GATE_TOP       = $(call source_key,top)
GATE_RTL       = $(call source_key,files)
GATE_BENCH     = $(call source_key,bench.files)
GATE_BENCH_TOP = $(call source_key,bench.top)
GATE_PERIOD    = $(call source_key,clocks.0.period_ns)

# $(call gate_args,CENSUS)
gate_args = --census $(1) --test $(GATE_TEST) --scope $(GATE_BENCH_TOP).dut --top $(GATE_TOP) --bounds $(GATE_BOUNDS) \
            --sources $(GATE_SOURCES) $(if $(GATE_NETLIST),--netlist $(GATE_NETLIST) --liberty $(LIB_TYP))

# The sources are not rebuilt here, since their rule starts from a fresh copy
gate-sources:
	@test -f $(GATE_SOURCES)/design.json \
	    || { echo "CANNOT RUN: $(GATE_SOURCES)/design.json is missing (make hselp-src)"; exit 2; }

# $(call gate_run,LOG) runs the bench with a monitor bound into every gate,
# and the elaboration alone, which lists the gates of the RTL in LOG_census
define gate_run
@mkdir -p $(dir $(1))
@$(call sim_sources,$(GATE_TOP),$(GATE_RTL) $(GATE_MONITOR),) > $(basename $(1))_census.log 2>&1 \
    || { tail -n 5 $(basename $(1))_census.log; echo "CANNOT RUN: the elaboration of $(GATE_SOURCES) failed"; exit 2; }
@status=0; \
$(call sim_sources,$(GATE_BENCH_TOP),$(GATE_RTL) $(GATE_BENCH) $(GATE_MONITOR) $(call sim_threads,$(POWER_THREADS)),\
    +test=$(GATE_TEST) +period_ns=$(GATE_PERIOD)) > $(1) 2>&1 || status=$$?; \
echo "simulation exit status $$status" >> $(1)
endef

gate-activity: $(GATE_MONITOR) gate-sources
	@echo "sources: $(GATE_SOURCES), netlist: $(or $(GATE_NETLIST),n/a)"
	$(call gate_run,$(GATE_LOG))
	@$(RUN_REPORT) $(REPORT_DIR)/gate_activity.rpt python3 scripts/gate_activity.py $(call gate_args,$(basename $(GATE_LOG))_census.log) --log $(GATE_LOG)

# The self-test cuts the last monitor lines off the log, then spoils one,
# and then runs copies of the sources with a gate held open: those of the
# counters' high halves, which the bench passes and the bounds must catch,
# and that of the first stage of sweep pass 1, which the hold check must catch
GATE_MUTANT_SOURCES = $(SELFTEST_DIR)/gate_mutant_src

selftest-gate-activity: $(GATE_MONITOR) gate-sources
	@rm -rf $(GATE_MUTANT_SOURCES)
	@mkdir -p $(SELFTEST_DIR)
	@cp -r $(GATE_SOURCES) $(GATE_MUTANT_SOURCES)
	@sed -i 's|$(GATE_SOURCES)/|$(GATE_MUTANT_SOURCES)/|g' $(GATE_MUTANT_SOURCES)/design.json
	@sed -i 's/\.enable  (high_enable\[k\] || in_reset)/.enable  (1'"'"'b1)/' $(GATE_MUTANT_SOURCES)/rtl/hse_regs.sv
	@grep -q "enable  (1'b1)" $(GATE_MUTANT_SOURCES)/rtl/hse_regs.sv || { echo "self-test: the mutant was not made"; exit 1; }
	$(MAKE) --no-print-directory GATE_SOURCES=$(GATE_MUTANT_SOURCES) \
	    GATE_NETLIST= REPORT_DIR=$(SELFTEST_DIR)/gate_mutant gate-activity > $(SELFTEST_DIR)/gate_mutant.log 2>&1; \
	    status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'u_high_gate is open in 100.00% of the cycles, over its bound' \
	        $(SELFTEST_DIR)/gate_mutant/gate_activity.rpt && grep -q 'BENCH PASS' $(SELFTEST_DIR)/gate_mutant/gate_activity_sim.log; then \
	    echo "self-test: passed, a gate held open is caught by its bound and not by the bench"; \
	else \
	    echo "self-test: FAIL, a gate held open gave status $$status"; exit 1; \
	fi
	@rm -rf $(GATE_MUTANT_SOURCES)
	@cp -r $(GATE_SOURCES) $(GATE_MUTANT_SOURCES)
	@sed -i 's|$(GATE_SOURCES)/|$(GATE_MUTANT_SOURCES)/|g' $(GATE_MUTANT_SOURCES)/design.json
	@sed -i 's/\.enable  (grp_valid)/.enable  (1'"'"'b1)/' $(GATE_MUTANT_SOURCES)/rtl/hse_sweep_pass1.sv
	@grep -q "enable  (1'b1)" $(GATE_MUTANT_SOURCES)/rtl/hse_sweep_pass1.sv || { echo "self-test: the mutant was not made"; exit 1; }
	$(MAKE) --no-print-directory GATE_SOURCES=$(GATE_MUTANT_SOURCES) \
	    GATE_NETLIST= REPORT_DIR=$(SELFTEST_DIR)/gate_hold gate-activity > $(SELFTEST_DIR)/gate_hold.log 2>&1; \
	    status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'gate hold: .*u_hold_group.* changed without a load' \
	        $(SELFTEST_DIR)/gate_hold/gate_activity_sim.log; then \
	    echo "self-test: passed, a gate of sweep pass 1 held open is caught by the hold check"; \
	else \
	    echo "self-test: FAIL, a gate of sweep pass 1 held open gave status $$status"; exit 1; \
	fi
	$(call gate_run,$(SELFTEST_DIR)/gate_activity_sim.log)
	@head -n -10 $(SELFTEST_DIR)/gate_activity_sim.log > $(SELFTEST_DIR)/gate_activity_cut.log
	@$(RUN_REPORT) --expect 'gates have no monitor line' $(SELFTEST_DIR)/gate_activity_cut.rpt \
	    python3 scripts/gate_activity.py $(call gate_args,$(SELFTEST_DIR)/gate_activity_sim_census.log) \
	    --log $(SELFTEST_DIR)/gate_activity_cut.log
	@sed '0,/^GATE .* enable [0-9]/s/ enable \([0-9]\)/ enable x\1/' $(SELFTEST_DIR)/gate_activity_sim.log \
	    > $(SELFTEST_DIR)/gate_activity_garbled.log
	@$(RUN_REPORT) --expect 'monitor line not understood' $(SELFTEST_DIR)/gate_activity_garbled.rpt \
	    python3 scripts/gate_activity.py $(call gate_args,$(SELFTEST_DIR)/gate_activity_sim_census.log) \
	    --log $(SELFTEST_DIR)/gate_activity_garbled.log

# ---- Idle power --------------------------------------------------------------

IDLE_NETLIST       ?= $(BUILD)/final.v
IDLE_DEF           ?= $(BUILD)/final.def
IDLE_CORNER        ?= typ_1p20V_25C
IDLE_SPEF          ?= build/signoff/$(DESIGN_TOP)/parasitics/$(IDLE_CORNER).spef
IDLE_SDC           ?= $(SDC_FUNC)
IDLE_WINDOW        ?= 2000
IDLE_MIN_ANNOTATED ?= 90

IDLE_BENCH = tests/idle_power/hse_idle_tb.sv
IDLE_SCOPE = hse_idle_tb/dut

# The layout is read as it stands, and never rebuilt from here, because its
# rule would run the flow again from synthesis
idle-inputs:
	@for input in $(IDLE_NETLIST) $(IDLE_DEF) $(IDLE_SPEF); do \
	    test -f $$input || { echo "CANNOT RUN: $$input is missing"; exit 2; }; \
	done

# $(call idle_sim,DIR,PLUSARGS) dumps the window into DIR/idle.vcd. The
# bench ends the dump with $dumpoff, which writes every signal as unknown,
# and the power tool would take that as a toggle of every net, so the dump
# is cut there. The real variables of the SRAM models are left out, since
# they are no nets and the power tool stops on a value with a fraction.
define idle_sim
@mkdir -p $(1)
@rm -f $(1)/idle_dump.vcd $(1)/idle.vcd
@$(RUN_REPORT) $(1)/idle_sim.log $(call sim_netlist,hse_idle_tb,$(IDLE_NETLIST) $(IDLE_BENCH) \
    $(call sim_threads,$(POWER_THREADS)),+window_cycles=$(IDLE_WINDOW) +dump=$(1)/idle_dump.vcd $(2))
@awk '/^\$$dumpoff/ {exit} /^\$$var real / {next} /^r/ {next} {print}' $(1)/idle_dump.vcd > $(1)/idle.vcd
@rm -f $(1)/idle_dump.vcd
endef

# $(call idle_env,DIR)
idle_env = POWER_CORNER=$(IDLE_CORNER) POWER_NETLIST=$(IDLE_NETLIST) POWER_DEF=$(IDLE_DEF) \
           POWER_SPEF=$(IDLE_SPEF) POWER_SDC=$(IDLE_SDC) POWER_ACTIVITY=$(1)/idle.vcd POWER_SCOPE=$(IDLE_SCOPE) \
           POWER_SIM_LOG=$(1)/idle_sim.log POWER_MIN_ANNOTATED=$(IDLE_MIN_ANNOTATED)

IDLE_POWER = $(STA) -threads $(POWER_THREADS) scripts/idle_power.tcl

idle-power: $(IDLE_BENCH) idle-inputs
	@echo "netlist: $(IDLE_NETLIST), parasitics: $(IDLE_SPEF)"
	$(call idle_sim,$(POWER_WORK),)
	@$(RUN_REPORT) $(REPORT_DIR)/idle_power.rpt env $(call idle_env,$(POWER_WORK)) $(IDLE_POWER)

# A dump of four ports must annotate too few pins, a report without the macro
# group must fail, and so must a missing dump
selftest-idle-power: $(IDLE_BENCH) idle-inputs
	$(call idle_sim,$(SELFTEST_DIR)/idle_ports,+dump_ports)
	@$(RUN_REPORT) --expect 'the activity annotates' $(SELFTEST_DIR)/idle_power_ports.rpt \
	    env $(call idle_env,$(SELFTEST_DIR)/idle_ports) $(IDLE_POWER)
	$(call idle_sim,$(SELFTEST_DIR)/idle_full,)
	@$(RUN_REPORT) --expect 'the power report lacks' $(SELFTEST_DIR)/idle_power_section.rpt \
	    env $(call idle_env,$(SELFTEST_DIR)/idle_full) POWER_SPOIL=section $(IDLE_POWER)
	@rm -f $(SELFTEST_DIR)/idle_full/idle.vcd
	@status=0; env $(call idle_env,$(SELFTEST_DIR)/idle_full) $(IDLE_POWER) \
	    > $(SELFTEST_DIR)/idle_power_missing.rpt 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^CANNOT RUN: .*idle.vcd is missing' $(SELFTEST_DIR)/idle_power_missing.rpt; then \
	    echo "self-test: passed, a missing activity file stops the report (status $$status)"; \
	else \
	    echo "self-test: FAIL, a missing activity file gave status $$status"; exit 1; \
	fi

.PHONY: gate-activity selftest-gate-activity gate-sources idle-power selftest-idle-power idle-inputs

# ---- Clock tree power --------------------------------------------------------

# The tree's cells, wire and power above and below the gates, from the power
# of a sign-off run of the layout
CLOCK_POWER_INSTANCES ?= build/signoff/$(DESIGN_TOP)/power/instances.tsv
CLOCK_POWER_ARGS       = --def $(FINAL_DEF) --lef $(LAYOUT_LEFS) --clock $(firstword $(CLOCK_PORTS))

clock-tree-power:
	@$(RUN_REPORT) $(REPORT_DIR)/clock_tree_power.rpt $(REPORT_PYTHON) scripts/clock_tree_power.py \
	    $(CLOCK_POWER_ARGS) --instances $(CLOCK_POWER_INSTANCES)

# A power table cut after its first lines must stop the report
selftest-clock-tree-power:
	@mkdir -p $(SELFTEST_DIR)
	@head -n 1000 $(CLOCK_POWER_INSTANCES) > $(SELFTEST_DIR)/instances_cut.tsv
	@$(RUN_REPORT) --expect 'tree cells have no power' $(SELFTEST_DIR)/clock_tree_power_cut.rpt $(REPORT_PYTHON) \
	    scripts/clock_tree_power.py $(CLOCK_POWER_ARGS) --instances $(SELFTEST_DIR)/instances_cut.tsv

.PHONY: clock-tree-power selftest-clock-tree-power

# ---- Enable mutants ----------------------------------------------------------

# Each change of a gate enable in the list runs through gate-activity, which
# must fail unless the list gives the reason why it can't
GATE_MUTANTS = tests/gate_activity/enable_mutants.txt

gate-mutants: $(GATE_MUTANTS) gate-sources
	@$(RUN_REPORT) $(REPORT_DIR)/gate_mutants.rpt scripts/mutants.sh --label "gate mutants" \
	    --check "the gate activity checks" --verdict reports/gate_activity.rpt $(GATE_MUTANTS) $(GATE_SOURCES) \
	    $(POWER_WORK)/gate_mutants GATE_SOURCES=@SOURCES@ GATE_NETLIST= REPORT_DIR=@WORK@/reports gate-activity

.PHONY: gate-mutants

# ---- Gate timing -------------------------------------------------------------

# Enable setup at the slow corner and hold at the fast one, on the hand-off
# parasitics of a layout
GATE_TIMING_DIR = $(BUILD)/handoff

# The layout is read as it stands, as for idle-power
gate-timing:
	@for input in $(BUILD)/final.v $(GATE_TIMING_DIR)/hse_slow_1p08V_125C.spef $(GATE_TIMING_DIR)/hse_fast_1p32V_m40C.spef; do \
	    test -f $$input || { echo "CANNOT RUN: $$input is missing"; exit 2; }; \
	done
	@$(RUN_REPORT) $(REPORT_DIR)/gate_timing_setup.rpt env GATE_TIMING_CHECK=setup \
	    TIMING_LIBS='$(LIB_SLOW) $(MACRO_LIBS_SLOW)' TIMING_CORNER=slow_1p08V_125C \
	    TIMING_NETLIST=$(BUILD)/final.v TIMING_SPEF=$(GATE_TIMING_DIR)/hse_slow_1p08V_125C.spef \
	    TIMING_SDC=$(SDC_FUNC) $(STA) scripts/gate_timing.tcl
	@$(RUN_REPORT) $(REPORT_DIR)/gate_timing_hold.rpt env GATE_TIMING_CHECK=hold \
	    TIMING_LIBS='$(LIB_FAST) $(MACRO_LIBS_FAST)' TIMING_CORNER=fast_1p32V_m40C \
	    TIMING_NETLIST=$(BUILD)/final.v TIMING_SPEF=$(GATE_TIMING_DIR)/hse_fast_1p32V_m40C.spef \
	    TIMING_SDC=$(SDC_FUNC) $(STA) scripts/gate_timing.tcl

selftest-gate-timing:
	@$(RUN_REPORT) --expect 'RESULT gate timing: FAIL, .* misses setup' $(SELFTEST_DIR)/gate_timing_setup.rpt \
	    env GATE_TIMING_CHECK=setup GATE_TIMING_SPOIL=1 \
	    TIMING_LIBS='$(LIB_SLOW) $(MACRO_LIBS_SLOW)' TIMING_CORNER=slow_1p08V_125C \
	    TIMING_NETLIST=$(BUILD)/final.v TIMING_SPEF=$(GATE_TIMING_DIR)/hse_slow_1p08V_125C.spef \
	    TIMING_SDC=$(SDC_FUNC) $(STA) scripts/gate_timing.tcl

.PHONY: gate-timing selftest-gate-timing
