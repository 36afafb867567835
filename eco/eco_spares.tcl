# ------------------------------------------------------------------------------
# eco_spares.tcl
# Spare claim, base nets and timing of metal-only changes
# ------------------------------------------------------------------------------

# ---- Spares ------------------------------------------------------------------

# A spare is free while every input that the base tied is still on a tie net
# of its group. Spares whose pins the router found shut in by held wires are
# left out.
proc index_spares {prefix exclude_file} {
    set ::spare_pattern "^${prefix}_g(\[0-9\]+)_(\[a-z0-9_\]+)_(\[0-9\]+)\$"
    set ::tie_pattern "^${prefix}_g\[0-9\]+_lo_\[0-9\]+\$"
    set ::spares [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $::spare_pattern [$inst getName] match group kind index] && $kind ni {tie}} {
            dict lappend ::spares $kind $inst
        }
    }
    if {[dict size $::spares] == 0} {
        fail "the start database holds no spare named ${prefix}_g*"
    }
    set ::excluded {}
    set handle [open $exclude_file]
    foreach line [split [read $handle] "\n"] {
        set name [string trim [lindex [split $line "#"] 0]]
        if {$name ne ""} {
            if {[[ord::get_db_block] findInst $name] eq "NULL"} {
                fail "excluded spare $name is not in the start database"
            }
            lappend ::excluded $name
        }
    }
    close $handle
    set ::claimed {}
    set ::claim_lines {}
    set ::flop_spans [dict create]
    set ::renamed {}
}

proc is_tie_net {net} {
    return [expr {$net ne "NULL" && [regexp $::tie_pattern [$net getName]]}]
}

proc tied_inputs {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [is_tie_net [$iterm getNet]]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc is_free {inst} {
    if {[lsearch -exact $::claimed $inst] >= 0 || [$inst getName] in $::excluded} {
        return 0
    }
    set tied [tied_inputs $inst]
    if {[$inst findITerm CLK] ne "NULL"} {
        return [expr {[llength $tied] == 1 && [[lindex $tied 0] getMTerm] ne "NULL" &&
                      [[[lindex $tied 0] getMTerm] getName] eq "D"}]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $tied $iterm] < 0} {
            return 0
        }
    }
    return 1
}

# Mean of the driver cells of the given nets, the place that a gate joins
proc net_centre {nets} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach net $nets {
        set driver [driver_of $net]
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                foreach pin [$bterm getBPins] {
                    set box [$pin getBBox]
                    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                    incr count
                }
            }
            continue
        }
        lassign [centre [$driver getInst]] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count == 0} {
        fail "no placed driver among [lmap net $nets {$net getName}]"
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# The nearest free spare of a kind whose own nets the change may reroute
proc claim {kind x y extra_nets} {
    if {![dict exists $::spares $kind]} {
        fail "the base has no spare of kind $kind"
    }
    set best ""
    foreach inst [dict get $::spares $kind] {
        if {![is_free $inst]} {
            continue
        }
        set nets [lmap iterm [tied_inputs $inst] {$iterm getNet}]

        # A flop at the end of a chain would put its state on a scan output
        if {[$inst findITerm Q] ne "NULL"} {
            if {[llength [[[$inst findITerm Q] getNet] getBTerms]] > 0} {
                continue
            }
            lappend nets [[$inst findITerm Q] getNet]
            foreach pin $extra_nets {
                lappend nets [[$inst findITerm $pin] getNet]
            }
        }
        set usable 1
        foreach net $nets {
            if {![on_allowed_layers $net]} {
                set usable 0
            }
        }
        if {!$usable} {
            continue
        }
        set span [distance $inst $x $y]
        if {$best eq "" || $span < [lindex $best 0]} {
            set best [list $span $inst]
        }
    }
    if {$best eq ""} {
        fail "no free spare of kind $kind is left on the layers $::allowed"
    }
    lassign $best span inst
    lappend ::claimed $inst
    $inst setDoNotTouch 0
    return [list $inst $span]
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    fail "[$inst getName] has no output"
}

proc move_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
}

# A spare gate of the given kind on the given input nets, near the logic that
# it joins; its output drives a new net named after the function
proc spare_gate {kind name args} {
    set nets {}
    foreach {pin net} $args {
        lappend nets $net
    }
    lassign [net_centre $nets] x y
    lassign [claim $kind $x $y {}] inst span
    foreach {pin net} $args {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            fail "spare [$inst getName] has no pin $pin"
        }
        move_pin $iterm $net
    }
    foreach iterm [tied_inputs $inst] {
        fail "input [[$iterm getMTerm] getName] of [$inst getName] stays tied"
    }
    set output [new_net ${::eco_name}_${name}_net]
    move_pin [output_pin $inst] $output
    lappend ::claim_lines [format "%-26s %-30s %-8s %8.1f" $name [$inst getName] $kind [microns $span]]
    return $output
}

# A spare flop of a domain is reserved first, so that the logic can read its
# Q, and takes the register's function when its D is loaded; clock, reset and
# scan stay as the base stitched them
proc reserve_flop {kind x y extra_nets} {
    lassign [claim $kind $x $y $extra_nets] inst span
    dict set ::flop_spans $inst $span
    return [list $inst [[$inst findITerm Q] getNet]]
}

# The flop takes the instance name that synthesis of the patched RTL gives the
# register, since sign-off pairs registers and crossings by name
proc load_flop {inst name d_net} {
    move_pin [$inst findITerm D] $d_net
    set spare [$inst getName]
    lappend ::claim_lines [format "%-26s %-30s %-8s %8.1f" $name $spare \
        [lindex [split $spare _] 2]_flop [microns [dict get $::flop_spans $inst]]]
    lappend ::renamed [list $inst $spare [synthesized_name $::env(ECO_NETLIST) $name]]
}

# A free inverter whose input stays on its tie net gives a constant 1
proc spare_one {name x y} {
    lassign [claim inv $x $y {}] inst span
    set output [new_net ${::eco_name}_${name}_net]
    move_pin [output_pin $inst] $output
    lappend ::claim_lines [format "%-26s %-30s %-8s %8.1f" $name [$inst getName] inv [microns $span]]
    return $output
}

# ---- Base nets by structure --------------------------------------------------

# The change reads nets of the base that synthesis named freely; each is
# found from register and port pins, and the cells on the way must be the
# expected ones
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc driver_cell {net masters} {
    set driver [driver_of $net]
    if {$driver eq ""} {
        fail "net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ni $masters} {
        fail "net [$net getName] is driven by [[$inst getMaster] getName], not by one of $masters"
    }
    return $inst
}

# ---- Timing table ------------------------------------------------------------

proc timing_table {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    set lines [list [format "%-6s %-5s %9s %10s %6s %9s %10s %6s" mode corner \
        "setup WNS" "setup TNS" ends "hold WNS" "hold TNS" ends]]
    foreach {scene mode corner} {slow func slow fast func fast shift_slow shift slow shift_fast shift fast} {
        lassign [scene_slack $scene max] setup_worst setup_total setup_count
        lassign [scene_slack $scene min] hold_worst hold_total hold_count
        lappend lines [format "%-6s %-5s %9.3f %10.3f %6d %9.3f %10.3f %6d" $mode $corner \
            $setup_worst $setup_total $setup_count $hold_worst $hold_total $hold_count]
    }
    return [join $lines "\n"]
}
