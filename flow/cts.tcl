# ------------------------------------------------------------------------------
# cts.tcl
# Clock trees of hist_clk and hclk, with timing repair
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/timing.tcl
source flow/product_rules.tcl
source flow/clock_tree.tcl

read_corners
load_stage 3_2_dpl
read_modes
source $::env(SET_RC_TCL)
source_tool_hooks

set_dont_use $::env(LATE_DONT_USE_CELLS)
source flow/padding.tcl

# ---- Ports and design rules --------------------------------------------------

# Every port that switches gets a buffer of its own. Tie cells that serve
# many constant pins are split first, so that repair does not string
# buffers behind them.
buffer_ports
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    repair_tie_fanout [join $tie /]
}

# scan_en and the resets reach every flop, and repair builds their trees
estimate_parasitics -placement
repair_design {*}[tool_options repair_design]
detailed_placement

set scan_net [[[ord::get_db_block] findBTerm scan_en] getNet]
set scan_loads [llength [$scan_net getITerms]]
if {$scan_loads > $::env(CTS_CLUSTER_SIZE)} {
    fail "scan_en still drives $scan_loads pins"
}

# ---- Clock trees -------------------------------------------------------------

# The 1x and 2x buffers and inverters are kept out of the tree. Their gates
# carry 160 to 440 um of vertical trunk on Metal4 within the antenna ratio,
# against runs of up to 550 um, and the router cures such an antenna by
# moving the whole trunk to the lower layers. A cell sized up after the build
# makes its branch earlier and upsets the balance of the macro clock pins, so
# the tree builder must do without them. The few 4x leaf drivers that a long
# run reaches are sized up afterwards, which the balance bears.
set weak_clock_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_inv_1 sg13g2_inv_2}
set_dont_use $weak_clock_cells
clock_tree_synthesis \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    {*}[tool_options clock_tree]
unset_dont_use $weak_clock_cells
report_cts -out_file $reports/4_1_cts_tree.rpt
plant_small_trees

# The low-power block clocks the result pair from one leaf driver
if {[info exists ::env(RESULT_SHARED_LEAF)] && $::env(RESULT_SHARED_LEAF)} {
    source flow/result_leaf.tcl
}

size_trunk_loads -layer $::env(CLOCK_TRUNK_MIN) -margin $::env(ANTENNA_MARGIN)
source flow/clock_layers.tcl
check_clock_fanout

# ---- Timing repair -----------------------------------------------------------

reread_modes
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# ---- Reports -----------------------------------------------------------------

estimate_parasitics -placement
report_slack_table 4_1_cts
report_worst_paths 4_1_cts
report_clock_trees 4_1_cts 1
report_design_area

global_connect
check_supply_pins
check_clock_fanout

save_stage 4_1_cts
