# ------------------------------------------------------------------------------
# eco_start.tcl
# Start of the netlist edit of a metal-only change
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/timing.tcl
source flow/scan_trace.tcl
source flow/product_rules.tcl
source eco/eco_netlist.tcl
source eco/eco_wires.tcl
source eco/eco_spares.tcl

# ---- Start database ----------------------------------------------------------

read_corners
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_modes
source $::env(SET_RC_TCL)
source_tool_hooks

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set start_cells [cell_state]
set start_pins [net_pins]
index_registers

# ---- Layers ------------------------------------------------------------------

# Only the layers that ROUTE_LAYERS spans may change, so every net that the
# edit touches must lie on them in the base already, unless it is kept
set allowed [layer_range {*}$::env(ROUTE_LAYERS)]
if {[llength $allowed] == 0} {
    fail "ROUTE_LAYERS ($::env(ROUTE_LAYERS)) names no layers"
}

# ---- Spares ------------------------------------------------------------------

set eco_name $::env(ECO_NAME)
index_spares $::env(SPARE_PREFIX) $::env(SPARE_EXCLUDE)

# ---- Timing before the change ------------------------------------------------

set timing_before [timing_table $build/${eco_name}_start.spef]
puts "timing before the change\n$timing_before"
