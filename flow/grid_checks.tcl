# ------------------------------------------------------------------------------
# grid_checks.tcl
# Checks of the grid against the keep-out and rules
# ------------------------------------------------------------------------------

# Each check prints what it found and returns the number of faults, so that a
# stage can stop and the floorplan check can go on to report the rest.

proc check_fail {message} {
    puts "FAIL: $message"
}

# Metal shapes of a via placed in a special wire
proc via_shapes {sbox} {
    set via [$sbox getBlockVia]
    if {$via eq "NULL"} {
        set via [$sbox getTechVia]
    }
    lassign [$sbox getViaXY] x y
    set shapes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
            lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return $shapes
}

# Shapes of special wires and pins, as {layer_name xMin yMin xMax yMax}
proc supply_and_pin_shapes {} {
    set shapes {}
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    lappend shapes {*}[via_shapes $sbox]
                } else {
                    lappend shapes [list [[$sbox getTechLayer] getName] \
                        [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

# The keep-out is the obstruction on the first keep-out layer
proc keepout_box {} {
    set first [lindex $::env(KEEPOUT_LAYERS) 0]
    foreach obstruction [[ord::get_db_block] getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $first} {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return {}
}

# ---- Reserved tracks ---------------------------------------------------------

# A shape must keep its spacing from a minimum-width wire on every reserved
# track of the block's track grid
proc check_reserved_tracks {{shapes {}}} {
    set block [ord::get_db_block]
    set layer_name $::env(RESERVED_LAYER)
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set tracks [[$block findTrackGrid $layer] getGridY]
    set first [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $first}]
    set step [expr {$pitch * $::env(RESERVED_PERIOD)}]
    set half_wire [expr {[$layer getMinWidth] / 2}]
    if {$shapes eq ""} {
        set shapes [supply_and_pin_shapes]
    }

    set faults 0
    set checked 0
    foreach shape $shapes {
        lassign $shape name x1 y1 x2 y2
        if {$name ne $layer_name} {
            continue
        }
        incr checked
        set width [expr {min($x2 - $x1, $y2 - $y1)}]
        set spacing [$layer getSpacing $width [expr {$x2 - $x1}]]
        set reach [expr {$half_wire + $spacing}]

        # Reserved track nearest below the top edge plus its reach
        set j [expr {int(floor(double($y2 + $reach - $first) / $step))}]
        set y_reserved [expr {$first + $j * $step}]
        if {$y_reserved + $reach > $y1 && $y_reserved - $reach < $y2} {
            if {$faults < 10} {
                check_fail [format "%s shape (%.3f %.3f) (%.3f %.3f) comes within spacing of the reserved track at y %.3f" \
                    $name [microns $x1] [microns $y1] [microns $x2] [microns $y2] [microns $y_reserved]]
            }
            incr faults
        }
    }
    puts "reserved tracks: $checked $layer_name shapes checked, $faults too near"
    return $faults
}

# ---- Keep-out ----------------------------------------------------------------

proc check_keepout_metal {{shapes {}}} {
    set keepout [keepout_box]
    if {$keepout eq ""} {
        check_fail "no keep-out obstruction on [lindex $::env(KEEPOUT_LAYERS) 0]"
        return 1
    }
    lassign $keepout kx1 ky1 kx2 ky2
    if {$shapes eq ""} {
        set shapes [supply_and_pin_shapes]
    }
    set faults 0
    foreach shape $shapes {
        lassign $shape name x1 y1 x2 y2
        if {$name ni $::env(KEEPOUT_LAYERS)} {
            continue
        }
        if {$x1 < $kx2 && $kx1 < $x2 && $y1 < $ky2 && $ky1 < $y2} {
            if {$faults < 10} {
                check_fail [format "%s shape (%.3f %.3f) (%.3f %.3f) lies in the keep-out" \
                    $name [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
            }
            incr faults
        }
    }
    foreach layer_name $::env(KEEPOUT_LAYERS) {
        set found 0
        foreach obstruction [[ord::get_db_block] getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] eq $layer_name &&
                [$box xMin] <= $kx1 && [$box yMin] <= $ky1 && [$box xMax] >= $kx2 && [$box yMax] >= $ky2} {
                set found 1
            }
        }
        if {!$found} {
            check_fail "the keep-out has no routing obstruction on $layer_name"
            incr faults
        }
    }
    puts "keep-out: $faults shapes or obstructions wrong on $::env(KEEPOUT_LAYERS)"
    return $faults
}

# ---- Top layer ---------------------------------------------------------------

proc check_top_layer {{shapes {}}} {
    set tech [ord::get_db_tech]
    set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    if {$shapes eq ""} {
        set shapes [supply_and_pin_shapes]
    }
    set faults 0
    foreach shape $shapes {
        set layer [$tech findLayer [lindex $shape 0]]
        if {[$layer getRoutingLevel] > $top_level} {
            if {$faults < 10} {
                check_fail "a shape on [lindex $shape 0] lies above $::env(MAX_ROUTING_LAYER)"
            }
            incr faults
        }
    }
    puts "top layer: $faults shapes above $::env(MAX_ROUTING_LAYER)"
    return $faults
}
