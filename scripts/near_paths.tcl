# ------------------------------------------------------------------------------
# near_paths.tcl
# Register groups within a margin of their setup limit
# ------------------------------------------------------------------------------

source scripts/timing_load.tcl

set margin $::env(NEAR_MARGIN)
set detail $::env(NEAR_DETAIL)

# ---- Endpoints ---------------------------------------------------------------

# A group is a register or port name without its bit index
set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
if {[llength $paths] == 0} {
    puts "no endpoint within $margin ns of its limit"
}

array set worst {}
array set count {}
array set example {}
foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    regsub {(\[[0-9]+\])?(\$[^/]*)?(/[A-Z_]+)?$} $name {} group
    regsub {\[[0-9]+\]} $group {[*]} group
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    if {![info exists worst($group)] || $slack < $worst($group)} {
        set worst($group) $slack
        set example($group) [list $start $name]
    }
    incr count($group)
}

set order {}
foreach group [array names worst] {
    lappend order [list $group $worst($group)]
}
set order [lsort -real -index 1 $order]

puts [format "%-8s %6s  %-48s %s" "slack" "ends" "group" "worst start"]
foreach entry $order {
    set group [lindex $entry 0]
    puts [format "%8.3f %6d  %-48s %s" $worst($group) $count($group) $group [lindex $example($group) 0]]
}

# ---- Worst paths -------------------------------------------------------------

foreach entry [lrange $order 0 [expr {$detail - 1}]] {
    set group [lindex $entry 0]
    puts ""
    puts "---- $group"
    report_checks -path_delay max -to [lindex $example($group) 1] -fields {slew cap fanout} -digits 3
}
