# ------------------------------------------------------------------------------
# hse_lp_config.mk
# Layout settings of the low-power block
# ------------------------------------------------------------------------------

# ---- Clock tree --------------------------------------------------------------

# The gated branches end later than the free ones, and with the 5% derate the
# report of the extracted layout read 0.625 ns of skew where the tree was
# built to 0.40 ns. Built to 0.35 ns it reads 0.561 ns. At 0.30 ns the sweep
# address registers arrive ahead of the counter macros at the fast corner.
override export CTS_MAX_SKEW = 0.35

# Balancing the gated branches can put one result macro a level below the
# other, after the registers that write it, so both share one leaf driver
export RESULT_SHARED_LEAF = 1

# ---- Reports -----------------------------------------------------------------

# The outline is that of 1.1, derived from the 1.0 netlist, so the starting
# utilization of the gated netlist is stated and not held to the target
UTIL_STATED = the outline is that of release 1.1, derived from the 1.0 netlist
