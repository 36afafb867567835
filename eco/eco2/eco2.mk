# ------------------------------------------------------------------------------
# eco2.mk
# ECO 2, the dropped-swap flag, on the spare-cell base
# ------------------------------------------------------------------------------

ECO2       := build/eco2
ECO2_SRC   := $(ECO2)/src
ECO2_DIR   := eco/eco2
ECO2_PATCH := $(ECO2_DIR)/rtl.patch $(ECO2_DIR)/tb.patch

# ---- Sources -----------------------------------------------------------------

# The RTL patch applies after the clock gating patch, and the testbench patch
# after that of ECO 1, both on the sources of the low-power block
$(ECO2_SRC)/design.json: $(LOWPOWER_SRC)/design.json $(wildcard $(ECO2_PATCH)) grade/design_json.py \
        $(ECO2_DIR)/eco2.mk
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(LOWPOWER_SRC)/rtl $(LOWPOWER_SRC)/tb $(ECO2_SRC)/
	for patch in $(wildcard $(ECO2_PATCH)); do patch -s -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 grade/design_json.py $(LOWPOWER_SRC)/design.json --from-dir $(LOWPOWER_SRC) --to-dir $(ECO2_SRC) > $@.new
	mv -f $@.new $@

eco2-src: $(ECO2_SRC)/design.json

.PHONY: eco2-src

# ---- Synthesis ---------------------------------------------------------------

# The patched RTL is synthesized as that of 1.3. Sign-off compares the ECO
# netlist with this one, register by register.
ECO2_RTL     := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
ECO2_NETLIST := $(ECO2)/synth/1_synth.v

ifneq ($(BUILD),$(ECO2)/synth)
$(ECO2_NETLIST): $(ECO2_SRC)/design.json FORCE
	@$(MAKE) --no-print-directory BUILD=$(ECO2)/synth RTL_FILES="$(ECO2_RTL)" $@

eco2-synth: $(ECO2_NETLIST)

.PHONY: eco2-synth
endif

# ---- Layout ------------------------------------------------------------------

# The spare check, against the spares of the base, and the masks that differ
# from the base belong to the reports of the ECO layout
ifneq ($(filter $(ECO2)%,$(BUILD)),)
REPORTS_ALL += spare-check mask-report
endif

# The views and reports of the ECO layout, and the routing stage, run in makes
# of their own, where these rules must not apply
ifeq ($(filter $(ECO2)%,$(BUILD))$(OUT_DEF),)

# The change starts from the routed base that make spare builds. The masks
# from Metal1 to Metal5 may change, since nets that the change must read run
# on Metal4 and Metal5 in the base (Specification, section 22.4).
ECO2_START   = $(SPARE)/6_final.odb
ECO2_BASE    = $(SPARE)/final.def
ECO2_LAYERS  = Metal1 Metal5
ECO2_LOGS    = $(ECO2)/logs
ECO2_PATCHED = $(ECO2)/eco2_patched.def
ECO2_NETS    = $(ECO2)/eco2_nets.txt
ECO2_RENAMED = $(ECO2)/eco2_renamed.txt

$(ECO2)/eco2.sha: $(ECO2_START) $(ECO2_NETLIST) $(ECO2_DIR)/eco2.tcl $(ECO2_DIR)/spare_exclude.txt eco/eco_netlist.tcl eco/eco_spares.tcl flow/scan_trace.tcl flow/product_rules.tcl \
        $(RCX_RULES) $(BACKEND_COMMON) FORCE
	$(content_stamp)

$(ECO2_PATCHED) $(ECO2_NETS) $(ECO2_RENAMED) &: $(ECO2)/eco2.sha
	@mkdir -p $(ECO2_LOGS) $(ECO2)/reports
	@echo "stage eco2"
	@BUILD=$(ECO2) ECO_START=$(ECO2_START) ECO_NETLIST=$(ECO2_NETLIST) SPARE_PREFIX=spare \
	    SPARE_EXCLUDE=$(ECO2_DIR)/spare_exclude.txt ROUTE_LAYERS="$(ECO2_LAYERS)" \
	    PATCHED_DEF=$(ECO2_PATCHED) ROUTE_NETS=$(ECO2_NETS) RENAMED=$(ECO2_RENAMED) \
	    $(PNR) $(ECO2_DIR)/eco2.tcl > $(ECO2_LOGS)/eco2.log 2>&1 \
	    || { tail -n 40 $(ECO2_LOGS)/eco2.log; echo "stage eco2 failed, log in $(ECO2_LOGS)/eco2.log"; exit 1; }

# The changed nets are routed with every other wire held
$(ECO2)/final.def: $(ECO2_PATCHED) $(ECO2_NETS) $(ECO2_RENAMED) FORCE
	@$(MAKE) --no-print-directory OUT_DEF=$@ PATCHED_DEF=$(ECO2_PATCHED) ROUTE_NETS=$(ECO2_NETS) \
	    ROUTE_LAYERS="$(ECO2_LAYERS)" BASE_DEF=$(ECO2_BASE) RENAMED=$(ECO2_RENAMED) $@

# The final session reads the spliced DEF back, writes the database, netlist
# and parasitics, and times every mode and corner again
$(ECO2)/final.sha: $(ECO2)/final.def eco/eco_final.tcl flow/route_checks.tcl flow/product_rules.tcl \
        flow/clock_tree.tcl $(RCX_RULES) \
        $(BACKEND_COMMON) FORCE
	$(content_stamp)

$(ECO2)/6_final.odb $(ECO2)/final.v $(ECO2)/final.spef &: $(ECO2)/final.sha
	@mkdir -p $(ECO2_LOGS)
	@echo "stage eco2_final"
	@BUILD=$(ECO2) FINAL_DEF=$(ECO2)/final.def ECO_NAME=eco2 \
	    $(PNR) eco/eco_final.tcl > $(ECO2_LOGS)/eco2_final.log 2>&1 \
	    || { tail -n 40 $(ECO2_LOGS)/eco2_final.log; echo "stage eco2_final failed, log in $(ECO2_LOGS)/eco2_final.log"; exit 1; }

$(ECO2)/final.gds.sha: $(ECO2)/final.def flow/merge_gds.py $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS) \
        $(STDCELL_GDS) $(MACRO_GDS) $(GDS_LAYER_MAP) FORCE
	$(content_stamp)

$(ECO2)/final.gds: $(ECO2)/final.gds.sha
	$(PYTHON_EXE) flow/merge_gds.py --def $(ECO2)/final.def --out $@ \
	    --lef $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS) --gds $(STDCELL_GDS) $(MACRO_GDS) \
	    --map $(GDS_LAYER_MAP) > $(ECO2_LOGS)/gds.log 2>&1 || { tail -n 20 $(ECO2_LOGS)/gds.log; exit 1; }

$(ECO2)/final.png: $(ECO2)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	    $(OPENROAD) flow/picture.tcl > $(ECO2_LOGS)/picture.log 2>&1

# The base is built first through its own make
eco2: $(ECO2_SRC)/design.json
	@$(MAKE) --no-print-directory spare
	@$(MAKE) --no-print-directory eco2-layout

eco2-layout: $(ECO2)/6_final.odb $(ECO2)/final.def $(ECO2)/final.v $(ECO2)/final.gds $(ECO2)/final.png

# ---- Views and reports -------------------------------------------------------

# The ECO layout is taken as it stands, with the patched RTL and netlist
ECO2_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO2) FROZEN_LAYOUT=1 RTL_FILES="$(ECO2_RTL)" \
            GRADE_CONFIG=$(SPARE_CONFIG) SIGNOFF_CONFIG=signoff/hse_eco2.toml
ECO2_REPORT_FILES = FINAL_DEF=$(abspath $(ECO2)/final.def) FINAL_NETLIST=$(abspath $(ECO2)/final.v) \
                    SYNTH_NETLIST=$(abspath $(ECO2_NETLIST)) SCAN_REPORT=$(SPARE)/reports/3_1_scan_chains.rpt \
                    PADDING_LIST=$(SPARE)/reports/2_2_padding_masters.rpt \
                    CLOCK_SPEF_DIR=build/signoff/hse_eco2/parasitics \
                    SPARE_CHECK_BUILD=$(SPARE) SPARE_CHECK_DEF=$(abspath $(ECO2)/final.def) \
                    SPARE_BASE_DEF=$(ECO2_BASE) SPARE_CHECK_DIR=$(ECO2)/reports

eco2-handoff: eco2
	$(ECO2_MAKE) handoff

eco2-handoff-views: eco2
	$(ECO2_MAKE) HANDOFF_VIEWS_DIR=views/eco2 handoff-views

eco2-reports: eco2
	$(ECO2_MAKE) $(ECO2_REPORT_FILES) reports

eco2-selftest-reports: eco2
	$(ECO2_MAKE) $(ECO2_REPORT_FILES) selftest-reports

# ---- Sign-off ----------------------------------------------------------------

signoff-eco2: eco2-handoff
	@status=0; signoff run signoff/hse_eco2.toml -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory eco2-reports || status=1; \
	exit $$status

.PHONY: eco2 eco2-layout eco2-handoff eco2-handoff-views eco2-reports eco2-selftest-reports signoff-eco2

endif

# ---- Mutants -----------------------------------------------------------------

ifndef sim_sources
include tools/sim.mk
endif

# Each mutant of the list is one edit of the patched RTL. The whole bench runs
# on a copy that holds it and must fail, unless the list gives the reason why
# no port can show the edit.
ECO2_MUTANTS     := $(ECO2_DIR)/mutants.txt
ECO2_MUTANT_WORK := build/eco2_tb_mutants
ECO2_RUN_REPORT  := scripts/run_report.sh
ECO2_MUTANT_RUN   = scripts/mutants.sh --label "eco2 mutants" --check "the bench" --verdict run.log
ECO2_MUTANT_CHECK = ECO2_BENCH_SOURCES=@SOURCES@ ECO2_BENCH_LOGS=@WORK@/runs eco2-mutant-bench

# The bench of one copy, every run of its design.json, four at a time on one
# thread each
ECO2_BENCH_SOURCES ?= $(ECO2_SRC)
ECO2_BENCH_LOGS    ?= $(ECO2_MUTANT_WORK)/bench
ECO2_BENCH_JOBS    ?= 4

eco2_key = $(shell python3 -c 'import functools, json, sys; \
    value = functools.reduce(lambda node, key: node[key], sys.argv[2].split("."), json.load(open(sys.argv[1]))); \
    print(" ".join(value) if isinstance(value, list) else value)' $(ECO2_BENCH_SOURCES)/design.json $(1) 2> /dev/null)

eco2-mutant-bench:
	@test -f $(ECO2_BENCH_SOURCES)/design.json \
	    || { echo "CANNOT RUN: $(ECO2_BENCH_SOURCES)/design.json is missing (make eco2-src)"; exit 2; }
	@scripts/bench.sh $(ECO2_BENCH_SOURCES)/design.json $(ECO2_BENCH_LOGS) $(ECO2_BENCH_JOBS) \
	    $(call sim_sources,$(call eco2_key,bench.top),$(call eco2_key,files) $(call eco2_key,bench.files) \
	    $(call sim_threads,1),)

eco2-mutants: $(ECO2_SRC)/design.json $(ECO2_MUTANTS)
	@$(ECO2_RUN_REPORT) $(ECO2_MUTANT_WORK)/eco2_mutants.rpt $(ECO2_MUTANT_RUN) $(ECO2_MUTANTS) $(ECO2_SRC) \
	    $(ECO2_MUTANT_WORK)/runs $(ECO2_MUTANT_CHECK)

# The self-test lists a survivor without its reason, as if the bench killed it,
# and the runner must fail it
eco2-mutants-selftest: $(ECO2_SRC)/design.json $(ECO2_MUTANTS)
	@mkdir -p $(ECO2_MUTANT_WORK)/selftest
	@grep -m 1 -E '^D[0-9]+ [|] .* [|] .* [|] .+' $(ECO2_MUTANTS) | awk -F' [|] ' '{print $$1 " | " $$2 " | " $$3}' \
	    > $(ECO2_MUTANT_WORK)/selftest/mutants.txt
	@test -s $(ECO2_MUTANT_WORK)/selftest/mutants.txt || { echo "self-test: the list holds no survivor to spoil"; exit 2; }
	@$(ECO2_RUN_REPORT) --expect 'survives the bench' $(ECO2_MUTANT_WORK)/selftest/eco2_mutants.rpt \
	    $(ECO2_MUTANT_RUN) $(ECO2_MUTANT_WORK)/selftest/mutants.txt $(ECO2_SRC) $(ECO2_MUTANT_WORK)/selftest/runs \
	    $(ECO2_MUTANT_CHECK)

.PHONY: eco2-mutant-bench eco2-mutants eco2-mutants-selftest

# ---- Paths of the change -----------------------------------------------------

# The new registers and outputs at slow setup and fast hold, with the hand-off
# parasitics of the layout as it stands
ECO2_HANDOFF        = $(ECO2)/handoff
ECO2_PATH_REGISTERS = u_result_buf.drop_seen u_result_buf.sweep_dropped u_cdc.held_dropped u_ahb.dropped_status u_ahb.dropped_enable u_ahb.irq
ECO2_PATH_PORTS     = hrdata[2]

eco2-paths:
	@for input in $(ECO2)/final.v $(ECO2_HANDOFF)/hse_slow_1p08V_125C.spef $(ECO2_HANDOFF)/hse_fast_1p32V_m40C.spef; do \
	    test -f $$input || { echo "CANNOT RUN: $$input is missing"; exit 2; }; \
	done
	@mkdir -p $(ECO2)/reports
	@scripts/run_report.sh $(ECO2)/reports/eco2_paths_setup.rpt env ECO_PATH_CHECK=setup ECO_LABEL='ECO 2' \
	    ECO_PATH_REGISTERS='$(ECO2_PATH_REGISTERS)' ECO_PATH_PORTS='$(ECO2_PATH_PORTS)' \
	    TIMING_LIBS='$(LIB_SLOW) $(MACRO_LIBS_SLOW)' TIMING_CORNER=slow_1p08V_125C \
	    TIMING_NETLIST=$(ECO2)/final.v TIMING_SPEF=$(ECO2_HANDOFF)/hse_slow_1p08V_125C.spef \
	    TIMING_SDC=$(SDC_FUNC) $(STA) eco/eco_paths.tcl
	@scripts/run_report.sh $(ECO2)/reports/eco2_paths_hold.rpt env ECO_PATH_CHECK=hold ECO_LABEL='ECO 2' \
	    ECO_PATH_REGISTERS='$(ECO2_PATH_REGISTERS)' ECO_PATH_PORTS='$(ECO2_PATH_PORTS)' \
	    TIMING_LIBS='$(LIB_FAST) $(MACRO_LIBS_FAST)' TIMING_CORNER=fast_1p32V_m40C \
	    TIMING_NETLIST=$(ECO2)/final.v TIMING_SPEF=$(ECO2_HANDOFF)/hse_fast_1p32V_m40C.spef \
	    TIMING_SDC=$(SDC_FUNC) $(STA) eco/eco_paths.tcl

.PHONY: eco2-paths
