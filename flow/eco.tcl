# ------------------------------------------------------------------------------
# eco.tcl
# Timing and design-rule ECO on the routed hse
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/timing.tcl
source flow/route_checks.tcl

load_timed_stage 5_2_drt
set block [ord::get_db_block]

set_dont_use $::env(LATE_DONT_USE_CELLS)
source flow/clock_layers.tcl
source flow/padding.tcl

# ---- Measurement -------------------------------------------------------------

# Violations of one design-rule limit in one scene. A scene without the
# check fails, since it would otherwise pass unseen.
proc limit_violations {scene kind} {
    with_output_to_variable worst {report_check_types -scenes $scene -$kind}
    if {![regexp -line {\((MET|VIOLATED)\)$} $worst]} {
        fail "scene $scene has no $kind check"
    }
    with_output_to_variable failing {report_check_types -scenes $scene -$kind -violators}
    return [regexp -all -line {\(VIOLATED\)$} $failing]
}

# Extracts the routed wires and times every scene on them. Returns the
# violations summed over the scenes and the table of figures, which also goes
# to reports/NAME.rpt.
proc measure_design {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::build/5_3_eco.spef
    read_spef $::build/5_3_eco.spef

    set lines [list [format "%-12s %9s %10s %6s %9s %10s %6s %6s %6s %6s" scene \
        "setup WNS" "setup TNS" ends "hold WNS" "hold TNS" ends slew cap fanout]]
    set violations 0
    foreach scene $::timing_scenes {
        lassign [scene_slack $scene max] setup_worst setup_total setup_count
        lassign [scene_slack $scene min] hold_worst hold_total hold_count
        set limits {}
        foreach kind {max_slew max_capacitance max_fanout} {
            set count [limit_violations $scene $kind]
            lappend limits $count
            incr violations $count
        }
        incr violations [expr {$setup_count + $hold_count}]
        lappend lines [format "%-12s %9.3f %10.3f %6d %9.3f %10.3f %6d %6d %6d %6d" $scene \
            $setup_worst $setup_total $setup_count $hold_worst $hold_total $hold_count {*}$limits]
    }
    set table [join $lines "\n"]
    set handle [open $::reports/$name.rpt w]
    puts $handle $table
    close $handle
    puts $table
    return [list $violations $table]
}

# ---- Cell changes ------------------------------------------------------------

proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $state
}

# Logic function of a master's output in its Liberty view, such as A or !(A*B)
proc output_function {master} {
    foreach pin [get_lib_pins -of_objects [get_lib_cells */$master]] {
        if {[get_property $pin direction] eq "output"} {
            return [get_property $pin function]
        }
    }
    return ""
}

# The final netlist must stay provably equal to the RTL. A repair may add or
# remove buffers, inverters, delay cells and diodes, and may resize a cell
# only to one of the same function. Anything else ends the stage.
proc check_cell_changes {before} {
    set after [cell_state]
    set added {}
    set resized 0
    set removed 0
    set moved 0
    dict for {name state} $after {
        set master [lindex $state 0]
        if {![dict exists $before $name]} {
            if {[output_function $master] ni {A !A} && $master ne $::env(ANTENNA_DIODE)} {
                fail "the repair added $name ($master), which is not a buffer"
            }
            lappend added $master
            continue
        }
        lassign [dict get $before $name] old_master x y
        if {$old_master ne $master} {
            if {[output_function $old_master] ne [output_function $master]} {
                fail "the repair changed $name from $old_master to $master"
            }
            incr resized
        } elseif {[list $x $y] ne [lrange $state 1 2]} {
            incr moved
        }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            if {[output_function [lindex $state 0]] ni {A !A}} {
                fail "the repair removed $name ([lindex $state 0]), which is not a buffer"
            }
            incr removed
        }
    }
    set masters {}
    foreach master [lsort -unique $added] {
        lappend masters "$master [llength [lsearch -all -exact $added $master]]"
    }
    return [list [llength $added] $resized $removed $moved [join $masters ", "]]
}

# Cells that the repair did not touch are locked while the new and resized
# ones are legalized, so that no routed neighbour moves
proc place_changed_cells {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
            [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# ---- Clock gates -------------------------------------------------------------

# The tree builder can hang a clock gate on a tree buffer far from it, and
# the gated branch then ends late by the delay of that wire. The cell that
# takes the clock into each gate (the gate, or the buffer that the builder
# put before it alone) moves to the nearest tree buffer of the same clock and
# edge whose output is no later than that of its driver, where the driver
# lies more than CLOCK_GATE_REACH um away. Both nets are routed again. The
# arrivals are those before any move, so the reach must pick out single far
# gates and not a chain of them.
# Rise and fall arrival of a tree pin, and the clocks that reach it
proc clock_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall] \
        [lsort [lmap clock [get_property $pin clocks] {get_full_name $clock}]]]
}

proc distance_um {first second} {
    lassign [$first getLocation] ax ay
    lassign [$second getLocation] bx by
    return [microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

proc reconnect_far_gates {reach} {
    set block [ord::get_db_block]
    set tree {}
    foreach inst [$block getInsts] {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [is_tree_cell [$inst getMaster]] && [$output getNet] ne "NULL" &&
            [[$inst getMaster] findMTerm GCLK] eq "NULL" && [[$output getNet] getSigType] eq "CLOCK" &&
            ![string match clkgate_* [$inst getName]]} {
            lappend tree $inst
        }
    }
    set moved {}
    foreach gate [$block getInsts] {
        if {[[$gate getMaster] findMTerm GCLK] eq "NULL"} {
            continue
        }
        set taker $gate
        set input [$gate findITerm CLK]
        set driver [[$input getNet] getFirstOutput]
        if {$driver ne "NULL" && [llength [[$input getNet] getITerms]] == 2 &&
            [string match clkgate_* [[$driver getInst] getName]]} {
            set taker [$driver getInst]
            set input [$taker findITerm A]
            set driver [[$input getNet] getFirstOutput]
        }
        if {$driver eq "NULL" || [distance_um [$driver getInst] $taker] <= $reach} {
            continue
        }
        lassign [clock_arrival $driver] rise fall clocks
        set best ""
        set best_distance $reach
        foreach candidate $tree {
            set output [$candidate getFirstOutput]
            if {$candidate eq [$driver getInst] || $candidate eq $taker} {
                continue
            }
            set distance [distance_um $candidate $taker]
            if {$distance >= $best_distance} {
                continue
            }
            lassign [clock_arrival $output] candidate_rise candidate_fall candidate_clocks
            if {$candidate_clocks eq $clocks && ($rise < $fall) == ($candidate_rise < $candidate_fall) &&
                min($candidate_rise, $candidate_fall) <= min($rise, $fall)} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            continue
        }
        set old_net [$input getNet]
        set new_net [[$best getFirstOutput] getNet]
        puts [format "clock gate %s: %s from %s (%.0f um) to %s (%.0f um)" [$gate getName] [$taker getName] \
            [[$driver getInst] getName] [distance_um [$driver getInst] $taker] [$best getName] $best_distance]
        $input disconnect
        $input connect $new_net
        foreach net [list $old_net $new_net] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        lappend moved [$taker getName]
    }
    return $moved
}

set gates_moved {}
if {[info exists ::env(CLOCK_GATE_REACH)] && $::env(CLOCK_GATE_REACH) ne ""} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set gates_moved [reconnect_far_gates $::env(CLOCK_GATE_REACH)]
}
if {[llength $gates_moved] > 0} {
    foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    remove_fillers
    global_route -start_incremental
    filler_placement $::env(FILL_CELLS)
    global_connect
    global_route -end_incremental
    lassign [detailed_route_round $reports/5_3_eco_gate_violations.rpt 0] markers antennas
    if {$markers + $antennas > 0} {
        fail "the route of the moved clock gates left $markers violations and $antennas antenna violations"
    }
}

# ---- Routed timing before repair ---------------------------------------------

lassign [measure_design 5_3_eco_before] violations table_before
set summary [open $reports/5_3_eco.rpt w]
puts $summary "before repair\n$table_before\n"

if {[llength $gates_moved] > 0} {
    puts $summary "clock gates moved to a nearer tree buffer: [join $gates_moved {, }]\n"
}
if {$violations == 0} {
    puts "ECO: nothing to repair"
    if {[llength $gates_moved] > 0} {
        puts $summary "nothing to repair"
        close $summary
        save_stage 5_3_eco
        exit 0
    }
    puts $summary "nothing to repair, the routed database is kept unchanged"
    close $summary

    # cp and not file copy, which keeps the date of the routed database, so
    # that make saw the stage older than its stamp and ran it at every call
    exec cp $build/5_2_drt.odb $build/5_3_eco.odb
    exit 0
}
puts "ECO: $violations violations to repair"

# ---- Routing capacity --------------------------------------------------------

# The incremental route must see the capacities of the global route
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
lassign $::env(GRT_MACRO_ADJUSTMENT) macro_layer macro_adjustment
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set_global_routing_region_adjustment \
            [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] \
            -layer $macro_layer -adjustment $macro_adjustment
    }
}

# ---- Repair ------------------------------------------------------------------

set trunk_misses_before [report_trunk_wires 5_3_eco_before]

# Setup repair keeps the logic as it is: no pin swaps, clones, removed
# buffers or changes to the clock tree
remove_fillers
set before [cell_state]
set area_before [rsz::design_area]
global_route -start_incremental
repair_design {*}[tool_options repair_design]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp \
    {*}[tool_options eco_repair_timing]
place_changed_cells $before
lassign [check_cell_changes $before] added resized removed moved added_masters
set area_after [rsz::design_area]
filler_placement $::env(FILL_CELLS)
global_connect
global_route -end_incremental

# ---- Detailed route ----------------------------------------------------------

set violations_report $reports/5_3_eco_violations.rpt

lassign [detailed_route_round $violations_report 0] markers antennas

# ---- Antennas ----------------------------------------------------------------

# Rerouted nets can break the antenna rules again. Diodes need free sites, so
# the fill is taken out around each repair.
set diodes 0
for {set round 1} {$round <= $::env(DRT_ROUNDS) && $markers + $antennas > 0} {incr round} {
    if {$antennas > 0} {
        remove_fillers
        set before_diodes [cell_state]
        repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
        place_changed_cells $before_diodes
        incr diodes [lindex [check_cell_changes $before_diodes] 0]
        filler_placement $::env(FILL_CELLS)
        global_connect
    }
    lassign [detailed_route_round $violations_report $round] markers antennas
}

# ---- Checks ------------------------------------------------------------------

check_antennas -report_file $reports/5_3_eco_antenna.rpt
check_placement -verbose
check_supply_pins

# The router may move a trunk off its layers with only a warning. Segments
# that the routed input already had are left to its own stage.
set trunk_misses [report_trunk_wires 5_3_eco]
if {$trunk_misses > $trunk_misses_before} {
    save_stage 5_3_eco_failed
    fail "$trunk_misses trunk segments leave $::env(CLOCK_TRUNK_MIN) to $::env(CLOCK_TRUNK_MAX),\
        $trunk_misses_before before repair, see $reports/5_3_eco_trunks.rpt"
}

save_stage 5_3_eco

# ---- Routed timing after repair ----------------------------------------------

lassign [measure_design 5_3_eco_after] remaining table_after
report_worst_paths 5_3_eco

puts $summary "after repair\n$table_after\n"
puts $summary [format "%-22s %s" "cells added" [expr {$added > 0 ? "$added ($added_masters)" : 0}]]
puts $summary [format "%-22s %s" "cells resized" $resized]
puts $summary [format "%-22s %s" "cells removed" $removed]
puts $summary [format "%-22s %s" "other cells moved" $moved]
puts $summary [format "%-22s %s" "antenna diodes" $diodes]
puts $summary [format "%-22s %.0f um2 to %.0f um2" "cell area" \
    [expr {$area_before * 1e12}] [expr {$area_after * 1e12}]]
puts $summary [format "%-22s %s" "router violations" $markers]
puts $summary [format "%-22s %s" "antenna violations" $antennas]
puts $summary [format "%-22s %s to %s" "trunk segments off" $trunk_misses_before $trunk_misses]
puts $summary [format "%-22s %s to %s" "violations, all scenes" $violations $remaining]
close $summary
puts "ECO: $violations violations before repair, $remaining after"
