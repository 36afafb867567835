# ------------------------------------------------------------------------------
# eco2.mk
# ECO 2, the dropped-swap flag, on the spare-cell base
# ------------------------------------------------------------------------------

# ---- Sources -----------------------------------------------------------------

# The RTL patch applies after the clock gating patch, and the testbench patch
# after that of ECO 1, both on the sources of the low-power block
ECO2_FROM = $(LOWPOWER_SRC)

# ---- Layout ------------------------------------------------------------------

# The change starts from the routed base that make spare builds. The masks
# from Metal1 to Metal5 may change, since nets that the change must read run
# on Metal4 and Metal5 in the base (Specification, section 22.4).
ECO2_FIRST  = spare
ECO2_START  = $(SPARE)/6_final.odb
ECO2_BASE   = $(SPARE)/final.def
ECO2_LAYERS = Metal1 Metal5

# ---- Reports -----------------------------------------------------------------

# The spare check, against the spares of the base, and the masks that differ
# from the base belong to the reports of the ECO layout
ECO2_REPORTS   = spare-check mask-report
ECO2_MASK_BASE = $(SPARE)/final.gds
ECO2_MASKS     = Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

ECO2_PATH_REGISTERS = u_result_buf.drop_seen u_result_buf.sweep_dropped u_cdc.held_dropped u_ahb.dropped_status \
                      u_ahb.dropped_enable u_ahb.irq
ECO2_PATH_PORTS     = hrdata[2]

$(eval $(call metal_eco,eco2,ECO2))
