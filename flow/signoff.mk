# ------------------------------------------------------------------------------
# signoff.mk
# Sign-off of revision 2.0 and the check of the releases
# ------------------------------------------------------------------------------

# Revision 2.0 is signed off in full with the project's reports, its timed
# simulation of the crossing and its RTL checks. The layouts of releases 1.0 to
# 1.5.1 are rebuilt and held byte for byte to the digests of their releases.
# The 1.0 and 1.1 layouts, the low-power block with the grade, the spare-cell
# base and the 2.0 layout are built in four lanes, then ECO 2 and ECO 3 on the
# base. The sign-off of 2.0 runs on seven cores beside the digests, the timed
# simulation on two and the RTL checks on four. Each lane's output is printed
# when it ends.
SIGNOFF_LANE_CORES = 7
SIGNOFF_LANE_MAKE  = $(MAKE) --no-print-directory SIGNOFF_CORES=$(SIGNOFF_LANE_CORES)

signoff:
	$(MAKE) --no-print-directory eco1-src hse125-src hselp-src eco2-src eco3-src rev2-src
	$(MAKE) --no-print-directory -k -j 4 --output-sync=target eco1 release-lane-lp spare rev2-handoff
	$(MAKE) --no-print-directory eco3
	$(MAKE) --no-print-directory -k -j 4 --output-sync=target release-digests-check signoff-rev2-lane \
	    timed-crossing-rev2-lane rev2-rtl-lane

release-lane-lp:
	@status=0; $(MAKE) --no-print-directory hselp || status=1; \
	$(MAKE) --no-print-directory hse125 || status=1; exit $$status

# Revision 2.0 with its reports
signoff-rev2-lane:
	@$(SIGNOFF_LANE_MAKE) signoff-rev2

# The timed simulation of the 2.0 crossing reads the hand-off parasitics,
# since the sign-off rewrites its own beside it, on two cores
timed-crossing-rev2-lane:
	@$(MAKE) --no-print-directory -k -j 2 SDF_PARASITICS=handoff sdf-crossing-rev2 sdf-phases-rev2 selftest-sdf-crossing-rev2

# The reset cases, mutants and equivalence of the 2.0 RTL against release
# 1.5.1, on four cores. Each self-test reads what its check left, so they run
# one after another and not in the lanes' job slots.
REV2_RTL_CHECKS = rev2-reset rev2-reset-selftest rev2-mutants rev2-mutants-selftest \
                  rev2-equiv-release rev2-equiv-release-selftest

rev2-rtl-lane:
	@status=0; for check in $(REV2_RTL_CHECKS); do \
	    $(MAKE) --no-print-directory -j 1 REV2_JOBS=4 $$check || status=1; \
	done; exit $$status

# Release 1.5.1 signed off in full, as make signoff of release 1.5.1 ran it
signoff-release151:
	$(MAKE) --no-print-directory eco1-src hse125-src hselp-src eco2-src eco3-src
	$(MAKE) --no-print-directory -k -j 3 --output-sync=target eco1 release-lane-lp spare-handoff
	$(MAKE) --no-print-directory eco3-handoff eco2-handoff
	$(MAKE) --no-print-directory -k -j 4 --output-sync=target signoff-spare-lane signoff-eco3-lane timed-crossing-lane

signoff-spare-lane:
	@$(SIGNOFF_LANE_MAKE) signoff-spare

signoff-eco3-lane:
	@$(SIGNOFF_LANE_MAKE) signoff-eco3

# The timed simulation of the 1.x crossing reads the hand-off parasitics of the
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

# ---- Release digests ---------------------------------------------------------

# The layouts of 1.0 to 1.4 that release 1.5 holds to their releases, and
# the two of release 1.5, which are signed off in full as well, with the
# release of each. The GDS of the release 1.5 layouts is listed too. make
# release-digests writes the list from the layouts of RELEASE_BUILD as they
# stand, once they are those of their releases.
RELEASE_DIGESTS = signoff/release_digests.txt
RELEASE_BUILD  ?= build
RELEASE_LAYOUTS = hse=$(RELEASE_BUILD)/hse hse_eco1=$(RELEASE_BUILD)/eco1 hse_125=$(RELEASE_BUILD)/hse_125 \
                  hse_lp=$(RELEASE_BUILD)/hse_lp hse_eco2=$(RELEASE_BUILD)/eco2 hse_spare=$(RELEASE_BUILD)/spare \
                  hse_eco3=$(RELEASE_BUILD)/eco3
RELEASE_NAMES   = --release hse=1.0 --release hse_eco1=1.1 --release hse_125=1.2 --release hse_lp=1.3 \
                  --release hse_eco2=1.4 --release hse_spare=1.5 --release hse_eco3=1.5 --gds hse_spare --gds hse_eco3
RELEASE_CHECK   = python3 scripts/release_digests.py --check

release-digests:
	python3 scripts/release_digests.py --write $(RELEASE_DIGESTS) --source "$(RELEASE_SOURCE)" \
	    $(RELEASE_NAMES) $(RELEASE_LAYOUTS)

release-digests-check:
	@mkdir -p build/signoff
	@scripts/run_report.sh build/signoff/release_digests.rpt $(RELEASE_CHECK) $(RELEASE_DIGESTS) $(RELEASE_LAYOUTS)

# ---- Self-test of the digests ------------------------------------------------

# $(call digest_case,NAME,LIST,LAYOUTS,STATUS,PATTERN)
# Each case checks the layouts against a list and must end with the status
# and a report line that the pattern matches
DIGEST_SELFTEST = build/selftest_digests

define digest_case
$(RELEASE_CHECK) $(2) $(3) > $(DIGEST_SELFTEST)/$(1).rpt; status=$$?; \
$(call selftest_verdict,$(1),$(DIGEST_SELFTEST)/$(1).rpt,$(4),$(5))
endef

# A copy of the list with one digest changed must fail, and one without a
# configuration must end as a check that could not run. The GDS cases are
# checked against a list written from ECO 3 as it stands: a copy of its GDS
# with other dates must pass, one with a moved shape must fail, and a cut one
# must end as a check that could not run.
selftest-release-digests:
	@rm -rf $(DIGEST_SELFTEST)
	@mkdir -p $(DIGEST_SELFTEST)/date $(DIGEST_SELFTEST)/shape $(DIGEST_SELFTEST)/cut
	@awk '!done && /^1\.0 / { $$4 = (substr($$4, 1, 1) == "0" ? "1" : "0") substr($$4, 2); done = 1 } { print }' \
	    $(RELEASE_DIGESTS) > $(DIGEST_SELFTEST)/changed.txt
	@grep -v '^1.1 ' $(RELEASE_DIGESTS) > $(DIGEST_SELFTEST)/missing.txt
	@python3 scripts/release_digests.py --write $(DIGEST_SELFTEST)/eco3.txt --source "build/eco3 for the self-test" \
	    --gds hse_eco3 hse_eco3=build/eco3
	@for case in date shape cut; do \
	    ln -s $(abspath build/eco3/final.def) $(abspath build/eco3/final.v) $(DIGEST_SELFTEST)/$$case/; \
	done
	@python3 scripts/release_digests.py --spoil date build/eco3/final.gds $(DIGEST_SELFTEST)/date/final.gds
	@python3 scripts/release_digests.py --spoil shape build/eco3/final.gds $(DIGEST_SELFTEST)/shape/final.gds
	@head -c 1000000 build/eco3/final.gds > $(DIGEST_SELFTEST)/cut/final.gds
	@if cmp -s build/eco3/final.gds $(DIGEST_SELFTEST)/date/final.gds; then \
	    echo "self-test: FAIL, the copy with other dates equals the GDS byte for byte"; exit 1; fi
	@failed=""; \
	$(call digest_case,changed,$(DIGEST_SELFTEST)/changed.txt,$(RELEASE_LAYOUTS),1,^1\.0 +hse +final\.def .* DIFFERS); \
	$(call digest_case,missing,$(DIGEST_SELFTEST)/missing.txt,$(RELEASE_LAYOUTS),2,^CANNOT RUN: .*hse_eco1); \
	$(call digest_case,date,$(DIGEST_SELFTEST)/eco3.txt,hse_eco3=$(DIGEST_SELFTEST)/date,0,hse_eco3 +final\.gds .* same); \
	$(call digest_case,shape,$(DIGEST_SELFTEST)/eco3.txt,hse_eco3=$(DIGEST_SELFTEST)/shape,1,hse_eco3 +final\.gds .* DIFFERS); \
	$(call digest_case,cut,$(DIGEST_SELFTEST)/eco3.txt,hse_eco3=$(DIGEST_SELFTEST)/cut,2,^CANNOT RUN: .*cut/final\.gds); \
	if [ -n "$$failed" ]; then echo "self-test: FAIL,$$failed"; exit 1; fi

.PHONY: signoff release-lane-lp signoff-rev2-lane timed-crossing-rev2-lane rev2-rtl-lane signoff-release151 \
        signoff-spare-lane signoff-eco3-lane timed-crossing-lane signoff-earlier signoff-lane-hse \
        signoff-lane-lp signoff-lane-spare release-digests release-digests-check selftest-release-digests
