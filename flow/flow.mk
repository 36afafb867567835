# ------------------------------------------------------------------------------
# flow.mk
# Floorplan and placement stages of hse
# ------------------------------------------------------------------------------

include flow/config.mk

# ---- Tools and kit -----------------------------------------------------------

# The top Makefile and tools/tools.mk set these; the defaults let the stages
# run alone. Sign-off reads the layout with the platform's technology and cell
# LEF, whose via rules have other names than the kit's, so the layout is made
# with the same files.
BUILD           ?= build/hse
THREADS         ?= 4
PNR             ?= openroad -exit -no_init
OPENROAD        ?= openroad -exit -no_init
DESIGN_TOP      ?= hse
PDK_ROOT        ?= /opt/pdk
FLOW_HOME       ?= /opt/orfs/flow
KIT_REF         ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_LEF    ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef
TECH_LEF        ?= $(PLATFORM_LEF)/sg13g2_tech.lef
STDCELL_LEF     ?= $(PLATFORM_LEF)/sg13g2_stdcell.lef
MACRO_LEFS      ?= $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
                   $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
LIB_SLOW        ?= $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIBS_SLOW ?= $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                   $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
KIT_STDCELL_LEF ?= $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
NETLIST         ?= $(BUILD)/1_synth.v
NETLIST_SDC     ?= $(BUILD)/1_synth.sdc
SDC_SOURCES     ?= $(wildcard constraints/*.sdc)

export BUILD THREADS DESIGN_TOP TECH_LEF STDCELL_LEF MACRO_LEFS LIB_SLOW MACRO_LIBS_SLOW
export KIT_STDCELL_LEF NETLIST NETLIST_SDC

LOGS    = $(BUILD)/logs
REPORTS = $(BUILD)/reports

# ---- Content stamps ----------------------------------------------------------

# A stage's stamp holds the hashes of its inputs and is rewritten only when one
# of them changes, so a stage is redone on content and not on file dates. The
# top Makefile defines the same macro for synthesis.
ifndef content_stamp
define content_stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef
endif

# $(call run_stage,NAME,SCRIPT) runs one stage script and keeps its log
define run_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "stage $(1)"
	@$(PNR) $(2) > $(LOGS)/$(1).log 2>&1 || { tail -n 40 $(LOGS)/$(1).log; echo "stage $(1) failed, log in $(LOGS)/$(1).log"; exit 1; }
endef

STAGE_COMMON = flow/config.mk flow/common.tcl $(GRADE_CONFIG)

# ---- Stages ------------------------------------------------------------------

$(BUILD)/2_1_floorplan.sha: $(NETLIST) $(NETLIST_SDC) $(SDC_SOURCES) \
        $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS) $(LIB_SLOW) $(MACRO_LIBS_SLOW) \
        flow/floorplan.py flow/lefinfo.py flow/pins.py flow/floorplan.tcl flow/endpoints.tcl $(STAGE_COMMON) FORCE
	$(content_stamp)

$(BUILD)/2_1_floorplan.odb: $(BUILD)/2_1_floorplan.sha
	@mkdir -p $(LOGS) $(REPORTS)
	python3 flow/floorplan.py --netlist $(NETLIST) --lef $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS) \
	    --json $(BUILD)/2_1_floorplan.plan.json --tcl $(BUILD)/2_1_floorplan.plan.tcl \
	    --report $(REPORTS)/2_1_floorplan_plan.rpt
	python3 flow/pins.py --netlist $(NETLIST) --plan $(BUILD)/2_1_floorplan.plan.json \
	    --tcl $(BUILD)/2_1_floorplan.pins.tcl
	$(call run_stage,2_1_floorplan,flow/floorplan.tcl)

$(BUILD)/2_2_rules.sha: $(BUILD)/2_1_floorplan.odb $(KIT_STDCELL_LEF) \
        flow/rules.tcl flow/apply_rules.tcl flow/product_rules.tcl flow/padding.tcl flow/padding_masters.py \
        flow/lefinfo.py flow/clock_layers.tcl \
        $(STAGE_COMMON) FORCE
	$(content_stamp)

$(BUILD)/2_2_rules.odb: $(BUILD)/2_2_rules.sha
	$(call run_stage,2_2_rules,flow/rules.tcl)

$(BUILD)/2_3_pdn.sha: $(BUILD)/2_2_rules.odb flow/pdn.tcl flow/grid_checks.tcl $(STAGE_COMMON) FORCE
	$(content_stamp)

$(BUILD)/2_3_pdn.odb: $(BUILD)/2_3_pdn.sha
	$(call run_stage,2_3_pdn,flow/pdn.tcl)

$(BUILD)/2_4_scan.sha: $(BUILD)/2_3_pdn.odb flow/scan_swap.tcl $(STAGE_COMMON) FORCE
	$(content_stamp)

$(BUILD)/2_4_scan.odb: $(BUILD)/2_4_scan.sha
	$(call run_stage,2_4_scan,flow/scan_swap.tcl)

$(BUILD)/3_1_gpl.sha: $(BUILD)/2_4_scan.odb $(REPORTS)/2_2_padding_masters.rpt flow/padding.tcl \
        flow/product_rules.tcl $(NETLIST_SDC) $(SDC_SOURCES) $(LIB_SLOW) $(MACRO_LIBS_SLOW) \
        flow/gpl.tcl flow/capture_place.tcl flow/endpoints.tcl $(STAGE_COMMON) FORCE
	$(content_stamp)

# A constraint that names a missing port, pin or cell is only a warning to the
# timer, so the stage fails on it here
$(BUILD)/3_1_gpl.odb: $(BUILD)/3_1_gpl.sha
	$(call run_stage,3_1_gpl,flow/gpl.tcl)
	@if grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(LOGS)/3_1_gpl.log; then \
	    rm -f $@; echo "stage 3_1_gpl failed: a constraint matches nothing"; exit 1; fi

# A variant may insert cells between global placement and the stitch, and
# names the stage that the stitch starts from
STITCH_START ?= 3_1_gpl
export STITCH_START

$(BUILD)/3_1_stitch.sha: $(BUILD)/$(STITCH_START).odb flow/scan_stitch.tcl flow/scan_trace.tcl $(STAGE_COMMON) FORCE
	$(content_stamp)

$(BUILD)/3_1_stitch.odb: $(BUILD)/3_1_stitch.sha
	$(call run_stage,3_1_stitch,flow/scan_stitch.tcl)

$(BUILD)/3_2_dpl.sha: $(BUILD)/3_1_stitch.odb $(REPORTS)/2_2_padding_masters.rpt flow/padding.tcl \
        flow/product_rules.tcl $(NETLIST_SDC) $(SDC_SOURCES) $(LIB_SLOW) $(MACRO_LIBS_SLOW) \
        flow/dpl.tcl $(STAGE_COMMON) FORCE
	$(content_stamp)

$(BUILD)/3_2_dpl.odb $(BUILD)/3_2_dpl.def &: $(BUILD)/3_2_dpl.sha
	$(call run_stage,3_2_dpl,flow/dpl.tcl)

$(REPORTS)/2_2_padding_masters.rpt: $(BUILD)/2_2_rules.odb

FORCE:

# ---- Outline -----------------------------------------------------------------

# Derives the outline from the synthesized netlist at CORE_UTILIZATION, as the
# frozen DIE_AREA and CORE_AREA of flow/config.mk were derived at RTL freeze
derive-outline: $(NETLIST)
	@mkdir -p $(REPORTS)
	python3 flow/floorplan.py --derive --netlist $(NETLIST) --lef $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS) \
	    --json $(BUILD)/derived.plan.json --tcl $(BUILD)/derived.plan.tcl --report $(REPORTS)/derived_outline.rpt
	@cat $(REPORTS)/derived_outline.rpt

# ---- Picture -----------------------------------------------------------------

PICTURE_WIDTH ?= 800

$(BUILD)/3_2_dpl.png: $(BUILD)/3_2_dpl.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	    $(OPENROAD) flow/picture.tcl > $(LOGS)/3_2_dpl_picture.log 2>&1

# ---- Floorplan check ---------------------------------------------------------

CHECK_FLOORPLAN = CHECK_DEF=$(BUILD)/3_2_dpl.def CHECK_PLAN=$(BUILD)/2_1_floorplan.plan.json \
                  $(OPENROAD) scripts/check_floorplan.tcl

# The starting utilization of the synthesized netlist on the frozen outline is
# held to CORE_UTILIZATION within half a point
CHECK_UTIL = $(MAKE) --no-print-directory report-util FINAL_DEF=$(BUILD)/3_2_dpl.def \
             REPORT_DIR=$(REPORTS)

# The self-tests spoil the design in memory and must see the check fail with
# exit status 1; status 2 means that the check could not run
check-floorplan: $(BUILD)/3_2_dpl.def
	$(CHECK_FLOORPLAN) > $(REPORTS)/check_floorplan.rpt 2>&1 || { grep -E 'FAIL|check' $(REPORTS)/check_floorplan.rpt; exit 1; }
	@grep -E '^(outline|utilization|keep-out|chains|reserved|floorplan check)' $(REPORTS)/check_floorplan.rpt
	@$(CHECK_UTIL)

check-floorplan-selftest: $(BUILD)/3_2_dpl.def
	@for mutation in keepout outline; do \
	    status=0; CHECK_MUTATE=$$mutation $(CHECK_FLOORPLAN) > $(REPORTS)/check_floorplan_$$mutation.rpt 2>&1 || status=$$?; \
	    grep -E '^(self-test|FAIL)' $(REPORTS)/check_floorplan_$$mutation.rpt; \
	    if [ $$status -ne 1 ]; then echo "self-test: the check gave status $$status on a spoiled design"; exit 1; fi; \
	    echo "self-test: the check failed the spoiled design ($$mutation), as it must"; \
	done
	@$(MAKE) --no-print-directory selftest-report-util FINAL_DEF=$(BUILD)/3_2_dpl.def \
	    SELFTEST_DIR=$(BUILD)/selftest

# ---- Targets -----------------------------------------------------------------

floorplan: $(BUILD)/2_1_floorplan.odb
rules:     $(BUILD)/2_2_rules.odb
pdn:       $(BUILD)/2_3_pdn.odb
scan:      $(BUILD)/2_4_scan.odb
gpl:       $(BUILD)/3_1_gpl.odb
stitch:    $(BUILD)/3_1_stitch.odb
dpl:       $(BUILD)/3_2_dpl.odb $(BUILD)/3_2_dpl.def
place:     dpl
picture:   $(BUILD)/3_2_dpl.png

.PHONY: floorplan rules pdn scan gpl stitch dpl place picture derive-outline check-floorplan check-floorplan-selftest FORCE
