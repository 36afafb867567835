# ------------------------------------------------------------------------------
# hse_eco3_shift.sdc
# Scan shift mode constraints of ECO 3
# ------------------------------------------------------------------------------

source constraints/hse_shift.sdc

# ---- Bus reset into the hist_clk synchronizer --------------------------------

# The first flop of u_hist_side_reset samples hresetn at the port, so that the
# hist half is in reset before a request that the bus reset cuts can reach the
# register block. The path has no clock relation, and its order against the
# AHB unit's clear is measured by the reset timing report (Specification,
# section 23.4). The 9 ns bus input delay of hresetn leaves no bound of one
# hist_clk period that it could meet, so it is left unbounded.
set_false_path -from [get_ports hresetn] -to [get_pins u_cdc.u_hist_side_reset.stage*/D]
