# ------------------------------------------------------------------------------
# metal_unroute.tcl
# Unrouted nets on a copy of a routed DEF
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/route_checks.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(BASE_DEF)
set block [ord::get_db_block]

# ---- Net choice --------------------------------------------------------------

# Nets of two to five cell pins with every pin inside the window, no port, no
# macro pin and no non-default rule, and with UNROUTE_TOP set no wire above
# that layer. Each class of half-perimeter takes its count of nets, spread
# evenly over the class in name order.
set window [lmap value $::env(UNROUTE_WINDOW) {dbu $value}]
lassign $window window_x0 window_y0 window_x1 window_y1
set classes $::env(UNROUTE_CLASSES)

set top_level [[ord::get_db_tech] getRoutingLayerCount]
if {[info exists ::env(UNROUTE_TOP)] && $::env(UNROUTE_TOP) ne ""} {
    set top_level [[[ord::get_db_tech] findLayer $::env(UNROUTE_TOP)] getRoutingLevel]
}

# Highest routing level of a net's wire, vias by their upper layer
proc wire_top_level {net} {
    set level 0
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        set level [expr {max($level, [$layer getRoutingLevel])}]
    }
    return $level
}

dict for {range count} $classes {
    dict set members $range {}
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getWire] eq "NULL" ||
        [llength [$net getBTerms]] > 0 || [$net getNonDefaultRule] ne "NULL"} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] > 5} {
        continue
    }
    set inside 1
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        if {[[[$iterm getInst] getMaster] isBlock] || !$found ||
            $x < $window_x0 || $x > $window_x1 || $y < $window_y0 || $y > $window_y1} {
            set inside 0
            break
        }
        lappend xs $x
        lappend ys $y
    }
    if {!$inside || [wire_top_level $net] > $top_level} {
        continue
    }
    set span [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                             [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    dict for {range count} $classes {
        lassign $range low high
        if {$span >= $low && $span < $high} {
            dict lappend members $range [list [$net getName] $span]
        }
    }
}

set chosen {}
dict for {range count} $classes {
    set candidates [lsort -index 0 [dict get $members $range]]
    if {[llength $candidates] < $count} {
        fail "only [llength $candidates] nets of $range um in the window, $count asked"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend chosen [lindex $candidates [expr {$index * [llength $candidates] / $count}]]
    }
}

# ---- Wires -------------------------------------------------------------------

set handle [open $::env(ROUTE_NETS) w]
foreach entry $chosen {
    lassign $entry name span
    set net [$block findNet $name]
    set layers {}
    foreach {layer length} [wire_segments $net] {
        lappend layers $layer
    }
    puts [format "unrouted %-40s %8.1f um  %s" $name $span [lsort -unique $layers]]
    odb::dbWire_destroy [$net getWire]
    puts $handle $name
}
close $handle

write_def $::env(PATCHED_DEF)
