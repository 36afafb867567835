# ------------------------------------------------------------------------------
# eco3.tcl
# ECO 3 netlist edit on the routed ECO 2 layout
# ------------------------------------------------------------------------------

source eco/eco_start.tcl

# ---- Base nets by structure --------------------------------------------------

# A constant 1 that the base already holds, from a tie-hi cell
proc tie_high {net} {
    driver_cell $net {sg13g2_tiehi}
    return $net
}

proc output_net {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name in the start database"
    }
    return [output_of $inst]
}

# Net of a buffer tree that can take one more load, nearest to a register.
# The reach spans the die, so no buffer is ever added.
proc tap_near {net inst} {
    lassign [centre $inst] x y
    set reference [lindex [$net getITerms] 0]
    if {$reference eq ""} {
        fail "net [$net getName] has no pins"
    }
    lassign [tree_tap $reference $x $y [dbu 5000] 8 0] tap span buffer
    if {$buffer ne ""} {
        fail "the tree of [$net getName] has no net with room for another load"
    }
    lappend ::tap_lines [format "%-26s %-30s %8.1f" [$inst getName] [$tap getName] $span]
    return $tap
}

proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "[$inst getName] has no pin $pin"
    }
    lappend ::rewired_lines [format "%-44s %-6s %-22s -> %s" [$inst getName] $pin \
        [[$iterm getNet] getName] [$net getName]]
    move_pin $iterm $net
}

set tap_lines {}
set rewired_lines {}

set hist_rst_sync [output_net u_hist_reset_sync.u_bypass]
set hist_side     [output_net u_cdc.u_hist_side_reset.u_bypass]
set hist_running  [output_net u_cdc.u_hist_running.u_bypass]
set hresetn_net   [[$block findBTerm hresetn] getNet]

# ---- HIST_RESET sampler (hclk) -----------------------------------------------

# hist_rst_n moves from the clear pins of the two flops to the D pin of the
# first, and the clear pins take the tie-hi net that held that D pin
set running_stage    [register u_cdc.u_hist_running.stage]
set running_released [register u_cdc.u_hist_running.released]
set hist_rst_raw     [pin_net $running_stage RESET_B]
set running_one      [tie_high [pin_net $running_stage D]]
rewire $running_stage D $hist_rst_raw
rewire $running_stage RESET_B $running_one
rewire $running_released RESET_B $running_one

# ---- Host half reset (hclk) --------------------------------------------------

# The first flop samples the hist half's reset, and neither flop is cleared
# without a clock any more
set host_stage    [register u_cdc.u_host_side_reset.stage]
set host_released [register u_cdc.u_host_side_reset.released]
set host_one      [tie_high [pin_net $host_stage D]]
rewire $host_stage D [tap_near $hist_side $host_stage]
rewire $host_stage RESET_B $host_one
rewire $host_released RESET_B $host_one

# ---- Hist half reset (hist_clk) ----------------------------------------------

# The first flop samples hresetn at the port's buffer tree, and only the hist
# reset still clears both flops without a clock
set side_stage    [register u_cdc.u_hist_side_reset.stage]
set side_released [register u_cdc.u_hist_side_reset.released]
tie_high [pin_net $side_stage D]
rewire $side_stage D [tap_near $hresetn_net $side_stage]
set side_clear [tap_near $hist_rst_sync $side_stage]
rewire $side_stage RESET_B $side_clear
rewire $side_released RESET_B $side_clear

# ---- Read data without reset (hist_clk) --------------------------------------

# The 32 clear pins go to constant 1 from free spare inverters, eight to an
# inverter, in groups of flops that lie next to each other
set held_flops {}
for {set bit 0} {$bit < 32} {incr bit} {
    set flop [register u_cdc.held_rdata\[$bit\]]
    lassign [centre $flop] x y
    lappend held_flops [list $x $y $flop]
}
set held_flops [lsort -integer -index 0 $held_flops]
set group 0
for {set first 0} {$first < 32} {incr first 8} {
    set members [lrange $held_flops $first [expr {$first + 7}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
        incr sum_x [lindex $member 0]
        incr sum_y [lindex $member 1]
    }
    set one [spare_one held_rdata_one_$group [expr {$sum_x / [llength $members]}] \
        [expr {$sum_y / [llength $members]}]]
    foreach member $members {
        rewire [lindex $member 2] RESET_B $one
    }
    incr group
}

# ---- Sweep-done gate (hclk) --------------------------------------------------

# The pulse is the xor2 of done_synced and done_seen in front of the status
# registers; each of its loads takes pulse & hist_running instead
set synced_q [q_net u_cdc.u_done_sync.q]
set done_pulse ""
foreach iterm [$synced_q getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_xor2_1"} {
        set done_pulse [output_of $inst]
    }
}
if {$done_pulse eq ""} {
    fail "no xor2 reads done_synced"
}
set pulse_loads {}
foreach iterm [$done_pulse getITerms] {
    if {[$iterm isInputSignal]} {
        lappend pulse_loads $iterm
    }
}
if {[llength $pulse_loads] != 3} {
    fail "the sweep-done pulse has [llength $pulse_loads] loads where the status bits need 3"
}
set set_n      [spare_gate nand2 sweep_set_n A $done_pulse B $hist_running]
set sweep_set  [spare_gate inv sweep_set A $set_n]
foreach iterm $pulse_loads {
    rewire [$iterm getInst] [[$iterm getMTerm] getName] $sweep_set
}

# ---- Fanout of the nets that gained loads ------------------------------------

foreach net [list $running_one $host_one $hist_rst_raw] {
    if {[load_count $net] > 8} {
        fail "net [$net getName] drives [load_count $net] loads, over the fanout limit of 8"
    }
}

source eco/eco_end.tcl

# ---- Report ------------------------------------------------------------------

set report [open $reports/eco3.rpt w]
puts $report "timing before the change\n$timing_before\n"
puts $report [format "%-44s %-6s %-22s    %s" pin "" "base net" "ECO 3 net"]
puts $report [join $rewired_lines "\n"]
puts $report "\n[format "%-26s %-30s %8s" register "tree net taken" "um away"]"
puts $report [join $tap_lines "\n"]
puts $report "\n[format "%-26s %-30s %-8s %8s" function spare kind "um away"]"
puts $report [join $claim_lines "\n"]
puts $report "\nspares claimed: [llength $claimed]"
puts $report "nets touched: [llength $touched], [llength $kept] kept, with their wires in the start layout:"
puts $report [join $touched_layers "\n"]
puts $report "layers that may change: $allowed"
close $report
puts "spares claimed: [llength $claimed], nets touched: [llength $touched]"

write_def $::env(PATCHED_DEF)
