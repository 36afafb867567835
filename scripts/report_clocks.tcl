# ------------------------------------------------------------------------------
# report_clocks.tcl
# Clock insertion, skew and tree slew by mode and corner
# ------------------------------------------------------------------------------

set failures {}
set caught 0

proc failure {message} {
    puts "FAIL $message"
    lappend ::failures $message
}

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
    if {![file isfile $path]} {
        cannot_run "$path is missing"
    }
    return $path
}

# ---- Corners -----------------------------------------------------------------

set corners {slow typ fast}

proc read_corners {} {
    define_corners {*}$::corners
    foreach corner $::corners {
        set suffix [string toupper $corner]
        foreach lib [list [setting LIB_$suffix] {*}[setting MACRO_LIBS_$suffix]] {
            read_liberty -corner $corner [require_file $lib]
        }
    }
}

# ---- Parasitics --------------------------------------------------------------

# The caller picks one source for every figure. With CLOCK_SPEF_DIR the
# sign-off run's SPEF of each corner is read, and must be there and newer than
# the layout. Without it the layout is extracted with the platform's rules and
# the SPEF is kept for the next mode.
proc read_parasitics {def} {
    set directory [expr {[info exists ::env(CLOCK_SPEF_DIR)] ? $::env(CLOCK_SPEF_DIR) : ""}]
    if {$directory ne ""} {
        foreach corner $::corners {
            set files [lsort [glob -nocomplain -directory $directory *${corner}*.spef]]
            if {[llength $files] != 1} {
                cannot_run "$directory holds [llength $files] sign-off SPEF files of corner $corner, where one is needed"
            }
            if {[file mtime [lindex $files 0]] < [file mtime $def]} {
                cannot_run "the sign-off SPEF [lindex $files 0] is older than $def"
            }
            read_spef -corner $corner [lindex $files 0]
        }
        return "sign-off SPEF in $directory"
    }

    set spef [setting CLOCK_SPEF]
    if {![file isfile $spef]} {
        extract_parasitics -ext_model_file [require_file [setting CLOCK_RCX_RULES]]
        file mkdir [file dirname $spef]
        write_spef $spef
    }
    read_spef $spef
    return "$spef, extracted with [file tail [setting CLOCK_RCX_RULES]] at every corner"
}

# ---- Clock tree pins ---------------------------------------------------------

# The clock passes buffers and inverters from their input, and clock gates
# from CLK to GCLK. Any other load pin is a sink.
proc next_net {pin} {
    set inst [get_cells -of_objects $pin]
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    set inputs [get_pins -of_objects $inst -filter "direction == input"]
    foreach output $outputs {
        if {[get_property $output lib_pin_name] eq "GCLK"} {
            return [expr {[get_property $pin lib_pin_name] eq "CLK" ? [get_nets -quiet -of_objects $output] : ""}]
        }
    }
    if {[llength $inputs] == 1 && [llength $outputs] == 1} {
        return [get_nets -quiet -of_objects $outputs]
    }
    return ""
}

# Every pin on the nets below a clock port, drivers, loads and sinks
proc tree_pins {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        cannot_run "the layout has no clock port $port"
    }
    set pins {}
    set pending [get_nets [[$bterm getNet] getName]]
    set seen {}
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set net_name [get_full_name $net]
        if {[dict exists $seen $net_name]} {
            continue
        }
        dict set seen $net_name 1
        foreach pin [get_pins -of_objects $net] {
            lappend pins $pin
            if {[get_property $pin direction] eq "input"} {
                set next [next_net $pin]
                if {$next ne ""} {
                    lappend pending $next
                }
            }
        }
    }
    return $pins
}

# ---- Slew limit --------------------------------------------------------------

# Clock-path slew limits of the constraints, read from the mode's SDC and the
# files that it sources, as {clock limit}; an empty clock list means every clock
proc clock_slew_limits {path} {
    set limits {}
    set handle [open [require_file $path]]
    set text [read $handle]
    close $handle
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[regexp {^source\s+(\S+)$} $line -> sourced] && [file isfile $sourced]} {
            lappend limits {*}[clock_slew_limits $sourced]
            continue
        }
        if {![string match "set_max_transition*" $line] || [string first "-clock_path" $line] < 0} {
            continue
        }
        if {![regexp {^set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)\s+(?:-clock_path\s+)?\[get_clocks\s+\{?([^\]\}]*)\}?\]} \
                $line -> limit clocks]} {
            cannot_run "$path: clock-path slew limit not understood: $line"
        }
        lappend limits [list $clocks $limit]
    }
    return $limits
}

# ---- Latency -----------------------------------------------------------------

# Minimum and maximum latency over the clock pins of the registers and
# macros of a clock at one corner, with the pins that hold them, worst of
# the rising and falling edge
proc latency {clock corner} {
    set file $::work/latency_${clock}_${corner}.txt
    report_clock_latency -clock $clock -scene $corner -digits 4 > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    set found {}
    foreach block [regexp -all -inline {(?:rise -> rise|fall -> fall).*?skew} $text] {
        if {![regexp {\n\s*(-?[0-9.]+)\s+network latency (\S+)\n\s+(-?[0-9.]+) network latency (\S+)} \
                $block -> low low_pin high high_pin] ||
            ![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\n\s+(-?[0-9.]+) skew} $block -> total_low total_high skew]} {
            cannot_run "clock latency report of $clock at $corner not understood, see $file"
        }
        if {$found eq ""} {
            set found [list $total_low $total_high $skew $low_pin $high_pin]
            continue
        }
        lassign $found worst_low worst_high worst_skew
        if {$skew > $worst_skew} {
            set found [list $total_low $total_high $skew $low_pin $high_pin]
        }
        lset found 0 [expr {min($worst_low, $total_low)}]
        lset found 1 [expr {max($worst_high, $total_high)}]
    }
    if {$found eq ""} {
        cannot_run "no latency of $clock at $corner, see $file"
    }
    return $found
}

# ---- Self-test ---------------------------------------------------------------

# delay: one leaf buffer of the first clock gets 1.5 ns more, so that the
# registers behind it arrive late. slew: a copy of the constraints gets a
# clock-path slew limit that no tree meets. Either returns the sink pins or
# the clock that must then fail.
proc spoil_delay {} {
    set clock [lindex [all_clocks] 0]
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set net [get_nets -of_objects $pin]
        foreach driver [get_pins -of_objects $net -filter "direction == output"] {
            set inst [get_cells -of_objects $driver]
            set inputs [get_pins -of_objects $inst -filter "direction == input"]
            if {[llength $inputs] == 1} {
                foreach corner $::corners {
                    set_assigned_delay -cell -scene $corner -from $inputs -to $driver 1.5
                }
                puts "self-test: 1.5 ns added to [get_full_name $inst] on [get_name $clock]"
                return [lmap load [get_pins -of_objects $net -filter "direction == input"] {get_full_name $load}]
            }
        }
    }
    cannot_run "self-test: no leaf buffer found"
}

proc spoil_constraints {sdc} {
    set copy $::work/[file rootname [file tail $sdc]]_spoiled.sdc
    file copy -force $sdc $copy
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    if {![regexp {create_clock -name (\S+)} $text -> clock]} {
        cannot_run "self-test: $sdc creates no clock"
    }
    set handle [open $copy a]
    puts $handle "set_max_transition -clock_path 0.010 \[get_clocks $clock\]"
    close $handle
    puts "self-test: $copy limits the clock-path slew of $clock to 0.010 ns"
    return [list $copy $clock]
}

# ---- Run ---------------------------------------------------------------------

if {[catch {
    set mode [setting CLOCK_MODE]
    set sdc [require_file [setting CLOCK_SDC]]
    set work [setting CLOCK_WORK]
    set insertion_max [setting CLOCK_INSERTION_MAX]
    set skew_max [setting CLOCK_SKEW_MAX]
    file mkdir $work

    read_corners
    foreach lef [list [setting TECH_LEF] [setting STDCELL_LEF] {*}[setting MACRO_LEFS]] {
        read_lef [require_file $lef]
    }
    set def [require_file [setting CLOCK_DEF]]
    read_def $def
    set parasitics [read_parasitics $def]

    set spoil [expr {[info exists ::env(CLOCK_SPOIL)] ? $::env(CLOCK_SPOIL) : ""}]
    set spoiled ""
    if {$spoil eq "slew"} {
        lassign [spoil_constraints $sdc] sdc spoiled
    }

    # The constraints count port budgets from the tree once it is built
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    if {$spoil eq "delay"} {
        set spoiled [spoil_delay]
    } elseif {$spoil ni {"" slew}} {
        cannot_run "CLOCK_SPOIL is $spoil, not delay or slew"
    }
} message]} {
    cannot_run $message
}

# ---- Insertion and skew ------------------------------------------------------

puts "parasitics: $parasitics"
puts "latency: late arrival with the constraints' derates for the maximum, early for the minimum"
puts [format "%-6s %-6s %-9s %6s %8s %8s %8s  %s" mode corner clock sinks "min ns" "max ns" "skew ns" "latest sink"]
set summary {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sinks [llength [all_registers -clock $clock -clock_pins]]
    set worst_high 0.0
    set worst_skew 0.0
    if {$sinks == 0} {
        failure "$name reaches no register in $mode"
        continue
    }
    foreach corner $corners {
        lassign [latency $name $corner] low high skew low_pin high_pin
        puts [format "%-6s %-6s %-9s %6d %8.3f %8.3f %8.3f  %s" $mode $corner $name $sinks $low $high $skew $high_pin]
        set worst_high [expr {max($worst_high, $high)}]
        set worst_skew [expr {max($worst_skew, $skew)}]
        if {$high > $insertion_max} {
            failure "$name $mode $corner: insertion [format %.3f $high] ns over $insertion_max ns at $high_pin"
            if {$high_pin in $spoiled} { set caught 1 }
        }
        if {$skew > $skew_max} {
            failure "$name $mode $corner: skew [format %.3f $skew] ns over $skew_max ns, from $low_pin to $high_pin"
            if {$high_pin in $spoiled} { set caught 1 }
        }
    }
    lappend summary [format "%s insertion %.3f skew %.3f" $name $worst_high $worst_skew]
}

# ---- Tree slew ---------------------------------------------------------------

# The slew of a pin is its worst over the corners, which is what a limit at
# every corner is held to
set limits [clock_slew_limits $sdc]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set limit ""
    foreach entry $limits {
        lassign $entry clocks value
        if {$clocks eq "" || $name in $clocks} {
            set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
        }
    }
    set worst 0.0
    set worst_pin ""
    set over 0
    set pins {}
    foreach source [get_property $clock sources] {
        lappend pins {*}[tree_pins [get_full_name $source]]
    }
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$limit ne "" && $slew > $limit} {
            incr over
        }
    }
    set text [format "clock tree slew %-9s %6d pins, worst %.3f ns at %s" $name [llength $pins] $worst $worst_pin]
    if {$limit eq ""} {
        puts "$text, no clock-path limit in the constraints"
    } else {
        puts "$text, limit $limit ns"
        if {$over > 0} {
            failure "$name $mode: $over clock tree pins over the slew limit of $limit ns, worst $worst_pin"
            if {$spoil eq "slew" && $name eq $spoiled} { set caught 1 }
        }
    }
}

# ---- Result ------------------------------------------------------------------

if {$spoiled ne ""} {
    puts "self-test: the spoiled $spoil is [expr {$caught ? "caught" : "NOT caught"}]"
}
if {[llength $failures] > 0} {
    puts "RESULT clock trees $mode: FAIL, [llength $failures] limits missed, [join $summary {, }] ns\
        (limits $insertion_max and $skew_max ns)"
    exit 1
}
puts "RESULT clock trees $mode: passed at [join $corners {, }], [join $summary {, }] ns\
    (limits $insertion_max and $skew_max ns)"
exit 0
