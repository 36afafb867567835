# ------------------------------------------------------------------------------
# eco_netlist.tcl
# Netlist edits, tree taps and chain edits of a routed ECO
# ------------------------------------------------------------------------------

# ---- Registers ---------------------------------------------------------------

# Registers by their RTL name, the instance name up to the suffix that
# synthesis appends
proc index_registers {} {
    set ::registers [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set mark [string first "\$" $name]
        if {$mark > 0 && [$inst findITerm Q] ne "NULL"} {
            dict set ::registers [string map {\\ ""} [string range $name 0 [expr {$mark - 1}]]] $inst
        }
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        fail "register $name is not in the start database"
    }
    return [dict get $::registers $name]
}

proc q_net {name} {
    set net [[[register $name] findITerm Q] getNet]
    if {$net eq "NULL"} {
        fail "register $name drives no net"
    }
    return $net
}

# Instance name that synthesis gave a register of the patched RTL
proc synthesized_name {netlist register} {
    set handle [open $netlist]
    set text [read $handle]
    close $handle
    set pattern "\\\\([string map {. \\. [ \\[ ] \\]} $register]\\\$\\S+)"
    if {![regexp $pattern $text match name]} {
        fail "$register is not a register of $netlist"
    }
    return $name
}

# ---- Cells and nets ----------------------------------------------------------

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        fail "net $name exists already"
    }
    return $net
}

# A new cell with its pins on the given nets. The output net is made here
# under the given name unless a net is passed.
proc add_cell {master_name name connections} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        fail "no master $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} {
        fail "instance $name exists already"
    }
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            fail "$master_name has no pin $pin"
        }
        $iterm connect $net
    }
    lappend ::eco_cells $inst
    return $inst
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    fail "[$inst getName] has no output net"
}

# Gate whose output gets a net named after the cell
proc gate {master_name name args} {
    set output [dict get {
        sg13g2_and2_1 X sg13g2_and3_1 X sg13g2_and4_1 X sg13g2_or2_1 X sg13g2_xor2_1 X
        sg13g2_mux2_1 X sg13g2_nor2_1 Y sg13g2_nor2b_1 Y sg13g2_nor4_1 Y
    } $master_name]
    set inst [add_cell $master_name eco1_$name [list {*}$args $output [new_net eco1_${name}_net]]]
    return [output_of $inst]
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return [expr {$count + [llength [$net getBTerms]]}]
}

proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[output_function $master] eq "A" && ![is_diode [$inst getMaster]]}]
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

# Buffer or inverter, which a scan path may hold in pairs
proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[output_function $master] in {A !A} && ![is_diode [$inst getMaster]]}]
}

proc is_inverter {inst} {
    return [expr {[output_function [[$inst getMaster] getName]] eq "!A"}]
}

proc buffer_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    fail "[$inst getName] has no input"
}

# Net behind the buffer that an input port drives
proc port_input_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "no port $name"
    }
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
        fail "port $name does not drive one buffer"
    }
    return [output_of [[lindex $loads 0] getInst]]
}

# The buffer that drives an output port
proc port_output_buffer {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "no port $name"
    }
    set driver [driver_of [$bterm getNet]]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
        fail "port $name is not driven by a buffer"
    }
    return [$driver getInst]
}

# Puts a two-input OR in front of a pin, with the pin's old net as one input
proc or_into_pin {iterm name other} {
    set old [$iterm getNet]
    set new [gate sg13g2_or2_1 $name A $old B $other]
    $iterm disconnect
    $iterm connect $new
}

# ---- Placement ---------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each new cell starts at the mean of the pins that it joins, counting placed
# cells only; a second pass takes in the places of the first
proc place_at_pins {cells} {
    set placed [dict create]
    for {set pass 0} {$pass < 2} {incr pass} {
        foreach inst $cells {
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst} {
                        continue
                    }
                    if {[lsearch -exact $cells $other_inst] >= 0 && ![dict exists $placed $other_inst]} {
                        continue
                    }
                    lassign [centre $other_inst] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
            if {$count == 0} {
                fail "[$inst getName] joins no placed cell"
            }
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
            dict set placed $inst 1
        }
    }
}

proc distance {inst x y} {
    lassign [centre $inst] cx cy
    return [expr {abs($cx - $x) + abs($cy - $y)}]
}

# Fill around the given cells gives way, so that they can be legalized with
# every other cell locked
proc clear_fill_around {cells margin} {
    set block [ord::get_db_block]
    set removed 0
    set fill_masters $::env(FILL_CELLS)
    foreach inst $cells {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        set y0 [expr {[$box yMin] - $margin}]
        set y1 [expr {[$box yMax] + $margin}]
        foreach fill [$block getInsts] {
            if {[[$fill getMaster] getName] ni $fill_masters} {
                continue
            }
            set fill_box [$fill getBBox]
            if {[$fill_box xMax] > $x0 && [$fill_box xMin] < $x1 && [$fill_box yMax] > $y0 && [$fill_box yMin] < $y1} {
                lappend ::fill_removed [$fill getName]
                odb::dbInst_destroy $fill
                incr removed
            }
        }
    }
    return $removed
}

# Only cells that are not in the start database are legalized
proc legalize_new_cells {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_cells $name] && [$inst getPlacementStatus] eq "PLACED" &&
            [lindex [dict get $::start_cells $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# ---- Tree taps ---------------------------------------------------------------

# Net at the top of the buffer tree that reaches a pin: a port, a clock gate,
# a synchronizer or a register
proc tree_top {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            return $net
        }
        set net [[buffer_input [$driver getInst]] getNet]
    }
    fail "buffer tree deeper than 32 at [$net getName]"
}

# Every net of the buffer tree below a top net
proc tree_nets {top} {
    set nets [list $top]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst]} {
                lappend nets [output_of $inst]
            }
        }
    }
    return $nets
}

# The net of the tree that holds the reference pin which can take one more
# load within the fanout limit, nearest to a place and within reach. Without
# one, a new buffer like the driver of the nearest net of the tree is placed
# there, on that driver's own input net. For a clock only nets that already
# clock a register count, so no trunk gets a sink, and the new buffer is a
# leaf buffer.
proc tree_tap {reference_pin x y reach max_fanout sinks_only} {
    set spare ""
    set spare_distance 0
    set nearest ""
    set nearest_distance 0
    foreach net [tree_nets [tree_top [$reference_pin getNet]]] {
        set driver [driver_of $net]
        if {$driver eq ""} {
            continue
        }
        if {$sinks_only} {
            set clocks_register 0
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm Q] ne "NULL"} {
                    set clocks_register 1
                    break
                }
            }
            if {!$clocks_register} {
                continue
            }
        }
        set span [distance [$driver getInst] $x $y]
        if {[load_count $net] < $max_fanout && ($spare eq "" || $span < $spare_distance)} {
            set spare $net
            set spare_distance $span
        }
        if {[is_buffer [$driver getInst]] && ($nearest eq "" || $span < $nearest_distance)} {
            set nearest $net
            set nearest_distance $span
        }
    }
    if {$spare ne "" && $spare_distance <= $reach} {
        return [list $spare [microns $spare_distance] ""]
    }
    if {$nearest eq ""} {
        fail "the tree of [[$reference_pin getNet] getName] has no buffer to copy"
    }
    set model [[driver_of $nearest] getInst]
    set parent [[buffer_input $model] getNet]
    if {[load_count $parent] >= $max_fanout} {
        fail "no net of the tree of [[$reference_pin getNet] getName] can take another load near the new cell"
    }
    set name "eco1_tap_[llength $::eco_cells]"
    set buffer [add_cell [[$model getMaster] getName] $name \
        [list [[[buffer_input $model] getMTerm] getName] $parent]]
    set output [new_net ${name}_net]
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    if {$sinks_only} {
        $output setSigType CLOCK
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return [list $output 0.0 $name]
}

# ---- Scan chains ---------------------------------------------------------------

# The next element of a chain: the scan input of a flop, a lockup latch or an
# output port, reached from a net through buffers and pairs of inverters
proc next_in_chain {net} {
    set queue [list [list $net 0]]
    for {set index 0} {$index < [llength $queue] && $index < 4096} {incr index} {
        lassign [lindex $queue $index] current inverted
        if {!$inverted} {
            foreach bterm [$current getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    return [list port $bterm]
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD"} {
                    return [list flop $iterm]
                }
                if {[[$inst getMaster] getName] eq $::env(SCAN_LOCKUP_CELL) && $pin eq "D"} {
                    return [list latch $iterm]
                }
            }
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_repeater $inst]} {
                lappend queue [list [output_of $inst] [expr {$inverted ^ [is_inverter $inst]}]]
            }
        }
    }
    return ""
}

# Each chain as a list of {kind input_pin clock}, from scan_in[k] to
# scan_out[k]. The input pin is the SCD pin of a flop or the D pin of a latch.
proc trace_chains {count} {
    set block [ord::get_db_block]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        if {$scan_in eq "NULL"} {
            fail "no port scan_in\[$chain\]"
        }
        set net [$scan_in getNet]
        set elements {}
        while {1} {
            set next [next_in_chain $net]
            if {$next eq ""} {
                fail "chain $chain ends after [llength $elements] elements without a scan output"
            }
            lassign $next kind target
            if {$kind eq "port"} {
                if {[$target getName] ne "scan_out\[$chain\]"} {
                    fail "chain $chain ends at [$target getName]"
                }
                break
            }
            set inst [$target getInst]
            set clock [expr {$kind eq "flop" ? [flop_root $inst] : "latch"}]
            lappend elements [list $kind $target $clock]
            set net [[$inst findITerm Q] getNet]
            if {[llength $elements] > 100000} {
                fail "chain $chain does not end"
            }
        }
        lappend chains $elements
    }
    return $chains
}

proc chain_flops {elements} {
    set count 0
    foreach element $elements {
        if {[lindex $element 0] eq "flop"} {
            incr count
        }
    }
    return $count
}

# A flop enters a chain in front of the element at the given pin: it takes
# that pin's net, and the pin takes the flop's output
proc chain_insert {flop pin} {
    set scd [$flop findITerm SCD]
    set net [$pin getNet]
    $scd disconnect
    $scd connect $net
    $pin disconnect
    $pin connect [[$flop findITerm Q] getNet]
}

# A flop leaves its chain: the next element takes the flop's scan input net,
# and buffers that then drive nothing are removed
proc chain_remove {flop next_pin} {
    set scd [$flop findITerm SCD]
    set old [$next_pin getNet]
    $next_pin disconnect
    $next_pin connect [$scd getNet]
    $scd disconnect
    set q_net [[$flop findITerm Q] getNet]
    while {$old ne $q_net && [load_count $old] == 0} {
        set driver [driver_of $old]
        if {$driver eq "" || ![is_repeater [$driver getInst]]} {
            break
        }
        set buffer [$driver getInst]
        set upstream [[buffer_input $buffer] getNet]
        lappend ::removed_buffers [$buffer getName]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $old
        set old $upstream
    }
}

proc write_chain_report {path chains} {
    set handle [open $path w]
    puts $handle [format "%-6s %6s %8s  %s" chain flops lockups clocks]
    set listing {}
    set number 0
    foreach elements $chains {
        set lockups 0
        set roots {}
        set position 0
        foreach element $elements {
            lassign $element kind pin clock
            set inst [$pin getInst]
            if {$kind eq "latch"} {
                incr lockups
                lappend listing [list $number $position [$inst getName] latch]
                continue
            }
            if {$clock ni $roots} {
                lappend roots $clock
            }
            lappend listing [list $number $position [$inst getName] $clock]
            incr position
        }
        puts $handle [format "%-6d %6d %8d  %s" $number [chain_flops $elements] $lockups [join $roots " "]]
        incr number
    }
    puts $handle ""
    puts $handle [format "%-6s %6s  %-60s %s" chain index cell clock]
    foreach entry $listing {
        puts $handle [format "%-6d %6d  %-60s %s" {*}$entry]
    }
    close $handle
}

# ---- Start state -------------------------------------------------------------

proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $state
}

# Pins of every signal net, to find the nets whose connections changed
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}
