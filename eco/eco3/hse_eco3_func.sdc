# ------------------------------------------------------------------------------
# hse_eco3_func.sdc
# Functional mode constraints of ECO 3
# ------------------------------------------------------------------------------

source constraints/hse_func.sdc

# ---- Bus reset into the hist_clk synchronizer --------------------------------

set bus_input_delay 9.0
set reset_sample_bound [expr {$bus_input_delay + $crossing_bound}]
set reset_sample_pins  [get_pins u_cdc.u_hist_side_reset.stage*/D]

# The first flop of u_hist_side_reset samples hresetn at the port, so that the
# hist half is in reset before a request that the bus reset cuts can reach the
# register block (Specification, section 23.4). The bound counts from the
# launch edge, so it holds the bus input delay of the common constraints and
# one hist_clk period after it: the sampler must settle within one cycle of
# the latest arrival that the bus allows. The order of this path against the
# AHB unit's clear is measured by the reset timing report.
set_max_delay $reset_sample_bound -ignore_clock_latency -from [get_ports hresetn] -to $reset_sample_pins

# The reset asserts at any phase, so there is no edge to hold against
set_false_path -hold -from [get_ports hresetn] -to $reset_sample_pins
