# ------------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/scan_trace.tcl

load_stage $::env(STITCH_START)
set block [ord::get_db_block]
set db    [ord::get_db]

set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
lassign $::env(TIEHI_CELL_AND_PORT) tiehi_name tiehi_pin
set tiehi_master [$db findMaster $tiehi_name]
lassign $::env(MIN_BUF_CELL_AND_PORTS) buffer_name buffer_in buffer_out
set buffer_master [$db findMaster $buffer_name]
set chain_count $::env(SCAN_CHAINS)

# Snake rows of this height inside each half of a strip
set band [dbu 20.0]

# ---- Flops -------------------------------------------------------------------

# Inverters between the clock root and a flop, through buffers and clock gates
proc clock_inversions {inst} {
    set net [[$inst findITerm CLK] getNet]
    set inversions 0
    for {set depth 0} {$depth < 64 && [llength [$net getBTerms]] == 0} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set cell [$driver getInst]
        set inputs {}
        set gate_clock ""
        foreach iterm [$cell getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            lappend inputs $iterm
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                set gate_clock $iterm
            }
        }
        if {[[$cell getMaster] findMTerm GCLK] ne "NULL" && $gate_clock ne ""} {
            set net [$gate_clock getNet]
        } elseif {[llength $inputs] == 1} {
            if {[string match *_inv_* [[$cell getMaster] getName]]} {
                incr inversions
            }
            set net [[lindex $inputs 0] getNet]
        } else {
            break
        }
    }
    return $inversions
}

# A flop on the falling edge forms a domain of its own. Its lockup latch holds
# the bit of the flop before it through the high phase, so that it shifts
# exactly once a cycle.
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SCAN_FLOP_CELL)} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set root [flop_root $inst]
    if {[clock_inversions $inst] % 2} {
        append root "(falling)"
    }
    lappend flops [list $inst $x $y $root [is_first_stage $inst]]
}
set total [llength $flops]
if {$total < $chain_count} {
    fail "$total scan flops for $chain_count chains"
}

# ---- Chains ------------------------------------------------------------------

proc snake {items} {
    set keyed {}
    foreach item $items {
        lassign $item inst x y
        set row [expr {$y / $::band}]
        set along [expr {$row % 2 ? 100000000 - $x : $x}]
        lappend keyed [list [expr {$row * 100000000 + $along}] $item]
    }
    set ordered {}
    foreach pair [lsort -integer -index 0 $keyed] {
        lappend ordered [lindex $pair 1]
    }
    return $ordered
}

# Up the west half of a strip and down the east half, so that both ends of a
# chain lie near the scan ports on the south edge
proc u_order {items} {
    set by_x [lsort -integer -index 1 $items]
    set half [expr {([llength $by_x] + 1) / 2}]
    set west [snake [lrange $by_x 0 [expr {$half - 1}]]]
    set east [snake [lrange $by_x $half end]]
    return [concat $west [lreverse $east]]
}

# Chain sizes within one flop of each other
set sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend sizes [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
}

# Strips of those sizes, west to east, and the east edge of each
set by_x [lsort -integer -index 1 $flops]
set strip_edges {}
set end 0
foreach size $sizes {
    incr end $size
    lappend strip_edges [lindex $by_x [expr {$end - 1}] 1]
}

# Flops by clock, the clock with the most flops first
set domains {}
foreach item $flops {
    dict lappend domains [lindex $item 3] $item
}
set roots [lsort -command {apply {{a b} {
    expr {[llength [dict get $::domains $b]] - [llength [dict get $::domains $a]]}
}}} [dict keys $domains]]
set main_root [lindex $roots 0]

proc median_chain {items} {
    set median_x [lindex $items [expr {[llength $items] / 2}] 1]
    set chain 0
    while {$chain < $::chain_count - 1 && $median_x > [lindex $::strip_edges $chain]} {
        incr chain
    }
    return $chain
}

proc take_quota {chain root count} {
    if {$count >= [lindex $::quota $chain]} {
        fail "clock $root has $count flops, more than chain $chain can take"
    }
    lset ::quota $chain [expr {[lindex $::quota $chain] - $count}]
}

# Every other clock goes whole into the chain of the strip that holds its
# median flop, so that only that chain changes clock, and only once
set quota $sizes
set extra {}
set extra_chain {}
set falling_roots [lsearch -all -inline -glob [lrange $roots 1 end] *(falling)]
foreach root [lrange $roots 1 end] {
    if {$root in $falling_roots} {
        continue
    }
    set items [lsort -integer -index 1 [dict get $domains $root]]
    set chain [median_chain $items]
    take_quota $chain $root [llength $items]
    dict lappend extra $chain $root
    dict set extra_chain $root $chain
}

# The falling-edge flops of a clock go just ahead of its rising-edge flops,
# with no lockup latch between them, so that no chain ends on one. Those of
# the main clock start a chain.
set head {}
foreach root $falling_roots {
    set base [string range $root 0 end-9]
    set items [lsort -integer -index 1 [dict get $domains $root]]
    if {[dict exists $extra_chain $base]} {
        set chain [dict get $extra_chain $base]
        set roots_here [dict get $extra $chain]
        dict set extra $chain [linsert $roots_here [lsearch -exact $roots_here $base] $root]
    } else {
        set chain [median_chain $items]
        dict lappend head $chain $root
    }
    take_quota $chain $root [llength $items]
}

# The first stage of a synchronizer must feed its second stage alone, so no
# clock's part of a chain ends on one, before a lockup latch or the scan output
proc end_on_later_stage {chain items} {
    for {set i [expr {[llength $items] - 1}]} {$i >= 0} {incr i -1} {
        if {![lindex $items $i 4]} {
            return [concat [lreplace $items $i $i] [list [lindex $items $i]]]
        }
    }
    fail "chain $chain has only first synchronizer stages of [lindex $items 0 3] at the end of its part"
}

# The main clock fills the rest of each chain, strip by strip
set main_items [lsort -integer -index 1 [dict get $domains $main_root]]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set count [lindex $quota $chain]
    set order {}
    if {[dict exists $head $chain]} {
        foreach root [dict get $head $chain] {
            set order [concat $order [u_order [dict get $domains $root]]]
        }
    }
    set order [concat $order [end_on_later_stage $chain [u_order [lrange $main_items $start [expr {$start + $count - 1}]]]]]
    incr start $count
    if {[dict exists $extra $chain]} {
        foreach root [dict get $extra $chain] {
            set order [concat $order [end_on_later_stage $chain [u_order [dict get $domains $root]]]]
        }
    }
    lappend chains $order
}

# ---- Stitching ---------------------------------------------------------------

# New cells start at the flop they follow and are legalized with the rest
proc place_beside {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# The constant driver of a scan output is taken away, with a tie or a buffer
# from a tie behind it once they drive nothing else
proc free_output {net} {
    set driver [driver_of $net]
    if {$driver eq ""} {
        return
    }
    set inst [$driver getInst]
    $driver disconnect
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input_net [$iterm getNet]
            $iterm disconnect
            if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 1 &&
                [llength [$input_net getBTerms]] == 0} {
                set tie [[lindex [$input_net getITerms] 0] getInst]
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $input_net
            }
        }
    }
    odb::dbInst_destroy $inst
}

set report [open $reports/3_1_scan_chains.rpt w]
puts $report [format "%-6s %6s %8s  %s" chain flops lockups clocks]
set listing {}
set lockups 0
set hold_net [$block findNet scan_hold_lo]

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        fail "scan_in\[$chain\] or scan_out\[$chain\] is not a port"
    }

    set previous_net [$scan_in getNet]
    set previous ""
    set chain_lockups 0
    set roots {}
    set position 0
    foreach item $order {
        lassign $item inst x y root

        # Lockup latch, open while the clock of the last flop is low
        if {$previous ne "" && $root ne [lindex $previous 3] &&
            ![string match *(falling) [lindex $previous 3]]} {
            set source [lindex $previous 0]
            set name "scan_lockup_${chain}_${chain_lockups}"
            set latch [odb::dbInst_create $block $lockup_master $name]
            set tie [odb::dbInst_create $block $tiehi_master "${name}_tie"]
            set tie_net [odb::dbNet_create $block "${name}_reset"]
            [$tie findITerm $tiehi_pin] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm GATE_N] connect [[$source findITerm CLK] getNet]
            [$latch findITerm D] connect $previous_net
            set previous_net [output_net [$latch findITerm Q] "${name}_q"]
            place_beside $latch [lindex $previous 1] [lindex $previous 2]
            place_beside $tie [lindex $previous 1] [lindex $previous 2]
            lappend listing [list $chain $position $name latch]
            incr chain_lockups
        }

        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous_net
        set previous_net [output_net [$inst findITerm Q] "[$inst getName]_q"]
        set previous $item
        if {$root ni $roots} {
            lappend roots $root
        }
        lappend listing [list $chain $position [$inst getName] $root]
        incr position
    }

    free_output [$scan_out getNet]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm $buffer_in] connect $previous_net
    [$buffer findITerm $buffer_out] connect [$scan_out getNet]
    place_beside $buffer [lindex $previous 1] [lindex $previous 2]

    incr lockups $chain_lockups
    puts $report [format "%-6d %6d %8d  %s" $chain [llength $order] $chain_lockups [join $roots " "]]
}

puts $report ""
puts $report [format "%-6s %6s  %-60s %s" chain index cell clock]
foreach entry $listing {
    puts $report [format "%-6d %6d  %-60s %s" {*}$entry]
}
close $report

# ---- Hold net ----------------------------------------------------------------

if {[llength [$hold_net getITerms]] != 1} {
    fail "[expr {[llength [$hold_net getITerms]] - 1}] SCD pins are still held low"
}
odb::dbInst_destroy [[lindex [$hold_net getITerms] 0] getInst]
odb::dbNet_destroy $hold_net

global_connect
check_supply_pins
puts "scan chains: $total flops in $chain_count chains, $lockups lockup latches"

save_stage 3_1_stitch
