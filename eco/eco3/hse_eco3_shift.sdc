# ------------------------------------------------------------------------------
# hse_eco3_shift.sdc
# Scan shift mode constraints of ECO 3
# ------------------------------------------------------------------------------

source constraints/hse_shift.sdc

# ---- Bus reset into the hist_clk synchronizer --------------------------------

# The first flop of u_hist_side_reset samples hresetn as a synchronizer does,
# with the functional bound, which counts the bus input delay of the common
# constraints
set bus_input_delay 9.0
set_max_delay [expr {$bus_input_delay + $crossing_bound}] -ignore_clock_latency \
    -from [get_ports hresetn] -to [get_pins u_cdc.u_hist_side_reset.stage*/D]
# The tester holds hresetn inactive while shifting, so it has no clock to hold
# against at that flop
set_false_path -hold -from [get_ports hresetn] -to [get_pins u_cdc.u_hist_side_reset.stage*/D]
