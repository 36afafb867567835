# ------------------------------------------------------------------------------
# pnr_hooks.tcl
# laypnr settings and options for the late layout stages
# ------------------------------------------------------------------------------

# The stages source this file once the database is loaded. Each entry of
# tool_options holds the options that laypnr adds to an OpenROAD command, and
# the stages append them to that command.

# ---- Session -----------------------------------------------------------------

# Repair buffers nets against crosstalk by default, which no limit asks for
# and which overflowed global routing on a large top. The cures are turned
# off here and the setting is kept in the database.
set_signoff_parts -noise_cures 0

# ---- Options by command ------------------------------------------------------

# Ports under case analysis (scan_en, scan_mode) keep every load unless the
# repair is told to buffer them too
dict set ::tool_options repair_design     [list -case_ports]

# The tree builder spends skew on data paths unless a bound is given
dict set ::tool_options clock_tree        [list -max_skew $::env(CTS_MAX_SKEW)]

# Repair on the routed layout must leave every cell that it does not change
# where it stands, and must not place a crowded die again
dict set ::tool_options eco_repair_timing [list -skip_cell_moves -skip_placing_again]

# The metal-only route cures antennas with metal bridges alone, which add no
# cell; laypnr's default cure places diodes and fill
dict set ::tool_options metal_route       [list -bridge_antennas]

# ---- Net layers --------------------------------------------------------------

# The router's clock range skips a net that reaches the clock pin of a clock
# gate, although such a net is a trunk. Each trunk net gets the range here.
proc apply_net_layers {nets range} {
    set_net_routing -layers $range $nets
}
