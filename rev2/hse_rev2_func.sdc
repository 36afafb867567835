# ------------------------------------------------------------------------------
# hse_rev2_func.sdc
# Functional mode constraints of revision 2.0
# ------------------------------------------------------------------------------

source constraints/hse_func.sdc

# ---- Bus reset into the hist_clk sampler -------------------------------------

set bus_input_delay    9.0
set reset_sample_bound [expr {$bus_input_delay + $crossing_bound}]
set reset_sample_pins  [get_pins u_cdc.u_hist_bus_sample.stage*/D]

# The first flop of u_hist_bus_sample samples hresetn at the port for the hist
# half, which drops a sweep-done flip taken while the bus is in reset. The
# bound counts from the launch edge, so it holds the bus input delay of the
# common constraints and one hist_clk period after it: the sampler must settle
# within one cycle of the latest arrival that the bus allows.
set_max_delay $reset_sample_bound -ignore_clock_latency -from [get_ports hresetn] -to $reset_sample_pins

# The reset asserts at any phase, so there is no edge to hold against
set_false_path -hold -from [get_ports hresetn] -to $reset_sample_pins

# ---- Bus reset into the hist_clk link reset ----------------------------------

set link_reset_pins [get_pins u_cdc.u_hist_link_reset.*/RESET_B]

# hresetn or hist_rst_n releases the clear of u_hist_link_reset, whose two
# flops synchronize the release to hist_clk. The release by hresetn comes at
# any hist_clk phase, so it keeps the bound of the sampler above: the bus
# input delay and one hist_clk period.
set_max_delay $reset_sample_bound -ignore_clock_latency -from [get_ports hresetn] -to $link_reset_pins

# The clear asserts at any phase, so there is no edge to hold against
set_false_path -hold -from [get_ports hresetn] -to $link_reset_pins
