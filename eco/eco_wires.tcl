# ------------------------------------------------------------------------------
# eco_wires.tcl
# Wire shapes and layer ranges of metal-only changes
# ------------------------------------------------------------------------------

# ---- Layers ------------------------------------------------------------------

# The cut and routing layers from lowest to highest, both included
proc layer_range {lowest highest} {
    set layers {}
    set inside 0
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getName] eq $lowest} {
            set inside 1
        }
        if {$inside && [$layer getType] in {ROUTING CUT}} {
            lappend layers [$layer getName]
        }
        if {[$layer getName] eq $highest} {
            break
        }
    }
    return $layers
}

proc layers_outside {layers allowed} {
    set outside {}
    foreach layer $layers {
        if {$layer ni $allowed} {
            lappend outside $layer
        }
    }
    return $outside
}

# ---- Shapes ------------------------------------------------------------------

proc shape_via {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    return $via
}

# Layer and box of each part of a wire shape, a via's boxes at its place
proc shape_boxes {shape} {
    if {![$shape isVia]} {
        return [list [list [$shape getTechLayer] [$shape getBox]]]
    }
    lassign [$shape getViaXY] x y
    set boxes {}
    foreach box [[shape_via $shape] getBoxes] {
        set rect [odb::Rect]
        $rect init [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
        lappend boxes [list [$box getTechLayer] $rect]
    }
    return $boxes
}

proc shape_layers {shape} {
    if {![$shape isVia]} {
        return [list [[$shape getTechLayer] getName]]
    }
    set layers {}
    foreach box [[shape_via $shape] getBoxes] {
        lappend layers [[$box getTechLayer] getName]
    }
    return [lsort -unique $layers]
}

# Two lists of {layer rect} that overlap on one layer
proc shapes_touch {first second} {
    foreach pair $first {
        lassign $pair layer rect
        foreach other $second {
            if {[lindex $other 0] eq $layer && [$rect intersects [lindex $other 1]]} {
                return 1
            }
        }
    }
    return 0
}

# ---- Wires -------------------------------------------------------------------

# Length in um, via count, and the number of shapes on each layer
proc wire_figures {wire} {
    set length 0.0
    set vias 0
    set layer_shapes [dict create]
    if {$wire eq "NULL"} {
        return [list $length $vias $layer_shapes]
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        foreach layer [shape_layers $shape] {
            dict incr layer_shapes $layer
        }
        if {[$shape isVia]} {
            incr vias
        } else {
            set box [$shape getBox]
            set length [expr {$length + [microns [expr {max([$box dx], [$box dy])}]]}]
        }
    }
    return [list $length $vias $layer_shapes]
}

proc wire_layers {net} {
    return [lsort [dict keys [lindex [wire_figures [$net getWire]] 2]]]
}

proc on_allowed_layers {net} {
    return [expr {[llength [layers_outside [wire_layers $net] $::allowed]] == 0}]
}
