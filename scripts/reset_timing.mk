# ------------------------------------------------------------------------------
# reset_timing.mk
# Reset timing through clear arcs on a routed layout
# ------------------------------------------------------------------------------

# The layout folder holds the final netlist and the hand-off parasitics, as
# make eco3 leaves them (RESET_TIMING_BUILD=build/eco2 for release 1.4)
RESET_TIMING_BUILD    ?= build/eco3
RESET_TIMING_NETLIST   = $(RESET_TIMING_BUILD)/final.v
RESET_TIMING_SPEF_SLOW = $(RESET_TIMING_BUILD)/handoff/hse_slow_1p08V_125C.spef
RESET_TIMING_SPEF_FAST = $(RESET_TIMING_BUILD)/handoff/hse_fast_1p32V_m40C.spef
RESET_TIMING_REPORTS   = $(RESET_TIMING_BUILD)/reports
RESET_TIMING_SELFTEST  = $(RESET_TIMING_BUILD)/selftest
RESET_TIMING_RUN       = scripts/run_report.sh

# ---- Runs --------------------------------------------------------------------

# Setup and recovery at the slow corner, hold and removal at the fast one,
# and the order margins at both
reset_timing_slow = env RESET_TIMING_CHECK=setup TIMING_CORNER=slow_1p08V_125C \
    TIMING_LIBS='$(LIB_SLOW) $(MACRO_LIBS_SLOW)' TIMING_NETLIST=$(RESET_TIMING_NETLIST) \
    TIMING_SPEF=$(RESET_TIMING_SPEF_SLOW) TIMING_SDC=$(SDC_FUNC) $(1) $(STA) scripts/reset_timing.tcl
reset_timing_fast = env RESET_TIMING_CHECK=hold TIMING_CORNER=fast_1p32V_m40C \
    TIMING_LIBS='$(LIB_FAST) $(MACRO_LIBS_FAST)' TIMING_NETLIST=$(RESET_TIMING_NETLIST) \
    TIMING_SPEF=$(RESET_TIMING_SPEF_FAST) TIMING_SDC=$(SDC_FUNC) $(1) $(STA) scripts/reset_timing.tcl

reset-timing-inputs:
	@for input in $(RESET_TIMING_NETLIST) $(RESET_TIMING_SPEF_SLOW) $(RESET_TIMING_SPEF_FAST); do \
	    test -f $$input || { echo "CANNOT RUN: $$input is missing"; exit 2; }; \
	done

# Both corners run, and a corner that could not run decides the status
reset-timing: reset-timing-inputs
	@status=0; \
	$(RESET_TIMING_RUN) $(RESET_TIMING_REPORTS)/reset_timing_setup.rpt $(call reset_timing_slow,) \
	    || status=$$?; \
	$(RESET_TIMING_RUN) $(RESET_TIMING_REPORTS)/reset_timing_hold.rpt $(call reset_timing_fast,) \
	    || { hold_status=$$?; [ $$status -eq 2 ] || status=$$hold_status; }; \
	exit $$status

# ---- Self-test ---------------------------------------------------------------

# A negative early derate makes every earliest change come before its cause,
# one on the register block, the sweep and the result buffer alone does so
# for the flips that the toggles capture, and an uncertainty near the period
# leaves no setup margin
selftest-reset-timing: reset-timing-inputs
	@$(RESET_TIMING_RUN) --expect '^FAIL (hold|removal) ' $(RESET_TIMING_SELFTEST)/reset_timing_hold.rpt \
	    $(call reset_timing_fast,RESET_TIMING_SPOIL=derate)
	@$(RESET_TIMING_RUN) --expect '^FAIL M2 ' $(RESET_TIMING_SELFTEST)/reset_timing_order.rpt \
	    $(call reset_timing_slow,RESET_TIMING_SPOIL=derate)
	@$(RESET_TIMING_RUN) --expect '^FAIL M2c ' $(RESET_TIMING_SELFTEST)/reset_timing_capture.rpt \
	    $(call reset_timing_fast,RESET_TIMING_SPOIL=capture)
	@$(RESET_TIMING_RUN) --expect '^FAIL (setup|recovery) ' $(RESET_TIMING_SELFTEST)/reset_timing_setup.rpt \
	    $(call reset_timing_slow,RESET_TIMING_SPOIL=uncertainty)

.PHONY: reset-timing-inputs reset-timing selftest-reset-timing
