# ------------------------------------------------------------------------------
# eco.mk
# Make rules shared by the ECOs
# ------------------------------------------------------------------------------

# An ECO's own file sets its inputs under its prefix and instantiates the
# templates with its name and prefix, as in $(eval $(call metal_eco,eco3,ECO3)).
# Every variable of the rules is written with $$, so that eval reads it when
# it parses the rules, as it would in a file of their own.

ifndef sim_sources
include tools/sim.mk
endif

ECO_EDIT_SCRIPTS = eco/eco_start.tcl eco/eco_end.tcl eco/eco_netlist.tcl eco/eco_wires.tcl eco/eco_spares.tcl \
                   flow/scan_trace.tcl flow/product_rules.tcl

# A key of a copy's design.json, such as bench.top; a list comes back joined
# by blanks
bench_key = $(shell python3 -c 'import functools, json, sys; \
    value = functools.reduce(lambda node, key: node[key], sys.argv[2].split("."), json.load(open(sys.argv[1]))); \
    print(" ".join(value) if isinstance(value, list) else value)' $(1)/design.json $(2) 2> /dev/null)

# $(call eco_path_report,NAME,PREFIX,CHECK,CORNER,LIBRARIES)
define eco_path_report
scripts/run_report.sh $($(2))/reports/$(1)_paths_$(3).rpt env ECO_PATH_CHECK=$(3) ECO_LABEL='$($(2)_LABEL)' \
    ECO_PATH_REGISTERS='$($(2)_PATH_REGISTERS)' ECO_PATH_PORTS='$($(2)_PATH_PORTS)' \
    TIMING_LIBS='$(5)' TIMING_CORNER=$(4) \
    TIMING_NETLIST=$($(2))/final.v TIMING_SPEF=$($(2)_HANDOFF)/hse_$(4).spef \
    TIMING_SDC=$($(2)_PATH_SDC) $(STA) eco/eco_paths.tcl
endef

# ---- Views, reports and sign-off ---------------------------------------------

# The ECO layout is taken as it stands, through PREFIX_MAKE with the patched
# RTL and netlist, and PREFIX_REPORT_FILES names the inputs of its reports.
# The views and reports run in makes of their own, with BUILD set to the
# ECO's folder, where these rules must not apply.
define eco_views
ifeq ($$(filter $$($(2))%,$$(BUILD))$$(OUT_DEF),)

$(1)-handoff: $(1)
	$$($(2)_MAKE) handoff

$(1)-handoff-views: $(1)
	$$($(2)_MAKE) HANDOFF_VIEWS_DIR=views/$(1) handoff-views

$(1)-reports: $(1)
	$$($(2)_MAKE) $$($(2)_REPORT_FILES) reports

$(1)-selftest-reports: $(1)
	$$($(2)_MAKE) $$($(2)_REPORT_FILES) selftest-reports

# The reports are made through REPORTS_MAKE, so that make -n runs no sign-off
signoff-$(1): $(1)-handoff
	@status=0; signoff run signoff/hse_$(1).toml -j $$(SIGNOFF_CORES) || status=1; \
	$$(REPORTS_MAKE) $(1)-reports || status=1; \
	exit $$$$status

endif

.PHONY: $(1)-handoff $(1)-handoff-views $(1)-reports $(1)-selftest-reports signoff-$(1)
endef

# ---- Metal-only change -------------------------------------------------------

# The inputs that a metal-only change sets under its prefix:
#   FROM                sources that the patches apply to
#   NEW_RTL             files that the RTL patch adds
#   FIRST               target that builds the start layout
#   START, BASE         start database and its DEF
#   LAYERS              lowest and highest metal whose masks may change
#   SDC_FUNC, SDC_SHIFT constraints of the change, where it has its own
#   KEPT                list of base nets that keep their wires, if any
#   REPORTS             reports of the layout beyond those of the flow
#   MASK_BASE, MASKS    layout and masks of the mask report
#   PATH_REGISTERS      new registers that the path report times
#   PATH_PORTS          new outputs that it times
define metal_eco
$(2)       := build/$(1)
$(2)_SRC   := $$($(2))/src
$(2)_DIR   := eco/$(1)
$(2)_PATCH := $$($(2)_DIR)/rtl.patch $$($(2)_DIR)/tb.patch
$(2)_LABEL := ECO $(patsubst eco%,%,$(1))
$(2)_SDC    = $$($(2)_SDC_FUNC) $$($(2)_SDC_SHIFT)
$(2)_SDC_ENV = $$(if $$($(2)_SDC_FUNC),SDC_FUNC=$$($(2)_SDC_FUNC) SDC_SHIFT=$$($(2)_SDC_SHIFT))
$(2)_MUTANTS := $$($(2)_DIR)/mutants.txt
$(2)_HANDOFF  = $$($(2))/handoff
$(2)_PATH_SDC = $$(or $$($(2)_SDC_FUNC),$$(SDC_FUNC))

# ---- Sources -----------------------------------------------------------------

$$($(2)_SRC)/design.json: $$($(2)_FROM)/design.json $$(wildcard $$($(2)_PATCH)) grade/design_json.py \
        eco/eco.mk $$($(2)_DIR)/$(1).mk
	rm -rf $$($(2)_SRC)
	mkdir -p $$($(2)_SRC)
	cp -r $$($(2)_FROM)/rtl $$($(2)_FROM)/tb $$($(2)_SRC)/
	for patch in $$(wildcard $$($(2)_PATCH)); do patch -s -d $$($(2)_SRC) -p1 --no-backup-if-mismatch < $$$$patch || exit 1; done
	python3 grade/design_json.py $$($(2)_FROM)/design.json --from-dir $$($(2)_FROM) --to-dir $$($(2)_SRC) \
	    $$(addprefix --add-file ,$$($(2)_NEW_RTL)) > $$@.new
	mv -f $$@.new $$@

$(1)-src: $$($(2)_SRC)/design.json

.PHONY: $(1)-src

# ---- Synthesis ---------------------------------------------------------------

# The patched RTL is synthesized as that of 1.3. Sign-off compares the ECO
# netlist with this one, register by register.
$(2)_RTL     := $$(addprefix $$($(2)_SRC)/,$$(RTL_FILES) $$($(2)_NEW_RTL))
$(2)_NETLIST := $$($(2))/synth/1_synth.v

ifneq ($$(BUILD),$$($(2))/synth)
$$($(2)_NETLIST): $$($(2)_SRC)/design.json FORCE
	@$$(MAKE) --no-print-directory BUILD=$$($(2))/synth RTL_FILES="$$($(2)_RTL)" $$@

$(1)-synth: $$($(2)_NETLIST)

.PHONY: $(1)-synth
endif

# ---- Layout ------------------------------------------------------------------

ifneq ($$(filter $$($(2))%,$$(BUILD)),)
REPORTS_ALL += $$($(2)_REPORTS)
endif

# The views and reports of the ECO layout, and the routing stage, run in makes
# of their own, where these rules must not apply
ifeq ($$(filter $$($(2))%,$$(BUILD))$$(OUT_DEF),)

$(2)_LOGS    = $$($(2))/logs
$(2)_PATCHED = $$($(2))/$(1)_patched.def
$(2)_NETS    = $$($(2))/$(1)_nets.txt
$(2)_RENAMED = $$($(2))/$(1)_renamed.txt
$(2)_LISTS   = $$($(2)_PATCHED) $$($(2)_NETS) $$($(2)_RENAMED) $$($(2)_KEPT)
$(2)_ROUTE   = ROUTE_LAYERS="$$($(2)_LAYERS)" PATCHED_DEF=$$($(2)_PATCHED) ROUTE_NETS=$$($(2)_NETS) \
               RENAMED=$$($(2)_RENAMED) $$(if $$($(2)_KEPT),KEEP_NETS=$$($(2)_KEPT))

$$($(2))/$(1).sha: $$($(2)_START) $$($(2)_NETLIST) $$($(2)_DIR)/$(1).tcl $$($(2)_DIR)/spare_exclude.txt \
        $$(ECO_EDIT_SCRIPTS) $$($(2)_SDC) $$(RCX_RULES) $$(BACKEND_COMMON) FORCE
	$$(content_stamp)

$$($(2)_LISTS) &: $$($(2))/$(1).sha
	@mkdir -p $$($(2)_LOGS) $$($(2))/reports
	@echo "stage $(1)"
	@$$($(2)_SDC_ENV) BUILD=$$($(2)) ECO_NAME=$(1) ECO_START=$$($(2)_START) ECO_NETLIST=$$($(2)_NETLIST) \
	    SPARE_PREFIX=spare SPARE_EXCLUDE=$$($(2)_DIR)/spare_exclude.txt $$($(2)_ROUTE) \
	    $$(PNR) $$($(2)_DIR)/$(1).tcl > $$($(2)_LOGS)/$(1).log 2>&1 \
	    || { tail -n 40 $$($(2)_LOGS)/$(1).log; echo "stage $(1) failed, log in $$($(2)_LOGS)/$(1).log"; exit 1; }

# The changed nets are routed with every other wire held
$$($(2))/final.def: $$($(2)_LISTS) FORCE
	@$$(MAKE) --no-print-directory $$($(2)_SDC_ENV) OUT_DEF=$$@ BASE_DEF=$$($(2)_BASE) $$($(2)_ROUTE) $$@

# The final session reads the spliced DEF back, writes the database, netlist
# and parasitics, and times every mode and corner again
$$($(2))/final.sha: $$($(2))/final.def eco/eco_final.tcl flow/route_checks.tcl flow/product_rules.tcl \
        flow/clock_tree.tcl $$($(2)_SDC) $$(RCX_RULES) $$(BACKEND_COMMON) FORCE
	$$(content_stamp)

$$($(2))/6_final.odb $$($(2))/final.v $$($(2))/final.spef &: $$($(2))/final.sha
	@mkdir -p $$($(2)_LOGS)
	@echo "stage $(1)_final"
	@$$($(2)_SDC_ENV) BUILD=$$($(2)) FINAL_DEF=$$($(2))/final.def ECO_NAME=$(1) \
	    $$(PNR) eco/eco_final.tcl > $$($(2)_LOGS)/$(1)_final.log 2>&1 \
	    || { tail -n 40 $$($(2)_LOGS)/$(1)_final.log; echo "stage $(1)_final failed, log in $$($(2)_LOGS)/$(1)_final.log"; exit 1; }

$$($(2))/final.gds.sha: $$($(2))/final.def flow/merge_gds.py $$(TECH_LEF) $$(STDCELL_LEF) $$(MACRO_LEFS) \
        $$(STDCELL_GDS) $$(MACRO_GDS) $$(GDS_LAYER_MAP) FORCE
	$$(content_stamp)

$$($(2))/final.gds: $$($(2))/final.gds.sha
	$$(PYTHON_EXE) flow/merge_gds.py --def $$($(2))/final.def --out $$@ \
	    --lef $$(TECH_LEF) $$(STDCELL_LEF) $$(MACRO_LEFS) --gds $$(STDCELL_GDS) $$(MACRO_GDS) \
	    --map $$(GDS_LAYER_MAP) > $$($(2)_LOGS)/gds.log 2>&1 || { tail -n 20 $$($(2)_LOGS)/gds.log; exit 1; }

$$($(2))/final.png: $$($(2))/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$< PICTURE_PNG=$$@ PICTURE_WIDTH=$$(PICTURE_WIDTH) \
	    $$(OPENROAD) flow/picture.tcl > $$($(2)_LOGS)/picture.log 2>&1

# The start layout is built first through its own make
$(1): $$($(2)_SRC)/design.json
	@$$(MAKE) --no-print-directory $$($(2)_FIRST)
	@$$(MAKE) --no-print-directory $(1)-layout

$(1)-layout: $$($(2))/6_final.odb $$($(2))/final.def $$($(2))/final.v $$($(2))/final.gds $$($(2))/final.png

$(2)_MAKE = $$(MAKE) --no-print-directory $$($(2)_SDC_ENV) BUILD=$$($(2)) FROZEN_LAYOUT=1 RTL_FILES="$$($(2)_RTL)" \
            GRADE_CONFIG=$$(SPARE_CONFIG) SIGNOFF_CONFIG=signoff/hse_$(1).toml
$(2)_REPORT_FILES = FINAL_DEF=$$(abspath $$($(2))/final.def) FINAL_NETLIST=$$(abspath $$($(2))/final.v) \
                    SYNTH_NETLIST=$$(abspath $$($(2)_NETLIST)) SCAN_REPORT=$$(SPARE)/reports/3_1_scan_chains.rpt \
                    PADDING_LIST=$$(SPARE)/reports/2_2_padding_masters.rpt \
                    CLOCK_SPEF_DIR=build/signoff/hse_$(1)/parasitics \
                    SPARE_CHECK_BUILD=$$(SPARE) SPARE_CHECK_DEF=$$(abspath $$($(2))/final.def) \
                    SPARE_BASE_DEF=$$(SPARE)/final.def SPARE_CHECK_DIR=$$($(2))/reports \
                    BASE_GDS=$$($(2)_MASK_BASE) CHANGE_GDS=$$($(2))/final.gds MASK_REPORT_DIR=$$($(2))/reports \
                    MASK_ALLOWED="$$($(2)_MASKS)"

.PHONY: $(1) $(1)-layout

endif

$$(eval $$(call eco_views,$(1),$(2)))

# ---- Mutants -----------------------------------------------------------------

# Each mutant of the list is one edit of the patched RTL. The whole bench runs
# on a copy that holds it and must fail, unless the list gives the reason why
# no port can show the edit.
$(2)_MUTANT_WORK := build/$(1)_tb_mutants
$(2)_MUTANT_RUN   = scripts/mutants.sh --label "$(1) mutants" --check "the bench" --verdict run.log
$(2)_MUTANT_CHECK = $(2)_BENCH_SOURCES=@SOURCES@ $(2)_BENCH_LOGS=@WORK@/runs $(1)-mutant-bench

# The bench of one copy, every run of its design.json, four at a time on one
# thread each, with the macros of BENCH_DEFINES
$(2)_BENCH_SOURCES ?= $$($(2)_SRC)
$(2)_BENCH_LOGS    ?= $$($(2)_MUTANT_WORK)/bench
$(2)_BENCH_JOBS    ?= 4

$(1)-mutant-bench:
	@test -f $$($(2)_BENCH_SOURCES)/design.json \
	    || { echo "CANNOT RUN: $$($(2)_BENCH_SOURCES)/design.json is missing (make $(1)-src)"; exit 2; }
	@scripts/bench.sh $$($(2)_BENCH_SOURCES)/design.json $$($(2)_BENCH_LOGS) $$($(2)_BENCH_JOBS) \
	    $$(call sim_sources,$$(call bench_key,$$($(2)_BENCH_SOURCES),bench.top),$$(call bench_key,$$($(2)_BENCH_SOURCES),files) \
	    $$(call bench_key,$$($(2)_BENCH_SOURCES),bench.files) $$(call sim_threads,1),,$$($(2)_BENCH_DEFINES))

$(1)-mutants: $$($(2)_SRC)/design.json $$($(2)_MUTANTS)
	@scripts/run_report.sh $$($(2)_MUTANT_WORK)/$(1)_mutants.rpt $$($(2)_MUTANT_RUN) $$($(2)_MUTANTS) $$($(2)_SRC) \
	    $$($(2)_MUTANT_WORK)/runs $$($(2)_MUTANT_CHECK)

# The self-test lists a survivor without its reason, as if the bench killed it,
# and the runner must fail it
$(1)-mutants-selftest: $$($(2)_SRC)/design.json $$($(2)_MUTANTS)
	@mkdir -p $$($(2)_MUTANT_WORK)/selftest
	@grep -m 1 -E '^[A-Z][0-9]+ [|] .* [|] .* [|] .+' $$($(2)_MUTANTS) | awk -F' [|] ' '{print $$$$1 " | " $$$$2 " | " $$$$3}' \
	    > $$($(2)_MUTANT_WORK)/selftest/mutants.txt
	@test -s $$($(2)_MUTANT_WORK)/selftest/mutants.txt || { echo "self-test: the list holds no survivor to spoil"; exit 2; }
	@scripts/run_report.sh --expect 'survives the bench' $$($(2)_MUTANT_WORK)/selftest/$(1)_mutants.rpt \
	    $$($(2)_MUTANT_RUN) $$($(2)_MUTANT_WORK)/selftest/mutants.txt $$($(2)_SRC) $$($(2)_MUTANT_WORK)/selftest/runs \
	    $$($(2)_MUTANT_CHECK)

.PHONY: $(1)-mutant-bench $(1)-mutants $(1)-mutants-selftest

# ---- Paths of the change -----------------------------------------------------

# The new registers and outputs at slow setup and fast hold, with the hand-off
# parasitics of the layout as it stands
$(1)-paths:
	@for input in $$($(2))/final.v $$($(2)_HANDOFF)/hse_slow_1p08V_125C.spef $$($(2)_HANDOFF)/hse_fast_1p32V_m40C.spef; do \
	    test -f $$$$input || { echo "CANNOT RUN: $$$$input is missing"; exit 2; }; \
	done
	@mkdir -p $$($(2))/reports
	@$$(call eco_path_report,$(1),$(2),setup,slow_1p08V_125C,$$(LIB_SLOW) $$(MACRO_LIBS_SLOW))
	@$$(call eco_path_report,$(1),$(2),hold,fast_1p32V_m40C,$$(LIB_FAST) $$(MACRO_LIBS_FAST))

.PHONY: $(1)-paths
endef
