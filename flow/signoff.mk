# ------------------------------------------------------------------------------
# signoff.mk
# Sign-off of every release side by side
# ------------------------------------------------------------------------------

# The releases are the 1.0 layout, its ECO (1.1), the 125 MHz grade (1.2),
# the low-power block (1.3), and the spare-cell base with its metal-only ECO
# (1.4), each signed off whatever the others' verdicts. The 1.1 layout, which
# the grade, the low-power block and the base keep their abstract against,
# is built first, beside the low-power block and the base. The sign-off runs
# then go in three lanes side by side on five cores each, and a lane builds
# its remaining layouts before their sign-off, so that the lanes share no
# target. Each lane's output is printed when it ends.
SIGNOFF_LANE_CORES = 5
SIGNOFF_LANE_MAKE  = $(MAKE) --no-print-directory SIGNOFF_CORES=$(SIGNOFF_LANE_CORES)

signoff:
	$(MAKE) --no-print-directory eco1-src hse125-src hselp-src eco2-src
	$(MAKE) --no-print-directory -j 3 eco1 hselp-handoff spare-handoff
	$(MAKE) --no-print-directory -k -j 3 --output-sync=target signoff-lane-hse signoff-lane-lp signoff-lane-spare

signoff-lane-hse:
	@status=0; $(SIGNOFF_LANE_MAKE) signoff-hse || status=1; \
	$(SIGNOFF_LANE_MAKE) signoff-eco1 || status=1; exit $$status

signoff-lane-lp:
	@status=0; $(SIGNOFF_LANE_MAKE) signoff-hselp || status=1; \
	$(SIGNOFF_LANE_MAKE) signoff-hse125 || status=1; exit $$status

signoff-lane-spare:
	@status=0; $(SIGNOFF_LANE_MAKE) signoff-spare || status=1; \
	$(SIGNOFF_LANE_MAKE) signoff-eco2 || status=1; exit $$status

.PHONY: signoff signoff-lane-hse signoff-lane-lp signoff-lane-spare
