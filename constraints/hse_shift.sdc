# ------------------------------------------------------------------------------
# hse_shift.sdc
# Scan shift mode constraints of hse
# ------------------------------------------------------------------------------

# ---- Clocks ------------------------------------------------------------------

# Both clocks must come in phase from the tester at 20 MHz while shifting.
# They are timed together, so a chain that changes clock through its lockup
# latch keeps its hold check.
set hist_period 50.0
set hclk_period 50.0

# The bus is idle while shifting, and the reset bypass puts hist_rst_n in front
# of the bus outputs, so those get the lane budget instead of the bus one
set ahb_output_budget 3.5

create_clock -name hist_clk -period $hist_period [get_ports hist_clk]
create_clock -name hclk     -period $hclk_period [get_ports hclk]

# ---- Mode --------------------------------------------------------------------

# Shift: every flop loads its scan input and scan_en holds the clock gates open
set_case_analysis 1 [get_ports scan_en]
# Shift: the reset synchronizers are bypassed so the tester controls the resets
set_case_analysis 1 [get_ports scan_mode]

# ---- Margins and ports -------------------------------------------------------

source constraints/hse_common.sdc

# ---- Asynchronous reset ------------------------------------------------------

# The bound is one functional hist_clk period, which a speed grade sets
if {![info exists grade_hist_period]} {
    set grade_hist_period 8.70
}

set crossing_bound $grade_hist_period

# hist_rst_n asserts without a clock and the tester holds it inactive while
# shifting, so it has no input delay and keeps the functional bound
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports hist_rst_n]
# hist_rst_n has no clock to hold against
set_false_path -hold -from [get_ports hist_rst_n]
