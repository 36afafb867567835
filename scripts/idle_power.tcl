# ------------------------------------------------------------------------------
# idle_power.tcl
# Power of the enabled block without traffic
# ------------------------------------------------------------------------------

package require json

proc cannot_run {message} {
    puts "CANNOT RUN: $message"
    exit 2
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        cannot_run "$name is not set"
    }
    return $::env($name)
}

proc require_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        cannot_run "$path is missing or empty"
    }
    return $path
}

# Runs a report command and returns what it printed
proc captured {args} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $args} error]
    set text [sta::redirect_string_end]
    if {$code} {
        cannot_run "$args: $error"
    }
    return $text
}

# ---- Inputs ------------------------------------------------------------------

set corner      [setting POWER_CORNER]
set netlist     [require_file [setting POWER_NETLIST]]
set layout      [require_file [setting POWER_DEF]]
set spef        [require_file [setting POWER_SPEF]]
set sdc         [require_file [setting POWER_SDC]]
set activity    [require_file [setting POWER_ACTIVITY]]
set scope       [setting POWER_SCOPE]
set sim_log     [require_file [setting POWER_SIM_LOG]]
set min_share   [setting POWER_MIN_ANNOTATED]
set libraries   [concat [setting LIB_TYP] [setting MACRO_LIBS_TYP]]

# A library of another corner would give figures that the header misnames
foreach lib $libraries {
    require_file $lib
    if {[string first $corner [file tail $lib]] < 0} {
        cannot_run "$lib is not of the corner $corner"
    }
}

# The window is the one that the bench printed
set handle [open $sim_log]
set window ""
foreach line [split [read $handle] "\n"] {
    if {[string match "window: *" $line]} {
        regsub {, dump .*$} [string range $line 8 end] "" window
    }
}
close $handle
if {$window eq ""} {
    cannot_run "$sim_log names no window"
}

# ---- Design ------------------------------------------------------------------

foreach lib $libraries {
    read_liberty $lib
}
read_verilog $netlist
link_design [setting DESIGN_TOP]
read_spef $spef
read_sdc $sdc

# Tie cells and unused outputs drive nets without parasitics
set unannotated_drivers "unknown"
regexp {Found (\d+) unannotated drivers} [captured report_parasitic_annotation] -> unannotated_drivers

# The tree is built, so clock pins see its own slews and arrivals
set_propagated_clock [all_clocks]

# ---- Activity ----------------------------------------------------------------

read_vcd -scope $scope $activity

set annotated 0
set unannotated -1
foreach line [split [captured report_activity_annotation] "\n"] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
        if {$source eq "unannotated"} {
            set unannotated $count
        } else {
            incr annotated $count
        }
    }
}
if {$unannotated < 0} {
    cannot_run "the annotation report gives no count of unannotated pins"
}
set pins [expr {$annotated + $unannotated}]
set share [expr {$pins > 0 ? 100.0 * $annotated / $pins : 0.0}]

# ---- Power -------------------------------------------------------------------

set power [json::json2dict [captured report_power -format json -digits 6]]

if {[info exists ::env(POWER_SPOIL)] && $::env(POWER_SPOIL) eq "section"} {
    dict unset power Macro
    puts "self-test: the macro group is taken out of the power report"
}

set groups {
    Clock         "clock network"
    Sequential    "sequential"
    Combinational "combinational"
    Macro         "macro"
    Total         "total"
}
set kinds {internal switching leakage total}

set missing {}
foreach {group label} $groups {
    foreach kind $kinds {
        if {![dict exists $power $group $kind] || ![string is double -strict [dict get $power $group $kind]]} {
            lappend missing "$group $kind"
        }
    }
}

# ---- Report ------------------------------------------------------------------

set clock_periods {}
foreach clock [all_clocks] {
    lappend clock_periods "[get_name $clock] [format %.2f [get_property $clock period]] ns"
}

puts "idle power of $netlist"
puts [format "%-12s %s" "activity" $activity]
puts [format "%-12s %s" "scope" $scope]
puts [format "%-12s %s" "window" $window]
puts [format "%-12s %s" "corner" $corner]
puts [format "%-12s %s" "clocks" [join $clock_periods {, }]]
puts [format "%-12s %s" "layout" $layout]
puts [format "%-12s %s, %s drivers without parasitics" "parasitics" $spef $unannotated_drivers]
puts [format "%-12s %s" "constraints" $sdc]
puts [format "%-12s %d of %d pins (%.1f%%)" "annotated" $annotated $pins $share]
puts ""
puts [format "%-16s %12s %12s %12s %12s" "group (mW)" "internal" "switching" "leakage" "total"]
foreach {group label} $groups {
    set row [format "%-16s" $label]
    foreach kind $kinds {
        if {[dict exists $power $group $kind] && [string is double -strict [dict get $power $group $kind]]} {
            append row [format " %12.4f" [expr {1000.0 * [dict get $power $group $kind]}]]
        } else {
            append row [format " %12s" "-"]
        }
    }
    puts $row
}
puts ""

# ---- Result ------------------------------------------------------------------

if {$share < $min_share} {
    puts [format "RESULT idle power: FAIL, the activity annotates %.1f%% of the pins, under %s%%" \
              $share $min_share]
    exit 1
}
if {[llength $missing] > 0} {
    puts "RESULT idle power: FAIL, the power report lacks [join $missing {, }]"
    exit 1
}
puts [format "RESULT idle power: passed, %.3f mW at %s, %.1f%% of the pins annotated" \
          [expr {1000.0 * [dict get $power Total total]}] $corner $share]
exit 0
