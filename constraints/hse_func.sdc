# ------------------------------------------------------------------------------
# hse_func.sdc
# Functional mode constraints of hse
# ------------------------------------------------------------------------------

# ---- Clocks ------------------------------------------------------------------

# A speed grade sets grade_hist_period before it sources this file
if {![info exists grade_hist_period]} {
    set grade_hist_period 8.70
}

set hist_period $grade_hist_period
set hclk_period 20.0
set ahb_output_budget 8.0

create_clock -name hist_clk -period $hist_period [get_ports hist_clk]
create_clock -name hclk     -period $hclk_period [get_ports hclk]

# ---- Mode --------------------------------------------------------------------

# Scan off: the flops load functional data and scan_en opens no clock gate
set_case_analysis 0 [get_ports scan_en]
# Scan off: the reset synchronizers drive the flop resets
set_case_analysis 0 [get_ports scan_mode]

# ---- Margins and ports -------------------------------------------------------

source constraints/hse_common.sdc

# ---- Clock crossings ---------------------------------------------------------

# hist_clk and hclk are asynchronous. Every crossing ends in a synchronizer or
# in data that a synchronized handshake qualifies, so only the data delay is
# bounded, to one hist_clk period, and hold is not checked.
set crossing_bound $grade_hist_period

# Asynchronous clocks: data delay of each hist_clk to hclk crossing
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hist_clk] -to [get_clocks hclk]
# Asynchronous clocks: no hold relation from hist_clk to hclk
set_false_path -hold -from [get_clocks hist_clk] -to [get_clocks hclk]
# Asynchronous clocks: data delay of each hclk to hist_clk crossing
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks hist_clk]
# Asynchronous clocks: no hold relation from hclk to hist_clk
set_false_path -hold -from [get_clocks hclk] -to [get_clocks hist_clk]

# ---- Asynchronous reset ------------------------------------------------------

# hist_rst_n asserts without a clock and is released through synchronizers in
# both domains, so it has no input delay and keeps the crossing bound
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports hist_rst_n]
# hist_rst_n has no clock to hold against
set_false_path -hold -from [get_ports hist_rst_n]
