# ------------------------------------------------------------------------------
# eco3.mk
# ECO 3, the reset order of the register crossing, on ECO 2
# ------------------------------------------------------------------------------

# ---- Sources -----------------------------------------------------------------

# Both patches apply after those of ECO 2, on its sources. The RTL patch adds
# one file.
ECO3_FROM    = $(ECO2_SRC)
ECO3_NEW_RTL = rtl/hse_reset_sample.sv

# ---- Layout ------------------------------------------------------------------

# The change starts from the routed ECO 2 layout (Specification, section 23.5).
# A base net with wires above Metal3 keeps them and gets only its new
# branches, so that the masks from Via3 up stay those of ECO 2.
ECO3_FIRST     = eco2
ECO3_START     = $(ECO2)/6_final.odb
ECO3_BASE      = $(ECO2)/final.def
ECO3_LAYERS    = Metal1 Metal3
ECO3_KEPT      = $(ECO3)/eco3_kept.txt
ECO3_SDC_FUNC  = eco/eco3/hse_eco3_func.sdc
ECO3_SDC_SHIFT = eco/eco3/hse_eco3_shift.sdc

# ---- Reports -----------------------------------------------------------------

# The spare check against the spares of the base, the masks that differ from
# ECO 2 and from the base, and the reset order (the reset-domain report adds
# itself) belong to the reports of the ECO layout
ECO3_REPORTS   = spare-check mask-report mask-report-base reset-timing
ECO3_MASK_BASE = $(ECO2)/final.gds
ECO3_MASKS     = Via1 Metal2 Via2 Metal3

ECO3_PATH_REGISTERS = u_ahb.irq_status u_ahb.saturated_status u_ahb.dropped_status
ECO3_PATH_PORTS     =

# ---- Mutants -----------------------------------------------------------------

# The RTL runs of the mutant bench also check the release order of the
# register crossing on its two reset nets, which no port shows without
# delays. The sign-off runs of the same bench can't reach inside the design,
# so they leave the order unchecked.
ECO3_BENCH_DEFINES = HSE_TB_CROSSING_ORDER

$(eval $(call metal_eco,eco3,ECO3))

ifneq ($(filter $(ECO3)%,$(BUILD)),)
RESET_TIMING_BUILD = $(BUILD)

mask-report-base:
	@$(MAKE) --no-print-directory mask-report BASE_GDS=$(SPARE)/final.gds \
	    MASK_ALLOWED="Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5" MASK_REPORT_DIR=$(BUILD)/reports/vs_base

selftest-mask-report-base: selftest-mask-report

.PHONY: mask-report-base selftest-mask-report-base
endif
