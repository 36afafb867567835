# ------------------------------------------------------------------------------
# signoff.mk
# Sign-off of revision 2.0
# ------------------------------------------------------------------------------

# Revision 2.0 is signed off in full with the project's reports, its timed
# simulation of the crossing and its RTL checks. Its pins and outline are held
# to the final layout of release 1.5.1, which is built at the commit of that
# release beside the 2.0 layout. The sign-off of 2.0 runs on seven cores, the
# timed simulation on two and the RTL checks on four. Each lane's output is
# printed when it ends.
SIGNOFF_LANE_CORES = 7
SIGNOFF_LANE_MAKE  = $(MAKE) --no-print-directory SIGNOFF_CORES=$(SIGNOFF_LANE_CORES)

signoff:
	$(MAKE) --no-print-directory rev2-src release151-src
	$(MAKE) --no-print-directory -k -j 2 --output-sync=target rev2-handoff release151-layout
	$(MAKE) --no-print-directory -k -j 3 --output-sync=target signoff-rev2-lane timed-crossing-rev2-lane \
	    rev2-rtl-lane

# Revision 2.0 with its reports
signoff-rev2-lane:
	@$(SIGNOFF_LANE_MAKE) signoff-rev2

# The timed simulation of the 2.0 crossing reads the hand-off parasitics,
# since the sign-off rewrites its own beside it, on two cores
timed-crossing-rev2-lane:
	@$(MAKE) --no-print-directory -k -j 2 SDF_PARASITICS=handoff sdf-crossing-rev2 sdf-phases-rev2 selftest-sdf-crossing-rev2

# The reset cases, mutants and equivalence of the 2.0 RTL against release
# 1.5.1, the frame-enable cases of the 2.0 and 1.0 RTL, and the reset cases of
# the 1.x register crossing, on four cores. Each self-test reads what its
# check left, so they run one after another and not in the lanes' job slots.
REV2_RTL_CHECKS = rev2-reset rev2-reset-selftest rev2-mutants rev2-mutants-selftest \
                  rev2-equiv-release rev2-equiv-release-selftest frame-enable frame-enable-selftest \
                  crossing-1x crossing-1x-selftest

rev2-rtl-lane:
	@status=0; for check in $(REV2_RTL_CHECKS); do \
	    $(MAKE) --no-print-directory -j 1 REV2_JOBS=4 $$check || status=1; \
	done; exit $$status

# ---- Release 1.5.1 -----------------------------------------------------------

# Releases 1.0 to 1.5.1 are built, held to their digests and signed off at the
# commit below, with their own patches in eco/ and lowpower/ and make signoff
# of that commit. The sign-off of 2.0 takes the final layout of 1.5.1 from a
# copy of that commit's files, built by its own make on four threads and held
# to the digests of ECO 3 in signoff/release_digests.txt.
RELEASE151_COMMIT = cf32e491ac226284f6b4a7b011c6fe2248ca8ff4
RELEASE151        = build/release151
RELEASE151_TREE   = $(RELEASE151)/tree

$(RELEASE151_TREE)/Makefile:
	rm -rf $(RELEASE151_TREE)
	mkdir -p $(RELEASE151_TREE)
	git archive $(RELEASE151_COMMIT) | tar -x -C $(RELEASE151_TREE)

# The RTL of release 1.5.1, the reference of the 2.0 equivalence run
RELEASE151_SRC = $(RELEASE151_TREE)/build/eco3/src

$(RELEASE151_SRC)/design.json: $(RELEASE151_TREE)/Makefile
	$(MAKE) --no-print-directory -C $(RELEASE151_TREE) eco3-src

release151-src: $(RELEASE151_SRC)/design.json

release151-layout: $(RELEASE151_TREE)/Makefile
	$(MAKE) --no-print-directory -C $(RELEASE151_TREE) THREADS=4 eco3
	@grep -E '^1\.5 +hse_eco3 ' signoff/release_digests.txt > $(RELEASE151)/digests.txt
	@scripts/run_report.sh $(RELEASE151)/digests.rpt python3 scripts/release_digests.py --check \
	    $(RELEASE151)/digests.txt hse_eco3=$(RELEASE151_TREE)/build/eco3

.PHONY: signoff signoff-rev2-lane timed-crossing-rev2-lane rev2-rtl-lane release151-src release151-layout
