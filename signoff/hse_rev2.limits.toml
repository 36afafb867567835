# ------------------------------------------------------------------------------
# hse_rev2.limits.toml
# Sign-off limits of revision 2.0, a full-layer revision that takes the
# function of release 1.5.1 into the RTL, on the outline and pins of 1.5.1
# ------------------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# Ceiling at twice the planned 32,000 instances
cells = 64000

# Longest bound on a crossing or an asynchronous input. A bound counts from
# the launch edge, so a path from a port counts the port's input budget: one
# hist_clk period after the latest arrival of a bus input is 9.0 + 8.70 ns.
# A crossing launched by a register keeps one hist_clk period in the SDC.
[timing]
max_delay_ns = 17.70

# Functional mode
[[timing.clock]]
name           = ["hist_clk"]
modes          = ["func"]
period_ns      = 8.70
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.60]

# Scan shift at 20 MHz
[[timing.clock]]
name           = ["hist_clk"]
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = ["hclk"]
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.60]

# Hit lanes, rasterizer abutted
[[timing.port]]
name      = ["hit_*"]
modes     = ["func"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 3.5]

# AHB-Lite and interrupt
[[timing.port]]
name      = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp", "irq"]
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 8.0]

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal1"

# Ten SRAM macros: eight 2P 512x32 and two 1P 64x64
[[goal]]
figure = "macro_area_um2"
min    = 1306000

# Throughput, from the workload and burst runs of the testbench
[[goal]]
figure = "bench_hits_per_kcycle"
min    = 3000

[[goal]]
figure = "bench_peak_hits_per_kcycle"
min    = 4000

# 512 cycles at 16 bins a sweep cycle; the sweep time follows BINS, so 8 bins
# give 1,024
[[goal]]
figure = "bench_sweep_cycles"
max    = 1024

# Outline of the 52% starting utilization at the RTL freeze of release 1.0
# with 8 bins a sweep cycle, kept by every release: die 2,574.18 x 1,716.12 um
[[goal]]
figure = "die_area_um2"
max    = 4418000

# Power of the trace workload at the typical corner, with hist_clk at 8.70 ns:
# the bound of releases 1.4 to 1.5.1, which hold the clock gating of release
# 1.3 with spare cells in the base
[[goal]]
figure = "power_mw"
max    = 34.0
