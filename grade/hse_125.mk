# ------------------------------------------------------------------------------
# hse_125.mk
# The 125 MHz grade of hse with ECO 1
# ------------------------------------------------------------------------------

GRADE       := build/hse_125
GRADE_SRC   := $(GRADE)/src
GRADE_DIR   := grade
GRADE_PATCH := $(wildcard $(GRADE_DIR)/hse_125_rtl.patch)

# The grade's one setting of the period, which the design description and the
# bench take from its constraints
GRADE_PERIOD_SDC := constraints/hse_125_grade.sdc
GRADE_PERIOD     := $(shell sed -n 's/^set grade_hist_period \([0-9.]*\)$$/\1/p' $(GRADE_PERIOD_SDC))

ifeq ($(GRADE_PERIOD),)
$(error $(GRADE_PERIOD_SDC) sets no grade_hist_period)
endif

# ---- Sources -----------------------------------------------------------------

# The grade's sources are those of ECO 1, with the grade's own patch on top
$(GRADE_SRC)/design.json: $(ECO1_SRC)/design.json $(GRADE_PATCH) $(GRADE_PERIOD_SDC) \
        $(GRADE_DIR)/design_json.py $(GRADE_DIR)/hse_125.mk
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(GRADE_SRC)/
	for patch in $(GRADE_PATCH); do patch -s -d $(GRADE_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 $(GRADE_DIR)/design_json.py $(ECO1_SRC)/design.json --from-dir $(ECO1_SRC) --to-dir $(GRADE_SRC) \
	    --period $(GRADE_PERIOD) > $@.new
	mv -f $@.new $@

hse125-src: $(GRADE_SRC)/design.json

# ---- Flow --------------------------------------------------------------------

GRADE_RTL := $(addprefix $(GRADE_SRC)/,$(RTL_FILES))

# The whole flow runs again, from synthesis, with the grade's constraints and
# settings; the outline and pins are those of the 1.1 layout
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE) RTL_FILES="$(GRADE_RTL)" \
             NETLIST=$(GRADE)/1_synth.v NETLIST_SDC=$(GRADE)/1_synth.sdc \
             SDC_FUNC=constraints/hse_125_func.sdc SDC_SHIFT=constraints/hse_125_shift.sdc \
             GRADE_CONFIG=$(GRADE_DIR)/hse_125_config.mk SIGNOFF_CONFIG=signoff/hse_125.toml

ifeq ($(filter $(GRADE)%,$(BUILD)),)

hse125-synth: $(GRADE_SRC)/design.json
	$(GRADE_MAKE) synth

hse125-place: $(GRADE_SRC)/design.json
	$(GRADE_MAKE) place

hse125: $(GRADE_SRC)/design.json
	$(GRADE_MAKE) final

hse125-%: $(GRADE_SRC)/design.json
	$(GRADE_MAKE) $*

# ---- Views and reports -------------------------------------------------------

hse125-handoff: hse125
	$(GRADE_MAKE) handoff

hse125-handoff-views: hse125
	$(GRADE_MAKE) HANDOFF_VIEWS_DIR=views/hse_125 handoff-views

hse125-reports: hse125
	$(GRADE_MAKE) CLOCK_SPEF_DIR=build/signoff/hse_125/parasitics reports

hse125-selftest-reports: hse125
	$(GRADE_MAKE) selftest-reports

# ---- Sign-off ----------------------------------------------------------------

# The grade keeps the 1.1 abstract, which sign-off compares with the ECO
# layout. make signoff builds that layout first; the rule leaves it out, so
# that the grade's sign-off can run beside those of 1.0 and 1.1.
signoff-hse125: hse125-handoff
	@status=0; signoff run signoff/hse_125.toml -j $(SIGNOFF_CORES) || status=1; \
	$(REPORTS_MAKE) hse125-reports || status=1; \
	exit $$status

endif

.PHONY: hse125-src hse125-synth hse125-place hse125 hse125-handoff hse125-handoff-views hse125-reports \
        hse125-selftest-reports signoff-hse125

# ---- Plan --------------------------------------------------------------------

# The register groups within 0.8 ns of the limit at the grade's period, at the
# slow corner with the hand-off parasitics: of the 1.1 layout for the plan,
# and of the grade's own layout for its run record
NEAR_ARGS = TIMING_LIBS='$(LIB_SLOW) $(MACRO_LIBS_SLOW)' TIMING_CORNER=slow_1p08V_125C \
            TIMING_SDC=constraints/hse_125_func.sdc NEAR_MARGIN=0.8 NEAR_DETAIL=6

$(GRADE)/plan/near_paths_%.rpt: build/%/final.v build/%/handoff/hse_slow_1p08V_125C.spef \
        scripts/near_paths.tcl scripts/timing_load.tcl constraints/hse_125_func.sdc $(SDC_SOURCES)
	@mkdir -p $(@D)
	$(NEAR_ARGS) TIMING_NETLIST=build/$*/final.v TIMING_SPEF=build/$*/handoff/hse_slow_1p08V_125C.spef \
	    $(STA) scripts/near_paths.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	mv -f $@.log $@

hse125-plan: $(GRADE)/plan/near_paths_eco1.rpt

hse125-near: $(GRADE)/plan/near_paths_hse_125.rpt

.PHONY: hse125-plan hse125-near
