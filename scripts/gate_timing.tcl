# ------------------------------------------------------------------------------
# gate_timing.tcl
# Enable timing and clock lead of every clock gate
# ------------------------------------------------------------------------------

source scripts/timing_load.tcl

set check $::env(GATE_TIMING_CHECK)

# The self-test takes 4 ns of the period away from every enable path
if {[info exists ::env(GATE_TIMING_SPOIL)]} {
    set_clock_uncertainty -setup 4.0 [get_clocks hist_clk]
    puts "self-test: 4 ns of setup uncertainty on hist_clk"
}
set path_delay [expr {$check eq "setup" ? "max" : "min"}]

# ---- Arrivals ----------------------------------------------------------------

# Rising clock arrival at a pin, midway between early and late. The report
# runs outside this procedure, so it gets the pin's name and not a variable.
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 4 [get_full_name $pin]]
    if {[regexp {\(hist_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Register and macro clock pins below a driver pin, through the buffers and
# inverters of the tree
proc clock_leaves {driver} {
    set leaves {}
    set pending [list $driver]
    while {[llength $pending] > 0} {
        set pending [lassign $pending pin]
        foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set outputs [get_pins -of_objects $cell -filter "direction == output"]
            set inputs [get_pins -of_objects $cell -filter "direction == input"]
            if {[llength $inputs] == 1 && [llength $outputs] == 1} {
                lappend pending [lindex $outputs 0]
            } elseif {[get_property $load is_clock]} {
                lappend leaves $load
            }
        }
    }
    return $leaves
}

# ---- Gates -------------------------------------------------------------------

set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates] == 0} {
    puts "CANNOT RUN: the netlist holds no clock gate"
    exit 2
}

set rows {}
set faults 0
foreach gate $gates {
    set name [get_full_name $gate]
    set enable [get_pins $name/GATE]
    set gated [get_pins $name/GCLK]

    # Worst enable path of the check
    set paths [find_timing_paths -to $enable -path_delay $path_delay -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "FAIL $name: no $check path ends at its enable"
        incr faults
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]

    # The gate's clock against the registers behind it
    set gate_clock [clock_arrival [get_pins $name/CLK]]
    set leaves [clock_leaves $gated]
    set arrivals {}
    foreach leaf $leaves {
        set value [clock_arrival $leaf]
        if {$value ne ""} {
            lappend arrivals $value
        }
    }
    if {$gate_clock eq "" || [llength $arrivals] == 0} {
        puts "FAIL $name: no clock arrival at the gate or behind it"
        incr faults
        continue
    }
    set lead [expr {[tcl::mathfunc::min {*}$arrivals] - $gate_clock}]
    lappend rows [list $name [llength $arrivals] $gate_clock $lead $slack $start]
}

puts "clock gates of $::env(TIMING_NETLIST), $check at $::env(TIMING_CORNER)"
puts "lead: the earliest register behind the gate less the gate's own clock arrival"
puts ""
puts [format "%-40s %9s %9s %9s %9s  %s" gate registers "clock ns" "lead ns" "slack ns" "worst enable start"]
foreach row [lsort -real -index 4 $rows] {
    lassign $row name count clock lead slack start
    puts [format "%-40s %9d %9.3f %9.3f %9.3f  %s" $name $count $clock $lead $slack $start]
}

set worst [lindex [lsort -real -index 4 $rows] 0]
if {$faults > 0} {
    puts "RESULT gate timing: FAIL, $faults gates without a timed enable or clock"
    exit 1
}
if {[lindex $worst 4] < 0} {
    puts "RESULT gate timing: FAIL, [lindex $worst 0] misses $check by [format %.3f [expr {-[lindex $worst 4]}]] ns"
    exit 1
}
puts [format "RESULT gate timing: passed, %d gates, worst %s slack %.3f ns at %s" \
    [llength $rows] $check [lindex $worst 4] [lindex $worst 0]]
