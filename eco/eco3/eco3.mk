# ------------------------------------------------------------------------------
# eco3.mk
# ECO 3, the reset order of the register crossing, on ECO 2
# ------------------------------------------------------------------------------

ECO3       := build/eco3
ECO3_SRC   := $(ECO3)/src
ECO3_DIR   := eco/eco3
ECO3_PATCH := $(ECO3_DIR)/rtl.patch $(ECO3_DIR)/tb.patch

# ---- Sources -----------------------------------------------------------------

# Both patches apply after those of ECO 2, on its sources. The RTL patch adds
# one file.
ECO3_NEW_RTL := rtl/hse_reset_sample.sv

$(ECO3_SRC)/design.json: $(ECO2_SRC)/design.json $(wildcard $(ECO3_PATCH)) grade/design_json.py \
        $(ECO3_DIR)/eco3.mk
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO3_SRC)/
	for patch in $(wildcard $(ECO3_PATCH)); do patch -s -d $(ECO3_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 grade/design_json.py $(ECO2_SRC)/design.json --from-dir $(ECO2_SRC) --to-dir $(ECO3_SRC) \
	    $(addprefix --add-file ,$(ECO3_NEW_RTL)) > $@.new
	mv -f $@.new $@

eco3-src: $(ECO3_SRC)/design.json

.PHONY: eco3-src

# ---- Synthesis ---------------------------------------------------------------

# The patched RTL is synthesized as that of 1.3. Sign-off compares the ECO
# netlist with this one, register by register.
ECO3_RTL     := $(addprefix $(ECO3_SRC)/,$(RTL_FILES) $(ECO3_NEW_RTL))
ECO3_NETLIST := $(ECO3)/synth/1_synth.v

ifneq ($(BUILD),$(ECO3)/synth)
$(ECO3_NETLIST): $(ECO3_SRC)/design.json FORCE
	@$(MAKE) --no-print-directory BUILD=$(ECO3)/synth RTL_FILES="$(ECO3_RTL)" $@

eco3-synth: $(ECO3_NETLIST)

.PHONY: eco3-synth
endif

# ---- Layout ------------------------------------------------------------------

# The spare check against the spares of the base, the masks that differ from
# ECO 2 and from the base, and the reset order (the reset-domain report adds
# itself) belong to the reports of the ECO layout
ifneq ($(filter $(ECO3)%,$(BUILD)),)
REPORTS_ALL += spare-check mask-report mask-report-base reset-timing
RESET_TIMING_BUILD = $(BUILD)

mask-report-base:
	@$(MAKE) --no-print-directory mask-report BASE_GDS=$(SPARE)/final.gds \
	    MASK_ALLOWED="Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5" MASK_REPORT_DIR=$(BUILD)/reports/vs_base

selftest-mask-report-base: selftest-mask-report

.PHONY: mask-report-base selftest-mask-report-base
endif

# The views and reports of the ECO layout, and the routing stage, run in makes
# of their own, where these rules must not apply
ifeq ($(filter $(ECO3)%,$(BUILD))$(OUT_DEF),)

# The change starts from the routed ECO 2 layout (Specification, section 23.5)
ECO3_START   = $(ECO2)/6_final.odb
ECO3_SDC     = eco/eco3/hse_eco3_func.sdc eco/eco3/hse_eco3_shift.sdc
ECO3_BASE    = $(ECO2)/final.def
ECO3_LAYERS  = Metal1 Metal3
ECO3_SDC_ENV = SDC_FUNC=eco/eco3/hse_eco3_func.sdc SDC_SHIFT=eco/eco3/hse_eco3_shift.sdc
ECO3_LOGS    = $(ECO3)/logs
ECO3_PATCHED = $(ECO3)/eco3_patched.def
ECO3_NETS    = $(ECO3)/eco3_nets.txt
ECO3_RENAMED = $(ECO3)/eco3_renamed.txt
ECO3_KEPT    = $(ECO3)/eco3_kept.txt

$(ECO3)/eco3.sha: $(ECO3_START) $(ECO3_NETLIST) $(ECO3_DIR)/eco3.tcl $(ECO3_DIR)/spare_exclude.txt eco/eco_netlist.tcl eco/eco_spares.tcl flow/scan_trace.tcl flow/product_rules.tcl \
        $(ECO3_SDC) $(RCX_RULES) $(BACKEND_COMMON) FORCE
	$(content_stamp)

$(ECO3_PATCHED) $(ECO3_NETS) $(ECO3_RENAMED) $(ECO3_KEPT) &: $(ECO3)/eco3.sha
	@mkdir -p $(ECO3_LOGS) $(ECO3)/reports
	@echo "stage eco3"
	@$(ECO3_SDC_ENV) BUILD=$(ECO3) ECO_START=$(ECO3_START) ECO_NETLIST=$(ECO3_NETLIST) SPARE_PREFIX=spare \
	    SPARE_EXCLUDE=$(ECO3_DIR)/spare_exclude.txt ROUTE_LAYERS="$(ECO3_LAYERS)" \
	    PATCHED_DEF=$(ECO3_PATCHED) ROUTE_NETS=$(ECO3_NETS) RENAMED=$(ECO3_RENAMED) KEEP_NETS=$(ECO3_KEPT) \
	    $(PNR) $(ECO3_DIR)/eco3.tcl > $(ECO3_LOGS)/eco3.log 2>&1 \
	    || { tail -n 40 $(ECO3_LOGS)/eco3.log; echo "stage eco3 failed, log in $(ECO3_LOGS)/eco3.log"; exit 1; }

# The changed nets are routed with every other wire held. A base net with
# wires above Metal3 keeps them and gets only its new branches, so that the
# masks from Via3 up stay those of ECO 2.
$(ECO3)/final.def: $(ECO3_PATCHED) $(ECO3_NETS) $(ECO3_RENAMED) $(ECO3_KEPT) FORCE
	@$(MAKE) --no-print-directory $(ECO3_SDC_ENV) OUT_DEF=$@ PATCHED_DEF=$(ECO3_PATCHED) ROUTE_NETS=$(ECO3_NETS) \
	    ROUTE_LAYERS="$(ECO3_LAYERS)" BASE_DEF=$(ECO3_BASE) RENAMED=$(ECO3_RENAMED) KEEP_NETS=$(ECO3_KEPT) $@

# The final session reads the spliced DEF back, writes the database, netlist
# and parasitics, and times every mode and corner again
$(ECO3)/final.sha: $(ECO3)/final.def eco/eco_final.tcl flow/route_checks.tcl flow/product_rules.tcl \
        flow/clock_tree.tcl $(ECO3_SDC) $(RCX_RULES) \
        $(BACKEND_COMMON) FORCE
	$(content_stamp)

$(ECO3)/6_final.odb $(ECO3)/final.v $(ECO3)/final.spef &: $(ECO3)/final.sha
	@mkdir -p $(ECO3_LOGS)
	@echo "stage eco3_final"
	@$(ECO3_SDC_ENV) BUILD=$(ECO3) FINAL_DEF=$(ECO3)/final.def ECO_NAME=eco3 \
	    $(PNR) eco/eco_final.tcl > $(ECO3_LOGS)/eco3_final.log 2>&1 \
	    || { tail -n 40 $(ECO3_LOGS)/eco3_final.log; echo "stage eco3_final failed, log in $(ECO3_LOGS)/eco3_final.log"; exit 1; }

$(ECO3)/final.gds.sha: $(ECO3)/final.def flow/merge_gds.py $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS) \
        $(STDCELL_GDS) $(MACRO_GDS) $(GDS_LAYER_MAP) FORCE
	$(content_stamp)

$(ECO3)/final.gds: $(ECO3)/final.gds.sha
	$(PYTHON_EXE) flow/merge_gds.py --def $(ECO3)/final.def --out $@ \
	    --lef $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS) --gds $(STDCELL_GDS) $(MACRO_GDS) \
	    --map $(GDS_LAYER_MAP) > $(ECO3_LOGS)/gds.log 2>&1 || { tail -n 20 $(ECO3_LOGS)/gds.log; exit 1; }

$(ECO3)/final.png: $(ECO3)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	    $(OPENROAD) flow/picture.tcl > $(ECO3_LOGS)/picture.log 2>&1

# ECO 2 is built first through its own make
eco3: $(ECO3_SRC)/design.json
	@$(MAKE) --no-print-directory eco2
	@$(MAKE) --no-print-directory eco3-layout

eco3-layout: $(ECO3)/6_final.odb $(ECO3)/final.def $(ECO3)/final.v $(ECO3)/final.gds $(ECO3)/final.png

# ---- Views and reports -------------------------------------------------------

# The ECO layout is taken as it stands, with the patched RTL and netlist
ECO3_MAKE = $(MAKE) --no-print-directory $(ECO3_SDC_ENV) BUILD=$(ECO3) FROZEN_LAYOUT=1 RTL_FILES="$(ECO3_RTL)" \
            GRADE_CONFIG=$(SPARE_CONFIG) SIGNOFF_CONFIG=signoff/hse_eco3.toml
ECO3_REPORT_FILES = FINAL_DEF=$(abspath $(ECO3)/final.def) FINAL_NETLIST=$(abspath $(ECO3)/final.v) \
                    SYNTH_NETLIST=$(abspath $(ECO3_NETLIST)) SCAN_REPORT=$(SPARE)/reports/3_1_scan_chains.rpt \
                    PADDING_LIST=$(SPARE)/reports/2_2_padding_masters.rpt \
                    CLOCK_SPEF_DIR=build/signoff/hse_eco3/parasitics \
                    SPARE_CHECK_BUILD=$(SPARE) SPARE_CHECK_DEF=$(abspath $(ECO3)/final.def) \
                    SPARE_BASE_DEF=$(SPARE)/final.def SPARE_CHECK_DIR=$(ECO3)/reports \
                    BASE_GDS=$(ECO2)/final.gds CHANGE_GDS=$(ECO3)/final.gds MASK_REPORT_DIR=$(ECO3)/reports \
                    MASK_ALLOWED="Via1 Metal2 Via2 Metal3"

eco3-handoff: eco3
	$(ECO3_MAKE) handoff

eco3-handoff-views: eco3
	$(ECO3_MAKE) HANDOFF_VIEWS_DIR=views/eco3 handoff-views

eco3-reports: eco3
	$(ECO3_MAKE) $(ECO3_REPORT_FILES) reports

eco3-selftest-reports: eco3
	$(ECO3_MAKE) $(ECO3_REPORT_FILES) selftest-reports

# ---- Sign-off ----------------------------------------------------------------

signoff-eco3: eco3-handoff
	@status=0; signoff run signoff/hse_eco3.toml -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory eco3-reports || status=1; \
	exit $$status

.PHONY: eco3 eco3-layout eco3-handoff eco3-handoff-views eco3-reports eco3-selftest-reports signoff-eco3

endif

# ---- Mutants -----------------------------------------------------------------

ifndef sim_sources
include tools/sim.mk
endif

# Each mutant of the list is one edit of the patched RTL. The whole bench runs
# on a copy that holds it and must fail, unless the list gives the reason why
# no port can show the edit.
ECO3_MUTANTS     := $(ECO3_DIR)/mutants.txt
ECO3_MUTANT_WORK := build/eco3_tb_mutants
ECO3_RUN_REPORT  := scripts/run_report.sh
ECO3_MUTANT_RUN   = scripts/mutants.sh --label "eco3 mutants" --check "the bench" --verdict run.log
ECO3_MUTANT_CHECK = ECO3_BENCH_SOURCES=@SOURCES@ ECO3_BENCH_LOGS=@WORK@/runs eco3-mutant-bench

# The bench of one copy, every run of its design.json, four at a time on one
# thread each. These RTL runs also check the release order of the register
# crossing on its two reset nets, which no port shows without delays. The
# sign-off runs of the same bench can't reach inside the design, so they leave
# the order unchecked.
ECO3_BENCH_SOURCES ?= $(ECO3_SRC)
ECO3_BENCH_LOGS    ?= $(ECO3_MUTANT_WORK)/bench
ECO3_BENCH_JOBS    ?= 4
ECO3_BENCH_DEFINES := HSE_TB_CROSSING_ORDER

eco3_key = $(shell python3 -c 'import functools, json, sys; \
    value = functools.reduce(lambda node, key: node[key], sys.argv[2].split("."), json.load(open(sys.argv[1]))); \
    print(" ".join(value) if isinstance(value, list) else value)' $(ECO3_BENCH_SOURCES)/design.json $(1) 2> /dev/null)

eco3-mutant-bench:
	@test -f $(ECO3_BENCH_SOURCES)/design.json \
	    || { echo "CANNOT RUN: $(ECO3_BENCH_SOURCES)/design.json is missing (make eco3-src)"; exit 2; }
	@scripts/bench.sh $(ECO3_BENCH_SOURCES)/design.json $(ECO3_BENCH_LOGS) $(ECO3_BENCH_JOBS) \
	    $(call sim_sources,$(call eco3_key,bench.top),$(call eco3_key,files) $(call eco3_key,bench.files) \
	    $(call sim_threads,1),,$(ECO3_BENCH_DEFINES))

eco3-mutants: $(ECO3_SRC)/design.json $(ECO3_MUTANTS)
	@$(ECO3_RUN_REPORT) $(ECO3_MUTANT_WORK)/eco3_mutants.rpt $(ECO3_MUTANT_RUN) $(ECO3_MUTANTS) $(ECO3_SRC) \
	    $(ECO3_MUTANT_WORK)/runs $(ECO3_MUTANT_CHECK)

# The self-test lists a survivor without its reason, as if the bench killed it,
# and the runner must fail it
eco3-mutants-selftest: $(ECO3_SRC)/design.json $(ECO3_MUTANTS)
	@mkdir -p $(ECO3_MUTANT_WORK)/selftest
	@grep -m 1 -E '^E[0-9]+ [|] .* [|] .* [|] .+' $(ECO3_MUTANTS) | awk -F' [|] ' '{print $$1 " | " $$2 " | " $$3}' \
	    > $(ECO3_MUTANT_WORK)/selftest/mutants.txt
	@test -s $(ECO3_MUTANT_WORK)/selftest/mutants.txt || { echo "self-test: the list holds no survivor to spoil"; exit 2; }
	@$(ECO3_RUN_REPORT) --expect 'survives the bench' $(ECO3_MUTANT_WORK)/selftest/eco3_mutants.rpt \
	    $(ECO3_MUTANT_RUN) $(ECO3_MUTANT_WORK)/selftest/mutants.txt $(ECO3_SRC) $(ECO3_MUTANT_WORK)/selftest/runs \
	    $(ECO3_MUTANT_CHECK)

.PHONY: eco3-mutant-bench eco3-mutants eco3-mutants-selftest

# ---- Paths of the change -----------------------------------------------------

# The new registers and outputs at slow setup and fast hold, with the hand-off
# parasitics of the layout as it stands
ECO3_HANDOFF        = $(ECO3)/handoff
ECO3_PATH_REGISTERS = u_ahb.irq_status u_ahb.saturated_status u_ahb.dropped_status
ECO3_PATH_PORTS     = 

eco3-paths:
	@for input in $(ECO3)/final.v $(ECO3_HANDOFF)/hse_slow_1p08V_125C.spef $(ECO3_HANDOFF)/hse_fast_1p32V_m40C.spef; do \
	    test -f $$input || { echo "CANNOT RUN: $$input is missing"; exit 2; }; \
	done
	@mkdir -p $(ECO3)/reports
	@scripts/run_report.sh $(ECO3)/reports/eco3_paths_setup.rpt env ECO_PATH_CHECK=setup ECO_LABEL='ECO 3' \
	    ECO_PATH_REGISTERS='$(ECO3_PATH_REGISTERS)' ECO_PATH_PORTS='$(ECO3_PATH_PORTS)' \
	    TIMING_LIBS='$(LIB_SLOW) $(MACRO_LIBS_SLOW)' TIMING_CORNER=slow_1p08V_125C \
	    TIMING_NETLIST=$(ECO3)/final.v TIMING_SPEF=$(ECO3_HANDOFF)/hse_slow_1p08V_125C.spef \
	    TIMING_SDC=eco/eco3/hse_eco3_func.sdc $(STA) eco/eco_paths.tcl
	@scripts/run_report.sh $(ECO3)/reports/eco3_paths_hold.rpt env ECO_PATH_CHECK=hold ECO_LABEL='ECO 3' \
	    ECO_PATH_REGISTERS='$(ECO3_PATH_REGISTERS)' ECO_PATH_PORTS='$(ECO3_PATH_PORTS)' \
	    TIMING_LIBS='$(LIB_FAST) $(MACRO_LIBS_FAST)' TIMING_CORNER=fast_1p32V_m40C \
	    TIMING_NETLIST=$(ECO3)/final.v TIMING_SPEF=$(ECO3_HANDOFF)/hse_fast_1p32V_m40C.spef \
	    TIMING_SDC=eco/eco3/hse_eco3_func.sdc $(STA) eco/eco_paths.tcl

.PHONY: eco3-paths
