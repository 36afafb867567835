# ------------------------------------------------------------------------------
# hse_lp.mk
# The low-power block: the 1.1 function with clock gating
# ------------------------------------------------------------------------------

LOWPOWER       := build/hse_lp
LOWPOWER_SRC   := $(LOWPOWER)/src
LOWPOWER_DIR   := lowpower
LOWPOWER_PATCH := $(LOWPOWER_DIR)/hse_lp_rtl.patch

# ---- Sources -----------------------------------------------------------------

# The sources are those of ECO 1, with the clock gating patch on top; the
# period stays that of 1.1
$(LOWPOWER_SRC)/design.json: $(ECO1_SRC)/design.json $(LOWPOWER_PATCH) grade/design_json.py \
        $(LOWPOWER_DIR)/hse_lp.mk
	rm -rf $(LOWPOWER_SRC)
	mkdir -p $(LOWPOWER_SRC)
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(LOWPOWER_SRC)/
	patch -s -d $(LOWPOWER_SRC) -p1 --no-backup-if-mismatch < $(LOWPOWER_PATCH)
	python3 grade/design_json.py $(ECO1_SRC)/design.json --from-dir $(ECO1_SRC) --to-dir $(LOWPOWER_SRC) > $@.new
	mv -f $@.new $@

hselp-src: $(LOWPOWER_SRC)/design.json

# ---- Flow --------------------------------------------------------------------

LOWPOWER_RTL := $(addprefix $(LOWPOWER_SRC)/,$(RTL_FILES))

# The whole flow runs again, from synthesis, with the 1.0 constraints and the
# block's settings; the outline and pins are those of the 1.1 layout
LOWPOWER_MAKE = $(MAKE) --no-print-directory BUILD=$(LOWPOWER) RTL_FILES="$(LOWPOWER_RTL)" \
                NETLIST=$(LOWPOWER)/1_synth.v NETLIST_SDC=$(LOWPOWER)/1_synth.sdc \
                GRADE_CONFIG=$(LOWPOWER_DIR)/hse_lp_config.mk SIGNOFF_CONFIG=signoff/hse_lp.toml

ifeq ($(filter $(LOWPOWER)%,$(BUILD)),)

hselp-synth: $(LOWPOWER_SRC)/design.json
	$(LOWPOWER_MAKE) synth

hselp-place: $(LOWPOWER_SRC)/design.json
	$(LOWPOWER_MAKE) place

hselp: $(LOWPOWER_SRC)/design.json
	$(LOWPOWER_MAKE) final

hselp-%: $(LOWPOWER_SRC)/design.json
	$(LOWPOWER_MAKE) $*

# ---- Views and reports -------------------------------------------------------

hselp-handoff: hselp
	$(LOWPOWER_MAKE) handoff

hselp-handoff-views: hselp
	$(LOWPOWER_MAKE) HANDOFF_VIEWS_DIR=views/hse_lp handoff-views

hselp-reports: hselp
	$(LOWPOWER_MAKE) CLOCK_SPEF_DIR=build/signoff/hse_lp/parasitics reports

hselp-selftest-reports: hselp
	$(LOWPOWER_MAKE) selftest-reports

# ---- Sign-off ----------------------------------------------------------------

# Like the grade, the block keeps the 1.1 abstract, which sign-off compares
# with the ECO layout that make signoff builds first
signoff-hselp: hselp-handoff
	@status=0; signoff run signoff/hse_lp.toml -j $(SIGNOFF_CORES) || status=1; \
	$(REPORTS_MAKE) hselp-reports || status=1; \
	exit $$status

endif

.PHONY: hselp-src hselp-synth hselp-place hselp hselp-handoff hselp-handoff-views hselp-reports \
        hselp-selftest-reports signoff-hselp
