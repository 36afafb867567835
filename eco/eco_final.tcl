# ------------------------------------------------------------------------------
# eco_final.tcl
# Final views and extracted timing of a metal-only change
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/timing.tcl
source flow/clock_tree.tcl
source flow/route_checks.tcl
source flow/product_rules.tcl

# ---- Spliced layout ----------------------------------------------------------

read_corners
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(FINAL_DEF)
set ::clock_tree_built 1
read_modes
source $::env(SET_RC_TCL)
source_tool_hooks

# ---- Layer checks ------------------------------------------------------------

check_reserved_tracks
check_top_layers
report_trunk_wires $::env(ECO_NAME)_final
check_supply_pins
check_antennas -report_file $reports/$::env(ECO_NAME)_antennas.rpt

# ---- Views -------------------------------------------------------------------

save_stage 6_final
write_verilog -remove_cells $::env(FILL_CELLS) $build/final.v

# ---- Extracted timing --------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/final.spef
read_spef $build/final.spef

report_slack_table $::env(ECO_NAME)_final
report_worst_paths $::env(ECO_NAME)_final
report_clock_trees $::env(ECO_NAME)_final 0
report_design_area
