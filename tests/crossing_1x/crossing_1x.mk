# ------------------------------------------------------------------------------
# crossing_1x.mk
# Reset tests of the 1.x register crossing
# ------------------------------------------------------------------------------

ifndef sim_sources
include tools/sim.mk
endif

CROSSING_BENCH = tests/crossing_1x/hse_crossing_tb.sv
CROSSING_WORK  = build/crossing_1x
CROSSING_TESTS = hresetn_cut link_status done_skew link_fall read_skew

# $(call crossing_sim,TEST,RTL_FOLDER) runs one test on the RTL files of
# design.json, taken from RTL_FOLDER in place of rtl/
crossing_sim = $(call sim_sources,hse_crossing_tb,$(patsubst rtl/%,$(2)/%,$(RTL_FILES)) $(CROSSING_BENCH) \
    $(call sim_threads,1),+test=$(1))

# ---- Tests -------------------------------------------------------------------

crossing-1x-%: $(RTL_INPUTS) $(CROSSING_BENCH) FORCE
	@scripts/run_report.sh $(CROSSING_WORK)/$*.log $(call crossing_sim,$*,rtl)

# Every test runs, and the status is the worst of them
crossing-1x: $(RTL_INPUTS) $(CROSSING_BENCH)
	@status=0; \
	for test in $(CROSSING_TESTS); do \
	    scripts/run_report.sh $(CROSSING_WORK)/$$test.log $(call crossing_sim,$$test,rtl) \
	        || { result=$$?; [ $$status -eq 2 ] || status=$$result; }; \
	done; \
	exit $$status

.PHONY: crossing-1x

# ---- Self-test ---------------------------------------------------------------

# Each test runs on a copy of the RTL into which its patch in faults/ puts
# back the fault that it was written for, and must fail there
CROSSING_FAULTS = tests/crossing_1x/faults

crossing-1x-selftest: $(RTL_INPUTS) $(CROSSING_BENCH) $(wildcard $(CROSSING_FAULTS)/*.patch)
	@status=0; \
	for test in $(CROSSING_TESTS); do \
	    copy=$(CROSSING_WORK)/selftest/$$test; \
	    rm -rf $$copy; \
	    mkdir -p $$copy; \
	    cp -r rtl $$copy/; \
	    patch -s -d $$copy -p1 --no-backup-if-mismatch < $(CROSSING_FAULTS)/$$test.patch \
	        || { echo "CANNOT RUN: $(CROSSING_FAULTS)/$$test.patch does not apply"; status=2; continue; }; \
	    scripts/run_report.sh --expect "RESULT crossing $$test: FAIL" $$copy/$$test.log \
	        $(call crossing_sim,$$test,$$copy/rtl) \
	        || { result=$$?; [ $$status -eq 2 ] || status=$$result; }; \
	done; \
	exit $$status

.PHONY: crossing-1x-selftest
