# ------------------------------------------------------------------------------
# sdf.mk
# Timed simulation of the register crossing under reset
# ------------------------------------------------------------------------------

SDF_WORK    := build/sdf
SDF_DIR     := sim/sdf
SDF_OUTPUTS := hreadyout hresp hrdata irq

ifndef STA
STA := sta -no_init -no_splash -exit
endif

# ---- Layouts and corners -----------------------------------------------------

# The 1.4 layout is that of ECO 2. The layouts are read as make eco2 and make
# eco3 leave them, and are not rebuilt here. Each corner takes the parasitics
# of the layout's sign-off where they exist, and its hand-off parasitics
# otherwise. With SDF_PARASITICS=handoff it takes the hand-off parasitics
# alone, as make signoff does while a sign-off run rewrites its own folder.
SDF_LAYOUTS := eco2 eco3
SDF_CORNERS := slow fast
SDF_PARASITICS ?= signoff

sdf_corner_slow := slow_1p08V_125C
sdf_corner_fast := fast_1p32V_m40C
sdf_libs_slow   := $(LIB_SLOW) $(MACRO_LIBS_SLOW)
sdf_libs_fast   := $(LIB_FAST) $(MACRO_LIBS_FAST)

sdf_signoff_spef = $(if $(filter signoff,$(SDF_PARASITICS)),$(wildcard build/signoff/hse_$(1)/parasitics/$(sdf_corner_$(2)).spef))
sdf_spef = $(firstword $(sdf_signoff_spef) $(wildcard build/$(1)/handoff/hse_$(sdf_corner_$(2)).spef))

# ---- Cases -------------------------------------------------------------------

# The crossing case sweeps hist_rst_n against a swap in flight and an idle
# pair of the sweep-done synchronizer. The write case sweeps hresetn across a
# write of WINDOW[31] and keeps the register block in the cut. The e19 case is
# the crossing case on ECO 3 with the HIST_RESET input of the IRQ_STATUS set
# gate tied to 1.
sdf_keep_crossing := u_cdc. u_ahb. u_hist_reset_sync.
sdf_keep_write    := $(sdf_keep_crossing) u_regs.
sdf_keep_e19      := $(sdf_keep_crossing)

sdf_cut_crossing :=
sdf_cut_write    := --watch u_regs.ctrl_ u_regs.clear_req u_regs.g_fraction u_regs.g_window
sdf_cut_e19      := --mutant E19

sdf_bench_crossing := crossing_tb
sdf_bench_write    := write_tb
sdf_bench_e19      := crossing_tb

# 1.4 must show the runt of sweep_done_hclk and a write that hresetn tears, as
# its first runs of these sweeps did. ECO 3 must show neither.
sdf_expect_eco2_crossing := runt
sdf_expect_eco3_crossing := clean
sdf_expect_eco2_write    := corrupt
sdf_expect_eco3_write    := clean
sdf_expect_eco3_e19      := clean

# The swap sweep starts 5 ns ahead of the first stage of the done
# synchronizer, where HIST_RESET can rise before the host half is cleared.
# ECO 3 is swept in finer steps, since no change of outcome calls for them.
sdf_steps_eco2_crossing := +phase_first=-25 +phase_step=0.25
sdf_steps_eco3_crossing := +phase_first=-25 +phase_step=0.05
sdf_steps_eco3_e19      := $(sdf_steps_eco3_crossing)
sdf_steps_eco2_write    := +alignments=8
sdf_steps_eco3_write    := +alignments=8

# Each sweep runs with the late and the early delays of the SDF, and with the
# first flop of a synchronizer that samples inside its window taking the new
# value of its input or keeping the old one
SDF_RUNS           := late_new late_old early_new early_old
sdf_delays_late    := max
sdf_delays_early   := min
sdf_first_flop_new :=
sdf_first_flop_old := +keep_old_value

# ---- Cell models -------------------------------------------------------------

# The kit's models keep time to 10 ps, which would round away the skews that
# the sweep measures, so a copy at 1 ps is used
SDF_MODELS := $(SDF_WORK)/models/sg13g2_stdcell.v $(SDF_WORK)/models/sg13g2_udp.v

$(SDF_WORK)/models/%.v: $(STDCELL)/verilog/%.v
	@mkdir -p $(@D)
	sed 's#`timescale 1ns/10ps#`timescale 1ns/1ps#' $< > $@

# ---- SDF of a layout at a corner ---------------------------------------------

# $(call sdf_layout,LAYOUT,CORNER)
define sdf_layout
$(SDF_WORK)/$(1)/$(2)/inputs.sha: $(SDF_DIR)/write_sdf.tcl scripts/timing_load.tcl $(SDC_FUNC) FORCE
	@test -f build/$(1)/final.v || { echo "CANNOT RUN: build/$(1)/final.v is missing, make $(1) builds it"; exit 2; }
	@test -n "$(call sdf_spef,$(1),$(2))" || { echo "CANNOT RUN: no $(sdf_corner_$(2)) parasitics of $(1)"; exit 2; }
	@mkdir -p $$(@D)
	@sha256sum build/$(1)/final.v $(call sdf_spef,$(1),$(2)) $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi

$(SDF_WORK)/$(1)/$(2)/hse.sdf: $(SDF_WORK)/$(1)/$(2)/inputs.sha
	TIMING_LIBS='$(sdf_libs_$(2))' TIMING_CORNER=$(sdf_corner_$(2)) TIMING_NETLIST=build/$(1)/final.v \
	    TIMING_SPEF=$(call sdf_spef,$(1),$(2)) TIMING_SDC=$(SDC_FUNC) \
	    SDF_FILE=$$@ $(STA) $(SDF_DIR)/write_sdf.tcl > $$(@D)/sdf.log 2>&1 \
	    || { tail -n 20 $$(@D)/sdf.log; exit 1; }
endef

$(foreach layout,$(SDF_LAYOUTS),$(foreach corner,$(SDF_CORNERS),$(eval $(call sdf_layout,$(layout),$(corner)))))

# ---- Cut and sweeps of one case ----------------------------------------------

# $(call sdf_case,LAYOUT,CORNER,CASE). Each run passes only if the bench says
# SDF SWEEP PASS. The simulator checks the cells' timing, so a runt at a
# register gives x there.
define sdf_case
$(SDF_WORK)/$(1)/$(2)/$(3)/cut.v $(SDF_WORK)/$(1)/$(2)/$(3)/cut.sdf $(SDF_WORK)/$(1)/$(2)/$(3)/probes.vh &: \
        $(SDF_WORK)/$(1)/$(2)/hse.sdf $(SDF_DIR)/cut_netlist.py
	@mkdir -p $$(@D)
	python3 $(SDF_DIR)/cut_netlist.py --netlist build/$(1)/final.v --top $(DESIGN_TOP) \
	    --models $(STDCELL)/verilog/sg13g2_stdcell.v --keep $(sdf_keep_$(3)) $(sdf_cut_$(3)) \
	    --outputs $(SDF_OUTPUTS) --module hse_crossing --out $$(@D)/cut.v \
	    --sdf $(SDF_WORK)/$(1)/$(2)/hse.sdf --sdf-out $$(@D)/cut.sdf --inputs $$(@D)/cut_inputs.txt \
	    --probes $$(@D)/probes.vh > $$(@D)/cut.log || { cat $$(@D)/cut.log; exit 1; }
	@grep -E '^(cut|watch|sdf|mutant|FAIL)' $$(@D)/cut.log

$(foreach run,$(SDF_RUNS),$(eval $(call sdf_run,$(1),$(2),$(3),$(run))))
endef

# $(call sdf_verdict,LAYOUT,CORNER,CASE)
define sdf_verdict
sdf-$(3)-$(1)-$(2): $(foreach run,$(SDF_RUNS),$(SDF_WORK)/$(1)/$(2)/$(3)/$(run).log)
	@status=0; for log in $$^; do \
	    grep -q '^SDF SWEEP PASS' $$$$log && ! grep -q '^SDF SWEEP FAIL' $$$$log || status=1; \
	done; \
	if [ $$$$status -eq 0 ]; then echo "sdf-$(3)-$(1)-$(2): passed, expected $(sdf_expect_$(1)_$(3)) in $(words $(SDF_RUNS)) runs"; \
	else echo "sdf-$(3)-$(1)-$(2): FAIL, a run did not show $(sdf_expect_$(1)_$(3))"; fi; \
	exit $$$$status

.PHONY: sdf-$(3)-$(1)-$(2)
endef

# $(call sdf_run,LAYOUT,CORNER,CASE,RUN), RUN being DELAYS_RESOLUTION
define sdf_run
$(SDF_WORK)/$(1)/$(2)/$(3)/$(4).log: $(SDF_WORK)/$(1)/$(2)/$(3)/cut.v $(SDF_WORK)/$(1)/$(2)/$(3)/cut.sdf \
        $(SDF_WORK)/$(1)/$(2)/$(3)/probes.vh $(SDF_DIR)/$(sdf_bench_$(3)).sv $(SDF_DIR)/cut_harness.svh $(SDF_MODELS)
	@start=$$$$(date +%s); \
	$(call sim_timed,$(sdf_bench_$(3)),-I $(SDF_WORK)/$(1)/$(2)/$(3) -I $(SDF_DIR) $(SDF_DIR)/$(sdf_bench_$(3)).sv \
	    $(SDF_WORK)/$(1)/$(2)/$(3)/cut.v $(SDF_MODELS),+sdf=$(SDF_WORK)/$(1)/$(2)/$(3)/cut.sdf \
	    +expect=$(sdf_expect_$(1)_$(3)) $(sdf_steps_$(1)_$(3)) $(sdf_first_flop_$(lastword $(subst _, ,$(4)))),$(sdf_delays_$(firstword $(subst _, ,$(4))))) \
	    > $$@.new 2>&1 || { tail -n 20 $$@.new; exit 1; }; \
	echo "run time: $$$$(( $$$$(date +%s) - start )) s" >> $$@.new
	@grep -q -E '^SDF SWEEP (PASS|FAIL)' $$@.new || { grep -E '^CANNOT RUN' $$@.new; tail -n 5 $$@.new; \
	    echo "CANNOT RUN: the bench ended without a verdict in $$@.new"; exit 2; }
	@echo "$(1) $(2) $(3) $(4):"; grep -E '^(idle pair|swap in|first flops|sets under|writes cut|metastable|SDF SWEEP|run time)' $$@.new | sed 's/^/    /'
	@mv -f $$@.new $$@
endef

ifdef sim_timed
$(foreach layout,$(SDF_LAYOUTS),$(foreach corner,$(SDF_CORNERS),$(foreach case,crossing write,\
    $(eval $(call sdf_case,$(layout),$(corner),$(case))) $(eval $(call sdf_verdict,$(layout),$(corner),$(case))))))
else
sdf-crossing-eco2-slow sdf-crossing-eco2-fast sdf-crossing-eco3-slow sdf-crossing-eco3-fast \
sdf-write-eco2-slow sdf-write-eco2-fast sdf-write-eco3-slow sdf-write-eco3-fast:
	@echo "CANNOT RUN: tools/sim.mk defines no sim_timed"
	@exit 2
endif

# Both corners of a case on one layout, and every sweep
sdf-crossing-eco2: sdf-crossing-eco2-slow sdf-crossing-eco2-fast
sdf-crossing-eco3: sdf-crossing-eco3-slow sdf-crossing-eco3-fast
sdf-write-eco2: sdf-write-eco2-slow sdf-write-eco2-fast
sdf-write-eco3: sdf-write-eco3-slow sdf-write-eco3-fast
sdf-crossing: sdf-crossing-eco2 sdf-crossing-eco3 sdf-write-eco2 sdf-write-eco3

.PHONY: sdf-crossing sdf-crossing-eco2 sdf-crossing-eco3 sdf-write-eco2 sdf-write-eco3

# ---- Mutant E19 --------------------------------------------------------------

# The gate of the IRQ_STATUS set matters only where HIST_RESET rises an hclk
# edge before the host half is cleared. The hist reset reaches the first flop
# of u_host_side_reset about 1.4 ns after that of u_hist_running at the slow
# corner and 0.5 ns at the fast one, so the mutant runs at the slow corner.
# It is killed when a run of its crossing sweep fails while the real ECO 3
# passes at that corner.
E19_CORNER := slow

ifdef sim_timed
$(eval $(call sdf_case,eco3,$(E19_CORNER),e19))

sdf-mutant-e19: sdf-crossing-eco3-$(E19_CORNER) $(foreach run,$(SDF_RUNS),$(SDF_WORK)/eco3/$(E19_CORNER)/e19/$(run).log)
	@killed=0; for run in $(SDF_RUNS); do \
	    log=$(SDF_WORK)/eco3/$(E19_CORNER)/e19/$$run.log; \
	    if grep -q '^SDF SWEEP FAIL: a start state' $$log; then \
	        echo "CANNOT RUN: the mutant's $$run sweep did not reach its start state"; exit 2; fi; \
	    if grep -q '^SDF SWEEP FAIL: pulses' $$log; then killed=$$((killed + 1)); fi; \
	    echo "$$run: $$(grep -E '^SDF SWEEP' $$log)"; \
	    grep -E '^(idle pair|swap in flight|sets under)' $$log | sed 's/^/    /'; \
	    awk 'NR == FNR { if ($$1 == "swap") real[$$2] = $$13; next } \
	        $$1 == "swap" && /set under HIST_RESET/ { count++; if (count == 1) first = $$2; last = $$2; \
	            if ($$2 in real) ran++; if (real[$$2] == "000") none++ } \
	        END { printf "    %d phases from %s to %s ns set bits under HIST_RESET; ECO 3 ran %d of them and set no bit at %d\n", \
	            count, first, last, ran, none }' \
	        $(SDF_WORK)/eco3/$(E19_CORNER)/crossing/$$run.log $$log; \
	done; \
	if [ $$killed -gt 0 ]; then echo "sdf-mutant-e19: killed, $$killed of $(words $(SDF_RUNS)) runs fail at $(E19_CORNER)"; \
	else echo "sdf-mutant-e19: FAIL, the mutant survives every run at $(E19_CORNER)"; exit 1; fi
else
sdf-mutant-e19:
	@echo "CANNOT RUN: tools/sim.mk defines no sim_timed"
	@exit 2
endif

.PHONY: sdf-mutant-e19

# ---- Self-test ---------------------------------------------------------------

# Each layout judged by the other's expectation must fail, at the slow corner
# with the late delays: 1.4 as clean in both cases, ECO 3 as showing the runt
# and as tearing a write
SDF_SELFTEST := $(SDF_WORK)/selftest
SDF_SPOILS   := eco2:crossing:clean eco2:write:clean eco3:crossing:runt eco3:write:corrupt

selftest-sdf-crossing: $(foreach spoil,$(SDF_SPOILS),$(foreach file,cut.v cut.sdf probes.vh,\
        $(SDF_WORK)/$(word 1,$(subst :, ,$(spoil)))/slow/$(word 2,$(subst :, ,$(spoil)))/$(file))) \
        $(SDF_DIR)/crossing_tb.sv $(SDF_DIR)/write_tb.sv $(SDF_DIR)/cut_harness.svh $(SDF_MODELS)
	@mkdir -p $(SDF_SELFTEST)
	@status=0; for spoil in $(SDF_SPOILS); do \
	    IFS=: read -r layout case expect <<< "$$spoil"; \
	    bench=$$( [ $$case = crossing ] && echo $(sdf_bench_crossing) || echo $(sdf_bench_write) ); \
	    steps=$$( [ $$layout-$$case = eco2-crossing ] && echo '$(sdf_steps_eco2_crossing)'; \
	              [ $$layout-$$case = eco3-crossing ] && echo '$(sdf_steps_eco3_crossing)'; \
	              [ $$case = write ] && echo '$(sdf_steps_eco3_write)' ); \
	    folder=$(SDF_WORK)/$$layout/slow/$$case; \
	    log=$(SDF_SELFTEST)/$${layout}_$${case}_$$expect.log; \
	    $(call sim_timed,$$bench,-I $$folder -I $(SDF_DIR) $(SDF_DIR)/$$bench.sv $$folder/cut.v $(SDF_MODELS),\
	        +sdf=$$folder/cut.sdf +expect=$$expect $$steps,$(sdf_delays_late)) > $$log 2>&1; \
	    if grep -q -E '^SDF SWEEP FAIL: (pulses|the runt|writes|no write)' $$log; then \
	        echo "self-test $$layout $$case judged $$expect: passed, $$(grep -E '^SDF SWEEP' $$log)"; \
	    else echo "self-test $$layout $$case judged $$expect: FAIL, not failed ($$(grep -E '^(SDF SWEEP|CANNOT RUN)' $$log))"; \
	        status=1; fi; \
	done; exit $$status

.PHONY: selftest-sdf-crossing

# ---- Revision 2.0 ------------------------------------------------------------

# The 2.0 layout is read from SDF_REV2_BUILD, with the hand-off parasitics and
# the functional constraints that make handoff writes beside them
SDF_REV2_BUILD ?= build/rev2
SDF_REV2_SDC   ?= $(SDF_REV2_BUILD)/handoff/hse_func.sdc

sdf_rev2_spef = $(wildcard $(SDF_REV2_BUILD)/handoff/hse_$(sdf_corner_$(1)).spef)

# $(call sdf_rev2_layout,CORNER)
define sdf_rev2_layout
$(SDF_WORK)/rev2/$(1)/inputs.sha: $(SDF_DIR)/write_sdf.tcl scripts/timing_load.tcl FORCE
	@test -f $(SDF_REV2_BUILD)/final.v || { echo "CANNOT RUN: $(SDF_REV2_BUILD)/final.v is missing"; exit 2; }
	@test -f $(SDF_REV2_SDC) || { echo "CANNOT RUN: $(SDF_REV2_SDC) is missing"; exit 2; }
	@test -n "$(call sdf_rev2_spef,$(1))" || { echo "CANNOT RUN: no $(sdf_corner_$(1)) parasitics in $(SDF_REV2_BUILD)/handoff"; exit 2; }
	@mkdir -p $$(@D)
	@sha256sum $(SDF_REV2_BUILD)/final.v $(call sdf_rev2_spef,$(1)) $(SDF_REV2_SDC) $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi

$(SDF_WORK)/rev2/$(1)/hse.sdf: $(SDF_WORK)/rev2/$(1)/inputs.sha
	TIMING_LIBS='$(sdf_libs_$(1))' TIMING_CORNER=$(sdf_corner_$(1)) TIMING_NETLIST=$(SDF_REV2_BUILD)/final.v \
	    TIMING_SPEF=$(call sdf_rev2_spef,$(1)) TIMING_SDC=$(SDF_REV2_SDC) \
	    SDF_FILE=$$@ $(STA) $(SDF_DIR)/write_sdf.tcl > $$(@D)/sdf.log 2>&1 \
	    || { tail -n 20 $$(@D)/sdf.log; exit 1; }
endef

# Two cuts: the crossing with the AHB unit and the hist reset synchronizer,
# and the same with the register block. The toggles that decide whether a cut
# transfer goes through resolve as first flops do. The mutants bypass
# done_pending, and load the held request fields only on host_req.
SDF_REV2_CUTS := crossing write pending held

sdf_rev2_keep_crossing := $(sdf_keep_crossing)
sdf_rev2_keep_write    := $(sdf_keep_write)
sdf_rev2_keep_pending  := $(sdf_keep_crossing)
sdf_rev2_keep_held     := $(sdf_keep_write)

sdf_rev2_cut_crossing :=
sdf_rev2_cut_write    := --watch u_regs.ctrl_ u_regs.clear_req u_regs.g_fraction u_regs.g_window
sdf_rev2_cut_pending  := --mutant PENDING
sdf_rev2_cut_held     := $(sdf_rev2_cut_write) --mutant HELD

SDF_REV2_DECIDING := u_cdc.req_toggle u_cdc.done_toggle u_cdc.ack_toggle

# $(call sdf_rev2_cut,CORNER,CUT)
define sdf_rev2_cut
$(SDF_WORK)/rev2/$(1)/cut_$(2)/cut.v $(SDF_WORK)/rev2/$(1)/cut_$(2)/cut.sdf $(SDF_WORK)/rev2/$(1)/cut_$(2)/probes.vh &: \
        $(SDF_WORK)/rev2/$(1)/hse.sdf $(SDF_DIR)/cut_netlist.py
	@mkdir -p $$(@D)
	python3 $(SDF_DIR)/cut_netlist.py --netlist $(SDF_REV2_BUILD)/final.v --top $(DESIGN_TOP) \
	    --models $(STDCELL)/verilog/sg13g2_stdcell.v --keep $(sdf_rev2_keep_$(2)) $(sdf_rev2_cut_$(2)) \
	    --revision 2.0 --deciding $(SDF_REV2_DECIDING) \
	    --outputs $(SDF_OUTPUTS) --module hse_crossing --out $$(@D)/cut.v \
	    --sdf $(SDF_WORK)/rev2/$(1)/hse.sdf --sdf-out $$(@D)/cut.sdf --inputs $$(@D)/cut_inputs.txt \
	    --probes $$(@D)/probes.vh > $$(@D)/cut.log || { cat $$(@D)/cut.log; exit 1; }
	@grep -E '^(cut|watch|sdf|mutant|FAIL)' $$(@D)/cut.log
endef

# Cases: the cut, the bench and its settings. The crossing case sweeps
# hist_rst_n against a swap in flight and an idle pair, both the two resets
# at five lags and three release orders, scan the hist reset in scan mode.
# The write cases sweep hresetn, hist_rst_n or both across a write of
# WINDOW[31]. write and holdwrite take the eight phases of hist_clk against
# hclk of 1.5.1, the first with a bus master that drops HWDATA at the reset
# and the second with one that holds it. The parts of phases run the
# hresetn sweep at every phase that the bench reaches.
SDF_REV2_PHASE_PARTS := 1 2 3 4
SDF_REV2_CASES := crossing both scan write holdwrite histwrite bothwrite scanwrite
SDF_REV2_PHASE_CASES := $(SDF_REV2_PHASE_PARTS:%=phases%)

sdf_rev2_from_crossing  := crossing
sdf_rev2_from_both      := crossing
sdf_rev2_from_scan      := crossing
sdf_rev2_from_write     := write
sdf_rev2_from_holdwrite := write
sdf_rev2_from_histwrite := write
sdf_rev2_from_bothwrite := write
sdf_rev2_from_scanwrite := write

sdf_rev2_bench_crossing := rev2_crossing_tb
sdf_rev2_bench_write    := rev2_write_tb

sdf_rev2_args_crossing  := +reset=hist +phase_step=0.25 +alignments=4
sdf_rev2_args_both      := +reset=both +phase_step=1.0 +phase_last=50 +fine_step=0.05 +alignments=1
sdf_rev2_args_scan      := +reset=hist +scan_mode +expect=scan +phase_step=1.0 +alignments=2
sdf_rev2_args_write     := +reset=bus +alignments=8
sdf_rev2_args_holdwrite := +reset=bus +hold_wdata +alignments=8
sdf_rev2_args_histwrite := +reset=hist +alignments=8 +align_count=2 +middle_step=0.5 +launch_step=0.25
sdf_rev2_args_bothwrite := +reset=both +alignments=2 +align_count=1 +coarse_step=2.0 +middle_step=1.0 \
                           +launch_step=0.5 +fine_step=0.05
sdf_rev2_args_scanwrite := +reset=bus +scan_mode +expect=scan +alignments=8 +align_count=1

# The 87 phases of hist_clk against hclk recur every 87 hclk cycles. They
# run with the late delays and new first-flop values only, to keep the time.
SDF_REV2_PHASES     := 87
SDF_REV2_PHASE_RUNS := late_new
$(foreach part,$(SDF_REV2_PHASE_PARTS),$(eval sdf_rev2_from_phases$(part) := write))
$(foreach part,$(SDF_REV2_PHASE_PARTS),$(eval sdf_rev2_args_phases$(part) := +reset=bus \
    +alignments=$(SDF_REV2_PHASES) +align_first=$(shell echo $$(( ($(part) - 1) * 22 ))) +align_count=22))

# $(call sdf_rev2_run,CORNER,CASE,RUN,CUT), RUN being DELAYS_RESOLUTION
define sdf_rev2_run
$(SDF_WORK)/rev2/$(1)/$(2)/$(3).log: $(SDF_WORK)/rev2/$(1)/cut_$(4)/cut.v $(SDF_WORK)/rev2/$(1)/cut_$(4)/cut.sdf \
        $(SDF_WORK)/rev2/$(1)/cut_$(4)/probes.vh $(SDF_DIR)/$(sdf_rev2_bench_$(sdf_rev2_from_$(2))).sv \
        $(SDF_DIR)/cut_harness.svh $(SDF_MODELS)
	@mkdir -p $$(@D)
	@start=$$$$(date +%s); \
	$(call sim_timed,$(sdf_rev2_bench_$(sdf_rev2_from_$(2))),-I $(SDF_WORK)/rev2/$(1)/cut_$(4) -I $(SDF_DIR) \
	    $(SDF_DIR)/$(sdf_rev2_bench_$(sdf_rev2_from_$(2))).sv $(SDF_WORK)/rev2/$(1)/cut_$(4)/cut.v $(SDF_MODELS),\
	    +sdf=$(SDF_WORK)/rev2/$(1)/cut_$(4)/cut.sdf $(sdf_rev2_args_$(2)) $(sdf_first_flop_$(lastword $(subst _, ,$(3)))),\
	    $(sdf_delays_$(firstword $(subst _, ,$(3))))) > $$@.new 2>&1 || { tail -n 20 $$@.new; exit 1; }; \
	echo "run time: $$$$(( $$$$(date +%s) - start )) s" >> $$@.new
	@grep -q -E '^SDF SWEEP (PASS|FAIL)' $$@.new || { grep -E '^CANNOT RUN' $$@.new; tail -n 5 $$@.new; \
	    echo "CANNOT RUN: the bench ended without a verdict in $$@.new"; exit 2; }
	@echo "rev2 $(1) $(2) $(3):"; grep -E '^(outcomes|pulses|partial|sets under|crossing after|scan mode|writes|metastable|SDF SWEEP|run time)' $$@.new | sed 's/^/    /'
	@mv -f $$@.new $$@
endef

# $(call sdf_rev2_verdict,CORNER,CASE,RUNS)
define sdf_rev2_verdict
sdf-$(2)-rev2-$(1): $(foreach run,$(3),$(SDF_WORK)/rev2/$(1)/$(2)/$(run).log)
	@status=0; for log in $$^; do \
	    grep -q '^SDF SWEEP PASS' $$$$log && ! grep -q '^SDF SWEEP FAIL' $$$$log || status=1; \
	done; \
	if [ $$$$status -eq 0 ]; then echo "sdf-$(2)-rev2-$(1): passed in $(words $(3)) runs"; \
	else echo "sdf-$(2)-rev2-$(1): FAIL, a run did not give its expected outcome"; fi; \
	exit $$$$status

.PHONY: sdf-$(2)-rev2-$(1)
endef

SDF_REV2_TARGETS := $(foreach corner,$(SDF_CORNERS),$(foreach case,$(SDF_REV2_CASES),sdf-$(case)-rev2-$(corner)))
SDF_REV2_PHASE_TARGETS := $(foreach corner,$(SDF_CORNERS),$(foreach case,$(SDF_REV2_PHASE_CASES),sdf-$(case)-rev2-$(corner)))

ifdef sim_timed
$(foreach corner,$(SDF_CORNERS),$(eval $(call sdf_rev2_layout,$(corner))))
$(foreach corner,$(SDF_CORNERS),$(foreach cut,$(SDF_REV2_CUTS),$(eval $(call sdf_rev2_cut,$(corner),$(cut)))))
$(foreach corner,$(SDF_CORNERS),$(foreach case,$(SDF_REV2_CASES),$(foreach run,$(SDF_RUNS),\
    $(eval $(call sdf_rev2_run,$(corner),$(case),$(run),$(sdf_rev2_from_$(case)))))))
$(foreach corner,$(SDF_CORNERS),$(foreach case,$(SDF_REV2_PHASE_CASES),$(foreach run,$(SDF_REV2_PHASE_RUNS),\
    $(eval $(call sdf_rev2_run,$(corner),$(case),$(run),write)))))
$(foreach corner,$(SDF_CORNERS),$(foreach case,$(SDF_REV2_CASES),$(eval $(call sdf_rev2_verdict,$(corner),$(case),$(SDF_RUNS)))))
$(foreach corner,$(SDF_CORNERS),$(foreach case,$(SDF_REV2_PHASE_CASES),\
    $(eval $(call sdf_rev2_verdict,$(corner),$(case),$(SDF_REV2_PHASE_RUNS)))))
else
$(SDF_REV2_TARGETS) $(SDF_REV2_PHASE_TARGETS) selftest-sdf-crossing-rev2 sdf-mutant-pending-rev2:
	@echo "CANNOT RUN: tools/sim.mk defines no sim_timed"
	@exit 2
endif

# Every case at both corners, and the hresetn sweep at every phase
sdf-crossing-rev2: $(SDF_REV2_TARGETS)
sdf-phases-rev2: $(SDF_REV2_PHASE_TARGETS)

.PHONY: sdf-crossing-rev2 sdf-phases-rev2

# ---- Self-test of revision 2.0 -----------------------------------------------

# The mutant with the held fields loaded only on host_req must fail a run of
# the hresetn sweep with HWDATA held, at the slow corner, where the real
# layout passes. The mutant that bypasses done_pending runs the hist_rst_n
# sweep of a swap and is reported on its own.
SDF_REV2_MUTANTS := held:holdwrite pending:crossing

$(foreach mutant,$(SDF_REV2_MUTANTS),$(eval sdf_rev2_from_$(subst :,_,$(mutant)) := $(sdf_rev2_from_$(lastword $(subst :, ,$(mutant))))))
$(foreach mutant,$(SDF_REV2_MUTANTS),$(eval sdf_rev2_args_$(subst :,_,$(mutant)) := $(sdf_rev2_args_$(lastword $(subst :, ,$(mutant))))))

# $(call sdf_rev2_mutant,MUTANT,CASE,REAL)
define sdf_rev2_mutant
$(3): sdf-$(2)-rev2-slow $(foreach run,$(SDF_RUNS),$(SDF_WORK)/rev2/slow/$(1)_$(2)/$(run).log)
	@failed=0; for run in $(SDF_RUNS); do \
	    log=$(SDF_WORK)/rev2/slow/$(1)_$(2)/$$$$run.log; \
	    if grep -q -E '^SDF SWEEP FAIL: a (start state|write without reset)' $$$$log; then \
	        echo "CANNOT RUN: the $(1) mutant's $$$$run sweep did not reach its start state"; exit 2; fi; \
	    if grep -q '^SDF SWEEP FAIL' $$$$log; then failed=$$$$((failed + 1)); fi; \
	    echo "$(1) $$$$run: $$$$(grep -E '^SDF SWEEP' $$$$log)"; \
	done; \
	if [ $$$$failed -gt 0 ]; then echo "$(3): killed, $$$$failed of $(words $(SDF_RUNS)) runs fail at slow"; \
	else echo "$(3): FAIL, the $(1) mutant passes every run at slow"; exit 1; fi

.PHONY: $(3)
endef

ifdef sim_timed
$(foreach mutant,$(SDF_REV2_MUTANTS),$(foreach run,$(SDF_RUNS),\
    $(eval $(call sdf_rev2_run,slow,$(subst :,_,$(mutant)),$(run),$(firstword $(subst :, ,$(mutant)))))))
$(eval $(call sdf_rev2_mutant,held,holdwrite,selftest-sdf-crossing-rev2))
$(eval $(call sdf_rev2_mutant,pending,crossing,sdf-mutant-pending-rev2))
endif
