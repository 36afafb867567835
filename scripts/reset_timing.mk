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
RESET_TIMING_SCRIPT    = scripts/reset_timing.tcl
RESET_TIMING_SDC       = $(SDC_FUNC)

# ---- Revision 2.0 ------------------------------------------------------------

# Revision 2.0 orders its resets by flops, so it has a report of its own on
# its own layout and constraints. RESET_TIMING_SYNTH=1 reads the synthesized
# netlist instead, without parasitics and with ideal clocks, for an estimate
# before the layout exists. That run is no part of sign-off.
REV2 ?= build/rev2

ifneq ($(filter $(REV2)%,$(BUILD)),)
RESET_TIMING_BUILD  = $(BUILD)
RESET_TIMING_SCRIPT = scripts/reset_timing_rev2.tcl
RESET_TIMING_SDC    = $(or $(REV2_SDC_FUNC),$(SDC_FUNC))
ifeq ($(RESET_TIMING_SYNTH),1)
RESET_TIMING_NETLIST   = $(RESET_TIMING_BUILD)/1_synth.v
RESET_TIMING_SPEF_SLOW = none
RESET_TIMING_SPEF_FAST = none
RESET_TIMING_REPORTS   = $(RESET_TIMING_BUILD)/reports/synth
RESET_TIMING_SELFTEST  = $(RESET_TIMING_BUILD)/selftest/synth
endif
endif

# ---- Runs --------------------------------------------------------------------

# Setup and recovery at the slow corner, hold and removal at the fast one,
# and the order margins at both
reset_timing_slow = env RESET_TIMING_CHECK=setup TIMING_CORNER=slow_1p08V_125C \
    TIMING_LIBS='$(LIB_SLOW) $(MACRO_LIBS_SLOW)' TIMING_NETLIST=$(RESET_TIMING_NETLIST) \
    TIMING_SPEF=$(RESET_TIMING_SPEF_SLOW) TIMING_SDC=$(RESET_TIMING_SDC) $(1) $(STA) $(RESET_TIMING_SCRIPT)
reset_timing_fast = env RESET_TIMING_CHECK=hold TIMING_CORNER=fast_1p32V_m40C \
    TIMING_LIBS='$(LIB_FAST) $(MACRO_LIBS_FAST)' TIMING_NETLIST=$(RESET_TIMING_NETLIST) \
    TIMING_SPEF=$(RESET_TIMING_SPEF_FAST) TIMING_SDC=$(RESET_TIMING_SDC) $(1) $(STA) $(RESET_TIMING_SCRIPT)

reset-timing-inputs:
	@for input in $(RESET_TIMING_NETLIST) $(filter-out none,$(RESET_TIMING_SPEF_SLOW) $(RESET_TIMING_SPEF_FAST)); do \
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
ifeq ($(RESET_TIMING_SCRIPT),scripts/reset_timing.tcl)

selftest-reset-timing: reset-timing-inputs
	@$(RESET_TIMING_RUN) --expect '^FAIL (hold|removal) ' $(RESET_TIMING_SELFTEST)/reset_timing_hold.rpt \
	    $(call reset_timing_fast,RESET_TIMING_SPOIL=derate)
	@$(RESET_TIMING_RUN) --expect '^FAIL M2 ' $(RESET_TIMING_SELFTEST)/reset_timing_order.rpt \
	    $(call reset_timing_slow,RESET_TIMING_SPOIL=derate)
	@$(RESET_TIMING_RUN) --expect '^FAIL M2c ' $(RESET_TIMING_SELFTEST)/reset_timing_capture.rpt \
	    $(call reset_timing_fast,RESET_TIMING_SPOIL=capture)
	@$(RESET_TIMING_RUN) --expect '^FAIL (setup|recovery) ' $(RESET_TIMING_SELFTEST)/reset_timing_setup.rpt \
	    $(call reset_timing_slow,RESET_TIMING_SPOIL=uncertainty)

else

# Revision 2.0: the same derate and uncertainty, every order counted with no
# whole cycle, and a sampler that the report can't find
selftest-reset-timing: reset-timing-inputs
	@$(RESET_TIMING_RUN) --expect '^FAIL (hold|removal) ' $(RESET_TIMING_SELFTEST)/reset_timing_hold.rpt \
	    $(call reset_timing_fast,RESET_TIMING_SPOIL=derate)
	@$(RESET_TIMING_RUN) --expect '^FAIL (setup|recovery) ' $(RESET_TIMING_SELFTEST)/reset_timing_setup.rpt \
	    $(call reset_timing_slow,RESET_TIMING_SPOIL=uncertainty)
	@$(RESET_TIMING_RUN) --expect '^FAIL order R4: ' $(RESET_TIMING_SELFTEST)/reset_timing_order.rpt \
	    $(call reset_timing_slow,RESET_TIMING_SPOIL=cycles)
	@$(RESET_TIMING_RUN) --expect '^FAIL section paths: no register u_cdc.u_hist_bus_sampler' \
	    $(RESET_TIMING_SELFTEST)/reset_timing_section.rpt $(call reset_timing_fast,RESET_TIMING_SPOIL=section)

endif

.PHONY: reset-timing-inputs reset-timing selftest-reset-timing
