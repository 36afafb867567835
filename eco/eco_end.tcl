# ------------------------------------------------------------------------------
# eco_end.tcl
# Touched nets and lists of a metal-only netlist edit
# ------------------------------------------------------------------------------

# ---- Touched nets ------------------------------------------------------------

# Every net whose pins changed loses its wires and is routed again by the
# metal stage, and none of them may leave the layers that change. With
# KEEP_NETS given, a base net whose wires reach above those layers keeps them
# instead, and the routing stage adds only its new branches.
set end_pins [net_pins]
set touched {}
dict for {name pins} $end_pins {
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
        lappend touched $name
    }
}
dict for {name pins} $start_pins {
    if {![dict exists $end_pins $name]} {
        fail "net $name was removed"
    }
}

set keep [expr {[info exists ::env(KEEP_NETS)] && $::env(KEEP_NETS) ne ""}]
set high {}
set kept {}
foreach name $touched {
    set net [$block findNet $name]
    if {![on_allowed_layers $net]} {
        if {$keep} {
            lappend kept $name
        } else {
            lappend high "$name ([wire_layers $net])"
        }
    }
}
if {[llength $high] > 0} {
    fail "touched nets with wires above the layers that change: [join $high {, }]"
}
set touched_layers {}
foreach name $touched {
    set net [$block findNet $name]
    set status [expr {$name in $kept ? "kept" : ""}]
    lappend touched_layers [format "  %-30s %-5s %s" $name $status [join [wire_layers $net] " "]]
    if {[$net getWire] ne "NULL" && $name ni $kept} {
        odb::dbWire_destroy [$net getWire]
    }
}

# No cell may be added, removed, moved or resized
if {[cell_state] ne $start_cells} {
    fail "the edit changed a cell"
}

# The flops taken get their registers' names last, so that the nets of their
# clock, reset and scan pins count as unchanged
foreach entry $renamed {
    lassign $entry inst spare name
    $inst rename $name
}

# ---- Lists for the routing stage ---------------------------------------------

set handle [open $::env(ROUTE_NETS) w]
puts $handle [join [lsort $touched] "\n"]
close $handle

if {$keep} {
    set handle [open $::env(KEEP_NETS) w]
    puts -nonewline $handle [join [lmap name [lsort $kept] {string cat $name "\n"}] ""]
    close $handle
}

set handle [open $::env(RENAMED) w]
foreach entry $renamed {
    puts $handle [join [lrange $entry 1 2] " "]
}
close $handle
