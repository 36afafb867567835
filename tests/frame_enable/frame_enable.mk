# ------------------------------------------------------------------------------
# frame_enable.mk
# ENABLE writes around a frame start, on both RTLs
# ------------------------------------------------------------------------------

ifndef sim_sources
include tools/sim.mk
endif

# ---- Sources -----------------------------------------------------------------

FRAME_ENABLE_BENCH := tests/frame_enable/hse_frame_enable_tb.sv
FRAME_ENABLE_WORK  := build/frame_enable
FRAME_ENABLE_CASES := forward reverse sweep
FRAME_ENABLE_JOBS  ?= 4

# The RTL of releases 1.0 on and that of revision 2.0
FRAME_ENABLE_DIR_rtl  := rtl
FRAME_ENABLE_DIR_rev2 := rev2/rtl
FRAME_ENABLE_LABELS   := rtl rev2

# The files of an RTL folder: those of design.json that it holds, in their
# order, then the folder's other files
frame_enable_files = $(filter $(wildcard $(1)/*.sv),$(patsubst rtl/%,$(1)/%,$(RTL_FILES))) \
    $(filter-out $(patsubst rtl/%,$(1)/%,$(RTL_FILES)),$(sort $(wildcard $(1)/*.sv)))

# ---- Runs --------------------------------------------------------------------

# A run is SET/LABEL/CASE. Set runs reads the checkout's RTL and set selftest
# the spoiled copies. Each run leaves the report's summary in .out and its
# status in .status, whatever the outcome.
frame_enable_set   = $(word 1,$(subst /, ,$(1)))
frame_enable_label = $(word 2,$(subst /, ,$(1)))
frame_enable_case  = $(word 3,$(subst /, ,$(1)))
frame_enable_dir   = $(if $(filter selftest,$(call frame_enable_set,$(1))), \
    $(FRAME_ENABLE_WORK)/copies/$(call frame_enable_label,$(1)),$(FRAME_ENABLE_DIR_$(call frame_enable_label,$(1))))
frame_enable_runs  = $(foreach label,$(FRAME_ENABLE_LABELS),$(addprefix $(1)/$(label)/,$(FRAME_ENABLE_CASES)))

FRAME_ENABLE_EXPECT := frame split by the enable write

$(FRAME_ENABLE_WORK)/%.status: $(FRAME_ENABLE_BENCH)
	@mkdir -p $(@D)
	@status=0; scripts/run_report.sh \
	    $(if $(filter selftest,$(call frame_enable_set,$*)),--expect '$(FRAME_ENABLE_EXPECT)') $(@:.status=.log) \
	    $(call sim_sources,hse_frame_enable_tb,$(call frame_enable_files,$(strip $(call frame_enable_dir,$*))) \
	        $(FRAME_ENABLE_BENCH) $(call sim_threads,1),+case=$(call frame_enable_case,$*)) \
	    > $(@:.status=.out) 2>&1 || status=$$?; \
	echo $$status > $@

# $(call frame_enable_verdict,SET,NAME) prints the summary of every run of
# the set and fails unless all of them passed
define frame_enable_verdict
@failed=""; \
for run in $(call frame_enable_runs,$(1)); do \
    status=$$(cat $(FRAME_ENABLE_WORK)/$$run.status 2> /dev/null || echo 2); \
    sed "s|^|$$run: |" $(FRAME_ENABLE_WORK)/$$run.out 2> /dev/null; \
    [ "$$status" = 0 ] || failed="$$failed $$run"; \
done; \
if [ -n "$$failed" ]; then echo "RESULT $(2): FAIL in$$failed"; exit 1; fi; \
echo "RESULT $(2): passed, $(words $(call frame_enable_runs,$(1))) runs"
endef

# ---- Targets -----------------------------------------------------------------

frame-enable:
	@rm -rf $(FRAME_ENABLE_WORK)/runs
	@$(MAKE) --no-print-directory -j $(FRAME_ENABLE_JOBS) \
	    $(addprefix $(FRAME_ENABLE_WORK)/,$(addsuffix .status,$(call frame_enable_runs,runs)))
	$(call frame_enable_verdict,runs,frame-enable)

# ---- Self-test ---------------------------------------------------------------

# Each RTL is copied with the frame_seen line as it stood before the FIFOs'
# waiting beats set it, and every case must then fail with a split frame
FRAME_ENABLE_FAULT := frame_seen <= beat_accept | (frame_seen & ~frame_start);
FRAME_ENABLE_SPOIL := s/^\( *frame_seen <= beat_accept\) | (frame_start \& beat_waiting)/\1/

frame-enable-selftest:
	@rm -rf $(FRAME_ENABLE_WORK)/copies $(FRAME_ENABLE_WORK)/selftest
	@for pair in $(foreach label,$(FRAME_ENABLE_LABELS),$(label):$(FRAME_ENABLE_DIR_$(label))); do \
	    copy=$(FRAME_ENABLE_WORK)/copies/$${pair%%:*}; \
	    mkdir -p $$copy; \
	    cp $${pair#*:}/*.sv $$copy/; \
	    sed -i '$(FRAME_ENABLE_SPOIL)' $$copy/hse_sweep_ctrl.sv; \
	    if cmp -s $${pair#*:}/hse_sweep_ctrl.sv $$copy/hse_sweep_ctrl.sv \
	        || [ $$(grep -c -F '$(FRAME_ENABLE_FAULT)' $$copy/hse_sweep_ctrl.sv) -ne 1 ]; then \
	        echo "CANNOT RUN: the old frame_seen line could not be put back in $$copy"; exit 2; \
	    fi; \
	done
	@$(MAKE) --no-print-directory -j $(FRAME_ENABLE_JOBS) \
	    $(addprefix $(FRAME_ENABLE_WORK)/,$(addsuffix .status,$(call frame_enable_runs,selftest)))
	$(call frame_enable_verdict,selftest,frame-enable-selftest)

.PHONY: frame-enable frame-enable-selftest
