# ------------------------------------------------------------------------------
# sdf.mk
# Timed simulation of the register crossing under hist reset
# ------------------------------------------------------------------------------

SDF_WORK    := build/sdf
SDF_DIR     := sim/sdf
SDF_CORNER  := slow_1p08V_125C
SDF_BENCH   := $(SDF_DIR)/crossing_tb.sv
SDF_KEEP    := u_cdc. u_ahb. u_hist_reset_sync.
SDF_OUTPUTS := hreadyout hresp hrdata irq

ifndef STA
STA := sta -no_init -no_splash -exit
endif

# ---- Inputs ------------------------------------------------------------------

# The 1.4 layout is that of ECO 2. Each takes the parasitics of its sign-off
# where they exist, and its hand-off parasitics otherwise.
sdf_spef = $(firstword $(wildcard build/signoff/hse_$(1)/parasitics/$(SDF_CORNER).spef) \
                       $(wildcard build/$(1)/handoff/hse_$(SDF_CORNER).spef))

# 1.4 must show the runt of sweep_done_hclk, ECO 3 must not
sdf_expect_eco2 := runt
sdf_expect_eco3 := clean

# ECO 3 is swept in finer steps, since no change of outcome calls for them
sdf_steps_eco2 := +phase_step=0.25
sdf_steps_eco3 := +phase_step=0.05

# ---- SDF ---------------------------------------------------------------------

$(SDF_WORK)/%/hse.sdf: build/%/final.v $(SDF_DIR)/write_sdf.tcl scripts/timing_load.tcl $(SDC_FUNC)
	@test -n "$(call sdf_spef,$*)" || { echo "CANNOT RUN: no $(SDF_CORNER) parasitics of $*"; exit 2; }
	@mkdir -p $(@D)
	TIMING_LIBS='$(LIB_SLOW) $(MACRO_LIBS_SLOW)' TIMING_CORNER=$(SDF_CORNER) \
	    TIMING_NETLIST=build/$*/final.v TIMING_SPEF=$(call sdf_spef,$*) TIMING_SDC=$(SDC_FUNC) \
	    SDF_FILE=$@ $(STA) $(SDF_DIR)/write_sdf.tcl > $(@D)/sdf.log 2>&1 \
	    || { tail -n 20 $(@D)/sdf.log; exit 1; }

# ---- Cut ---------------------------------------------------------------------

$(SDF_WORK)/%/cut.v $(SDF_WORK)/%/cut.sdf $(SDF_WORK)/%/probes.vh &: build/%/final.v $(SDF_WORK)/%/hse.sdf \
        $(SDF_DIR)/cut_netlist.py
	python3 $(SDF_DIR)/cut_netlist.py --netlist build/$*/final.v --top $(DESIGN_TOP) \
	    --models $(STDCELL)/verilog/sg13g2_stdcell.v --keep $(SDF_KEEP) --outputs $(SDF_OUTPUTS) \
	    --module hse_crossing --out $(SDF_WORK)/$*/cut.v --sdf $(SDF_WORK)/$*/hse.sdf \
	    --sdf-out $(SDF_WORK)/$*/cut.sdf --inputs $(SDF_WORK)/$*/cut_inputs.txt \
	    --probes $(SDF_WORK)/$*/probes.vh | tee $(SDF_WORK)/$*/cut.log

# ---- Cell models -------------------------------------------------------------

# The kit's models keep time to 10 ps, which would round away the skews that
# the sweep measures, so a copy at 1 ps is used
SDF_MODELS := $(SDF_WORK)/models/sg13g2_stdcell.v $(SDF_WORK)/models/sg13g2_udp.v

$(SDF_WORK)/models/%.v: $(STDCELL)/verilog/%.v
	@mkdir -p $(@D)
	sed 's#`timescale 1ns/10ps#`timescale 1ns/1ps#' $< > $@

# ---- Sweeps ------------------------------------------------------------------

# Each run passes only if the bench says SDF SWEEP PASS. The simulator checks
# the cells' timing, so a runt at a status register gives x there.
sdf_inputs = $(SDF_BENCH) $(SDF_WORK)/$(1)/cut.v $(SDF_WORK)/$(1)/cut.sdf $(SDF_WORK)/$(1)/probes.vh $(SDF_MODELS)
sdf_plusargs = +sdf=$(SDF_WORK)/$(1)/cut.sdf +expect=$(sdf_expect_$(1)) $(sdf_steps_$(1))

sdf_verdict = grep -q '^SDF SWEEP PASS' $(1) && ! grep -q '^SDF SWEEP FAIL' $(1) \
              || { grep -E '^(idle pair|swap in flight|SDF SWEEP|CANNOT RUN)' $(1); exit 1; }

# The simulator's command is sim_timed of tools/sim.mk
ifdef sim_timed
$(SDF_WORK)/%/simulator.log: $(call sdf_inputs,%)
	$(call sim_timed,crossing_tb,-I $(SDF_WORK)/$* $(SDF_BENCH) $(SDF_WORK)/$*/cut.v $(SDF_MODELS),$(call sdf_plusargs,$*)) \
	    > $@.new 2>&1 || { tail -n 20 $@.new; exit 1; }
	@grep -E '^(hclk insertion|idle pair|swap in flight|SDF SWEEP)' $@.new
	@mv -f $@.new $@
else
$(SDF_WORK)/%/simulator.log: FORCE
	@echo "CANNOT RUN: tools/sim.mk defines no sim_timed"
	@exit 2
endif

# A static pattern, since make searches no pattern rule for a phony target
sdf-crossing-eco2 sdf-crossing-eco3: sdf-crossing-%: $(SDF_WORK)/%/simulator.log
	@$(call sdf_verdict,$(SDF_WORK)/$*/simulator.log)
	@echo "sdf-crossing-$*: passed, expected $(sdf_expect_$*)"

# 1.4, then ECO 3
sdf-crossing: sdf-crossing-eco2 sdf-crossing-eco3

.PHONY: sdf-crossing sdf-crossing-eco2 sdf-crossing-eco3

# ---- Self-test ---------------------------------------------------------------

# 1.4 judged as clean must fail, since its sweep shows the runt
selftest-sdf-crossing: $(call sdf_inputs,eco2)
	@mkdir -p $(SDF_WORK)/selftest
	@$(call sim_timed,crossing_tb,-I $(SDF_WORK)/eco2 $(SDF_BENCH) $(SDF_WORK)/eco2/cut.v $(SDF_MODELS),\
	    +sdf=$(SDF_WORK)/eco2/cut.sdf +expect=clean $(sdf_steps_eco2)) > $(SDF_WORK)/selftest/eco2_clean.log 2>&1; \
	if grep -q '^SDF SWEEP FAIL' $(SDF_WORK)/selftest/eco2_clean.log; then \
	    echo "self-test: passed, 1.4 fails when judged clean"; \
	else echo "self-test: FAIL, 1.4 was not failed when judged clean"; exit 1; fi

.PHONY: selftest-sdf-crossing
