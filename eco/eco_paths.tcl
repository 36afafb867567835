# ------------------------------------------------------------------------------
# eco_paths.tcl
# Worst paths into the logic of a metal-only change
# ------------------------------------------------------------------------------

source scripts/timing_load.tcl

# The registers and output ports of the change, from ECO_PATH_REGISTERS and
# ECO_PATH_PORTS
set ends {}
foreach name $::env(ECO_PATH_REGISTERS) {
    set cells [get_cells -quiet "${name}\$*"]
    if {[llength $cells] != 1} {
        puts "CANNOT RUN: register $name is not in $::env(TIMING_NETLIST)"
        exit 2
    }
    lappend ends [get_pins -of_objects $cells -filter "name == D"]
}
foreach name $::env(ECO_PATH_PORTS) {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
        puts "CANNOT RUN: no port $name"
        exit 2
    }
    lappend ends $port
}

set delay [expr {$::env(ECO_PATH_CHECK) eq "setup" ? "max" : "min"}]
set worst ""
foreach end $ends {
    set path [lindex [find_timing_paths -to $end -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} {
        puts "CANNOT RUN: no $::env(ECO_PATH_CHECK) path ends at [get_full_name $end]"
        exit 2
    }
    set slack [get_property $path slack]
    puts [format "%-40s %-36s %8.3f" [get_full_name $end] [get_full_name [get_property $path startpoint]] $slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name $end] $end]
    }
}
report_checks -to [lindex $worst 2] -path_delay $delay -format full_clock_expanded
if {[lindex $worst 0] < 0} {
    puts "RESULT $::env(ECO_LABEL) paths: FAIL, worst $::env(ECO_PATH_CHECK) slack [lindex $worst 0] ns at [lindex $worst 1]"
    exit 1
}
puts [format "RESULT $::env(ECO_LABEL) paths: passed, worst %s slack %.3f ns at %s" $::env(ECO_PATH_CHECK) {*}[lrange $worst 0 1]]
