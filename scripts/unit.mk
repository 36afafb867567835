# ------------------------------------------------------------------------------
# unit.mk
# Unit testbenches of single modules
# ------------------------------------------------------------------------------

ifndef sim_sources
include tools/sim.mk
endif

REPORT_DIR   ?= $(BUILD)/reports
SELFTEST_DIR ?= $(BUILD)/selftest
RUN_REPORT   ?= scripts/run_report.sh
UNIT_THREADS ?= 4

# ---- Post-processing ---------------------------------------------------------

# The bench connects the unit by name, so it takes the low-power source with
# scan_en as well as the 1.0 source without it. The clock gate wrapper is
# read from the same folder where there is one.
POST_SOURCE ?= build/hse_lp/src/rtl/hse_post.sv
POST_GATE    = $(wildcard $(dir $(POST_SOURCE))hse_clock_gate.sv)
POST_BENCH   = tests/post_unit/hse_post_tb.sv
POST_CASES   = tests/cases/post_cases.mem
post_files   = $(1) $(POST_GATE) $(POST_BENCH) $(call sim_threads,$(UNIT_THREADS))

post-source:
	@test -f $(POST_SOURCE) || { echo "CANNOT RUN: $(POST_SOURCE) is missing (make hselp-src)"; exit 2; }

post-unit: $(POST_BENCH) $(POST_CASES) post-source
	@echo "source: $(POST_SOURCE)"
	@$(RUN_REPORT) $(REPORT_DIR)/post_unit.log $(call sim_sources,hse_post_tb,$(call post_files,$(POST_SOURCE)),)

# The self-test holds bit 33 of the root remainder at 0 in a copy of the
# source, which the top-level bench passes
POST_MUTANT = $(SELFTEST_DIR)/post_mutant/hse_post.sv

selftest-post-unit: $(POST_BENCH) $(POST_CASES) post-source
	@rm -rf $(dir $(POST_MUTANT))
	@mkdir -p $(dir $(POST_MUTANT))
	@cp $(POST_SOURCE) $(POST_MUTANT)
	@sed -i -E "s/^( *root_next +=.*\[38:0\]);/\1 \& ~(39'd1 << 33);/" $(POST_MUTANT)
	@test $$(grep -c "root_next .*& ~(39'd1 << 33);" $(POST_MUTANT)) -eq 2 \
	    || { echo "self-test: the mutant was not made"; exit 2; }
	@$(RUN_REPORT) --expect 'RESULT post unit: FAIL' $(SELFTEST_DIR)/post_unit.log \
	    $(call sim_sources,hse_post_tb,$(call post_files,$(POST_MUTANT)),)

.PHONY: post-unit selftest-post-unit post-source
