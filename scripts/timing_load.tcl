# ------------------------------------------------------------------------------
# timing_load.tcl
# One corner and one mode of a routed netlist
# ------------------------------------------------------------------------------

# As sign-off times them: the libraries of the corner, the netlist with its
# parasitics, and the mode's constraints with the clock tree built
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_verilog $::env(TIMING_NETLIST)
link_design $::env(DESIGN_TOP)
read_spef $::env(TIMING_SPEF)
puts "parasitics: $::env(TIMING_SPEF)"

set ::clock_tree_built 1
set ::hse_corner $::env(TIMING_CORNER)
read_sdc $::env(TIMING_SDC)
