# ------------------------------------------------------------------------------
# metal_keep.tcl
# Kept wires and new branches of changed nets
# ------------------------------------------------------------------------------

# ---- Wire elements -----------------------------------------------------------

# The router writes one segment, via or patch per path, so each path of a
# kept wire is one element, held as its opcodes and its shapes
proc wire_elements {net} {
    set wire [$net getWire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    set opcodes {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode == $::odb::dbWireDecoder_PATH} {
            if {[llength $opcodes] > 0} {
                lappend paths $opcodes
            }
            set opcodes [list [list path [$decoder getLayer] [$decoder getWireType]]]
        } elseif {$opcode == $::odb::dbWireDecoder_POINT} {
            lappend opcodes [list point {*}[$decoder getPoint]]
        } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
            lappend opcodes [list point {*}[$decoder getPoint_ext]]
        } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
            lappend opcodes [list tech_via [$decoder getTechVia]]
        } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
            lappend opcodes [list via [$decoder getVia]]
        } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
            lappend opcodes [list rect {*}[$decoder getRect]]
        } else {
            fail "kept net [$net getName] has a wire opcode ($opcode) that can't be copied"
        }
    }
    if {[llength $opcodes] > 0} {
        lappend paths $opcodes
    }

    set shapes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        lappend shapes [shape_boxes $shape]
    }
    if {[llength $shapes] != [llength $paths]} {
        fail "kept net [$net getName] has [llength $paths] paths and [llength $shapes] shapes, not one shape a path"
    }

    set elements {}
    foreach opcodes $paths element_shapes $shapes {
        set layers {}
        foreach pair $element_shapes {
            lappend layers [[lindex $pair 0] getName]
        }
        lappend elements [dict create opcodes $opcodes shapes $element_shapes layers [lsort -unique $layers] \
            patch [expr {[lsearch -index 0 $opcodes rect] >= 0}]]
    }
    return $elements
}

proc element_text {element} {
    set words {}
    foreach opcode [dict get $element opcodes] {
        switch [lindex $opcode 0] {
            path     { lappend words [[lindex $opcode 1] getName] }
            point    { lappend words "( [lrange $opcode 1 end] )" }
            tech_via { lappend words [[lindex $opcode 1] getName] }
            via      { lappend words [[lindex $opcode 1] getName] }
            rect     { lappend words "RECT ( [lrange $opcode 1 end] )" }
        }
    }
    return [join $words " "]
}

proc outside_layers {element allowed} {
    return [expr {[llength [layers_outside [dict get $element layers] $allowed]] > 0}]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_point {iterm} {
    set rect [lindex [$iterm getGeometries] 0 1]
    return [list [expr {([$rect xMin] + [$rect xMax]) / 2}] [expr {([$rect yMin] + [$rect yMax]) / 2}]]
}

proc point_distance {first second} {
    return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc nearest_distance {targets iterm} {
    return [tcl::mathfunc::min {*}[lmap target $targets {point_distance [pin_point $iterm] [pin_point $target]}]]
}

proc total_distance {targets iterm} {
    return [tcl::mathop::+ {*}[lmap target $targets {point_distance [pin_point $iterm] [pin_point $target]}]]
}

# The item of least cost, the first of equal ones
proc lowest {items cost} {
    set best ""
    foreach item $items {
        set value [{*}$cost $item]
        if {$best eq "" || $value < $best} {
            set best $value
            set choice $item
        }
    }
    return $choice
}

# ---- Foreign pins ------------------------------------------------------------

# Signal pins of other nets near each kept wire
proc foreign_pins {nets boxes} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set cell [$inst getBBox]
        foreach net $nets {
            lassign [dict get $boxes [$net getName]] x0 y0 x1 y1
            if {[$cell xMax] < $x0 || [$cell xMin] > $x1 || [$cell yMax] < $y0 || [$cell yMin] > $y1} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne $net && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                    dict lappend found [$net getName] $iterm
                }
            }
        }
    }
    return $found
}

# ---- Cut ---------------------------------------------------------------------

# Whether the elements next to a skipped one stay joined through the others
proc joined_without {skipped targets removed neighbours elements} {
    if {[llength $targets] <= 1} {
        return 1
    }
    set seen([lindex $targets 0]) 1
    set queue [list [lindex $targets 0]]
    while {[llength $queue] > 0} {
        set node [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach other [lindex $neighbours $node] {
            if {$other == $skipped || $other in $removed || [info exists seen($other)] ||
                [dict get [lindex $elements $other] patch]} {
                continue
            }
            set seen($other) 1
            lappend queue $other
        }
    }
    foreach target $targets {
        if {![info exists seen($target)]} {
            return 0
        }
    }
    return 1
}

# The stub of a pin of another net is removed back to the first branching
# point or pin of the net. Vias overlap their segments, so an element is free
# when its other neighbours stay joined without it, not only at a leaf. An
# element above the layers that may change is left in place, and the rest of
# the stub behind it then stays as a dangling end of the net.
proc cut_elements {name elements own foreign allowed} {
    # Neighbours and own pins
    set count [llength $elements]
    set on_own {}
    set neighbours {}
    for {set index 0} {$index < $count} {incr index} {
        set shapes [dict get [lindex $elements $index] shapes]
        set touch 0
        foreach iterm $own {
            if {[shapes_touch $shapes [$iterm getGeometries]]} {
                set touch 1
            }
        }
        lappend on_own $touch
        set list {}
        for {set other 0} {$other < $count} {incr other} {
            if {$other != $index && [shapes_touch $shapes [dict get [lindex $elements $other] shapes]]} {
                lappend list $other
            }
        }
        lappend neighbours $list
    }

    # Elements on foreign pins
    set removed {}
    foreach iterm $foreign {
        set geometries [$iterm getGeometries]
        for {set index 0} {$index < $count} {incr index} {
            set element [lindex $elements $index]
            if {![shapes_touch [dict get $element shapes] $geometries]} {
                continue
            }
            if {[outside_layers $element $allowed]} {
                fail "kept net $name lands on [pin_name $iterm] of another net with [element_text $element],\
                    which lies above the layers that may change"
            }
            if {[lindex $on_own $index]} {
                fail "kept net $name joins its own pins and [pin_name $iterm] of another net with\
                    [element_text $element]"
            }
            if {$index ni $removed} {
                lappend removed $index
            }
        }
    }

    # Stubs
    set changed 1
    while {$changed} {
        set changed 0
        for {set index 0} {$index < $count} {incr index} {
            set element [lindex $elements $index]
            if {$index in $removed || [lindex $on_own $index] || [outside_layers $element $allowed]} {
                continue
            }
            set patch [dict get $element patch]
            set gone 0
            set left {}
            foreach other [lindex $neighbours $index] {
                if {$other in $removed} {
                    incr gone
                } elseif {$patch || ![dict get [lindex $elements $other] patch]} {
                    lappend left $other
                }
            }
            if {$gone == 0} {
                continue
            }
            if {$patch ? [llength $left] == 0 : [joined_without $index $left $removed $neighbours $elements]} {
                lappend removed $index
                set changed 1
            }
        }
    }
    return $removed
}

# Group of each node, the net's pins first and the kept elements after them
proc pin_groups {elements kept own} {
    set nodes {}
    foreach iterm $own {
        lappend nodes [$iterm getGeometries]
    }
    foreach index $kept {
        lappend nodes [dict get [lindex $elements $index] shapes]
    }
    set count [llength $nodes]
    set group [lrepeat $count -1]
    set groups 0
    for {set start 0} {$start < $count} {incr start} {
        if {[lindex $group $start] >= 0} {
            continue
        }
        lset group $start $groups
        set queue [list $start]
        while {[llength $queue] > 0} {
            set node [lindex $queue 0]
            set queue [lrange $queue 1 end]
            for {set other 0} {$other < $count} {incr other} {
                if {[lindex $group $other] < 0 && [shapes_touch [lindex $nodes $node] [lindex $nodes $other]]} {
                    lset group $other $groups
                    lappend queue $other
                }
            }
        }
        incr groups
    }
    return $group
}

# ---- Kept nets ---------------------------------------------------------------

# For the route a kept net holds only the pins of its branch: one pin of each
# group that its kept wire leaves apart from the largest group, and the pin of
# the largest group nearest to them. The other pins are parked.
proc keep_nets {names allowed} {
    set block [ord::get_db_block]
    set nets {}
    set boxes {}
    set all_elements {}
    foreach name $names {
        set net [$block findNet $name]
        if {[llength [$net getBTerms]] > 0} {
            fail "kept net $name reaches a port, which the branch route can't park"
        }
        set elements [wire_elements $net]
        set box {}
        foreach element $elements {
            foreach pair [dict get $element shapes] {
                set rect [lindex $pair 1]
                set corners [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                if {$box eq ""} {
                    set box $corners
                }
                lassign $box x0 y0 x1 y1
                set box [list [expr {min($x0, [$rect xMin])}] [expr {min($y0, [$rect yMin])}] \
                    [expr {max($x1, [$rect xMax])}] [expr {max($y1, [$rect yMax])}]]
            }
        }
        lappend nets $net
        dict set boxes $name $box
        dict set all_elements $name $elements
    }
    set foreign [foreign_pins $nets $boxes]

    set kept {}
    set lines {}
    foreach net $nets {
        set name [$net getName]
        set elements [dict get $all_elements $name]
        set own [$net getITerms]
        set under {}
        if {[dict exists $foreign $name]} {
            foreach iterm [dict get $foreign $name] {
                foreach element $elements {
                    if {[shapes_touch [dict get $element shapes] [$iterm getGeometries]]} {
                        lappend under $iterm
                        break
                    }
                }
            }
        }
        set removed [cut_elements $name $elements $own $under $allowed]

        # Pieces that the cut leaves without a pin of the net go too, and
        # fail the stage where they lie above the layers
        set left {}
        for {set index 0} {$index < [llength $elements]} {incr index} {
            if {$index ni $removed} {
                lappend left $index
            }
        }
        set group [pin_groups $elements $left $own]
        set pin_group [lrange $group 0 [expr {[llength $own] - 1}]]
        set remaining {}
        foreach index $left value [lrange $group [llength $own] end] {
            if {$value in $pin_group} {
                lappend remaining $index
                continue
            }
            if {[outside_layers [lindex $elements $index] $allowed]} {
                fail "the cut of kept net $name leaves [element_text [lindex $elements $index]] floating"
            }
            lappend removed $index
        }

        # Branch pins
        set sizes {}
        foreach value $pin_group {
            dict incr sizes $value
        }
        set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $sizes] 0]
        set main {}
        set others {}
        foreach iterm $own value $pin_group {
            if {$value == $largest} {
                lappend main $iterm
            } else {
                dict lappend others $value $iterm
            }
        }
        set branch {}
        dict for {value members} $others {
            lappend branch [lowest $members [list nearest_distance $main]]
        }
        if {[llength $branch] > 0} {
            lappend branch [lowest $main [list total_distance $branch]]
        }

        # Parked pins
        odb::dbWire_destroy [$net getWire]
        set parked {}
        foreach iterm $own {
            if {$iterm ni $branch} {
                lappend parked $iterm
                $iterm disconnect
            }
        }
        lappend kept [dict create net $net elements [lmap index $remaining {lindex $elements $index}] parked $parked]

        # Report
        lappend lines [format "%-30s %8d %4d %6d %6d  %s" $name [llength $elements] [llength $removed] \
            [llength $under] [dict size $sizes] [join [lmap iterm $branch {pin_name $iterm}] " "]]
        foreach iterm $under {
            lappend lines "    under the cut   [pin_name $iterm]"
        }
        foreach index [lsort -integer $removed] {
            lappend lines "    cut             [element_text [lindex $elements $index]]"
        }
    }

    set handle [open $::reports/metal_keep.rpt w]
    puts $handle [format "%-30s %8s %4s %6s %6s  %s" net elements cut pins groups "branch pins"]
    puts $handle [join $lines "\n"]
    close $handle
    puts [join $lines "\n"]
    return $kept
}

# The global router leaves out a net with special wires, so the kept wires
# are held as special wires of their own nets for the detailed route only
proc hold_kept {kept} {
    foreach entry $kept {
        set swire [odb::dbSWire_create [dict get $entry net] ROUTED]
        foreach element [dict get $entry elements] {
            set opcodes [dict get $element opcodes]
            set via [lsearch -inline -index 0 $opcodes tech_via]
            if {$via eq ""} {
                set via [lsearch -inline -index 0 $opcodes via]
            }
            if {$via ne ""} {
                lassign [lsearch -inline -index 0 $opcodes point] - x y
                odb::dbSBox_create $swire [lindex $via 1] $x $y NONE
            } else {
                lassign [lindex [dict get $element shapes] 0] layer rect
                odb::dbSBox_create $swire $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] NONE
            }
        }
    }
}

# ---- Parked pins -------------------------------------------------------------

# A parked pin still lies under the held wire of its net, so the router marks
# a short and a Metal1 area there. A marker is taken as such only when it
# touches a parked pin and names no other net or pin. The read-back check
# sees the joined net.
proc parked_markers {kept report} {
    set pins {}
    foreach entry $kept {
        set name [string map {\\ {}} [[dict get $entry net] getName]]
        dict set pins $name [dict get $entry parked]
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    set tech [ord::get_db_tech]
    set count 0
    foreach marker [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
        if {![regexp -line {srcs:(.*)$} $marker - sources] ||
            ![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $marker - \
                x0 y0 x1 y1 layer_name]} {
            continue
        }
        set nets {}
        set iterms {}
        foreach source [split [string trim $sources]] {
            set source [string map {\\ {}} $source]
            if {[string range $source 0 3] eq "net:"} {
                lappend nets [string range $source 4 end]
            } elseif {[string range $source 0 5] eq "iterm:"} {
                lappend iterms [string range $source 6 end]
            } else {
                lappend nets ""
            }
        }
        if {[llength $nets] != 1 || ![dict exists $pins [lindex $nets 0]]} {
            continue
        }
        set parked [dict get $pins [lindex $nets 0]]
        set names [lmap iterm $parked {string map {\\ {}} [pin_name $iterm]}]
        set foreign 0
        foreach iterm $iterms {
            if {$iterm ni $names} {
                set foreign 1
            }
        }
        set layer [$tech findLayer $layer_name]
        if {$foreign || $layer eq "NULL"} {
            continue
        }
        set box [odb::Rect]
        $box init [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
        foreach iterm $parked {
            if {[shapes_touch [list [list $layer $box]] [$iterm getGeometries]]} {
                incr count
                break
            }
        }
    }
    return $count
}

# ---- Joined wire -------------------------------------------------------------

# Branch first, then the kept paths in their order of the base
proc join_branches {kept} {
    set figures {}
    foreach entry $kept {
        set net [dict get $entry net]
        set wire [$net getWire]
        dict set figures [$net getName] [wire_figures $wire]
        $net destroySWires
        set encoder [odb::dbWireEncoder]
        if {$wire eq "NULL"} {
            set wire [odb::dbWire_create $net]
            $encoder begin $wire
        } else {
            $encoder append $wire
        }
        foreach element [dict get $entry elements] {
            foreach opcode [dict get $element opcodes] {
                switch [lindex $opcode 0] {
                    path     { $encoder newPath [lindex $opcode 1] [lindex $opcode 2] }
                    point    { $encoder addPoint {*}[lrange $opcode 1 end] }
                    tech_via { $encoder addTechVia [lindex $opcode 1] }
                    via      { $encoder addVia [lindex $opcode 1] }
                    rect     { $encoder addRect {*}[lrange $opcode 1 end] }
                }
            }
        }
        $encoder end
        foreach iterm [dict get $entry parked] {
            $iterm connect $net
        }
    }
    return $figures
}
