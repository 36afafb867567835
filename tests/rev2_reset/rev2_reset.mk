# ------------------------------------------------------------------------------
# rev2_reset.mk
# Reset cases and mutants of the revision 2.0 crossing
# ------------------------------------------------------------------------------

ifndef sim_sources
include tools/sim.mk
endif

# ---- Sources -----------------------------------------------------------------

# A copy of the 2.0 RTL with the 1.5.1 bench, in the layout of an ECO copy, so
# that the mutant runner can edit it. Sign-off reads rev2/rtl itself. The runs
# bind a model into each synchronizer whose first flop may resolve an edge
# late, which the RTL does not hold.
REV2_COPY    = build/rev2_reset/src
REV2_RTL_DIR = rev2/rtl
REV2_BENCH   = tests/rev2_reset/hse_rev2_reset_tb.sv
REV2_LATE    = tests/rev2_reset/hse_sync_late.sv
REV2_VERDICT = tests/rev2_reset/rev2_verdict.py
REV2_MUTANTS = rev2/mutants.txt
REV2_WORK    = build/rev2_reset

$(REV2_COPY)/design.json: $(wildcard $(REV2_RTL_DIR)/*.sv) grade/design_json.py tests/rev2_reset/rev2_reset.mk \
        | $(BENCH_151_SRC)/design.json
	rm -rf $(REV2_COPY)
	mkdir -p $(REV2_COPY)/rtl $(REV2_COPY)/tb
	cp $(REV2_RTL_DIR)/*.sv $(REV2_COPY)/rtl/
	cp $(BENCH_151_SRC)/tb/hse_tb.sv $(REV2_COPY)/tb/
	python3 grade/design_json.py $(BENCH_151_SRC)/design.json --from-dir $(BENCH_151_SRC) --to-dir $(REV2_COPY) > $@.new
	mv -f $@.new $@

rev2-copy: $(REV2_COPY)/design.json

# ---- Runs --------------------------------------------------------------------

# A run is named TEST-LATE-SEED. LATE sets how the first synchronizer flops
# resolve a changed input: early (at once), late (an edge later) or random.
# Most runs assert both resets together for their minimum length from their
# start state. The busfirst runs assert hresetn alone and then hist_rst_n
# alone, the histfirst runs the reverse, and both then run the traffic test.
# The traffic, busfirst and histfirst runs start the block from a random
# state drawn from their seed, the others from unknown values.
REV2_ORDER_RUNS = $(foreach seed,$(shell seq 31 54),busfirst-random-$(seed)) \
                  $(foreach seed,$(shell seq 61 84),histfirst-random-$(seed))

REV2_RUNS = traffic-random-1 traffic-random-2 traffic-random-3 traffic-random-4 \
            latency-early-5 latency-late-6 latency-random-21 latency-random-22 \
            crossing-early-8 crossing-late-9 crossing-random-10 \
            swap-early-11 swap-late-12 swap-random-13 \
            gap-early-14 gap-late-15 gap-random-16 \
            $(REV2_ORDER_RUNS)

# The mutants run one of each test with random late flops, all from unknown
# values, which take a third of the time of a random start
REV2_MUTANT_RUNS = traffic-random-1 latency-random-21 crossing-random-10 swap-random-13

REV2_JOBS ?= 4

rev2_late = $(patsubst early,0,$(patsubst late,1,$(patsubst random,2,$(1))))
rev2_test = $(word 1,$(subst -, ,$(1)))
rev2_mode = $(call rev2_late,$(word 2,$(subst -, ,$(1))))
rev2_seed = $(word 3,$(subst -, ,$(1)))

# RTL files of a source copy, from its design.json, read once for all its runs
rev2_read_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(1)/design.json 2> /dev/null)
rev2_files = $(or $(rev2_files_$(1)),$(eval rev2_files_$(1) := $(call rev2_read_files,$(1)))$(rev2_files_$(1)))

REV2_RANDOM_START ?= traffic busfirst histfirst outside

rev2_start = $(if $(filter $(REV2_RANDOM_START),$(call rev2_test,$(1))),$(call sim_random_start,$(call rev2_seed,$(1)),hse), \
    $(call sim_seed,$(call rev2_seed,$(1))))

REV2_RUN_SOURCES ?= $(REV2_COPY)
REV2_RUN_LOGS    ?= $(REV2_WORK)/runs

$(REV2_RUN_LOGS)/%.log: $(REV2_BENCH) $(REV2_LATE) $(REV2_RUN_SOURCES)/design.json
	@mkdir -p $(@D)
	@$(call sim_sources,hse_rev2_reset_tb,$(call rev2_files,$(REV2_RUN_SOURCES)) $(REV2_LATE) $(REV2_BENCH) \
	    $(call sim_threads,1) $(call rev2_start,$*), \
	    +test=$(call rev2_test,$*) +sync_late=$(call rev2_mode,$*) $(REV2_RUN_PLUSARGS),FUNCTIONAL) \
	    > $@ 2>&1; echo $$? > $(@D)/$*.status

# Every run, REV2_JOBS at a time, and the verdict over all of them
rev2-reset-runs: $(REV2_RUN_SOURCES)/design.json
	@test -f $(REV2_RUN_SOURCES)/design.json \
	    || { echo "CANNOT RUN: $(REV2_RUN_SOURCES)/design.json is missing (make rev2-copy)"; exit 2; }
	@rm -rf $(REV2_RUN_LOGS)
	@$(MAKE) --no-print-directory -j $(REV2_JOBS) REV2_RUN_SOURCES=$(REV2_RUN_SOURCES) \
	    REV2_RUN_LOGS=$(REV2_RUN_LOGS) $(addprefix $(REV2_RUN_LOGS)/,$(addsuffix .log,$(REV2_RUNS)))
	@python3 $(REV2_VERDICT) $(REV2_RUN_LOGS) $(REV2_RUNS) $(REV2_VERDICT_OPTIONS)

# The runs' own status is judged by the verdict, which the report keeps
rev2-reset: $(REV2_COPY)/design.json
	@rm -rf $(REV2_WORK)/runs
	@$(MAKE) --no-print-directory -j $(REV2_JOBS) REV2_RUN_LOGS=$(REV2_WORK)/runs \
	    $(addprefix $(REV2_WORK)/runs/,$(addsuffix .log,$(REV2_RUNS)))
	@scripts/run_report.sh $(REV2_WORK)/rev2_reset.rpt python3 $(REV2_VERDICT) $(REV2_WORK)/runs $(REV2_RUNS)

# The verdict must fail the runs that leave every first flop early, which
# reach no greatest figure that a late flop gives. The first run of each
# reset order is then run again with hresetn left out, so that the bus side
# keeps its random start state, and both must fail.
REV2_SELFTEST_RUNS = busfirst-random-31 histfirst-random-61
REV2_SELFTEST_LOGS = $(REV2_WORK)/selftest/runs

rev2-reset-selftest:
	@test -f $(REV2_WORK)/runs/latency-early-5.status \
	    || { echo "CANNOT RUN: no runs to judge (make rev2-reset)"; exit 2; }
	@scripts/run_report.sh --expect 'no run reaches its greatest' $(REV2_WORK)/selftest/rev2_reset.rpt \
	    python3 $(REV2_VERDICT) $(REV2_WORK)/runs $(filter %-early-5 %-early-8 %-early-11,$(REV2_RUNS))
	@rm -rf $(REV2_SELFTEST_LOGS)
	@$(MAKE) --no-print-directory -j $(REV2_JOBS) REV2_RUN_LOGS=$(REV2_SELFTEST_LOGS) \
	    REV2_RUN_PLUSARGS="+bus_reset=0 +rounds=0" $(addprefix $(REV2_SELFTEST_LOGS)/,$(addsuffix .log,$(REV2_SELFTEST_RUNS)))
	@scripts/run_report.sh --expect 'FAIL, 2 misses' $(REV2_WORK)/selftest/rev2_order.rpt \
	    python3 $(REV2_VERDICT) --no-ranges $(REV2_SELFTEST_LOGS) $(REV2_SELFTEST_RUNS)

# ---- Outside the reset order -------------------------------------------------

# A hist write after hresetn alone and before the first hist_rst_n, which the
# reset rules do not allow, from 300 random start states. The report counts
# the writes held until hist_rst_n and judges the runs only by the other
# checks of the bench. It is not part of rev2-reset, make signoff or CI.
REV2_OUTSIDE_RUNS = $(foreach seed,$(shell seq 101 400),outside-random-$(seed))
REV2_OUTSIDE_LOGS = $(REV2_WORK)/outside

rev2-reset-outside: $(REV2_COPY)/design.json
	@rm -rf $(REV2_OUTSIDE_LOGS)
	@$(MAKE) --no-print-directory -j $(REV2_JOBS) REV2_RUN_LOGS=$(REV2_OUTSIDE_LOGS) \
	    $(addprefix $(REV2_OUTSIDE_LOGS)/,$(addsuffix .log,$(REV2_OUTSIDE_RUNS)))
	@status=0; python3 $(REV2_VERDICT) --no-ranges --label "rev2 reset outside the order" \
	    --tally "held until hist_rst_n" $(REV2_OUTSIDE_LOGS) $(REV2_OUTSIDE_RUNS) \
	    > $(REV2_WORK)/rev2_reset_outside.rpt || status=$$?; \
	grep -v '^pass ' $(REV2_WORK)/rev2_reset_outside.rpt; exit $$status

# ---- Mutants -----------------------------------------------------------------

# Each mutant is one edit of a copy of the 2.0 RTL. The 2.0 runs go first, and
# the twelve runs of the 1.5.1 bench follow only where they all pass.
REV2_MUTANT_WORK = $(REV2_WORK)/mutants
REV2_MUTANT_RUN  = scripts/mutants.sh --label "rev2 mutants" --check "the reset cases and the 1.5.1 bench" \
                   --verdict run.log
REV2_MUTANT_CHECK = REV2_CHECK_SOURCES=@SOURCES@ REV2_CHECK_WORK=@WORK@ rev2-mutant-check

rev2-mutant-check:
	@$(MAKE) --no-print-directory REV2_RUN_SOURCES=$(REV2_CHECK_SOURCES) REV2_RUN_LOGS=$(REV2_CHECK_WORK)/runs \
	    REV2_RUNS="$(REV2_MUTANT_RUNS)" REV2_RANDOM_START= REV2_VERDICT_OPTIONS=--no-ranges rev2-reset-runs
	@$(MAKE) --no-print-directory ECO3_BENCH_SOURCES=$(REV2_CHECK_SOURCES) \
	    ECO3_BENCH_LOGS=$(REV2_CHECK_WORK)/bench ECO3_BENCH_DEFINES= eco3-mutant-bench

rev2-mutants: $(REV2_COPY)/design.json $(REV2_MUTANTS)
	@scripts/run_report.sh $(REV2_MUTANT_WORK)/rev2_mutants.rpt $(REV2_MUTANT_RUN) $(REV2_MUTANTS) $(REV2_COPY) \
	    $(REV2_MUTANT_WORK)/runs $(REV2_MUTANT_CHECK)

# The self-test lists a survivor without its reason, as if the checks killed
# it, and the runner must fail it
rev2-mutants-selftest: $(REV2_COPY)/design.json $(REV2_MUTANTS)
	@mkdir -p $(REV2_MUTANT_WORK)/selftest
	@grep -m 1 -E '^[A-Z][0-9]+ [|] .* [|] .* [|] .+' $(REV2_MUTANTS) | awk -F' [|] ' '{print $$1 " | " $$2 " | " $$3}' \
	    > $(REV2_MUTANT_WORK)/selftest/mutants.txt
	@test -s $(REV2_MUTANT_WORK)/selftest/mutants.txt || { echo "self-test: the list holds no survivor to spoil"; exit 2; }
	@scripts/run_report.sh --expect 'survives the reset cases' $(REV2_MUTANT_WORK)/selftest/rev2_mutants.rpt \
	    $(REV2_MUTANT_RUN) $(REV2_MUTANT_WORK)/selftest/mutants.txt $(REV2_COPY) $(REV2_MUTANT_WORK)/selftest/runs \
	    $(REV2_MUTANT_CHECK)

.PHONY: rev2-copy rev2-reset-runs rev2-reset rev2-reset-selftest rev2-reset-outside rev2-mutant-check \
        rev2-mutants rev2-mutants-selftest
