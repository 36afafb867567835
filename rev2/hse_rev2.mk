# ------------------------------------------------------------------------------
# hse_rev2.mk
# Revision 2.0, a full layout of the 1.5.1 function
# ------------------------------------------------------------------------------

REV2         := build/rev2
REV2_SRC     := $(REV2)/src
REV2_DIR     := rev2
REV2_CONFIG  := $(REV2_DIR)/hse_rev2_config.mk
REV2_SIGNOFF := build/signoff/hse_rev2

REV2_SDC_FUNC    := $(REV2_DIR)/hse_rev2_func.sdc
REV2_SDC_SHIFT   := $(REV2_DIR)/hse_rev2_shift.sdc
REV2_SDC_SOURCES := $(wildcard constraints/*.sdc) $(REV2_SDC_FUNC) $(REV2_SDC_SHIFT)

# ---- Sources -----------------------------------------------------------------

# The RTL is read as it stands in rev2/rtl, in the order of design.json, and
# files that design.json does not name come after it in name order
REV2_RTL_ALL   := $(sort $(wildcard $(REV2_DIR)/rtl/*.sv))
REV2_RTL_NAMED := $(filter $(REV2_RTL_ALL),$(patsubst rtl/%,$(REV2_DIR)/rtl/%,$(call design_key,files)))
REV2_RTL       := $(REV2_RTL_NAMED) $(filter-out $(REV2_RTL_NAMED),$(REV2_RTL_ALL))

# The bench is that of release 1.5.1: the locked bench with the bench patches
# of ECO 1, ECO 2 and ECO 3, as make bench-151-src leaves it
$(REV2_SRC)/design.json: $(BENCH_151_SRC)/design.json $(REV2_RTL) $(REV2_DIR)/design_json.py $(REV2_DIR)/hse_rev2.mk
	rm -rf $(REV2_SRC)
	mkdir -p $(REV2_SRC)
	cp -r $(BENCH_151_SRC)/tb $(REV2_SRC)/
	python3 $(REV2_DIR)/design_json.py $(BENCH_151_SRC)/design.json --from-dir $(BENCH_151_SRC) --to-dir $(REV2_SRC) \
	    --files $(REV2_RTL) --sdc $(REV2_SDC_FUNC) $(REV2_SDC_SHIFT) > $@.new
	mv -f $@.new $@

rev2-src: $(REV2_SRC)/design.json

# ---- Flow --------------------------------------------------------------------

# The whole flow runs from synthesis with the settings of the spare-cell base,
# on the outline and pins of release 1.5.1
REV2_MAKE = $(MAKE) --no-print-directory BUILD=$(REV2) RTL_FILES="$(REV2_RTL)" \
            NETLIST=$(REV2)/1_synth.v NETLIST_SDC=$(REV2)/1_synth.sdc \
            SDC_FUNC=$(REV2_SDC_FUNC) SDC_SHIFT=$(REV2_SDC_SHIFT) SDC_SOURCES="$(REV2_SDC_SOURCES)" \
            GRADE_CONFIG=$(REV2_CONFIG) SIGNOFF_CONFIG=signoff/hse_rev2.toml

# ---- Reports -----------------------------------------------------------------

# The reset-domain and reset timing reports read the revision's own layout
ifneq ($(filter $(REV2)%,$(BUILD)),)
RDC_NETLIST        = $(BUILD)/final.v
RESET_TIMING_BUILD = $(BUILD)
REPORTS_ALL       += rdc reset-timing
endif

# ---- Targets -----------------------------------------------------------------

ifeq ($(filter $(REV2)%,$(BUILD)),)

rev2-synth: $(REV2_SRC)/design.json
	$(REV2_MAKE) synth

rev2-place: $(REV2_SRC)/design.json
	$(REV2_MAKE) place

rev2: $(REV2_SRC)/design.json
	$(REV2_MAKE) final

rev2-%: $(REV2_SRC)/design.json
	$(REV2_MAKE) $*

# ---- Checks of the placement -------------------------------------------------

# CI holds the 2.0 placement as it holds that of 1.0. The floorplan check runs
# in the revision's own build, so it reads the 2.0 settings and plan, and the
# spare check holds the placed spares to their plan.
REV2_PLACED_DEF := $(REV2)/3_2_dpl.def
REV2_PLACED_DIR := $(REV2)/placed
REV2_EARLY_DIR  ?= $(REV2_SIGNOFF).early
REV2_SPARE_ARGS  = SPARE_CHECK_DEF=$(REV2_PLACED_DEF) SPARE_CHECK_DIR=$(REV2_PLACED_DIR) \
                   SPARE_SELFTEST=$(REV2_PLACED_DIR)/selftest

rev2-equiv: $(REV2_SRC)/design.json
	$(REV2_MAKE) equiv

rev2-early: rev2-place
	signoff run signoff/hse_rev2.toml -j $(SIGNOFF_CORES) --out $(REV2_EARLY_DIR) --early $(REV2_PLACED_DEF)

rev2-check-floorplan: $(REV2_SRC)/design.json
	$(REV2_MAKE) check-floorplan
	$(REV2_MAKE) $(REV2_SPARE_ARGS) spare-check

rev2-check-floorplan-selftest: $(REV2_SRC)/design.json
	$(REV2_MAKE) check-floorplan-selftest
	$(REV2_MAKE) $(REV2_SPARE_ARGS) selftest-spare-check

# ---- Views and reports -------------------------------------------------------

rev2-handoff: rev2
	$(REV2_MAKE) handoff

rev2-handoff-views: rev2
	$(REV2_MAKE) HANDOFF_VIEWS_DIR=views/rev2 handoff-views

rev2-reports: rev2
	$(REV2_MAKE) CLOCK_SPEF_DIR=$(REV2_SIGNOFF)/parasitics reports

rev2-selftest-reports: rev2
	$(REV2_MAKE) selftest-reports

# ---- Sign-off ----------------------------------------------------------------

signoff-rev2: rev2-handoff release151-layout
	@status=0; signoff run signoff/hse_rev2.toml -j $(SIGNOFF_CORES) || status=1; \
	$(REPORTS_MAKE) rev2-reports || status=1; \
	exit $$status

endif

.PHONY: rev2-src rev2-synth rev2-place rev2 rev2-equiv rev2-early rev2-check-floorplan \
        rev2-check-floorplan-selftest rev2-handoff rev2-handoff-views rev2-reports rev2-selftest-reports \
        signoff-rev2
