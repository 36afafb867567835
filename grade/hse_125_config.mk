# ------------------------------------------------------------------------------
# hse_125_config.mk
# Layout settings of the 125 MHz grade
# ------------------------------------------------------------------------------

# ---- Placement ---------------------------------------------------------------

# The counter macro's clock-to-output leaves the capture path 0.8 ns, so
# the capture registers go to the rows beside the data output pins
export CAPTURE_AT_PINS = 1
