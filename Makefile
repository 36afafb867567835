# ------------------------------------------------------------------------------
# Makefile
# Build of the hse block
# ------------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.DEFAULT_GOAL := synth

BUILD   := build/hse
THREADS ?= 8

# ---- Design ------------------------------------------------------------------

# Reads a key of design.json, such as bench.top or clocks.0.port; a list
# comes back joined by blanks
design_key = $(shell python3 -c 'import functools, json, sys; \
    value = functools.reduce(lambda node, key: node[int(key)] if isinstance(node, list) else (node or {}).get(key), \
                             sys.argv[1].split("."), json.load(open("design.json"))); \
    print(" ".join(map(str, value)) if isinstance(value, list) else ("" if value is None else value))' $(1))

DESIGN_TOP   := $(call design_key,top)
RTL_FILES    := $(call design_key,files)
RTL_INCLUDES := $(call design_key,inc)
CLOCK_PORTS  := $(call design_key,clocks.0.port) $(call design_key,clocks.1.port)

ifeq ($(DESIGN_TOP),)
$(error design.json names no top module)
endif

# ---- Kit ---------------------------------------------------------------------

PDK_ROOT ?= /opt/pdk
KIT      := $(PDK_ROOT)/ihp-sg13g2
STDCELL  := $(KIT)/libs.ref/sg13g2_stdcell
SRAM     := $(KIT)/libs.ref/sg13g2_sram

# The layout uses the flow platform's technology and cell LEF, which sign-off
# reads too; the kit's own names its via rules differently, so a DEF written
# with it can't be read back there
FLOW_HOME   ?= /opt/orfs/flow
PLATFORM    := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF    := $(PLATFORM)/lef/sg13g2_tech.lef
STDCELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
STDCELL_GDS := $(STDCELL)/gds/sg13g2_stdcell.gds
LIB_SLOW    := $(STDCELL)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LIB_TYP     := $(STDCELL)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
LIB_FAST    := $(STDCELL)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# ---- Macros ------------------------------------------------------------------

COUNT_RAM  := RM_IHPSG13_2P_512x32_c2_bm_bist
RESULT_RAM := RM_IHPSG13_1P_64x64_c2_bm_bist
MACROS     := $(COUNT_RAM) $(RESULT_RAM)

MACRO_LEFS      := $(foreach macro,$(MACROS),$(SRAM)/lef/$(macro).lef)
MACRO_GDS       := $(foreach macro,$(MACROS),$(SRAM)/gds/$(macro).gds)
MACRO_LIBS_SLOW := $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
MACRO_LIBS_TYP  := $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_typ_1p20V_25C.lib)
MACRO_LIBS_FAST := $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)

# ---- Constraints -------------------------------------------------------------

SDC_FUNC  := constraints/hse_func.sdc
SDC_SHIFT := constraints/hse_shift.sdc
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) constraints/hse_common.sdc

export BUILD THREADS DESIGN_TOP RTL_FILES RTL_INCLUDES CLOCK_PORTS
export PDK_ROOT TECH_LEF STDCELL_LEF STDCELL_GDS LIB_SLOW LIB_TYP LIB_FAST
export COUNT_RAM RESULT_RAM MACROS MACRO_LEFS MACRO_GDS
export MACRO_LIBS_SLOW MACRO_LIBS_TYP MACRO_LIBS_FAST
export SDC_FUNC SDC_SHIFT

# ---- Tools -------------------------------------------------------------------

include tools/tools.mk

# ---- Content stamps ----------------------------------------------------------

# A stamp lists the checksums of a stage's inputs and is rewritten only when
# one of them changes. Stages depend on stamps, so they rerun on new content
# and never on a new date alone.
define content_stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ---- Self-test cases ---------------------------------------------------------

# $(call selftest_verdict,NAME,REPORT,STATUS,PATTERN) follows a command that
# left its exit status in status. The case passes with that status and a
# line of the report that the pattern matches, and adds its name to failed
# otherwise.
define selftest_verdict
if [ $$status -eq $(3) ] && grep -q -E '$(4)' $(2); then \
    echo "self-test $(1): passed, status $$status with '$(4)'"; \
else \
    echo "self-test $(1): FAIL, status $$status where $(3) was expected with '$(4)'"; \
    failed="$$failed $(1)"; \
fi
endef

RTL_INPUTS   = design.json $(RTL_FILES)
SYNTH_INPUTS = $(RTL_INPUTS) $(SDC_FILES) $(LIB_SLOW) $(MACRO_LIBS_SLOW) \
               $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS) $(SYNTH_SCRIPT)

$(BUILD)/rtl.sha: $(RTL_INPUTS) FORCE
	$(content_stamp)

$(BUILD)/synth.sha: $(SYNTH_INPUTS) FORCE
	$(content_stamp)

# ---- Stages ------------------------------------------------------------------

-include flow/flow.mk
-include flow/backend.mk
-include flow/handoff.mk
-include scripts/reports.mk
-include scripts/power.mk
-include scripts/unit.mk
-include eco/eco.mk
-include eco/eco1/eco1.mk
-include grade/hse_125.mk
-include lowpower/hse_lp.mk
-include spare/hse_spare.mk
-include eco/metal_route.mk
-include eco/eco2/eco2.mk
-include eco/eco3/eco3.mk
-include eco/bench_151.mk
-include rev2/hse_rev2.mk
-include tests/rev2_reset/rev2_reset.mk
-include tests/frame_enable/frame_enable.mk
-include tests/crossing_1x/crossing_1x.mk
-include scripts/rdc.mk
-include scripts/reset_timing.mk
-include scripts/sdf.mk
-include scripts/masks.mk
-include flow/signoff.mk
-include tools/rev2_equiv.mk

# Detailed placement is the last stage that CI runs
PLACE_DEF  ?= $(BUILD)/3_2_dpl.def
EQ_NETLIST ?= $(PLACE_DEF:.def=.v)

.PHONY: synth equiv ci-flow ci

synth: $(BUILD)/1_synth.v

# Proves EQ_NETLIST, a netlist in $(BUILD), equal to the RTL
equiv: $(EQUIV_PASS)

ci-flow: synth gpl place

ci:
	scripts/run_ci.sh
