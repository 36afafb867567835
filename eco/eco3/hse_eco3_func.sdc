# ------------------------------------------------------------------------------
# hse_eco3_func.sdc
# Functional mode constraints of ECO 3
# ------------------------------------------------------------------------------

source constraints/hse_func.sdc

# ---- Bus reset into the hist_clk synchronizer --------------------------------

# The first flop of u_hist_side_reset samples hresetn as a synchronizer does.
# The bound counts the bus input delay of the common constraints, so the path
# inside the block is held to one hist_clk period like every other crossing.
# The order of this path against the AHB unit's clear is measured by the
# reset timing report (Specification, section 23.4).
set bus_input_delay 9.0
set_max_delay [expr {$bus_input_delay + $crossing_bound}] -ignore_clock_latency \
    -from [get_ports hresetn] -to [get_pins u_cdc.u_hist_side_reset.stage*/D]
