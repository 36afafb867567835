# ------------------------------------------------------------------------------
# signoff.mk
# Sign-off of release 1.5.1 and the check of earlier releases
# ------------------------------------------------------------------------------

# Release 1.5.1 is the spare-cell base with the metal layers of ECO 3, and both
# are signed off in full with the project's reports. The layouts of releases
# 1.0 to 1.4 that nothing in 1.5.1 takes are rebuilt and held byte for byte to
# the final DEF and netlist of their releases by the committed digests. The
# 1.0 and 1.1 layouts, the low-power block with the grade, and the base are
# built in three lanes, then ECO 2 and ECO 3 on the base with their hand-off
# views, and the two sign-off runs go side by side on seven cores each, beside
# the timed simulation of the crossing on two. Each lane's output is printed
# when it ends.
SIGNOFF_LANE_CORES = 7
SIGNOFF_LANE_MAKE  = $(MAKE) --no-print-directory SIGNOFF_CORES=$(SIGNOFF_LANE_CORES)

signoff:
	$(MAKE) --no-print-directory eco1-src hse125-src hselp-src eco2-src eco3-src
	$(MAKE) --no-print-directory -k -j 3 --output-sync=target eco1 release-lane-lp spare-handoff
	$(MAKE) --no-print-directory eco3-handoff eco2-handoff
	$(MAKE) --no-print-directory -k -j 4 --output-sync=target release-digests-check signoff-spare-lane signoff-eco3-lane \
	    timed-crossing-lane

release-lane-lp:
	@status=0; $(MAKE) --no-print-directory hselp || status=1; \
	$(MAKE) --no-print-directory hse125 || status=1; exit $$status

signoff-spare-lane:
	@$(SIGNOFF_LANE_MAKE) signoff-spare

signoff-eco3-lane:
	@$(SIGNOFF_LANE_MAKE) signoff-eco3

# The timed simulation of the crossing reads the hand-off parasitics of the
# 1.4 and ECO 3 layouts, since the sign-off of ECO 3 rewrites its own beside
# it, on two cores
timed-crossing-lane:
	@$(MAKE) --no-print-directory -k -j 2 SDF_PARASITICS=handoff sdf-crossing sdf-mutant-e19 selftest-sdf-crossing

# Every release up to 1.4 signed off in full, as make signoff of release 1.4
# ran them, in three lanes of five cores
signoff-earlier:
	$(MAKE) --no-print-directory eco1-src hse125-src hselp-src eco2-src
	$(MAKE) --no-print-directory -j 3 eco1 hselp-handoff spare-handoff
	$(MAKE) --no-print-directory -k -j 3 --output-sync=target signoff-lane-hse signoff-lane-lp signoff-lane-spare

signoff-lane-hse:
	@status=0; $(MAKE) --no-print-directory SIGNOFF_CORES=5 signoff-hse || status=1; \
	$(MAKE) --no-print-directory SIGNOFF_CORES=5 signoff-eco1 || status=1; exit $$status

signoff-lane-lp:
	@status=0; $(MAKE) --no-print-directory SIGNOFF_CORES=5 signoff-hselp || status=1; \
	$(MAKE) --no-print-directory SIGNOFF_CORES=5 signoff-hse125 || status=1; exit $$status

signoff-lane-spare:
	@status=0; $(MAKE) --no-print-directory SIGNOFF_CORES=5 signoff-spare || status=1; \
	$(MAKE) --no-print-directory SIGNOFF_CORES=5 signoff-eco2 || status=1; exit $$status

# ---- Earlier releases --------------------------------------------------------

# The layouts that release 1.5 holds to their releases, with the release of
# each. make release-digests writes the list from the layouts as they stand,
# once they are those of their releases.
RELEASE_DIGESTS = signoff/release_digests.txt
RELEASE_LAYOUTS = hse=build/hse hse_eco1=build/eco1 hse_125=build/hse_125 hse_lp=build/hse_lp hse_eco2=build/eco2
RELEASE_NAMES   = --release hse=1.0 --release hse_eco1=1.1 --release hse_125=1.2 --release hse_lp=1.3 \
                  --release hse_eco2=1.4

release-digests:
	python3 scripts/release_digests.py --write $(RELEASE_DIGESTS) --source "$(RELEASE_SOURCE)" \
	    $(RELEASE_NAMES) $(RELEASE_LAYOUTS)

release-digests-check:
	@mkdir -p build/signoff
	@scripts/run_report.sh build/signoff/release_digests.rpt \
	    python3 scripts/release_digests.py --check $(RELEASE_DIGESTS) $(RELEASE_LAYOUTS)

# A copy of the list with one digest changed must fail, and one without a
# configuration must end as a check that could not run
selftest-release-digests:
	@mkdir -p build/selftest_digests
	@awk '!done && /^1\.0 / { $$4 = (substr($$4, 1, 1) == "0" ? "1" : "0") substr($$4, 2); done = 1 } { print }' \
	    $(RELEASE_DIGESTS) > build/selftest_digests/changed.txt
	@grep -v '^1.1 ' $(RELEASE_DIGESTS) > build/selftest_digests/missing.txt
	@failed=""; \
	python3 scripts/release_digests.py --check build/selftest_digests/changed.txt $(RELEASE_LAYOUTS) \
	    > build/selftest_digests/changed.rpt; status=$$?; \
	if [ $$status -eq 1 ]; then echo "self-test changed: passed, the changed digest failed"; \
	else echo "self-test changed: FAIL, status $$status where 1 was expected"; failed="$$failed changed"; fi; \
	python3 scripts/release_digests.py --check build/selftest_digests/missing.txt $(RELEASE_LAYOUTS) \
	    > build/selftest_digests/missing.rpt; status=$$?; \
	if [ $$status -eq 2 ]; then echo "self-test missing: passed, the check could not run"; \
	else echo "self-test missing: FAIL, status $$status where 2 was expected"; failed="$$failed missing"; fi; \
	if [ -n "$$failed" ]; then echo "self-test: FAIL,$$failed"; exit 1; fi

.PHONY: signoff release-lane-lp signoff-spare-lane signoff-eco3-lane timed-crossing-lane signoff-earlier signoff-lane-hse \
        signoff-lane-lp signoff-lane-spare release-digests release-digests-check selftest-release-digests
