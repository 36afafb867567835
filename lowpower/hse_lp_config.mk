# ------------------------------------------------------------------------------
# hse_lp_config.mk
# Layout settings of the low-power block
# ------------------------------------------------------------------------------

# ---- Clock tree --------------------------------------------------------------

# Balancing the gated branches can put one result macro a level below the
# other, after the registers that write it, so both share one leaf driver
export RESULT_SHARED_LEAF = 1
