# ------------------------------------------------------------------------------
# metal_check.tcl
# Read-back checks of a DEF after a metal-only route
# ------------------------------------------------------------------------------

source flow/common.tcl
source eco/eco_wires.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
puts "read back: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

set handle [open $::env(ROUTE_NETS)]
set route_names {}
foreach line [split [read $handle] "\n"] {
    if {[string trim $line] ne ""} {
        lappend route_names [string trim $line]
    }
}
close $handle
if {[llength $route_names] == 0} {
    fail "$::env(ROUTE_NETS) names no net"
}

# ---- Design rules ------------------------------------------------------------

# The whole layout is checked, and a violation counts when one of its shapes
# belongs to a rerouted net. Names are compared without their escapes, which
# the report may leave out.
set drc_report $reports/metal_check_drc.rpt
file delete -force $drc_report
drt::check_drc -output_file $drc_report
if {![file exists $drc_report]} {
    fail "the rule check wrote no report"
}
set handle [open $drc_report]
set text [read $handle]
close $handle
set plain_names [lmap name $route_names {string map {\\ {}} $name}]
set markers 0
set ours 0
foreach marker [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    incr markers
    set sources ""
    regexp -line {srcs:(.*)$} $marker match sources
    foreach source [split [string trim $sources]] {
        if {[string range $source 0 3] eq "net:" && [string map {\\ {}} [string range $source 4 end]] in $plain_names} {
            incr ours
            break
        }
    }
}
puts "rule violations: $markers in the layout, $ours on rerouted nets"

# ---- Connections -------------------------------------------------------------

# Shapes of a net's wire and pins as nodes, each a list of {layer rect}; a
# via is one node on its layers, a pin one node over all its shapes
proc net_nodes {net} {
    set nodes {}
    set pins 0
    foreach iterm [$net getITerms] {
        lappend nodes [$iterm getGeometries]
        incr pins
    }
    foreach bterm [$net getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [$box getTechLayer] [$box getBox]]
            }
        }
        lappend nodes $shapes
        incr pins
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            lappend nodes [shape_boxes $shape]
        }
    }
    return [list $pins $nodes]
}

# Pins come first among the nodes, so a net is joined when every pin lands in
# the group of the first one
proc open_pins {net} {
    lassign [net_nodes $net] pins nodes
    set count [llength $nodes]
    set reached [list 0]
    set seen(0) 1
    for {set index 0} {$index < [llength $reached]} {incr index} {
        set node [lindex $nodes [lindex $reached $index]]
        for {set other 0} {$other < $count} {incr other} {
            if {![info exists seen($other)] && [shapes_touch $node [lindex $nodes $other]]} {
                set seen($other) 1
                lappend reached $other
            }
        }
    }
    set open 0
    for {set pin 1} {$pin < $pins} {incr pin} {
        if {![info exists seen($pin)]} {
            incr open
        }
    }
    return $open
}

set lines [list [format "%-44s %5s %5s %9s" net pins open antennas]]
set open_total 0
set antenna_total 0
foreach name $route_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "net $name is not in $::env(CHECK_DEF)"
    }
    set open [open_pins $net]
    set antennas [check_antennas -net $name]
    incr open_total $open
    incr antenna_total $antennas
    lappend lines [format "%-44s %5d %5d %9d" $name \
        [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] $open $antennas]
}

set handle [open $reports/metal_check.rpt w]
puts $handle [join $lines "\n"]
puts $handle ""
puts $handle [format "%-28s %d" "rule violations" $markers]
puts $handle [format "%-28s %d" "on rerouted nets" $ours]
puts $handle [format "%-28s %d" "pins left open" $open_total]
puts $handle [format "%-28s %d" "antenna violations" $antenna_total]
close $handle
puts "pins left open on rerouted nets: $open_total"
puts "antenna violations on rerouted nets: $antenna_total"

if {$ours > 0 || $open_total > 0 || $antenna_total > 0} {
    fail "$ours rule violations, $open_total open pins and $antenna_total antenna violations on rerouted nets"
}
