# ------------------------------------------------------------------------------
# hse_spare_config.mk
# Layout settings of the low-power block with spare cells
# ------------------------------------------------------------------------------

# ---- Spare cells -------------------------------------------------------------

# The spares go in after global placement and before the chains are
# stitched, so that the spare flops shift with the other registers
SPARE_PLAN          = spare/spare_plan.toml
export STITCH_START = 3_1_spares

# ---- Clock tree --------------------------------------------------------------

# As in the low-power block: the gated branches end later than the free ones,
# and a tree built to 0.35 ns read 0.561 ns of skew on the extracted layout
override export CTS_MAX_SKEW = 0.35

# The result pair is clocked from one leaf driver
export RESULT_SHARED_LEAF = 1

# ---- Reports -----------------------------------------------------------------

# The outline is that of release 1.1, derived from the 1.0 netlist, so the
# starting utilization of the gated netlist is stated and not held to the target
UTIL_STATED = the outline is that of release 1.1, derived from the 1.0 netlist
