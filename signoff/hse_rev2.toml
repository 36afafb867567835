# ------------------------------------------------------------------------------
# hse_rev2.toml
# Sign-off configuration of revision 2.0
# ------------------------------------------------------------------------------

include = "signoff/hse_rev2.limits.toml"
design  = "build/rev2/src/design.json"

# The layout folder can be moved to a frozen copy (-D layout=FOLDER)
[vars]
layout = "build/rev2"

# The revision's RTL, its synthesis and its full layout
[files]
synth = "$layout/1_synth.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# The kit's main and extra rules on every full run; a release of this size
# leaves the extra ones out
[decks]
extra_rules = true

[[mode]]
name = "func"
sdc  = ["rev2/hse_rev2_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["rev2/hse_rev2_shift.sdc"]

# Every port is driven by a kit buffer and loaded with 10 fF
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# In shift the scan and lane ports keep the functional budgets of the lanes
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 3.5]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# The standard cells are timed with the kit's own Liberty, the revision that
# synthesis, the layout's repair and the hand-off models read, in place of
# the flow platform's older copy
[[corner]]
name = "slow_1p08V_125C"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# ------------------------------------------------------------------------------
# Ports of the scan chains
# ------------------------------------------------------------------------------

# In func the scan ports are idle and keep a fifth of the period each way
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 1.74]
output_ns = [0.0, 1.74]

# Flops become scan flops and chains are stitched in the layout
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and the lockup latch are added after synthesis"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where the chain of the hclk flops changes clock"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]"]
reason = "NONSEQ and SEQ transfers are served alike, and WINDOW bits 30 to 26 are reserved"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# One chain ends on an hclk flop, whose scan output is timed on hist_clk.
# The stitch by location picks that flop, in this layout u_hist_running of
# u_cdc. Scan outputs are read only in shift, where both clocks run in phase.
[[crossing]]
scheme = "other"
from   = ["u_cdc.*"]
to     = ["scan_out"]
modes  = ["func"]
reason = "the last flop of a scan chain, an hclk flop of the crossing where the stitch by location ends it, drives its scan output, which is read in shift alone"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.req_toggle", "u_cdc.ack_toggle", "u_cdc.done_toggle"]
reason = "request, acknowledge and sweep-done toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.u_hist_run_sample.released"]
to     = ["u_cdc.u_hist_half_sync.stage"]
modes  = ["func"]
reason = "run state of the hist half, hist_rst_n as sampled on hist_clk, into the two-flop hclk synchronizer that lets the host half accept requests and give up a cut one"

[[crossing]]
scheme = "synchroniser"
from   = ["hist_rst_n"]
to     = ["u_cdc.u_hist_running.stage", "u_cdc.u_hist_run_sample.stage"]
modes  = ["func"]
reason = "the hist_clk reset, sampled on hclk for HIST_RESET and on hist_clk for the run state of the hist half"

[[crossing]]
scheme = "reset"
from   = ["hist_rst_n"]
modes  = ["func"]
reason = "the hist_clk reset, released through the reset synchronizer of the hist_clk logic and, together with hresetn, through the link reset synchronizer of each half"

[[crossing]]
scheme = "synchroniser"
from   = ["hresetn"]
to     = ["u_cdc.u_hist_bus_sample.stage", "u_cdc.u_host_bus_sample.stage"]
modes  = ["func"]
reason = "the bus reset, sampled on hist_clk so that the hist half drops a sweep-done flip taken while the bus is in reset, and on hclk so that the host half accepts no request until the sample is released"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_cdc.u_hist_link_reset.*", "u_cdc.u_host_link_reset.*"]
modes  = ["func"]
reason = "the bus reset clears the link reset synchronizer of each half while hist_rst_n is asserted too, and each release reaches its half through the synchronizer's two flops"

# Naming hresetn above makes it asynchronous to the check everywhere. This row
# takes only its direct loads in the hclk domain, so that a load anywhere else
# has no row and fails the check.
[[crossing]]
scheme = "other"
from   = ["hresetn"]
to     = ["u_ahb.*", "spare_g*_hclk_flop_*"]
modes  = ["func"]
reason = "the bus reset clears the AHB unit and the spare hclk flops without a synchronizer; it asserts at any phase and is released synchronously to hclk, as AHB-Lite requires, and its release is timed at those pins as an hclk input with the bus input delay"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.held_addr", "u_cdc.held_wdata", "u_cdc.held_write"]
reason = "request loaded while the crossing is idle and held stable from the flip of the request toggle until its acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.held_rdata"]
reason = "read data loaded in each busy cycle and held stable from before the acknowledge toggle flips until the next request"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.held_saturated"]
reason = "saturation flag loaded with sweep_done a cycle before the sweep-done toggle flips and held until the next sweep; hclk samples it only with the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.held_dropped"]
reason = "dropped-swap flag loaded with sweep_done a cycle before the sweep-done toggle flips and held until the next sweep; hclk samples it only with sweep_done_hclk"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# make rev2-handoff writes the abstract and the timing models from the final
# layout, and views/rev2 keeps the committed copies, which must equal them
[[rebuilt]]
committed = "views/rev2/hse.lef"
built     = "$layout/handoff/hse.lef"

[[rebuilt]]
committed = "views/rev2/hse_func_*.lib"
built     = "$layout/handoff/hse_func_*.lib"

# ------------------------------------------------------------------------------
# Abstract of release 1.5.1
# ------------------------------------------------------------------------------

# A new layout of every layer, whose ports, pin shapes, pin order and outline
# must stay those of release 1.5.1
[frozen]
start  = "build/release151/tree/build/eco3/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the chip top keeps its abstract of release 1.5.1, so the revision keeps its ports, pins and outline"

# ------------------------------------------------------------------------------
# Power and static IR drop
# ------------------------------------------------------------------------------

# The supplies enter only where the chip's TopMetal2 straps cross the TopMetal1
# pins (Lisieux-HSE Integration Notes, section 6.4). The table is written by
# scripts/tm2_sources.py --toml from the final DEF of this layout, and --check
# holds it to the layout.
[power]
sources.VDD = [
    ["TopMetal1", 65.480, 250.160], ["TopMetal1", 115.640, 250.160], ["TopMetal1", 165.800, 250.160], ["TopMetal1", 215.960, 250.160],
    ["TopMetal1", 266.120, 250.160], ["TopMetal1", 316.280, 250.160], ["TopMetal1", 366.440, 250.160], ["TopMetal1", 416.600, 250.160],
    ["TopMetal1", 466.760, 250.160], ["TopMetal1", 516.920, 250.160], ["TopMetal1", 567.080, 250.160], ["TopMetal1", 617.240, 250.160],
    ["TopMetal1", 667.400, 250.160], ["TopMetal1", 717.560, 250.160], ["TopMetal1", 767.720, 250.160], ["TopMetal1", 817.880, 250.160],
    ["TopMetal1", 868.040, 250.160], ["TopMetal1", 918.200, 250.160], ["TopMetal1", 968.360, 250.160], ["TopMetal1", 1018.520, 250.160],
    ["TopMetal1", 1068.680, 250.160], ["TopMetal1", 1118.840, 250.160], ["TopMetal1", 1169.000, 250.160], ["TopMetal1", 1219.160, 250.160],
    ["TopMetal1", 1269.320, 250.160], ["TopMetal1", 1319.480, 250.160], ["TopMetal1", 1369.640, 250.160], ["TopMetal1", 1419.800, 250.160],
    ["TopMetal1", 1469.960, 250.160], ["TopMetal1", 1520.120, 250.160], ["TopMetal1", 1570.280, 250.160], ["TopMetal1", 1620.440, 250.160],
    ["TopMetal1", 1670.600, 250.160], ["TopMetal1", 1720.760, 250.160], ["TopMetal1", 1770.920, 250.160], ["TopMetal1", 1821.080, 250.160],
    ["TopMetal1", 1839.320, 250.160], ["TopMetal1", 1871.240, 250.160], ["TopMetal1", 1921.400, 250.160], ["TopMetal1", 1971.560, 250.160],
    ["TopMetal1", 2021.720, 250.160], ["TopMetal1", 2071.880, 250.160], ["TopMetal1", 2122.040, 250.160], ["TopMetal1", 2172.200, 250.160],
    ["TopMetal1", 2222.360, 250.160], ["TopMetal1", 2272.520, 250.160], ["TopMetal1", 2322.680, 250.160], ["TopMetal1", 2372.840, 250.160],
    ["TopMetal1", 2423.000, 250.160], ["TopMetal1", 2473.160, 250.160], ["TopMetal1", 2523.320, 250.160], ["TopMetal1", 65.480, 552.560],
    ["TopMetal1", 115.640, 552.560], ["TopMetal1", 165.800, 552.560], ["TopMetal1", 215.960, 552.560], ["TopMetal1", 266.120, 552.560],
    ["TopMetal1", 316.280, 552.560], ["TopMetal1", 366.440, 552.560], ["TopMetal1", 416.600, 552.560], ["TopMetal1", 466.760, 552.560],
    ["TopMetal1", 516.920, 552.560], ["TopMetal1", 567.080, 552.560], ["TopMetal1", 617.240, 552.560], ["TopMetal1", 667.400, 552.560],
    ["TopMetal1", 717.560, 552.560], ["TopMetal1", 767.720, 552.560], ["TopMetal1", 817.880, 552.560], ["TopMetal1", 868.040, 552.560],
    ["TopMetal1", 918.200, 552.560], ["TopMetal1", 968.360, 552.560], ["TopMetal1", 1018.520, 552.560], ["TopMetal1", 1068.680, 552.560],
    ["TopMetal1", 1118.840, 552.560], ["TopMetal1", 1169.000, 552.560], ["TopMetal1", 1219.160, 552.560], ["TopMetal1", 1269.320, 552.560],
    ["TopMetal1", 1319.480, 552.560], ["TopMetal1", 1369.640, 552.560], ["TopMetal1", 1419.800, 552.560], ["TopMetal1", 1469.960, 552.560],
    ["TopMetal1", 1520.120, 552.560], ["TopMetal1", 1570.280, 552.560], ["TopMetal1", 1620.440, 552.560], ["TopMetal1", 1670.600, 552.560],
    ["TopMetal1", 1720.760, 552.560], ["TopMetal1", 1770.920, 552.560], ["TopMetal1", 1821.080, 552.560], ["TopMetal1", 1839.320, 552.560],
    ["TopMetal1", 1871.240, 552.560], ["TopMetal1", 1921.400, 552.560], ["TopMetal1", 1971.560, 552.560], ["TopMetal1", 2021.720, 552.560],
    ["TopMetal1", 2071.880, 552.560], ["TopMetal1", 2122.040, 552.560], ["TopMetal1", 2172.200, 552.560], ["TopMetal1", 2222.360, 552.560],
    ["TopMetal1", 2272.520, 552.560], ["TopMetal1", 2322.680, 552.560], ["TopMetal1", 2372.840, 552.560], ["TopMetal1", 2423.000, 552.560],
    ["TopMetal1", 2473.160, 552.560], ["TopMetal1", 2523.320, 552.560], ["TopMetal1", 65.480, 854.960], ["TopMetal1", 115.640, 854.960],
    ["TopMetal1", 165.800, 854.960], ["TopMetal1", 215.960, 854.960], ["TopMetal1", 266.120, 854.960], ["TopMetal1", 316.280, 854.960],
    ["TopMetal1", 366.440, 854.960], ["TopMetal1", 416.600, 854.960], ["TopMetal1", 466.760, 854.960], ["TopMetal1", 516.920, 854.960],
    ["TopMetal1", 567.080, 854.960], ["TopMetal1", 617.240, 854.960], ["TopMetal1", 667.400, 854.960], ["TopMetal1", 717.560, 854.960],
    ["TopMetal1", 767.720, 854.960], ["TopMetal1", 817.880, 854.960], ["TopMetal1", 868.040, 854.960], ["TopMetal1", 918.200, 854.960],
    ["TopMetal1", 968.360, 854.960], ["TopMetal1", 1018.520, 854.960], ["TopMetal1", 1068.680, 854.960], ["TopMetal1", 1118.840, 854.960],
    ["TopMetal1", 1169.000, 854.960], ["TopMetal1", 1219.160, 854.960], ["TopMetal1", 1269.320, 854.960], ["TopMetal1", 1319.480, 854.960],
    ["TopMetal1", 1369.640, 854.960], ["TopMetal1", 1419.800, 854.960], ["TopMetal1", 1469.960, 854.960], ["TopMetal1", 1520.120, 854.960],
    ["TopMetal1", 1570.280, 854.960], ["TopMetal1", 1620.440, 854.960], ["TopMetal1", 1670.600, 854.960], ["TopMetal1", 1720.760, 854.960],
    ["TopMetal1", 1770.920, 854.960], ["TopMetal1", 1821.080, 854.960], ["TopMetal1", 1839.320, 854.960], ["TopMetal1", 1871.240, 854.960],
    ["TopMetal1", 1921.400, 854.960], ["TopMetal1", 1971.560, 854.960], ["TopMetal1", 2021.720, 854.960], ["TopMetal1", 2071.880, 854.960],
    ["TopMetal1", 2122.040, 854.960], ["TopMetal1", 2172.200, 854.960], ["TopMetal1", 2222.360, 854.960], ["TopMetal1", 2272.520, 854.960],
    ["TopMetal1", 2322.680, 854.960], ["TopMetal1", 2372.840, 854.960], ["TopMetal1", 2423.000, 854.960], ["TopMetal1", 2473.160, 854.960],
    ["TopMetal1", 2523.320, 854.960], ["TopMetal1", 65.480, 1157.360], ["TopMetal1", 115.640, 1157.360], ["TopMetal1", 165.800, 1157.360],
    ["TopMetal1", 215.960, 1157.360], ["TopMetal1", 266.120, 1157.360], ["TopMetal1", 316.280, 1157.360], ["TopMetal1", 366.440, 1157.360],
    ["TopMetal1", 416.600, 1157.360], ["TopMetal1", 466.760, 1157.360], ["TopMetal1", 516.920, 1157.360], ["TopMetal1", 567.080, 1157.360],
    ["TopMetal1", 617.240, 1157.360], ["TopMetal1", 667.400, 1157.360], ["TopMetal1", 717.560, 1157.360], ["TopMetal1", 767.720, 1157.360],
    ["TopMetal1", 817.880, 1157.360], ["TopMetal1", 868.040, 1157.360], ["TopMetal1", 918.200, 1157.360], ["TopMetal1", 968.360, 1157.360],
    ["TopMetal1", 1018.520, 1157.360], ["TopMetal1", 1068.680, 1157.360], ["TopMetal1", 1118.840, 1157.360], ["TopMetal1", 1169.000, 1157.360],
    ["TopMetal1", 1219.160, 1157.360], ["TopMetal1", 1269.320, 1157.360], ["TopMetal1", 1319.480, 1157.360], ["TopMetal1", 1369.640, 1157.360],
    ["TopMetal1", 1419.800, 1157.360], ["TopMetal1", 1469.960, 1157.360], ["TopMetal1", 1520.120, 1157.360], ["TopMetal1", 1570.280, 1157.360],
    ["TopMetal1", 1620.440, 1157.360], ["TopMetal1", 1670.600, 1157.360], ["TopMetal1", 1720.760, 1157.360], ["TopMetal1", 1770.920, 1157.360],
    ["TopMetal1", 1821.080, 1157.360], ["TopMetal1", 1839.320, 1157.360], ["TopMetal1", 1871.240, 1157.360], ["TopMetal1", 1921.400, 1157.360],
    ["TopMetal1", 1971.560, 1157.360], ["TopMetal1", 2021.720, 1157.360], ["TopMetal1", 2071.880, 1157.360], ["TopMetal1", 2122.040, 1157.360],
    ["TopMetal1", 2172.200, 1157.360], ["TopMetal1", 2222.360, 1157.360], ["TopMetal1", 2272.520, 1157.360], ["TopMetal1", 2322.680, 1157.360],
    ["TopMetal1", 2372.840, 1157.360], ["TopMetal1", 2423.000, 1157.360], ["TopMetal1", 2473.160, 1157.360], ["TopMetal1", 2523.320, 1157.360],
    ["TopMetal1", 65.480, 1459.760], ["TopMetal1", 115.640, 1459.760], ["TopMetal1", 165.800, 1459.760], ["TopMetal1", 215.960, 1459.760],
    ["TopMetal1", 266.120, 1459.760], ["TopMetal1", 316.280, 1459.760], ["TopMetal1", 366.440, 1459.760], ["TopMetal1", 416.600, 1459.760],
    ["TopMetal1", 466.760, 1459.760], ["TopMetal1", 516.920, 1459.760], ["TopMetal1", 567.080, 1459.760], ["TopMetal1", 617.240, 1459.760],
    ["TopMetal1", 667.400, 1459.760], ["TopMetal1", 717.560, 1459.760], ["TopMetal1", 767.720, 1459.760], ["TopMetal1", 817.880, 1459.760],
    ["TopMetal1", 868.040, 1459.760], ["TopMetal1", 918.200, 1459.760], ["TopMetal1", 968.360, 1459.760], ["TopMetal1", 1018.520, 1459.760],
    ["TopMetal1", 1068.680, 1459.760], ["TopMetal1", 1118.840, 1459.760], ["TopMetal1", 1169.000, 1459.760], ["TopMetal1", 1219.160, 1459.760],
    ["TopMetal1", 1269.320, 1459.760], ["TopMetal1", 1319.480, 1459.760], ["TopMetal1", 1369.640, 1459.760], ["TopMetal1", 1419.800, 1459.760],
    ["TopMetal1", 1469.960, 1459.760], ["TopMetal1", 1520.120, 1459.760], ["TopMetal1", 1570.280, 1459.760], ["TopMetal1", 1620.440, 1459.760],
    ["TopMetal1", 1670.600, 1459.760], ["TopMetal1", 1720.760, 1459.760], ["TopMetal1", 1770.920, 1459.760], ["TopMetal1", 1821.080, 1459.760],
    ["TopMetal1", 1871.240, 1459.760], ["TopMetal1", 1921.400, 1459.760], ["TopMetal1", 1971.560, 1459.760], ["TopMetal1", 2021.720, 1459.760],
    ["TopMetal1", 2071.880, 1459.760], ["TopMetal1", 2122.040, 1459.760], ["TopMetal1", 2172.200, 1459.760], ["TopMetal1", 2222.360, 1459.760],
    ["TopMetal1", 2272.520, 1459.760], ["TopMetal1", 2322.680, 1459.760], ["TopMetal1", 2372.840, 1459.760], ["TopMetal1", 2423.000, 1459.760],
    ["TopMetal1", 2473.160, 1459.760], ["TopMetal1", 2523.320, 1459.760],
]
sources.VSS = [
    ["TopMetal1", 40.400, 256.360], ["TopMetal1", 90.560, 256.360], ["TopMetal1", 140.720, 256.360], ["TopMetal1", 190.880, 256.360],
    ["TopMetal1", 241.040, 256.360], ["TopMetal1", 291.200, 256.360], ["TopMetal1", 341.360, 256.360], ["TopMetal1", 391.520, 256.360],
    ["TopMetal1", 441.680, 256.360], ["TopMetal1", 491.840, 256.360], ["TopMetal1", 542.000, 256.360], ["TopMetal1", 592.160, 256.360],
    ["TopMetal1", 642.320, 256.360], ["TopMetal1", 692.480, 256.360], ["TopMetal1", 742.640, 256.360], ["TopMetal1", 792.800, 256.360],
    ["TopMetal1", 842.960, 256.360], ["TopMetal1", 893.120, 256.360], ["TopMetal1", 943.280, 256.360], ["TopMetal1", 993.440, 256.360],
    ["TopMetal1", 1043.600, 256.360], ["TopMetal1", 1093.760, 256.360], ["TopMetal1", 1143.920, 256.360], ["TopMetal1", 1194.080, 256.360],
    ["TopMetal1", 1244.240, 256.360], ["TopMetal1", 1294.400, 256.360], ["TopMetal1", 1344.560, 256.360], ["TopMetal1", 1394.720, 256.360],
    ["TopMetal1", 1444.880, 256.360], ["TopMetal1", 1495.040, 256.360], ["TopMetal1", 1545.200, 256.360], ["TopMetal1", 1595.360, 256.360],
    ["TopMetal1", 1645.520, 256.360], ["TopMetal1", 1695.680, 256.360], ["TopMetal1", 1745.840, 256.360], ["TopMetal1", 1796.000, 256.360],
    ["TopMetal1", 1846.160, 256.360], ["TopMetal1", 1896.320, 256.360], ["TopMetal1", 1946.480, 256.360], ["TopMetal1", 1996.640, 256.360],
    ["TopMetal1", 2046.800, 256.360], ["TopMetal1", 2096.960, 256.360], ["TopMetal1", 2147.120, 256.360], ["TopMetal1", 2197.280, 256.360],
    ["TopMetal1", 2247.440, 256.360], ["TopMetal1", 2297.600, 256.360], ["TopMetal1", 2347.760, 256.360], ["TopMetal1", 2397.920, 256.360],
    ["TopMetal1", 2448.080, 256.360], ["TopMetal1", 2498.240, 256.360], ["TopMetal1", 2548.400, 256.360], ["TopMetal1", 40.400, 558.760],
    ["TopMetal1", 90.560, 558.760], ["TopMetal1", 140.720, 558.760], ["TopMetal1", 190.880, 558.760], ["TopMetal1", 241.040, 558.760],
    ["TopMetal1", 291.200, 558.760], ["TopMetal1", 341.360, 558.760], ["TopMetal1", 391.520, 558.760], ["TopMetal1", 441.680, 558.760],
    ["TopMetal1", 491.840, 558.760], ["TopMetal1", 542.000, 558.760], ["TopMetal1", 592.160, 558.760], ["TopMetal1", 642.320, 558.760],
    ["TopMetal1", 692.480, 558.760], ["TopMetal1", 742.640, 558.760], ["TopMetal1", 792.800, 558.760], ["TopMetal1", 842.960, 558.760],
    ["TopMetal1", 893.120, 558.760], ["TopMetal1", 943.280, 558.760], ["TopMetal1", 993.440, 558.760], ["TopMetal1", 1043.600, 558.760],
    ["TopMetal1", 1093.760, 558.760], ["TopMetal1", 1143.920, 558.760], ["TopMetal1", 1194.080, 558.760], ["TopMetal1", 1244.240, 558.760],
    ["TopMetal1", 1294.400, 558.760], ["TopMetal1", 1344.560, 558.760], ["TopMetal1", 1394.720, 558.760], ["TopMetal1", 1444.880, 558.760],
    ["TopMetal1", 1495.040, 558.760], ["TopMetal1", 1545.200, 558.760], ["TopMetal1", 1595.360, 558.760], ["TopMetal1", 1645.520, 558.760],
    ["TopMetal1", 1695.680, 558.760], ["TopMetal1", 1745.840, 558.760], ["TopMetal1", 1796.000, 558.760], ["TopMetal1", 1846.160, 558.760],
    ["TopMetal1", 1896.320, 558.760], ["TopMetal1", 1946.480, 558.760], ["TopMetal1", 1996.640, 558.760], ["TopMetal1", 2046.800, 558.760],
    ["TopMetal1", 2096.960, 558.760], ["TopMetal1", 2147.120, 558.760], ["TopMetal1", 2197.280, 558.760], ["TopMetal1", 2247.440, 558.760],
    ["TopMetal1", 2297.600, 558.760], ["TopMetal1", 2347.760, 558.760], ["TopMetal1", 2397.920, 558.760], ["TopMetal1", 2448.080, 558.760],
    ["TopMetal1", 2498.240, 558.760], ["TopMetal1", 2548.400, 558.760], ["TopMetal1", 40.400, 861.160], ["TopMetal1", 90.560, 861.160],
    ["TopMetal1", 140.720, 861.160], ["TopMetal1", 190.880, 861.160], ["TopMetal1", 241.040, 861.160], ["TopMetal1", 291.200, 861.160],
    ["TopMetal1", 341.360, 861.160], ["TopMetal1", 391.520, 861.160], ["TopMetal1", 441.680, 861.160], ["TopMetal1", 491.840, 861.160],
    ["TopMetal1", 542.000, 861.160], ["TopMetal1", 592.160, 861.160], ["TopMetal1", 642.320, 861.160], ["TopMetal1", 692.480, 861.160],
    ["TopMetal1", 742.640, 861.160], ["TopMetal1", 792.800, 861.160], ["TopMetal1", 842.960, 861.160], ["TopMetal1", 893.120, 861.160],
    ["TopMetal1", 943.280, 861.160], ["TopMetal1", 993.440, 861.160], ["TopMetal1", 1043.600, 861.160], ["TopMetal1", 1093.760, 861.160],
    ["TopMetal1", 1143.920, 861.160], ["TopMetal1", 1194.080, 861.160], ["TopMetal1", 1244.240, 861.160], ["TopMetal1", 1294.400, 861.160],
    ["TopMetal1", 1344.560, 861.160], ["TopMetal1", 1394.720, 861.160], ["TopMetal1", 1444.880, 861.160], ["TopMetal1", 1495.040, 861.160],
    ["TopMetal1", 1545.200, 861.160], ["TopMetal1", 1595.360, 861.160], ["TopMetal1", 1645.520, 861.160], ["TopMetal1", 1695.680, 861.160],
    ["TopMetal1", 1745.840, 861.160], ["TopMetal1", 1796.000, 861.160], ["TopMetal1", 1846.160, 861.160], ["TopMetal1", 1896.320, 861.160],
    ["TopMetal1", 1946.480, 861.160], ["TopMetal1", 1996.640, 861.160], ["TopMetal1", 2046.800, 861.160], ["TopMetal1", 2096.960, 861.160],
    ["TopMetal1", 2147.120, 861.160], ["TopMetal1", 2197.280, 861.160], ["TopMetal1", 2247.440, 861.160], ["TopMetal1", 2297.600, 861.160],
    ["TopMetal1", 2347.760, 861.160], ["TopMetal1", 2397.920, 861.160], ["TopMetal1", 2448.080, 861.160], ["TopMetal1", 2498.240, 861.160],
    ["TopMetal1", 2548.400, 861.160], ["TopMetal1", 40.400, 1163.560], ["TopMetal1", 90.560, 1163.560], ["TopMetal1", 140.720, 1163.560],
    ["TopMetal1", 190.880, 1163.560], ["TopMetal1", 241.040, 1163.560], ["TopMetal1", 291.200, 1163.560], ["TopMetal1", 341.360, 1163.560],
    ["TopMetal1", 391.520, 1163.560], ["TopMetal1", 441.680, 1163.560], ["TopMetal1", 491.840, 1163.560], ["TopMetal1", 542.000, 1163.560],
    ["TopMetal1", 592.160, 1163.560], ["TopMetal1", 642.320, 1163.560], ["TopMetal1", 692.480, 1163.560], ["TopMetal1", 742.640, 1163.560],
    ["TopMetal1", 792.800, 1163.560], ["TopMetal1", 842.960, 1163.560], ["TopMetal1", 893.120, 1163.560], ["TopMetal1", 943.280, 1163.560],
    ["TopMetal1", 993.440, 1163.560], ["TopMetal1", 1043.600, 1163.560], ["TopMetal1", 1093.760, 1163.560], ["TopMetal1", 1143.920, 1163.560],
    ["TopMetal1", 1194.080, 1163.560], ["TopMetal1", 1244.240, 1163.560], ["TopMetal1", 1294.400, 1163.560], ["TopMetal1", 1344.560, 1163.560],
    ["TopMetal1", 1394.720, 1163.560], ["TopMetal1", 1444.880, 1163.560], ["TopMetal1", 1495.040, 1163.560], ["TopMetal1", 1545.200, 1163.560],
    ["TopMetal1", 1595.360, 1163.560], ["TopMetal1", 1645.520, 1163.560], ["TopMetal1", 1695.680, 1163.560], ["TopMetal1", 1745.840, 1163.560],
    ["TopMetal1", 1796.000, 1163.560], ["TopMetal1", 1846.160, 1163.560], ["TopMetal1", 1896.320, 1163.560], ["TopMetal1", 1946.480, 1163.560],
    ["TopMetal1", 1996.640, 1163.560], ["TopMetal1", 2046.800, 1163.560], ["TopMetal1", 2096.960, 1163.560], ["TopMetal1", 2147.120, 1163.560],
    ["TopMetal1", 2197.280, 1163.560], ["TopMetal1", 2247.440, 1163.560], ["TopMetal1", 2297.600, 1163.560], ["TopMetal1", 2347.760, 1163.560],
    ["TopMetal1", 2397.920, 1163.560], ["TopMetal1", 2448.080, 1163.560], ["TopMetal1", 2498.240, 1163.560], ["TopMetal1", 2548.400, 1163.560],
    ["TopMetal1", 40.400, 1465.960], ["TopMetal1", 90.560, 1465.960], ["TopMetal1", 140.720, 1465.960], ["TopMetal1", 190.880, 1465.960],
    ["TopMetal1", 241.040, 1465.960], ["TopMetal1", 291.200, 1465.960], ["TopMetal1", 341.360, 1465.960], ["TopMetal1", 391.520, 1465.960],
    ["TopMetal1", 441.680, 1465.960], ["TopMetal1", 491.840, 1465.960], ["TopMetal1", 542.000, 1465.960], ["TopMetal1", 592.160, 1465.960],
    ["TopMetal1", 642.320, 1465.960], ["TopMetal1", 692.480, 1465.960], ["TopMetal1", 742.640, 1465.960], ["TopMetal1", 792.800, 1465.960],
    ["TopMetal1", 842.960, 1465.960], ["TopMetal1", 893.120, 1465.960], ["TopMetal1", 943.280, 1465.960], ["TopMetal1", 993.440, 1465.960],
    ["TopMetal1", 1043.600, 1465.960], ["TopMetal1", 1093.760, 1465.960], ["TopMetal1", 1143.920, 1465.960], ["TopMetal1", 1194.080, 1465.960],
    ["TopMetal1", 1244.240, 1465.960], ["TopMetal1", 1294.400, 1465.960], ["TopMetal1", 1344.560, 1465.960], ["TopMetal1", 1394.720, 1465.960],
    ["TopMetal1", 1444.880, 1465.960], ["TopMetal1", 1495.040, 1465.960], ["TopMetal1", 1545.200, 1465.960], ["TopMetal1", 1595.360, 1465.960],
    ["TopMetal1", 1645.520, 1465.960], ["TopMetal1", 1695.680, 1465.960], ["TopMetal1", 1745.840, 1465.960], ["TopMetal1", 1796.000, 1465.960],
    ["TopMetal1", 1846.160, 1465.960], ["TopMetal1", 1896.320, 1465.960], ["TopMetal1", 1946.480, 1465.960], ["TopMetal1", 1996.640, 1465.960],
    ["TopMetal1", 2046.800, 1465.960], ["TopMetal1", 2096.960, 1465.960], ["TopMetal1", 2147.120, 1465.960], ["TopMetal1", 2197.280, 1465.960],
    ["TopMetal1", 2247.440, 1465.960], ["TopMetal1", 2297.600, 1465.960], ["TopMetal1", 2347.760, 1465.960], ["TopMetal1", 2397.920, 1465.960],
    ["TopMetal1", 2448.080, 1465.960], ["TopMetal1", 2498.240, 1465.960], ["TopMetal1", 2548.400, 1465.960],
]
