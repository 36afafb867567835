# ------------------------------------------------------------------------------
# spares.tcl
# Spare cells inserted after global placement
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/scan_trace.tcl

load_stage 3_1_gpl
source $build/3_1_spares.plan.tcl
set block [ord::get_db_block]
set db    [ord::get_db]

proc plan {args} {
    return [dict get $::spare_plan {*}$args]
}

set prefix [plan prefix]

# ---- Standard-cell area ------------------------------------------------------

set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# Row segments by their lower edge
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    set site_width [[$row getSite] getWidth]
}

# Macros and every placement blockage, the keep-out among them
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set clearance [dbu [plan clearance_um]]
set keep_clear [lmap box $obstacles {
    lassign $box x1 y1 x2 y2
    list [expr {$x1 - $clearance}] [expr {$y1 - $clearance}] [expr {$x2 + $clearance}] [expr {$y2 + $clearance}]
}]

proc on_rows {x1 y1 x2 y2} {
    for {set y $y1} {$y < $y2} {incr y $::row_height} {
        if {![dict exists $::rows $y]} {
            return 0
        }
        set covered 0
        foreach segment [dict get $::rows $y] {
            lassign $segment left right
            if {$left <= $x1 && $x2 <= $right} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            return 0
        }
    }
    return 1
}

proc clear_of {boxes x1 y1 x2 y2} {
    foreach box $boxes {
        lassign $box a b c d
        if {$x1 < $c && $x2 > $a && $y1 < $d && $y2 > $b} {
            return 0
        }
    }
    return 1
}

# ---- Group places ------------------------------------------------------------

set group_width  [expr {[plan group_sites] * $site_width}]
set group_height [expr {[plan group_rows] * $row_height}]

# The free group box whose centre is nearest the centre of a square, as the
# centre of that box, or nothing
proc pick_box {x1 y1 x2 y2} {
    lassign $::core_box core_x core_y
    set centre_x [expr {($x1 + $x2) / 2}]
    set centre_y [expr {($y1 + $y2) / 2}]
    set step [dbu 5.0]
    set row_first [expr {$core_y + (($y1 - $::group_height / 2 - $core_y) / $::row_height) * $::row_height}]
    set candidates {}
    for {set x [expr {$x1 - $::group_width / 2}]} {$x <= $x2 - $::group_width / 2} {incr x $step} {
        set left [expr {$core_x + (($x - $core_x) / $::site_width) * $::site_width}]
        for {set y $row_first} {$y + $::group_height / 2 <= $y2} {incr y $::row_height} {
            set middle_x [expr {$left + $::group_width / 2}]
            set middle_y [expr {$y + $::group_height / 2}]
            if {$middle_y < $y1} {
                continue
            }
            lappend candidates [list [expr {abs($middle_x - $centre_x) + abs($middle_y - $centre_y)}] $left $y]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance left bottom
        set right [expr {$left + $::group_width}]
        set top [expr {$bottom + $::group_height}]
        if {[clear_of $::keep_clear $left $bottom $right $top] && [on_rows $left $bottom $right $top]} {
            return [list [expr {$left + $::group_width / 2}] [expr {$bottom + $::group_height / 2}] $left $bottom]
        }
    }
    return {}
}

# Squares of about the pitch that tile a box
proc squares {x1 y1 x2 y2 pitch} {
    set columns [expr {max(1, round(double($x2 - $x1) / $pitch))}]
    set lines [expr {max(1, round(double($y2 - $y1) / $pitch))}]
    set result {}
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $lines} {incr j} {
            lappend result [list \
                [expr {$x1 + ($x2 - $x1) * $i / $columns}] [expr {$y1 + ($y2 - $y1) * $j / $lines}] \
                [expr {$x1 + ($x2 - $x1) * ($i + 1) / $columns}] [expr {$y1 + ($y2 - $y1) * ($j + 1) / $lines}]]
        }
    }
    return $result
}

set groups {}
foreach square [squares {*}$core_box [dbu [plan pitch_um]]] {
    set place [pick_box {*}$square]
    if {$place ne ""} {
        lappend groups [list {*}$place pitch]
    }
}
set base_groups [llength $groups]

# ---- Units -------------------------------------------------------------------

set unit_prefixes [plan dense_units]
foreach domain [plan flop domain] {
    foreach entry [dict get $domain units] {
        lappend unit_prefixes [lindex $entry 0]
    }
}
set unit_prefixes [lsort -unique $unit_prefixes]

set unit_x [dict create]
set unit_y [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach unit $unit_prefixes {
        if {[string first $unit $name] == 0} {
            set box [$inst getBBox]
            dict lappend unit_x $unit [expr {([$box xMin] + [$box xMax]) / 2}]
            dict lappend unit_y $unit [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
}
foreach unit $unit_prefixes {
    if {![dict exists $unit_x $unit]} {
        fail "no cell is named after unit $unit"
    }
    dict set unit_x $unit [lsort -integer [dict get $unit_x $unit]]
    dict set unit_y $unit [lsort -integer [dict get $unit_y $unit]]
}

proc quantile {values fraction} {
    set index [expr {min([llength $values] - 1, int($fraction * [llength $values]))}]
    return [lindex $values $index]
}

proc distance {a_x a_y b_x b_y} {
    return [expr {abs($a_x - $b_x) + abs($a_y - $b_y)}]
}

# ---- Groups beside the units -------------------------------------------------

lassign [plan dense_quantiles] low high
set spacing [dbu [plan dense_spacing_um]]
set unit_boxes [dict create]
foreach unit [plan dense_units] {
    set xs [dict get $unit_x $unit]
    set ys [dict get $unit_y $unit]
    set box [list [quantile $xs $low] [quantile $ys $low] [quantile $xs $high] [quantile $ys $high]]
    dict set unit_boxes $unit $box
    foreach square [squares {*}$box [dbu [plan dense_pitch_um]]] {
        set place [pick_box {*}$square]
        if {$place eq ""} {
            continue
        }
        set near 0
        foreach group $groups {
            if {[distance {*}[lrange $place 0 1] {*}[lrange $group 0 1]] < $spacing} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend groups [list {*}$place $unit]
        }
    }
}

# ---- Coverage ----------------------------------------------------------------

# Farthest point from a group centre, on a 20 um lattice, of the row area
# clear of the given boxes
proc farthest {boxes} {
    lassign $::core_box x1 y1 x2 y2
    set step [dbu 20.0]
    set worst 0
    set point {}
    for {set y $y1} {$y < $y2} {incr y $step} {
        set row_y [expr {$y1 + (($y - $y1) / $::row_height) * $::row_height}]
        for {set x $x1} {$x < $x2} {incr x $step} {
            if {![on_rows $x $row_y [expr {$x + 1}] [expr {$row_y + 1}]] ||
                ![clear_of $boxes $x $y [expr {$x + 1}] [expr {$y + 1}]]} {
                continue
            }
            set nearest ""
            foreach group $::groups {
                set d [expr {abs($x - [lindex $group 0]) + abs($y - [lindex $group 1])}]
                if {$nearest eq "" || $d < $nearest} {
                    set nearest $d
                }
            }
            if {$nearest > $worst} {
                set worst $nearest
                set point [list [microns $x] [microns $y]]
            }
        }
    }
    return [list $worst $point]
}

# Where the squares leave a point of the clear row area farther than the
# pitch from every group, a group is added nearest that point. The strips
# beside macros and the keep-out that no group box fits are only reported.
set pitch [dbu [plan pitch_um]]
for {set round 0} {$round < 20} {incr round} {
    lassign [farthest $keep_clear] worst worst_point
    if {$worst <= $pitch} {
        break
    }
    lassign $worst_point x y
    set place [pick_box [expr {[dbu $x] - $pitch / 2}] [expr {[dbu $y] - $pitch / 2}] \
        [expr {[dbu $x] + $pitch / 2}] [expr {[dbu $y] + $pitch / 2}]]
    if {$place eq ""} {
        break
    }
    lappend groups [list {*}$place fill]
}
lassign [farthest $keep_clear] worst worst_point
lassign [farthest $obstacles] worst_all worst_all_point
if {$worst > [dbu [plan eco_net_um]]} {
    fail "a point of the standard-cell area at $worst_point lies [microns $worst] um from every spare group"
}

set group_count [llength $groups]
if {$group_count < [plan groups_min] || $group_count > [plan groups_max]} {
    fail "$group_count spare groups, outside [plan groups_min] to [plan groups_max]"
}

# ---- Flops -------------------------------------------------------------------

# Each flop goes to the nearest group to its unit's median cell that has room
set group_flops [dict create]
for {set index 0} {$index < $group_count} {incr index} {
    dict set group_flops $index {}
}
set hold_net [$block findNet scan_hold_lo]
if {$hold_net eq "NULL"} {
    fail "the net scan_hold_lo of the scan swap is missing"
}
set scan_enable [[$block findBTerm scan_en] getNet]
set domains [dict create]

foreach domain [plan flop domain] {
    set kind [dict get $domain kind]
    set clock [dict get $domain clock]
    set reference [dict get $domain reference]

    set found {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {$name eq $reference || [string first "${reference}\$" $name] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "[llength $found] instances match the reference register $reference"
    }
    set register [lindex $found 0]
    if {[flop_root $register] ne $clock} {
        fail "reference register [$register getName] is clocked by [flop_root $register], not $clock"
    }
    set reset_net [[$register findITerm RESET_B] getNet]
    set clock_term [$block findBTerm $clock]
    if {$reset_net eq "NULL" || $clock_term eq "NULL"} {
        fail "no reset net at [$register getName] or no port $clock"
    }
    dict set domains $kind [list [$clock_term getNet] $reset_net [$register getName]]

    foreach entry [dict get $domain units] {
        lassign $entry unit count
        set median_x [quantile [dict get $unit_x $unit] 0.5]
        set median_y [quantile [dict get $unit_y $unit] 0.5]
        set ranked {}
        for {set index 0} {$index < $group_count} {incr index} {
            lappend ranked [list [distance $median_x $median_y {*}[lrange [lindex $groups $index] 0 1]] $index]
        }
        foreach pair [lsort -integer -index 0 $ranked] {
            if {$count == 0} {
                break
            }
            set index [lindex $pair 1]
            if {[llength [dict get $group_flops $index]] < [plan flop per_group]} {
                dict lappend group_flops $index [list $kind $unit]
                incr count -1
            }
        }
        if {$count > 0} {
            fail "no room for $count spare flops of $kind beside $unit"
        }
    }
}

# ---- Masters -----------------------------------------------------------------

proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        fail "spare master $name is in no LEF"
    }
    return $master
}

proc signal_inputs {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

# A spare on a reserved track would block the chip's routes there
proc check_layers {master} {
    set layers {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    foreach box [$master getObstructions] {
        lappend layers [[$box getTechLayer] getName]
    }
    if {$::env(RESERVED_LAYER) in $layers} {
        fail "spare master [$master getName] has shapes on $::env(RESERVED_LAYER)"
    }
}

set tie_master [find_master [plan tie master]]
set tie_pin [plan tie pin]
set tie_loads [plan tie loads]
set flop_master [find_master [plan flop master]]
check_layers $tie_master
check_layers $flop_master
foreach gate [plan gate] {
    check_layers [find_master [dict get $gate master]]
}

# ---- Cells -------------------------------------------------------------------

set record [open $build/3_1_spares.cells w]
puts $record "# written by flow/spares.tcl: plan points in um"
puts $record [format "%-6s %-34s %-10s %-22s %-10s %10s %10s %-6s %s" "#" name kind master group x y orient tied]
set counts [dict create]
set area 0.0
set tie_count 0
set cell_count 0
set untouched {}

proc place_cell {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

for {set index 0} {$index < $group_count} {incr index} {
    lassign [lindex $groups $index] centre_x centre_y left bottom source
    set group [format "%s_g%03d" $prefix $index]
    puts $record [format "%-6s %-34s %-10s %-22s %-10s %10.3f %10.3f %-6s %s" group $group $source - - \
        [microns $centre_x] [microns $centre_y] - -]

    # Gates first, then the group's flops, each with its tied inputs
    set members {}
    foreach gate [plan gate] {
        for {set i 0} {$i < [dict get $gate count]} {incr i} {
            set master [find_master [dict get $gate master]]
            lappend members [list "${group}_[dict get $gate kind]_$i" [dict get $gate kind] $master [signal_inputs $master]]
        }
    }
    set flop_index [dict create]
    foreach flop [dict get $group_flops $index] {
        set kind [lindex $flop 0]
        dict incr flop_index $kind
        lappend members [list "${group}_${kind}_[expr {[dict get $flop_index $kind] - 1}]" $kind $flop_master D]
    }

    # Tie k serves the inputs 8k to 8k + 7 in the order above, and stands in
    # the sequence ahead of the first cell that it serves
    set sequence {}
    set pin_count 0
    set ties 0
    foreach member $members {
        if {$pin_count / $tie_loads + 1 > $ties} {
            lappend sequence [list "${group}_tie_$ties" tie $tie_master {}]
            incr ties
        }
        lappend sequence $member
        incr pin_count [llength [lindex $member 3]]
    }
    set needed [expr {($pin_count + $tie_loads - 1) / $tie_loads}]
    while {$ties < $needed} {
        set sequence [linsert $sequence end-1 [list "${group}_tie_$ties" tie $tie_master {}]]
        incr ties
    }

    # Rows of the box in turn, each holding about an equal share of the width
    set total 0
    foreach member $sequence {
        incr total [[lindex $member 2] getWidth]
    }
    set share [expr {double($total) / [plan group_rows]}]
    set lines {}
    set line {}
    set used 0
    foreach member $sequence {
        set width [[lindex $member 2] getWidth]
        if {[llength $line] > 0 && $used + $width / 2.0 > $share && [llength $lines] < [plan group_rows] - 1} {
            lappend lines $line
            set line {}
            set used 0
        }
        lappend line $member
        incr used $width
    }
    lappend lines $line

    # Cells spread evenly along each row, serpentine from row to row
    for {set row 0} {$row < [llength $lines]} {incr row} {
        set line [lindex $lines $row]
        if {$row % 2} {
            set line [lreverse $line]
        }
        set y [expr {$bottom + $row * $row_height}]
        set orient [lindex [lindex [dict get $rows $y] 0] 2]
        set width 0
        foreach member $line {
            incr width [[lindex $member 2] getWidth]
        }
        if {$width > $group_width} {
            fail "the cells of $group need [microns $width] um of a row, more than the group's [microns $group_width] um"
        }
        set gap [expr {double($group_width - $width) / [llength $line]}]
        set x [expr {$left + $gap / 2}]
        foreach member $line {
            lassign $member name kind master pins
            set site_x [expr {$left + round(($x - $left) / $site_width) * $site_width}]
            set inst [odb::dbInst_create $block $master $name]
            if {$inst eq "NULL"} {
                fail "spare $name exists already"
            }
            place_cell $inst $site_x $y $orient
            incr cell_count
            set x [expr {$x + [$master getWidth] + $gap}]
            dict incr counts $kind
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
            puts $record [format "%-6s %-34s %-10s %-22s %-10s %10.3f %10.3f %-6s %s" cell $name $kind \
                [$master getName] $group [microns $site_x] [microns $y] $orient [expr {$pins eq "" ? "-" : [join $pins ,]}]]
        }
    }

    # Tie nets, inputs on them, and the flops' clock, reset and scan pins
    set tie_nets {}
    foreach member $sequence {
        lassign $member name kind
        if {$kind eq "tie"} {
            set inst [$block findInst $name]
            set net [odb::dbNet_create $block "${group}_lo_[llength $tie_nets]"]
            [$inst findITerm $tie_pin] connect $net
            lappend untouched $net $inst
            lappend tie_nets $net
            incr tie_count
        }
    }
    set pin_index 0
    foreach member $sequence {
        lassign $member name kind master pins
        if {$kind eq "tie"} {
            continue
        }
        set inst [$block findInst $name]
        foreach pin $pins {
            [$inst findITerm $pin] connect [lindex $tie_nets [expr {$pin_index / $tie_loads}]]
            incr pin_index
        }
        if {[dict exists $domains $kind]} {
            lassign [dict get $domains $kind] clock_net reset_net
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm RESET_B] connect $reset_net
            [$inst findITerm SCE] connect $scan_enable
            [$inst findITerm SCD] connect $hold_net
        } else {
            lappend untouched $inst
        }
    }
}

# Gates, ties and tie nets are dont_touch once connected, since odb refuses a
# connection to either afterwards
foreach object $untouched {
    $object setDoNotTouch 1
}
close $record

# ---- Report ------------------------------------------------------------------

set report [open $reports/3_1_spares.rpt w]
set filled [llength [lsearch -all -index 4 $groups fill]]
puts $report [format "%-28s %d, %d on the pitch, %d beside the units, %d in gaps" groups $group_count $base_groups \
    [expr {$group_count - $base_groups - $filled}] $filled]
puts $report [format "%-28s %.1f um at %s (limit %.1f um)" "farthest from a group" [microns $worst] \
    $worst_point [plan eco_net_um]]
puts $report [format "%-28s %.1f um at %s" "farthest, strips included" [microns $worst_all] $worst_all_point]
puts $report [format "%-28s %.0f um2" "cell area" $area]
dict for {kind domain} $domains {
    lassign $domain clock_net reset_net register
    puts $report [format "%-28s clock %s, reset %s from %s" $kind [$clock_net getName] [$reset_net getName] $register]
}
puts $report ""
puts $report [format "%-12s %6s" kind cells]
dict for {kind count} $counts {
    puts $report [format "%-12s %6d" $kind $count]
}
puts $report ""
puts $report [format "%-14s %10s %10s %10s %10s" "unit" "x1" "y1" "x2" "y2"]
dict for {unit box} $unit_boxes {
    lassign $box x1 y1 x2 y2
    puts $report [format "%-14s %10.1f %10.1f %10.1f %10.1f" $unit [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
}
close $report

global_connect
check_supply_pins
puts "spares: $group_count groups, $cell_count cells, $tie_count tie cells, farthest point [microns $worst] um"

save_stage 3_1_spares
