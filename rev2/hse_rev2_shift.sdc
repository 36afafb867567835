# ------------------------------------------------------------------------------
# hse_rev2_shift.sdc
# Scan shift mode constraints of revision 2.0
# ------------------------------------------------------------------------------

source constraints/hse_shift.sdc

# ---- Bus reset into the hist_clk sampler -------------------------------------

set bus_input_delay    9.0
set reset_sample_bound [expr {$bus_input_delay + $crossing_bound}]
set reset_sample_pins  [get_pins u_cdc.u_hist_bus_sample.stage*/D]

# The shift constraints keep the bus input delay of hresetn and the functional
# hist_clk period as the crossing bound, so the sampler keeps the bound of the
# functional mode, the bus input delay and one hist_clk period
set_max_delay $reset_sample_bound -ignore_clock_latency -from [get_ports hresetn] -to $reset_sample_pins

# The tester holds hresetn inactive while shifting, so it has no clock to hold
# against at that flop
set_false_path -hold -from [get_ports hresetn] -to $reset_sample_pins
