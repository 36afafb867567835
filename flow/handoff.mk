# ------------------------------------------------------------------------------
# handoff.mk
# Hand-off views of hse for chip integration
# ------------------------------------------------------------------------------

# ---- Tools and kit -----------------------------------------------------------

# The top Makefile sets most of these; the defaults let the views be built
# from a scratch Makefile that includes flow/flow.mk and flow/backend.mk
STA            ?= sta -no_init -no_splash -exit
PYTHON_EXE     ?= python3
RUN_REPORT     ?= scripts/run_report.sh
REPORT_PYTHON  ?= openroad -python -no_init -exit
SELFTEST_DIR   ?= $(BUILD)/selftest
LIB_TYP        ?= $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_LIBS_TYP ?= $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
                  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib

# ---- Views -------------------------------------------------------------------

# Every view is built from the files that the final stage writes. A frozen
# layout (FROZEN_LAYOUT=1) is taken as it stands: its files are then named
# by their absolute path, which no stage rule matches, so that make looks at
# no stage before them.
FINAL_DIR    = $(if $(FROZEN_LAYOUT),$(abspath $(BUILD)),$(BUILD))
HANDOFF      = $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)/work
TOP_VIEW     = $(HANDOFF)/$(DESIGN_TOP)

HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES   = func shift

HANDOFF_SPEF   = $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEW)_$(corner).spef)
HANDOFF_SDC    = $(foreach mode,$(HANDOFF_MODES),$(TOP_VIEW)_$(mode).sdc)
HANDOFF_MODELS = $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEW)_func_$(corner).lib)
HANDOFF_VIEWS  = $(TOP_VIEW).gds $(TOP_VIEW).v $(TOP_VIEW)_lvs.v $(TOP_VIEW).lef \
                 $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_MODELS)

# ---- Corners -----------------------------------------------------------------

# The corners that sign-off times. The extraction rules are nominal, and
# sign-off takes max and min RC as their capacitance scaled by 1.12 and 0.88.
corner_libs_slow_1p08V_125C = $(LIB_SLOW) $(MACRO_LIBS_SLOW)
corner_libs_typ_1p20V_25C   = $(LIB_TYP) $(MACRO_LIBS_TYP)
corner_libs_fast_1p32V_m40C = $(LIB_FAST) $(MACRO_LIBS_FAST)

corner_rc_slow_1p08V_125C   = max
corner_rc_typ_1p20V_25C     = nominal
corner_rc_fast_1p32V_m40C   = min

corner_cap_slow_1p08V_125C  = 1.12
corner_cap_typ_1p20V_25C    = 1.00
corner_cap_fast_1p32V_m40C  = 0.88

mode_sdc_func  = $(SDC_FUNC)
mode_sdc_shift = $(SDC_SHIFT)

# ---- Sessions ----------------------------------------------------------------

# $(call handoff_session,NAME,COMMAND) runs one session and keeps its log
define handoff_session
	@mkdir -p $(LOGS) $(HANDOFF_WORK)
	@echo "handoff $(1)"
	@$(2) > $(LOGS)/handoff_$(1).log 2>&1 || { tail -n 30 $(LOGS)/handoff_$(1).log; \
	    echo "handoff $(1) failed, log in $(LOGS)/handoff_$(1).log"; exit 1; }
endef

# $(call timing_env,CORNER) gives a timing session its corner
timing_env = HANDOFF_LIBS='$(corner_libs_$(1))' HANDOFF_SPEF=$(TOP_VIEW)_$(1).spef HANDOFF_CORNER=$(1)

# ---- GDS and netlists --------------------------------------------------------

$(TOP_VIEW).gds: $(FINAL_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(TOP_VIEW).v $(TOP_VIEW)_lvs.v $(HANDOFF_WORK)/abstract_raw.lef $(HANDOFF_WORK)/layout_facts.json &: \
        $(FINAL_DIR)/6_final.odb flow/handoff_views.tcl $(STAGE_COMMON)
	$(call handoff_session,views,HANDOFF_DIR=$(HANDOFF) $(PNR) flow/handoff_views.tcl)

# ---- Abstract ----------------------------------------------------------------

$(TOP_VIEW).lef: $(HANDOFF_WORK)/abstract_raw.lef $(HANDOFF_WORK)/layout_facts.json flow/abstract_lef.py
	$(PYTHON_EXE) flow/abstract_lef.py --raw $< --facts $(HANDOFF_WORK)/layout_facts.json \
	    --top $(DESIGN_TOP) --out $@ > $(LOGS)/handoff_abstract.log

ABSTRACT_ARGS = --def $(FINAL_DIR)/final.def --lef $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS) \
                --abstract $(TOP_VIEW).lef --top $(DESIGN_TOP) --top-layer $(MAX_ROUTING_LAYER) \
                --reserved-layer $(RESERVED_LAYER) --period $(RESERVED_PERIOD) \
                --keepout-size $(KEEPOUT_SIZE) --keepout-layers $(KEEPOUT_LAYERS)

$(REPORTS)/handoff_abstract.rpt: $(TOP_VIEW).lef $(FINAL_DIR)/final.def scripts/check_abstract.py
	@$(RUN_REPORT) $@ $(REPORT_PYTHON) scripts/check_abstract.py $(ABSTRACT_ARGS)

# ---- Parasitics --------------------------------------------------------------

$(TOP_VIEW)_%.spef: $(FINAL_DIR)/final.spef flow/scale_spef.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/scale_spef.py --factor $(corner_cap_$*) --out $@ $< > /dev/null

# ---- Constraints -------------------------------------------------------------

# Each mode is read at each corner under the project's constraints, which
# gives the registers of the port budgets and the slacks to compare with.
# The hand-off constraints are then timed the same way.
define mode_corner_rules
$(HANDOFF_WORK)/$(1)_$(2).sdc $(HANDOFF_WORK)/$(1)_$(2)_project.slack &: $(FINAL_DIR)/final.v \
        $(TOP_VIEW)_$(2).spef $(mode_sdc_$(1)) $(SDC_SOURCES) flow/handoff_sdc.tcl
	$$(call handoff_session,sdc_$(1)_$(2),$(call timing_env,$(2)) HANDOFF_NETLIST=$(FINAL_DIR)/final.v \
	    HANDOFF_SDC=$(mode_sdc_$(1)) HANDOFF_WRITE=$(HANDOFF_WORK)/$(1)_$(2).sdc \
	    HANDOFF_SLACKS=$(HANDOFF_WORK)/$(1)_$(2)_project.slack $(STA) flow/handoff_sdc.tcl)

$(HANDOFF_WORK)/$(1)_$(2)_handoff.slack: $(FINAL_DIR)/final.v $(TOP_VIEW)_$(2).spef $(TOP_VIEW)_$(1).sdc \
        flow/handoff_sdc.tcl
	$$(call handoff_session,slack_$(1)_$(2),$(call timing_env,$(2)) HANDOFF_NETLIST=$(FINAL_DIR)/final.v \
	    HANDOFF_SDC=$(TOP_VIEW)_$(1).sdc HANDOFF_SLACKS=$$@ $(STA) flow/handoff_sdc.tcl)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call mode_corner_rules,$(mode),$(corner)))))

resolved_sdc = $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_WORK)/$(1)_$(corner).sdc)

$(TOP_VIEW)_%.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/%_$(corner).sdc) \
        $(SDC_SOURCES) flow/flatten_sdc.py
	$(PYTHON_EXE) flow/flatten_sdc.py --sdc $(mode_sdc_$*) --resolved $(call resolved_sdc,$*) --out $@ > /dev/null

SLACK_PAIRS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),--pair $(mode)/$(corner) \
              $(HANDOFF_WORK)/$(mode)_$(corner)_project.slack $(HANDOFF_WORK)/$(mode)_$(corner)_handoff.slack))

$(REPORTS)/handoff_sdc.rpt: $(filter %.slack,$(SLACK_PAIRS)) scripts/compare_slacks.py
	@$(RUN_REPORT) $@ $(PYTHON_EXE) scripts/compare_slacks.py $(SLACK_PAIRS) --sdc $(HANDOFF_SDC)

# ---- Timing models -----------------------------------------------------------

# The models take input slews from their own tables, so their constraints
# leave the drivers out
$(HANDOFF_WORK)/model_func.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/func_$(corner).sdc) \
        $(SDC_SOURCES) flow/flatten_sdc.py
	$(PYTHON_EXE) flow/flatten_sdc.py --sdc $(SDC_FUNC) --resolved $(call resolved_sdc,func) \
	    --drop set_driving_cell --out $@ > /dev/null

$(TOP_VIEW)_func_%.lib: $(FINAL_DIR)/6_final.odb $(TOP_VIEW)_%.spef $(HANDOFF_WORK)/model_func.sdc flow/handoff_liberty.tcl
	$(call handoff_session,liberty_$*,$(call timing_env,$*) HANDOFF_RC=$(corner_rc_$*) \
	    HANDOFF_SDC=$(HANDOFF_WORK)/model_func.sdc HANDOFF_OUT=$@ $(PNR) flow/handoff_liberty.tcl)

# ---- Targets -----------------------------------------------------------------

handoff: $(HANDOFF_VIEWS) $(REPORTS)/handoff_abstract.rpt $(REPORTS)/handoff_sdc.rpt
	@echo "hand-off views in $(HANDOFF)"

# The abstract and the models are committed in views/, where sign-off holds
# them equal to the ones just built, so a sign-off run builds the views first
HANDOFF_VIEWS_DIR ?= views

handoff-views: $(TOP_VIEW).lef $(HANDOFF_MODELS)
	@mkdir -p $(HANDOFF_VIEWS_DIR)
	cp $^ $(HANDOFF_VIEWS_DIR)/

signoff-hse: handoff

# Each check must fail a spoiled input: the abstract in six ways, and the
# constraints with the input delay of the lanes raised
SPOILED_SDC = $(SELFTEST_DIR)/$(DESIGN_TOP)_func_spoiled.sdc

selftest-handoff: $(TOP_VIEW).lef $(FINAL_DIR)/final.def $(TOP_VIEW)_func.sdc \
        $(HANDOFF_WORK)/func_slow_1p08V_125C_project.slack
	@for spoil in track keepout chip-layer pin supply open; do \
	    $(RUN_REPORT) --expect 'self-test: .* is caught' $(SELFTEST_DIR)/handoff_abstract_$$spoil.rpt \
	        $(REPORT_PYTHON) scripts/check_abstract.py $(ABSTRACT_ARGS) --spoil $$spoil || exit 1; \
	done
	@mkdir -p $(SELFTEST_DIR)
	@sed 's/-max 3.9 $$hit_inputs/-max 4.4 $$hit_inputs/' $(TOP_VIEW)_func.sdc > $(SPOILED_SDC)
	@grep -q -- '-max 4.4 $$hit_inputs' $(SPOILED_SDC) || { echo "self-test: no lane input delay to raise"; exit 2; }
	@echo "self-test: the input delay of the lanes raised from 3.9 to 4.4 ns"
	@$(call timing_env,slow_1p08V_125C) HANDOFF_NETLIST=$(FINAL_DIR)/final.v HANDOFF_SDC=$(SPOILED_SDC) \
	    HANDOFF_SLACKS=$(SELFTEST_DIR)/func_spoiled.slack $(STA) flow/handoff_sdc.tcl > $(SELFTEST_DIR)/func_spoiled.log 2>&1
	@$(RUN_REPORT) --expect 'FAIL func/slow_1p08V_125C' $(SELFTEST_DIR)/handoff_sdc.rpt \
	    $(PYTHON_EXE) scripts/compare_slacks.py --sdc $(SPOILED_SDC) \
	    --pair func/slow_1p08V_125C $(HANDOFF_WORK)/func_slow_1p08V_125C_project.slack $(SELFTEST_DIR)/func_spoiled.slack

.PHONY: handoff handoff-views selftest-handoff
