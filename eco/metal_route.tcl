# ------------------------------------------------------------------------------
# metal_route.tcl
# Routing of unrouted nets with all other wires held
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/timing.tcl
source flow/product_rules.tcl
source eco/eco_wires.tcl
source eco/metal_keep.tcl

# Step times
set started [clock milliseconds]
proc step_time {name} {
    set now [clock milliseconds]
    puts [format "time: %-12s %7.1f s" $name [expr {($now - $::step_start) / 1000.0}]]
    set ::step_start $now
}
set step_start $started

# ---- Patched layout ----------------------------------------------------------

# The layout comes from the DEF only, because the router's scratch session
# crashes when it starts from the database
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(PATCHED_DEF)
source_tool_hooks
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
step_time read

# ---- Nets to route -----------------------------------------------------------

set handle [open $::env(ROUTE_NETS)]
set route_names {}
foreach line [split [read $handle] "\n"] {
    set name [string trim $line]
    if {$name ne ""} {
        lappend route_names $name
    }
}
close $handle
if {[llength $route_names] == 0} {
    fail "$::env(ROUTE_NETS) names no net"
}
if {[llength [lsort -unique $route_names]] != [llength $route_names]} {
    fail "$::env(ROUTE_NETS) names a net twice"
}

# The nets of KEEP_NETS are among those to route, and they hold their wires
# of the base, so only their new branches are routed
set kept_names {}
if {[info exists ::env(KEEP_NETS)] && $::env(KEEP_NETS) ne ""} {
    set handle [open $::env(KEEP_NETS)]
    foreach line [split [read $handle] "\n"] {
        set name [string trim $line]
        if {$name eq ""} {
            continue
        }
        if {$name ni $route_names} {
            fail "kept net $name of $::env(KEEP_NETS) is not among the nets to route"
        }
        lappend kept_names $name
    }
    close $handle
}

set route_nets {}
foreach name $route_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "net $name of $::env(ROUTE_NETS) is not in the patched DEF"
    }
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        fail "net $name is a supply or special net"
    }
    if {$name in $kept_names} {
        if {[$net getWire] eq "NULL" || [llength [$net getSWires]] > 0} {
            fail "kept net $name has no wire of its own in the patched DEF"
        }
    } elseif {[$net getWire] ne "NULL" || [llength [$net getSWires]] > 0} {
        fail "net $name still has wires in the patched DEF"
    }
    lappend route_nets $net
}

# Clock trunks keep to their own layers, which this stage does not give
set trunks {}
foreach net [clock_trunk_nets] {
    lappend trunks [$net getName]
}
foreach name $route_names {
    if {$name in $trunks} {
        fail "net $name is a clock trunk, which must stay on $::env(CLOCK_TRUNK_MIN) to $::env(CLOCK_TRUNK_MAX)"
    }
}

# A net with two pins or more and no wire that the list leaves out would stay
# open in the final layout
set open_nets {}
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && [llength [$net getSWires]] == 0 && [$net getName] ni $route_names &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend open_nets [$net getName]
    }
}
if {[llength $open_nets] > 0} {
    fail "[llength $open_nets] nets have no wire and are not to be routed, such as [lrange $open_nets 0 4]"
}
puts "nets to route: [llength $route_nets]"

# ---- Start state -------------------------------------------------------------

proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend state [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return [lsort -index 0 $state]
}

proc special_shapes {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    lappend shapes [list [$net getName] [$via getName] {*}[$sbox getViaXY]]
                } else {
                    lappend shapes [list [$net getName] [[$sbox getTechLayer] getName] \
                        [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            }
        }
    }
    return $shapes
}

set cells_before [cell_state]

# ---- Kept nets ---------------------------------------------------------------

if {[llength $kept_names] > 0} {
    set kept [keep_nets $kept_names [layer_range {*}$::env(ROUTE_LAYERS)]]
    puts "kept nets: [llength $kept_names]"
    step_time keep
}

# Every other routed net becomes a special net, its wire shapes copied box by
# box with their extensions and patches, so that the router takes them as
# fixed metal and can neither move nor reroute them. The wire itself is only
# detached, and goes back to its net before the DEF is written.
set held {}
set held_boxes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            odb::dbSBox_create $swire [shape_via $shape] {*}[$shape getViaXY] NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $swire [$shape getTechLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr held_boxes
    }
    $wire detach
    $net setSpecial
    lappend held $net $wire
}
set held_nets [expr {[llength $held] / 2}]
set held_before [special_shapes]
puts "held nets: $held_nets with $held_boxes shapes"
step_time hold

# ---- Layers ------------------------------------------------------------------

# ROUTE_LAYERS names the lowest and highest metal that the change may use.
# Routing keeps to the flow's lowest routing layer too, and the layer below it
# is then used for pin access only.
if {[llength $::env(ROUTE_LAYERS)] != 2} {
    fail "ROUTE_LAYERS ($::env(ROUTE_LAYERS)) must name the lowest and the highest metal"
}
lassign $::env(ROUTE_LAYERS) lowest highest
foreach name [list $lowest $highest $::env(MIN_ROUTING_LAYER)] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        fail "$name is no routing layer"
    }
}
set lowest_level  [[$tech findLayer $lowest] getRoutingLevel]
set highest_level [[$tech findLayer $highest] getRoutingLevel]
set bottom $lowest
if {[[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel] > $lowest_level} {
    set bottom $::env(MIN_ROUTING_LAYER)
}
set directions {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [[$tech findLayer $bottom] getRoutingLevel] &&
        [$layer getRoutingLevel] <= $highest_level} {
        lappend directions [$layer getDirection]
    }
}
if {"HORIZONTAL" ni $directions || "VERTICAL" ni $directions} {
    fail "routing from $bottom to $highest has no layer in one of the two directions"
}

set allowed [layer_range $lowest $highest]
puts "layers that may change: $allowed"
puts "routing layers: $bottom to $highest"

set_routing_layers -signal $bottom-$highest

# ---- Global route ------------------------------------------------------------

set congestion_report $reports/metal_route_congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -verbose

set unguided {}
foreach net $route_nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided] > 0} {
    fail "[llength $unguided] nets have no global route, such as [lrange $unguided 0 4]"
}
# The snapshot of the held wires is taken again with the kept wires in it
if {[llength $kept_names] > 0} {
    hold_kept $kept
    set held_before [special_shapes]
}
step_time global_route

# ---- Detailed route ----------------------------------------------------------

# Options of the router's own come from the hooks. Its antenna cure must add
# no cell here, and the cell check below fails the stage if it does.
set violations_report $reports/metal_route_violations.rpt
file delete -force $violations_report
detailed_route -output_drc $violations_report -bottom_routing_layer $bottom -top_routing_layer $highest \
    -verbose 1 {*}[tool_options metal_route]
if {![file exists $violations_report]} {
    fail "the router wrote no violation report"
}
set handle [open $violations_report]
set violations [regexp -all {violation type:} [read $handle]]
close $handle
if {[llength $kept_names] > 0} {
    set parked [parked_markers $kept $violations_report]
    puts "router markers at parked pins of kept nets: $parked"
    incr violations -$parked
}
puts "router violations: $violations"
set held_after [special_shapes]
step_time detailed_route

# Kept wires, branches and parked pins joined
set branch_figures {}
if {[llength $kept_names] > 0} {
    set branch_figures [join_branches $kept]
}

# ---- Checks ------------------------------------------------------------------

# Router, cells and held wires
set failures {}
if {$violations > 0} {
    lappend failures "the router left $violations violations, see $violations_report"
}

if {[cell_state] ne $cells_before} {
    lappend failures "the router added, moved or changed cells"
}

if {$held_after ne $held_before} {
    lappend failures "the wires of held or supply nets changed during routing"
}

# Rerouted nets
set lines [list [format "%-44s %5s %10s %5s %9s  %s" net pins "wire (um)" vias antennas layers]]
set outside {}
set outside_shapes 0
set unrouted {}
set antenna_total 0
foreach net $route_nets {
    set name [$net getName]
    set wire [$net getWire]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set label $name
    if {[dict exists $branch_figures $name]} {
        lassign [dict get $branch_figures $name] length vias layer_shapes
        set label "$name (branch)"
    } elseif {$wire eq "NULL"} {
        if {$pins > 1} {
            lappend unrouted $name
        }
        lappend lines [format "%-44s %5d %10s %5s %9s  %s" $name $pins - - - -]
        continue
    } else {
        lassign [wire_figures $wire] length vias layer_shapes
    }
    set layers [lsort [dict keys $layer_shapes]]
    foreach layer [layers_outside $layers $allowed] {
        incr outside_shapes [dict get $layer_shapes $layer]
        lappend outside "$name on $layer"
    }
    set antennas [check_antennas -net $name]
    incr antenna_total $antennas
    lappend lines [format "%-44s %5d %10.1f %5d %9d  %s" $label $pins $length $vias $antennas $layers]
}
if {[llength $unrouted] > 0} {
    lappend failures "[llength $unrouted] nets were left without wire, such as [lrange $unrouted 0 4]"
}
if {$outside_shapes > 0} {
    lappend failures "$outside_shapes rerouted shapes lie outside $allowed, such as [lrange $outside 0 4]"
}
if {$antenna_total > 0} {
    lappend failures "$antenna_total antenna violations on the rerouted nets"
}

# Report
set handle [open $reports/metal_route.rpt w]
puts $handle [join $lines "\n"]
puts $handle ""
puts $handle [format "%-28s %s" "layers that may change" $allowed]
puts $handle [format "%-28s %d" "held nets" $held_nets]
puts $handle [format "%-28s %d" "held shapes" $held_boxes]
puts $handle [format "%-28s %d" "router violations" $violations]
puts $handle [format "%-28s %d" "antenna violations" $antenna_total]
puts $handle [format "%-28s %d" "shapes outside the layers" $outside_shapes]
close $handle
puts [join $lines "\n"]
puts "antenna violations on the rerouted nets: $antenna_total"
puts "rerouted shapes outside $allowed: $outside_shapes"
step_time checks

# ---- Result ------------------------------------------------------------------

# The DEF writer turns special wires into paths, which can't hold a patch of
# odd width and odd length, so the held nets get their own wires back first
foreach {net wire} $held {
    $net destroySWires
    $net clearSpecial
    $wire attach $net
}

# A failed route is kept beside the result for a look
if {[llength $failures] > 0} {
    write_def [file rootname $::env(ROUTED_DEF)]_failed.def
    fail [join $failures "; "]
}
write_def $::env(ROUTED_DEF)
step_time write
puts [format "time: %-12s %7.1f s" total [expr {([clock milliseconds] - $started) / 1000.0}]]
