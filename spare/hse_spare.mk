# ------------------------------------------------------------------------------
# hse_spare.mk
# The low-power block with spare cells, base of release 1.4
# ------------------------------------------------------------------------------

SPARE         := build/spare
SPARE_DIR     := spare
SPARE_CONFIG  := $(SPARE_DIR)/hse_spare_config.mk
SPARE_PLAN    ?= $(SPARE_DIR)/spare_plan.toml
SPARE_SIGNOFF := build/signoff/hse_spare

# ---- Flow --------------------------------------------------------------------

# The sources, synthesis and settings are those of the low-power block, and
# the spares go in between global placement and the scan stitch
SPARE_MAKE = $(MAKE) --no-print-directory BUILD=$(SPARE) RTL_FILES="$(LOWPOWER_RTL)" \
             NETLIST=$(SPARE)/1_synth.v NETLIST_SDC=$(SPARE)/1_synth.sdc \
             GRADE_CONFIG=$(SPARE_CONFIG) SIGNOFF_CONFIG=signoff/hse_spare.toml

# ---- Spare stage -------------------------------------------------------------

# The stage exists in the spare build and its scratch copies, and in a
# layout whose settings ask for it with SPARE_STAGE
ifneq ($(filter $(SPARE)%,$(BUILD))$(SPARE_STAGE),)

$(BUILD)/3_1_spares.sha: $(BUILD)/3_1_gpl.odb $(SPARE_PLAN) $(SPARE_DIR)/spare_plan.py flow/spares.tcl \
        flow/scan_trace.tcl $(STAGE_COMMON) FORCE
	$(content_stamp)

$(BUILD)/3_1_spares.odb $(BUILD)/3_1_spares.cells &: $(BUILD)/3_1_spares.sha
	@mkdir -p $(LOGS)
	python3 $(SPARE_DIR)/spare_plan.py --plan $(SPARE_PLAN) --tcl $(BUILD)/3_1_spares.plan.tcl
	$(call run_stage,3_1_spares,flow/spares.tcl)

spares: $(BUILD)/3_1_spares.odb

.PHONY: spares

# The spare check belongs to the reports of the block
REPORTS_ALL += spare-check

endif

# ---- Spare check -------------------------------------------------------------

# The check reads the plan, the stage's list of plan points and a DEF, by
# default the final one. SPARE_BASE_DEF names a base layout whose spares must
# stand exactly as they are, as for a metal-only change.
SPARE_CHECK_BUILD ?= $(if $(filter $(SPARE)%,$(BUILD))$(SPARE_STAGE),$(BUILD),$(SPARE))
SPARE_CHECK_DEF   ?= $(SPARE_CHECK_BUILD)/final.def
SPARE_CHECK_CELLS ?= $(SPARE_CHECK_BUILD)/3_1_spares.cells
SPARE_CHECK_DIR   ?= $(SPARE_CHECK_BUILD)/reports
SPARE_BASE_DEF    ?=
SPARE_SELFTEST    ?= $(SPARE_CHECK_BUILD)/selftest/spares

SPARE_CHECK = python3 scripts/check_spares.py check --plan $(SPARE_PLAN) --cells $(SPARE_CHECK_CELLS)

spare-check:
	@mkdir -p $(SPARE_CHECK_DIR)
	@status=0; $(SPARE_CHECK) --def $(SPARE_CHECK_DEF) $(if $(SPARE_BASE_DEF),--base $(SPARE_BASE_DEF)) \
	    > $(SPARE_CHECK_DIR)/spare_check.rpt 2>&1 || status=$$?; \
	cat $(SPARE_CHECK_DIR)/spare_check.rpt; exit $$status

# Each spoiled copy must fail with status 1: a spare dropped, moved far, of
# another master, or moved by one site against the layout as its base. A copy
# with one spare claimed by a metal change must pass and count it as claimed,
# also when the change gives the spare flop the name of its register.
SPARE_SPOILS = drop move master nudge
SPARE_CLAIMS = claim rename

# On a layout whose spares a change has claimed, such as that of ECO 2, the
# base layout is given too, and one claim more is expected than it holds
selftest-spare-check:
	@mkdir -p $(SPARE_SELFTEST)
	@claimed=$$($(SPARE_CHECK) --def $(SPARE_CHECK_DEF) $(if $(SPARE_BASE_DEF),--base $(SPARE_BASE_DEF)) \
	    | sed -n 's/^claimed spares: //p'); \
	test -n "$$claimed" || { echo "self-test: the check does not pass the layout as it stands"; exit 2; }; \
	expected=$$((claimed + 1)); \
	for spoil in $(SPARE_SPOILS) $(SPARE_CLAIMS); do \
	    python3 scripts/check_spares.py spoil --how $$spoil --def $(SPARE_CHECK_DEF) --cells $(SPARE_CHECK_CELLS) \
	        --plan $(SPARE_PLAN) --out $(SPARE_SELFTEST)/$$spoil.def > $(SPARE_SELFTEST)/$$spoil.log 2>&1 \
	        || { cat $(SPARE_SELFTEST)/$$spoil.log; echo "self-test: no spoiled copy ($$spoil)"; exit 1; }; \
	    base="--base $(or $(SPARE_BASE_DEF),$(SPARE_CHECK_DEF))"; \
	    case $$spoil in nudge|rename) ;; *) base="$(if $(SPARE_BASE_DEF),$$base)";; esac; \
	    status=0; $(SPARE_CHECK) --def $(SPARE_SELFTEST)/$$spoil.def $$base > $(SPARE_SELFTEST)/$$spoil.rpt 2>&1 \
	        || status=$$?; \
	    grep -hE '^(spoiled|renamed|FAIL|RESULT)' $(SPARE_SELFTEST)/$$spoil.log $(SPARE_SELFTEST)/$$spoil.rpt; \
	    case " $(SPARE_CLAIMS) " in \
	    *" $$spoil "*) \
	        if [ $$status -ne 0 ] || ! grep -q "^claimed spares: $$expected\$$" $(SPARE_SELFTEST)/$$spoil.rpt; then \
	            echo "self-test: the check gave status $$status on a claimed spare ($$spoil)"; exit 1; fi; \
	        echo "self-test: one claimed spare ($$spoil) is counted and passes, as it must";; \
	    *) \
	        if [ $$status -ne 1 ]; then echo "self-test: the check gave status $$status on a spoiled copy ($$spoil)"; exit 1; fi; \
	        echo "self-test: the spoiled copy ($$spoil) is caught";; \
	    esac; \
	done

.PHONY: spare-check selftest-spare-check

# ---- Targets -----------------------------------------------------------------

ifeq ($(filter $(SPARE)%,$(BUILD)),)

spare-synth: $(LOWPOWER_SRC)/design.json
	$(SPARE_MAKE) synth

spare-place: $(LOWPOWER_SRC)/design.json
	$(SPARE_MAKE) place

spare: $(LOWPOWER_SRC)/design.json
	$(SPARE_MAKE) final

spare-%: $(LOWPOWER_SRC)/design.json
	$(SPARE_MAKE) $*

# ---- Views and reports -------------------------------------------------------

spare-handoff: spare
	$(SPARE_MAKE) handoff

spare-handoff-views: spare
	$(SPARE_MAKE) HANDOFF_VIEWS_DIR=views/spare handoff-views

spare-reports: spare
	$(SPARE_MAKE) CLOCK_SPEF_DIR=$(SPARE_SIGNOFF)/parasitics reports

spare-selftest-reports: spare
	$(SPARE_MAKE) selftest-reports

# ---- Sign-off ----------------------------------------------------------------

# Like the low-power block, the base keeps the 1.1 abstract
signoff-spare: spare-handoff
	@status=0; signoff run signoff/hse_spare.toml -j $(SIGNOFF_CORES) || status=1; \
	$(REPORTS_MAKE) spare-reports || status=1; \
	exit $$status

endif

.PHONY: spare-synth spare-place spare spare-handoff spare-handoff-views spare-reports \
        spare-selftest-reports signoff-spare
