# ------------------------------------------------------------------------------
# gpl.tcl
# Global placement of hse
# ------------------------------------------------------------------------------

source flow/common.tcl

read_liberties
load_stage 2_4_scan
read_sdc $::env(NETLIST_SDC)

# ---- Placement ---------------------------------------------------------------

source flow/padding.tcl

set options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
    lappend options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
    lappend options -routability_driven
}
global_placement {*}$options

# A speed grade puts the read capture registers at the counter macro pins
if {[info exists ::env(CAPTURE_AT_PINS)] && $::env(CAPTURE_AT_PINS)} {
    source flow/capture_place.tcl
}

# ---- Checks ------------------------------------------------------------------

source flow/endpoints.tcl
if {![check_timed_endpoints]} {
    fail "the constraints leave endpoints or registers untimed"
}
check_supply_pins

save_stage 3_1_gpl
