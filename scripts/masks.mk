# ------------------------------------------------------------------------------
# masks.mk
# Masks that differ between the base and a change
# ------------------------------------------------------------------------------

# ---- Inputs ------------------------------------------------------------------

# The layers that ECO 2 may change (Specification, section 22.4)
BASE_GDS        ?= build/spare/final.gds
CHANGE_GDS      ?= build/eco2/final.gds
MASK_ALLOWED    ?= Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
MASK_REPORT_DIR ?= build/eco2/reports

# ---- Settings ----------------------------------------------------------------

PDK_ROOT          ?= /opt/pdk
PYTHON_EXE        ?= python3
RUN_REPORT        ?= scripts/run_report.sh
MASK_LAYERS       ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASK_THREADS      ?= 4
MASK_SELFTEST_DIR ?= build/selftest_masks

MASK_REPORT = $(PYTHON_EXE) scripts/report_masks.py --base $(BASE_GDS) --layers $(MASK_LAYERS) \
              --threads $(MASK_THREADS)

# The layouts are not prerequisites, so that a missing one ends the report as
# one that could not run instead of starting its flow
mask-report:
	@$(RUN_REPORT) $(MASK_REPORT_DIR)/report_masks.rpt $(MASK_REPORT) --change $(CHANGE_GDS) --allowed $(MASK_ALLOWED)

# ---- Self-test ---------------------------------------------------------------

# $(call mask_case,NAME,SPOIL,SPOIL_LAYER,STATUS,LISTING)
# Each case writes a copy of the base with one change and checks the status
# and the line of masks that differ
define mask_case
$(RUN_REPORT) $(MASK_SELFTEST_DIR)/$(1).rpt $(MASK_REPORT) --change $(MASK_SELFTEST_DIR)/$(1).gds \
    --spoil $(2) --spoil-layer $(3) --allowed Metal1 Via1 Metal2 Via2 Metal3; \
status=$$?; \
$(call selftest_verdict,$(1),$(MASK_SELFTEST_DIR)/$(1).rpt,$(4),$(5))
endef

# A truncated copy must end as a report that could not run
selftest-mask-report:
	@mkdir -p $(MASK_SELFTEST_DIR)
	@rm -f $(MASK_SELFTEST_DIR)/*.gds
	@failed=""; \
	$(call mask_case,same,none,Activ,0,^masks that differ: none$$); \
	$(call mask_case,activ,add,Activ,1,^masks that differ: Activ$$); \
	$(call mask_case,cell,move,Activ,1,^masks that differ: (.* )?Activ( |$$)); \
	$(call mask_case,metal2,shift,Metal2,0,^masks that differ: Metal2$$); \
	head -c 1000000 $(BASE_GDS) > $(MASK_SELFTEST_DIR)/truncated.gds; \
	$(RUN_REPORT) $(MASK_SELFTEST_DIR)/truncated.rpt $(MASK_REPORT) --change $(MASK_SELFTEST_DIR)/truncated.gds; \
	status=$$?; \
	if [ $$status -eq 2 ]; then \
	    echo "self-test truncated: passed, the report could not run"; \
	else \
	    echo "self-test truncated: FAIL, status $$status where 2 was expected"; \
	    failed="$$failed truncated"; \
	fi; \
	if [ -n "$$failed" ]; then echo "self-test: FAIL,$$failed"; exit 1; fi; \
	echo "self-test: passed, the report listed exactly the changed masks"

.PHONY: mask-report selftest-mask-report
