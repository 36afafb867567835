# ------------------------------------------------------------------------------
# endpoints.tcl
# Check that every endpoint and register is timed
# ------------------------------------------------------------------------------

# check_setup takes an endpoint as constrained only where a clock launches
# its data. A flop that samples an asynchronous input, which has no input
# delay, is timed by the input's set_max_delay alone, so such an endpoint
# passes here once a bounded path reaches it.
proc check_timed_endpoints {} {
    if {![check_setup -verbose -no_clock]} {
        return 0
    }
    with_output_to_variable found {check_setup -verbose -unconstrained_endpoints}
    set untimed 0
    foreach line [split $found "\n"] {
        if {![regexp {^  (\S+)$} $line -> name]} {
            continue
        }
        set pin [sta::find_pin $name]
        set bounded 0
        if {$pin ne "NULL" && $pin ne ""} {
            foreach end [find_timing_paths -to $pin -path_delay max] {
                if {[$end is_path_delay]} {
                    set bounded 1
                }
            }
        }
        if {$bounded} {
            puts "endpoint $name is timed by a set_max_delay alone"
        } else {
            puts "endpoint $name is unconstrained"
            incr untimed
        }
    }
    return [expr {$untimed == 0}]
}
