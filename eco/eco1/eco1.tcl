# ------------------------------------------------------------------------------
# eco1.tcl
# ECO 1, the saturation interrupt, on the routed hse
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/timing.tcl
source flow/route_checks.tcl
source flow/scan_trace.tcl
source flow/product_rules.tcl
source eco/eco_netlist.tcl

# ---- Start database ----------------------------------------------------------

read_corners
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_modes
source $::env(SET_RC_TCL)
source_tool_hooks
source flow/clock_layers.tcl

set block [ord::get_db_block]
set_dont_use $::env(LATE_DONT_USE_CELLS)
apply_padding -masters [read_padding_list $::env(ECO_PADDING_LIST)] -sites $::env(PAD_SITES)

set eco_cells {}
set fill_removed {}
set removed_buffers {}
set start_cells [cell_state]
set start_pins [net_pins]
set fanout_limit 8

# ---- Timing before the change ------------------------------------------------

# Every mode at both corners, on the wires of the start database
proc timing_table {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    set lines [list [format "%-6s %-5s %9s %10s %6s %9s %10s %6s" mode corner \
        "setup WNS" "setup TNS" ends "hold WNS" "hold TNS" ends]]
    foreach {scene mode corner} {slow func slow fast func fast shift_slow shift slow shift_fast shift fast} {
        lassign [scene_slack $scene max] setup_worst setup_total setup_count
        lassign [scene_slack $scene min] hold_worst hold_total hold_count
        lappend lines [format "%-6s %-5s %9.3f %10.3f %6d %9.3f %10.3f %6d" $mode $corner \
            $setup_worst $setup_total $setup_count $hold_worst $hold_total $hold_count]
    }
    return [join $lines "\n"]
}

set timing_before [timing_table $build/eco1_start.spef]
set start_hold [tcl::mathfunc::min {*}[lmap scene $timing_scenes {lindex [scene_slack $scene min] 0}]]
puts "timing before the change\n$timing_before"

index_registers
set chains_before [trace_chains $::env(SCAN_CHAINS)]
foreach elements $chains_before {
    lappend lengths_before [chain_flops $elements]
}
puts "scan chains before: $lengths_before"

# ---- Edits -------------------------------------------------------------------

global_route -start_incremental

set hist_reference [register u_result_buf.sweep_done]
set host_reference [register u_ahb.irq_status]

# ---- Sweep flag (hist_clk) ---------------------------------------------------

set slot_valid      [q_net u_sweep_pass1.slot_valid]
set slot_saturated  [q_net u_sweep_pass1.saturated]
set post_valid      [q_net u_post.out_valid]
set even_late       [q_net u_result_buf.even_late]
set sweep_done      [q_net u_result_buf.sweep_done]

# even_write = slot_valid & !post_valid | even_late
set slot_only       [gate sg13g2_nor2b_1 slot_only A $post_valid B_N $slot_valid]
set even_write      [gate sg13g2_or2_1 even_write A $slot_only B $even_late]
set saturated_write [gate sg13g2_and2_1 saturated_write A $even_write B $slot_saturated]

# last_write = post_valid & out_slot == 31
set slot_high       [gate sg13g2_and4_1 last_slot_low A [q_net u_post.out_slot\[0\]] B [q_net u_post.out_slot\[1\]] \
                        C [q_net u_post.out_slot\[2\]] D [q_net u_post.out_slot\[3\]]]
set last_write      [gate sg13g2_and3_1 last_write A $slot_high B [q_net u_post.out_slot\[4\]] C $post_valid]

# saturated_seen clears at the completing write, which hands it on
set seen_q          [new_net u_result_buf.saturated_seen]
set sweep_q         [new_net u_result_buf.sweep_saturated]
set seen_or         [gate sg13g2_or2_1 seen_or A $seen_q B $saturated_write]
set seen_d          [gate sg13g2_nor2b_1 seen_next A $last_write B_N $seen_or]
set sweep_d         [gate sg13g2_mux2_1 sweep_next A0 $sweep_q A1 $seen_q S $last_write]

set seen_flop  [add_cell $::env(SCAN_FLOP_CELL) [synthesized_name $::env(ECO_NETLIST) u_result_buf.saturated_seen] \
                   [list D $seen_d Q $seen_q]]
set sweep_flop [add_cell $::env(SCAN_FLOP_CELL) [synthesized_name $::env(ECO_NETLIST) u_result_buf.sweep_saturated] \
                   [list D $sweep_d Q $sweep_q]]

# held_saturated loads with the toggle and has no reset
set held_q          [new_net u_cdc.held_saturated]
set held_d          [gate sg13g2_mux2_1 held_next A0 $held_q A1 $sweep_q S $sweep_done]
set held_flop  [add_cell $::env(SCAN_FLOP_CELL) [synthesized_name $::env(ECO_NETLIST) u_cdc.held_saturated] \
                   [list D $held_d Q $held_q]]
set held_tie   [add_cell sg13g2_tiehi eco1_held_saturated_tie [list L_HI [new_net eco1_held_saturated_reset]]]
[$held_flop findITerm RESET_B] connect [output_of $held_tie]

# ---- Interrupt registers (hclk) ----------------------------------------------

set state           [list [q_net u_ahb.state\[0\]] [q_net u_ahb.state\[1\]] [q_net u_ahb.state\[2\]]]
set data_write      [q_net u_ahb.data_write]
set address {}
for {set bit 2} {$bit <= 11} {incr bit} {
    dict set address $bit [q_net u_ahb.data_addr\[$bit\]]
}
set hwdata_1        [port_input_net hwdata\[1\]]

# state == LOCAL (3'b001) and data_addr[11:4] == 0 with data_addr[3] set
# select IRQ_STATUS (data_addr[2] = 0) or IRQ_ENABLE (data_addr[2] = 1)
set state_high      [gate sg13g2_nor2_1 state_high A [lindex $state 1] B [lindex $state 2]]
set address_low     [gate sg13g2_nor4_1 address_low A [dict get $address 4] B [dict get $address 5] \
                        C [dict get $address 6] D [dict get $address 7]]
set address_high    [gate sg13g2_nor4_1 address_high A [dict get $address 8] B [dict get $address 9] \
                        C [dict get $address 10] D [dict get $address 11]]
set irq_select      [gate sg13g2_and4_1 irq_select A [lindex $state 0] B $state_high C $address_low D $address_high]
set irq_access      [gate sg13g2_and2_1 irq_access A $irq_select B [dict get $address 3]]
set irq_write       [gate sg13g2_and2_1 irq_write A $irq_access B $data_write]
set irq_read        [gate sg13g2_nor2b_1 irq_read A $data_write B_N $irq_access]
set status_write    [gate sg13g2_nor2b_1 status_write A [dict get $address 2] B_N $irq_write]
set enable_write    [gate sg13g2_and2_1 enable_write A $irq_write B [dict get $address 2]]

# SATURATED sets with the sweep-done pulse and is cleared by writing 1
set done_pulse      [gate sg13g2_xor2_1 sweep_done_pulse A [q_net u_cdc.u_done_sync.q] B [q_net u_cdc.done_seen]]
set status_set      [gate sg13g2_and2_1 saturated_set A $done_pulse B $held_q]
set status_clear    [gate sg13g2_and2_1 saturated_clear A $status_write B $hwdata_1]
set status_q        [new_net u_ahb.saturated_status]
set status_keep     [gate sg13g2_nor2b_1 saturated_keep A $status_clear B_N $status_q]
set status_d        [gate sg13g2_or2_1 saturated_status_next A $status_keep B $status_set]
set status_flop [add_cell $::env(SCAN_FLOP_CELL) [synthesized_name $::env(ECO_NETLIST) u_ahb.saturated_status] \
                    [list D $status_d Q $status_q]]

set enable_q        [new_net u_ahb.saturated_enable]
set enable_d        [gate sg13g2_mux2_1 saturated_enable_next A0 $enable_q A1 $hwdata_1 S $enable_write]
set enable_flop [add_cell $::env(SCAN_FLOP_CELL) [synthesized_name $::env(ECO_NETLIST) u_ahb.saturated_enable] \
                    [list D $enable_d Q $enable_q]]

# irq takes the second status bit, and hrdata[1] reads bit 1 of both registers
set saturated_irq   [gate sg13g2_and2_1 saturated_irq A $status_q B $enable_q]
or_into_pin [[register u_ahb.irq] findITerm D] irq_next $saturated_irq

set read_value      [gate sg13g2_mux2_1 irq_read_value A0 $status_q A1 $enable_q S [dict get $address 2]]
set read_bit        [gate sg13g2_and2_1 irq_read_bit A $irq_read B $read_value]
or_into_pin [buffer_input [port_output_buffer hrdata\[1\]]] hrdata_1 $read_bit

# ---- Placement ---------------------------------------------------------------

place_at_pins $eco_cells

# Fill gives way within this distance of each new cell
set fill_margin 8.0

# Clock, reset and scan enable come from the nearest net of the reference
# register's tree that stays within the fanout limit, or else from a new
# buffer beside the flop. The reach keeps a clock tap to about 10 ps of wire.
set tap_reach 50.0
set tap_lines {}
foreach {flop reference reset} [list \
        $seen_flop $hist_reference reset $sweep_flop $hist_reference reset \
        $held_flop [register u_cdc.done_toggle] none \
        $status_flop $host_reference reset $enable_flop $host_reference reset] {
    lassign [centre $flop] x y
    set pins [list CLK 1 SCE 0]
    if {$reset eq "reset"} {
        lappend pins RESET_B 0
    }
    foreach {pin sinks_only} $pins {
        lassign [tree_tap [$reference findITerm $pin] $x $y [dbu $tap_reach] $fanout_limit $sinks_only] net span buffer
        [$flop findITerm $pin] connect $net
        lappend tap_lines [format "%-50s %-8s %-36s %7.1f um %s" [$flop getName] $pin [$net getName] $span \
            [expr {$buffer eq "" ? "" : "new buffer $buffer"}]]
    }
}

clear_fill_around $eco_cells [dbu $fill_margin]
legalize_new_cells

# ---- Scan chains -------------------------------------------------------------

# Each new flop goes in front of the nearest flop of its own clock whose
# predecessor has that clock too. Then, while two chains differ by two flops
# or more, the longest gives one flop of the main clock to a chain at least
# two flops shorter, at the closest such pair, which lies where the strips of
# two chains meet.
set chains $chains_before
foreach flop [list $status_flop $enable_flop $held_flop $seen_flop $sweep_flop] {
    set clock [flop_root $flop]
    lassign [centre $flop] x y
    set best ""
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set elements [lindex $chains $chain]
        for {set index 1} {$index < [llength $elements]} {incr index} {
            lassign [lindex $elements $index] kind pin element_clock
            if {$kind ne "flop" || $element_clock ne $clock || [lindex $elements $index-1 2] ne $clock} {
                continue
            }
            set span [distance [$pin getInst] $x $y]
            if {$best eq "" || $span < [lindex $best 0]} {
                set best [list $span $chain $index]
            }
        }
    }
    if {$best eq ""} {
        fail "no chain has two flops of [$flop getName]'s clock $clock in a row"
    }
    lassign $best span chain index
    set elements [lindex $chains $chain]
    chain_insert $flop [lindex $elements $index 1]
    lset chains $chain [linsert $elements $index [list flop [$flop findITerm SCD] $clock]]
    puts [format "scan: %s into chain %d at %d, %.1f um from its successor" [$flop getName] $chain $index [microns $span]]
}

set main_clock [flop_root $hist_reference]
while {1} {
    set lengths {}
    foreach elements $chains {
        lappend lengths [chain_flops $elements]
    }
    set longest [lsearch -exact $lengths [tcl::mathfunc::max {*}$lengths]]
    if {[lindex $lengths $longest] - [tcl::mathfunc::min {*}$lengths] <= 1} {
        break
    }
    set from [lindex $chains $longest]
    set movers {}
    for {set index 1} {$index < [llength $from] - 1} {incr index} {
        if {[lindex $from $index 2] eq $main_clock && [lindex $from $index-1 2] eq $main_clock &&
            [lindex $from $index+1 2] eq $main_clock} {
            lappend movers $index {*}[centre [[lindex $from $index 1] getInst]]
        }
    }
    set best ""
    for {set shortest 0} {$shortest < [llength $chains]} {incr shortest} {
        if {[lindex $lengths $longest] - [lindex $lengths $shortest] < 2} {
            continue
        }
        set to [lindex $chains $shortest]
        for {set target 1} {$target < [llength $to]} {incr target} {
            if {[lindex $to $target 2] ne $main_clock || [lindex $to $target-1 2] ne $main_clock} {
                continue
            }
            lassign [centre [[lindex $to $target 1] getInst]] x y
            foreach {index mover_x mover_y} $movers {
                set span [expr {abs($mover_x - $x) + abs($mover_y - $y)}]
                if {$best eq "" || $span < [lindex $best 0]} {
                    set best [list $span $index $shortest $target]
                }
            }
        }
    }
    if {$best eq ""} {
        fail "chain $longest has no $main_clock flop to give to a shorter chain"
    }
    lassign $best span index shortest target
    set to [lindex $chains $shortest]
    set mover [[lindex $from $index 1] getInst]
    chain_remove $mover [lindex $from $index+1 1]
    chain_insert $mover [lindex $to $target 1]
    lset chains $shortest [linsert $to $target [lindex $from $index]]
    lset chains $longest [lreplace $from $index $index]
    puts [format "scan: %s moved from chain %d to chain %d, %.1f um from its successor" \
        [$mover getName] $longest $shortest [microns $span]]
}

# The chains are traced again from the ports, so the report shows the netlist
set chains_after [trace_chains $::env(SCAN_CHAINS)]
foreach elements $chains_after {
    lappend lengths_after [chain_flops $elements]
}
write_chain_report $reports/eco1_scan_chains.rpt $chains_after
puts "scan chains after: $lengths_after"
if {[tcl::mathfunc::max {*}$lengths_after] - [tcl::mathfunc::min {*}$lengths_after] > 1} {
    fail "scan chains differ by more than one flop: $lengths_after"
}

# ---- Repair ------------------------------------------------------------------

# Loads added to busy nets and the new paths are repaired; the logic stays
# as it is, and no cell of the start database moves. Hold is repaired up to
# the worst hold slack of the start database, which the flow's margin had
# already left, so that the repair touches only paths that the change made
# worse than that.
set hold_margin [expr {min($::env(HOLD_SLACK_MARGIN), $start_hold) - 0.005}]
puts [format "repair: hold margin %.3f ns" $hold_margin]
repair_design {*}[tool_options repair_design]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -hold -hold_margin $hold_margin \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp \
    {*}[tool_options eco_repair_timing]

set repaired {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] && [lsearch -exact $eco_cells $inst] < 0} {
        lappend repaired $inst
    }
}
clear_fill_around $repaired [dbu $fill_margin]
legalize_new_cells
check_placement -verbose

filler_placement -prefix ECO1_FILL_ $::env(FILL_CELLS)
global_connect
check_supply_pins

# ---- Routing -----------------------------------------------------------------

# Nets whose pins changed lose their wires and are routed again
set end_pins [net_pins]
set touched {}
dict for {name pins} $end_pins {
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
        lappend touched $name
    }
}
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "routing: [llength $touched] nets with changed pins"

global_route -end_incremental

set violations_report $reports/eco1_violations.rpt
lassign [detailed_route_round $violations_report 0] markers antennas
for {set round 1} {$round <= $::env(DRT_ROUNDS) && $markers + $antennas > 0} {incr round} {
    if {$antennas > 0} {
        set before_diodes [cell_state]
        remove_fillers
        repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
        legalize_new_cells
        filler_placement -prefix ECO1_FILL_ $::env(FILL_CELLS)
        global_connect
    }
    lassign [detailed_route_round $violations_report $round] markers antennas
}
if {$markers > 0 || $antennas > 0} {
    save_stage eco1_failed
    fail "$markers router and $antennas antenna violations remain"
}

# ---- Checks ------------------------------------------------------------------

check_reserved_tracks
check_top_layers
set trunk_misses [report_trunk_wires eco1]
if {$trunk_misses > 0} {
    save_stage eco1_failed
    fail "$trunk_misses trunk segments leave $::env(CLOCK_TRUNK_MIN) to $::env(CLOCK_TRUNK_MAX)"
}
check_placement -verbose
check_supply_pins

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lrange [dict get $start_cells $name] 1 2] ne [$inst getLocation]} {
        lappend moved "$name [dict get $start_cells $name] [[$inst getMaster] getName] [$inst getLocation]"
    }
}
if {[llength $moved] > 0} {
    fail "[llength $moved] cells of the start database moved, such as [lrange $moved 0 4]"
}

# ---- Views -------------------------------------------------------------------

save_stage 6_final
write_def $build/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $build/final.v

set timing_after [timing_table $build/final.spef]
puts "timing after the change\n$timing_after"

# ---- Record ------------------------------------------------------------------

set added 0
set fill_added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
            incr fill_added
        } else {
            incr added
        }
    }
}
set handle [open $reports/eco1.rpt w]
puts $handle "timing before the change\n$timing_before\n"
puts $handle "timing after the change\n$timing_after\n"
puts $handle [format "%-28s %d" "cells of the change" [llength $eco_cells]]
puts $handle [format "%-28s %d" "cells added, fill aside" $added]
puts $handle [format "%-28s %d" "fill removed" [llength $fill_removed]]
puts $handle [format "%-28s %d" "fill added" $fill_added]
puts $handle [format "%-28s %d" "scan buffers removed" [llength $removed_buffers]]
puts $handle [format "%-28s %d" "start cells moved" [llength $moved]]
puts $handle [format "%-28s %d" "nets with changed pins" [llength $touched]]
puts $handle [format "%-28s %s" "scan chains before" $lengths_before]
puts $handle [format "%-28s %s" "scan chains after" $lengths_after]
puts $handle "\ntree taps"
puts $handle [join $tap_lines "\n"]
close $handle
