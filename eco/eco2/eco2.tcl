# ------------------------------------------------------------------------------
# eco2.tcl
# ECO 2 netlist edit on the spare cells of the routed base
# ------------------------------------------------------------------------------

source eco/eco_start.tcl

# ---- Drop record (hist_clk) --------------------------------------------------

# swap_now is the D net of sweep_done, and the a21oi before it holds
# !write_valid at A2, next to swap_pending at A1
set sweep_done   [register u_result_buf.sweep_done]
set swap_now     [pin_net $sweep_done D]
set swap_gate    [driver_cell $swap_now {sg13g2_nor2_1}]
set swap_term    [pin_net $swap_gate B]
set term_gate    [driver_cell $swap_term {sg13g2_a21oi_1}]
set pending_q    [q_net u_result_buf.swap_pending]
if {[pin_net $term_gate A1] ne $pending_q} {
    fail "the swap term does not read swap_pending at A1"
}
set write_idle   [pin_net $term_gate A2]

# drop_seen = swap_pending & write_valid | drop_seen & !swap_now, the set
# first as in the RTL
lassign [net_centre [list $swap_now $pending_q]] x y
lassign [reserve_flop hist_flop $x $y {}] drop_flop drop_q
lassign [reserve_flop hist_flop $x $y {}] sweep_flop sweep_dropped_q
set pending_n    [spare_gate inv swap_pending_n A $pending_q]
set swap_drop    [spare_gate nor2 swap_drop A $pending_n B $write_idle]
set swap_now_n   [spare_gate inv swap_now_n A $swap_now]
set drop_next    [spare_gate a21o drop_seen_next A1 $drop_q A2 $swap_now_n B1 $swap_drop]
load_flop $drop_flop u_result_buf.drop_seen $drop_next

# sweep_dropped follows drop_seen by one cycle
load_flop $sweep_flop u_result_buf.sweep_dropped $drop_q

# ---- Held flag (hist_clk, no reset) ------------------------------------------

# sweep_done is the toggle's D against its Q, both local to the crossing,
# where the Q of sweep_done itself runs across the die
set toggle       [register u_cdc.done_toggle]
set toggle_d     [pin_net $toggle D]
set toggle_q     [q_net u_cdc.done_toggle]
driver_cell $toggle_d {sg13g2_xor2_1}
lassign [centre $toggle] x y
set held_one     [spare_one held_dropped_reset $x $y]
lassign [reserve_flop hist_flop $x $y {RESET_B}] held_flop held_q
set done_select  [spare_gate xor2 sweep_done_local A $toggle_d B $toggle_q]
set held_next    [spare_gate mux2 held_dropped_next A0 $held_q A1 $sweep_dropped_q S $done_select]
load_flop $held_flop u_cdc.held_dropped $held_next
move_pin [$held_flop findITerm RESET_B] $held_one

# ---- Interrupt bit (hclk) ----------------------------------------------------

# The base's decode of bits 0 and 1 is read from the saturated bit's cells:
# its status register's next state is inv(a22oi(nand2(hwdata[1], status
# write), status, pulse, held_saturated)), and its enable's is
# inv(a22oi(write_n, enable, write, hwdata[1]))
set status_reg   [register u_ahb.saturated_status]
set status_inv   [driver_cell [pin_net $status_reg D] {sg13g2_inv_1 sg13g2_inv_2}]
set status_aoi   [driver_cell [pin_net $status_inv A] {sg13g2_a22oi_1}]
set clear_nand   [driver_cell [pin_net $status_aoi A1] {sg13g2_nand2_1}]
set done_pulse   [pin_net $status_aoi B1]
driver_cell $done_pulse {sg13g2_xor2_1}
set hwdata_1     [port_input_net hwdata\[1\]]
set status_write [pin_net $clear_nand B]
if {[pin_net $clear_nand A] ne $hwdata_1} {
    set status_write [pin_net $clear_nand A]
    if {[pin_net $clear_nand B] ne $hwdata_1} {
        fail "the clear of SATURATED does not read hwdata\[1\]"
    }
}

set enable_reg   [register u_ahb.saturated_enable]
set enable_inv   [driver_cell [pin_net $enable_reg D] {sg13g2_inv_1 sg13g2_inv_2}]
set enable_aoi   [driver_cell [pin_net $enable_inv A] {sg13g2_a22oi_1}]
set enable_n     [pin_net $enable_aoi A1]
set enable_write [pin_net $enable_aoi B1]
if {[pin_net $enable_aoi B2] ne $hwdata_1} {
    fail "the enable of SATURATED does not load hwdata\[1\]"
}
set hwdata_2     [port_input_net hwdata\[2\]]

# dropped_status = pulse & held_dropped | dropped_status & !(write & hwdata[2])
lassign [centre $status_reg] x y
lassign [reserve_flop hclk_flop $x $y {}] status_flop status_q
set clear_n      [spare_gate nand2 dropped_clear_n A $hwdata_2 B $status_write]
set status_n     [spare_gate a22oi dropped_status_n A1 $clear_n A2 $status_q B1 $done_pulse B2 $held_q]
set status_next  [spare_gate inv dropped_status_next A $status_n]
load_flop $status_flop u_ahb.dropped_status $status_next

# dropped_enable loads hwdata[2] with the other enables
lassign [centre $enable_reg] x y
lassign [reserve_flop hclk_flop $x $y {}] enable_flop enable_q
set enable_n2    [spare_gate a22oi dropped_enable_n A1 $enable_n A2 $enable_q B1 $enable_write B2 $hwdata_2]
set enable_next  [spare_gate inv dropped_enable_next A $enable_n2]
load_flop $enable_flop u_ahb.dropped_enable $enable_next

# irq takes the third enabled bit through an AND-OR in front of its D pin
set irq_reg      [register u_ahb.irq]
set irq_d        [[$irq_reg findITerm D] getNet]
set irq_next     [spare_gate a21o irq_next A1 $status_q A2 $enable_q B1 $irq_d]
move_pin [$irq_reg findITerm D] $irq_next

# hrdata[1] is a21o(read_data, respond, nor2b(a22oi(status, status address,
# enable, enable address), local read)); bit 2 takes the same select nets
set hrdata_1     [buffer_input [port_output_buffer hrdata\[1\]]]
set read_aoi     [driver_cell [$hrdata_1 getNet] {sg13g2_a21o_1}]
set local_bit    [driver_cell [pin_net $read_aoi B1] {sg13g2_nor2b_1}]
set local_read   [pin_net $local_bit B_N]
set address_aoi  [driver_cell [pin_net $local_bit A] {sg13g2_a22oi_1}]
set saturated_q  [q_net u_ahb.saturated_status]
set saturated_e  [q_net u_ahb.saturated_enable]
if {[pin_net $address_aoi B1] eq $saturated_q && [pin_net $address_aoi A2] eq $saturated_e} {
    set status_select [pin_net $address_aoi B2]
    set enable_select [pin_net $address_aoi A1]
} elseif {[pin_net $address_aoi A1] eq $saturated_q && [pin_net $address_aoi B2] eq $saturated_e} {
    set status_select [pin_net $address_aoi A2]
    set enable_select [pin_net $address_aoi B1]
} else {
    fail "the read of bit 1 does not select the saturated registers by address"
}

set hrdata_2     [buffer_input [port_output_buffer hrdata\[2\]]]
set read_old     [$hrdata_2 getNet]
set read_n       [spare_gate a22oi dropped_read_n A1 $status_q A2 $status_select B1 $enable_q B2 $enable_select]
set read_value   [spare_gate inv dropped_read A $read_n]
set read_next    [spare_gate a21o hrdata_2 A1 $local_read A2 $read_value B1 $read_old]
move_pin $hrdata_2 $read_next

source eco/eco_end.tcl

# ---- Report ------------------------------------------------------------------

set report [open $reports/eco2.rpt w]
puts $report "timing before the change\n$timing_before\n"
puts $report [format "%-26s %-30s %-8s %8s" function spare kind "um away"]
puts $report [join $claim_lines "\n"]
puts $report "\nflops renamed after their registers:"
foreach entry $renamed {
    puts $report [format "  %-30s %s" {*}[lrange $entry 1 2]]
}
puts $report "\nspares claimed: [llength $claimed]"
puts $report "nets touched: [llength $touched]"
puts $report "layers that change: $allowed"
close $report
puts "spares claimed: [llength $claimed], nets touched: [llength $touched]"

write_def $::env(PATCHED_DEF)
