# ------------------------------------------------------------------------------
# reset_timing_rev2.tcl
# Reset orders of the revision 2.0 register crossing
# ------------------------------------------------------------------------------

# A synthesized netlist has no parasitics and no clock tree, so it is read
# with ideal clocks and its figures are estimates
if {$::env(TIMING_SPEF) eq "none"} {
    foreach lib $::env(TIMING_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(TIMING_NETLIST)
    link_design $::env(DESIGN_TOP)
    read_sdc $::env(TIMING_SDC)
    set parasitics "no parasitics, ideal clocks"
    set ideal_clocks 1
} else {
    source scripts/timing_load.tcl
    set parasitics $::env(TIMING_SPEF)
    set ideal_clocks 0
}

set check $::env(RESET_TIMING_CHECK)
set path_delay [expr {$check eq "setup" ? "max" : "min"}]
set async_check [expr {$check eq "setup" ? "recovery" : "removal"}]

# ---- Self-test spoils --------------------------------------------------------

# A negative early derate makes every earliest change come before its cause,
# an uncertainty near the period leaves no setup margin, no whole cycle
# leaves an order without margin, and a sampler under a wrong name leaves its
# sections without paths
set spoil ""
if {[info exists ::env(RESET_TIMING_SPOIL)]} {
    set spoil $::env(RESET_TIMING_SPOIL)
    switch $spoil {
        derate {
            set_timing_derate -early -cell_delay -0.5
            set_timing_derate -early -net_delay -0.5
            puts "self-test: early derate of -0.5 on cells and nets"
        }
        uncertainty {
            set_clock_uncertainty -setup 19.5 [get_clocks hclk]
            set_clock_uncertainty -setup 8.5 [get_clocks hist_clk]
            puts "self-test: setup uncertainty of 19.5 ns on hclk and 8.5 ns on hist_clk"
        }
        cycles {
            puts "self-test: every order counts no whole cycle"
        }
        section {
            puts "self-test: u_cdc.u_hist_bus_sample is looked for as u_cdc.u_hist_bus_sampler"
        }
        default {
            puts "CANNOT RUN: unknown spoil $spoil"
            exit 2
        }
    }
}

puts "reset timing of revision 2.0 on $::env(TIMING_NETLIST), $check at $::env(TIMING_CORNER)"
if {$ideal_clocks} {
    puts "parasitics: $parasitics"
}

# ---- Procedures --------------------------------------------------------------

# The flops that synthesis made of an RTL register. A tie cell on an unused
# reset pin is named after its flop, so cells without a clock pin are left out.
proc registers {pattern} {
    set flops {}
    foreach cell [get_cells -quiet "${pattern}\$*"] {
        if {[llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]] == 1} {
            lappend flops [get_full_name $cell]
        }
    }
    return $flops
}

proc register {name} {
    set flops [registers $name]
    if {[llength $flops] != 1} {
        return ""
    }
    return [lindex $flops 0]
}

proc pins_of {pattern pin} {
    set found {}
    foreach flop [registers $pattern] {
        lappend found [get_pins $flop/$pin]
    }
    return $found
}

# Rising clock arrival at a register clock pin, early or late. An ideal clock
# arrives at once, whatever report_arrival finds on the unbuffered nets.
proc clock_arrival {pin edge} {
    if {$::ideal_clocks} {
        return 0.0
    }
    with_output_to_variable text [list report_arrival -digits 4 [get_full_name $pin]]
    if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
        puts "CANNOT RUN: no clock arrival at [get_full_name $pin]"
        exit 2
    }
    return [expr {$edge eq "early" ? $early : $late}]
}

# Data delay of a path from the clock pin of its launching register, or from
# its port, and the check margin at its end, both in ns. A negative library
# margin is taken as zero, so that a window never adds margin. A clock
# arrival is a new search, which frees the paths found so far, so the
# figures of every path are taken before any clock arrival.
proc path_figures {paths {edge late}} {
    set raw {}
    foreach path $paths {
        set points [get_property $path points]
        set start [get_property [lindex $points 0] pin]
        set clock ""
        if {![$start is_top_level_port]} {
            set clock [get_full_name [get_pins -of_objects [get_cells -of_objects $start] -filter "lib_pin_name == CLK"]]
        }
        lappend raw [list $clock [get_property [lindex $points 0] arrival] [get_property [lindex $points end] arrival] \
            [expr {max(0.0, [$path margin] * 1e9)}] [get_full_name [get_property $path endpoint]]]
    }
    set figures {}
    foreach entry $raw {
        lassign $entry clock begin end margin name
        if {$clock ne ""} {
            set begin [clock_arrival [get_pins $clock] $edge]
        }
        lappend figures [list [expr {$end - $begin}] $margin $name]
    }
    return $figures
}

# A net that a tie cell drives carries no reset
proc is_tied {pin} {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        if {[llength $inputs] == 0} {
            return 1
        }
    }
    return 0
}

proc untied {pins} {
    set found {}
    foreach pin $pins {
        if {![is_tied $pin]} {
            lappend found $pin
        }
    }
    return $found
}

proc clock_period {name} {
    return [get_property [get_clocks $name] period]
}

set faults {}

proc section {title} {
    puts ""
    puts "---- $title [string repeat - [expr {max(4, 74 - [string length $title])}]]"
}

proc fault {text} {
    lappend ::faults "FAIL $text"
}

# Samplers of the crossing and the clock that each samples on
set bus_sample u_cdc.u_hist_bus_sample
if {$spoil eq "section"} {
    set bus_sample u_cdc.u_hist_bus_sampler
}
set samplers [list \
    u_cdc.u_hist_running    released hclk     hist_rst_n \
    u_cdc.u_host_bus_sample released hclk     hresetn \
    $bus_sample             released hist_clk hresetn \
    u_cdc.u_hist_run_sample released hist_clk hist_rst_n \
    u_cdc.u_hist_half_sync  q        hclk     - \
    u_cdc.u_host_link_reset released hclk     {hresetn hist_rst_n} \
    u_cdc.u_hist_link_reset released hist_clk {hresetn hist_rst_n}]

# ---- Orders of release 1.5.1 -------------------------------------------------

# OpenSTA stops a path at a reset pin unless these arcs are enabled
set sta_preset_clear_arcs_enabled 1
set sta_recovery_removal_checks_enabled 1

section "Orders of release 1.5.1"

# Each premise is a search for paths that revision 2.0 must not have, or
# must have, in functional mode
proc paths_between {from to {through ""}} {
    if {[llength $from] == 0 || [llength $to] == 0} {
        return -1
    }
    set options {}
    if {$through ne ""} {
        if {[llength $through] == 0} {
            return -1
        }
        set options [list -through $through]
    }
    return [llength [find_timing_paths -from $from -to $to {*}$options -path_delay max -group_path_count 1000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]]
}

set toggle_resets [concat \
    [pins_of u_cdc.req_toggle RESET_B] [pins_of u_cdc.ack_toggle RESET_B] [pins_of u_cdc.done_toggle RESET_B] \
    [pins_of u_cdc.u_req_sync.* RESET_B] [pins_of u_cdc.u_ack_sync.* RESET_B] [pins_of u_cdc.u_done_sync.* RESET_B]]
set hist_reset_flops [get_cells [registers u_hist_reset_sync.released]]
set link_flops [concat [registers u_cdc.u_host_link_reset.released] [registers u_cdc.u_hist_link_reset.released]]
set toggle_data [concat [pins_of u_cdc.ack_toggle D] [pins_of u_cdc.done_toggle D]]
set cut_fields [pins_of u_cdc.held_* D]
set ahb_resets [get_pins -quiet -of_objects [get_cells -quiet u_ahb.*] -filter "lib_pin_name == RESET_B"]

set premises [list \
    M2 "no toggle or toggle synchronizer is cleared by the hist reset alone" \
        [paths_between $hist_reset_flops $toggle_resets] 0 \
    M2 "every toggle and toggle synchronizer is cleared by a link reset" \
        [paths_between [get_cells $link_flops] $toggle_resets] 9 \
    M2c "the toggles take no path from the result buffer or the sweep, only through done_pending" \
        [paths_between [get_cells [concat [registers u_result_buf.*] [registers u_sweep_ctrl.*]]] $toggle_data] 0 \
    M3 "hresetn reaches no held request field through a clear arc of u_ahb" \
        [paths_between [get_ports hresetn] $cut_fields $ahb_resets] 0 \
    M3 "the AHB address phase fields have no reset" \
        [llength [untied [concat [pins_of u_ahb.data_addr* RESET_B] [pins_of u_ahb.data_write RESET_B]]]] 0]

puts [format "%-5s %-100s %8s %8s" order premise found needed]
foreach {order text found needed} $premises {
    set shown [expr {$found < 0 ? "none" : $found}]
    puts [format "%-5s %-100s %8s %8s" $order $text $shown $needed]
    if {$found < 0} {
        fault "premise of $order: a pin of the search is missing from the netlist ($text)"
    } elseif {$needed == 0 && $found != 0} {
        fault "premise of $order: $text, $found paths found"
    } elseif {$needed > 0 && $found < $needed} {
        fault "premise of $order: $text, $found of $needed pins found"
    }
}
puts ""
puts "M2   no longer there: no toggle is cleared by hist_rst_n alone, so no flip races HIST_RESET."
puts "M2c  no longer there: a cut acknowledge is decided by ack_toggle alone and a cut swap by done_toggle"
puts "     alone (scheme e), and the data of each was loaded a cycle before (orders R2 and R3 below)."
puts "M3   no longer there: hresetn alone resets no part of the hist half, and req_toggle alone decides a"
puts "     request that the bus reset cuts, with fields loaded before (order R1 below)."
puts "Samplers: u_hist_running is kept, and the host and hist side resets give way to the link resets"
puts "     and the samplers below, whose paths are timed like any other."

# ---- Paths from the samplers and link resets ---------------------------------

section "Paths from the samplers and link resets"

# Every path from the flop that a sampler or link reset releases, through its
# scan bypass where it has one. A link reset also reaches data pins through
# the clear arcs of the registers that it clears.
set rows {}
foreach {sampler flop clock ports} $samplers {
    set start [register $sampler.$flop]
    if {$start eq ""} {
        fault "section paths: no register $sampler.$flop in the netlist"
        continue
    }
    set through [get_pins -quiet $sampler.u_bypass/X]
    set options [list -from [get_cells $start]]
    if {[llength $through] == 1} {
        lappend options -through $through
    }
    set paths [find_timing_paths {*}$options -path_delay $path_delay -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $paths] == 0} {
        fault "section paths: no $check path starts at $start"
        continue
    }
    set cleared 0
    set arcs 0
    foreach path $paths {
        set end [get_property $path endpoint]
        set end_pin [get_property $end lib_pin_name]
        foreach point [lrange [get_property $path points] 0 end-1] {
            if {[get_property [get_property $point pin] lib_pin_name] eq "RESET_B"} {
                incr arcs
                break
            }
        }
        if {$end_pin eq "RESET_B"} {
            set kind $async_check
            incr cleared
        } elseif {[$end is_top_level_port]} {
            set kind output
        } elseif {[$path is_gated_clock]} {
            set kind gating
        } else {
            set kind $check
        }
        set capture [get_property $path endpoint_clock]
        set capture [expr {$capture eq "" ? "-" : [get_name $capture]}]
        if {$capture ne $clock} {
            set cycles bound
        } elseif {$check eq "setup"} {
            set cycles "1 $clock"
        } else {
            set cycles "same edge"
        }
        lappend rows [list $sampler [get_full_name $end] $kind $cycles [get_property $path slack] $options]
    }
    if {[string match *link_reset $sampler] && $cleared == 0} {
        fault "section paths: no $async_check check at a reset pin from $start"
    }
    puts [format "%-26s %4d %s ends, %4d of them at reset pins, %4d through a clear arc" $sampler [llength $paths] \
        $check $cleared $arcs]
}
puts ""
puts [format "%-26s %-48s %-9s %-12s %9s" source endpoint check cycles "slack ns"]
set sorted [lsort -real -index 4 $rows]
foreach row [lrange $sorted 0 39] {
    lassign $row source end kind cycles slack
    puts [format "%-26s %-48s %-9s %-12s %9.3f" $source $end $kind $cycles $slack]
}
if {[llength $sorted] > 40} {
    puts "and [expr {[llength $sorted] - 40}] more paths with larger slack"
}
foreach row $sorted {
    lassign $row source end kind cycles slack
    if {$slack < 0} {
        fault "$kind $end from $source misses by [format %.3f [expr {-$slack}]] ns, $parasitics"
    }
}
set worst [lindex $sorted 0]

# ---- Reset ports into the samplers -------------------------------------------

section "Reset ports into the samplers"

# Each sampler must settle within one cycle of its own clock after the
# latest arrival that the budget of its port allows (the bus input delay for
# hresetn, none for hist_rst_n), as every other crossing must within one
# cycle of its launch. The delay is taken from the port itself, so the
# bounds of the constraints on these paths do not enter.
set port_rows {}
if {$check eq "setup"} {
    foreach {sampler flop clock ports} $samplers {
        if {$ports eq "-"} {
            continue
        }
        set first [register $sampler.stage]
        if {$first eq ""} {
            fault "section ports: no register $sampler.stage in the netlist"
            continue
        }
        foreach port $ports {
            set pin D
            if {[string match *link_reset $sampler]} {
                set pin RESET_B
            }
            set ends [pins_of $sampler.* $pin]
            set paths [find_timing_paths -from [get_ports $port] -to $ends -path_delay max -group_path_count 10 \
                -endpoint_path_count 1 -unique_paths_to_endpoint]
            if {[llength $paths] == 0} {
                fault "section ports: $port reaches no $pin pin of $sampler"
                continue
            }
            set arrivals {}
            foreach path $paths {
                lappend arrivals [get_property [lindex [get_property $path points] 0] arrival]
            }
            foreach figures [path_figures $paths] arrival $arrivals {
                lassign $figures delay margin end
                set period [clock_period $clock]
                set slack [expr {$period - $margin - $delay}]
                lappend port_rows [list $port $end $arrival $delay $margin $period $slack]
            }
        }
    }
    puts [format "%-11s %-50s %9s %8s %8s %8s %9s" port sampler "input ns" "delay" "setup" "period" "slack ns"]
    foreach row $port_rows {
        lassign $row port end arrival delay margin period slack
        puts [format "%-11s %-50s %9.3f %8.3f %8.3f %8.3f %9.3f" $port $end $arrival $delay $margin $period $slack]
        if {$slack < 0} {
            fault "port entry $port to $end misses one cycle by [format %.3f [expr {-$slack}]] ns, $parasitics"
        }
    }
    if {[llength $port_rows] == 0} {
        fault "section ports: no reset port reaches a sampler"
    }
} else {
    puts "not timed at $::env(TIMING_CORNER): a reset port asserts at any phase, so there is no edge to hold against"
}

# ---- Orders of revision 2.0 --------------------------------------------------

section "Orders of revision 2.0"

# Each order holds data behind a toggle or a sampled reset by a count of
# whole cycles that its flops set. The data path must arrive within those
# cycles less the setup time, the setup uncertainty and the skew of the clock
# pins at each end. The skew is the latest less the earliest clock arrival
# over the flops of the order in each domain.
proc domain_skew {pins} {
    set late ""
    set early ""
    foreach pin $pins {
        set value [clock_arrival $pin late]
        if {$late eq "" || $value > $late} {
            set late $value
        }
        set value [clock_arrival $pin early]
        if {$early eq "" || $value < $early} {
            set early $value
        }
    }
    return [expr {$late - $early}]
}

proc clock_pins {pattern} {
    return [pins_of $pattern CLK]
}

# As the constraints set them
set uncertainty(hist_clk) 0.26
set uncertainty(hclk)     0.60
if {$spoil eq "uncertainty"} {
    set uncertainty(hist_clk) 8.5
    set uncertainty(hclk)     19.5
}

# Name, data launched, data captured, capture clock, whole cycles of each
# clock, the launching and capturing flops whose skew counts, and the text
set orders {
    R1 {u_cdc.held_write u_cdc.held_addr* u_cdc.held_wdata*} {u_regs.request_*} hist_clk {hist_clk 2}
       {u_cdc.held_* u_cdc.req_toggle} {u_cdc.u_req_sync.stage u_regs.request_*}
       "request fields before the request: loaded at or before the edge of the req_toggle flip, taken by u_regs two hist_clk edges after u_req_sync's first flop"
    R2 {u_cdc.held_rdata*} {u_ahb.read_data*} hclk {hclk 2}
       {u_cdc.held_rdata* u_cdc.ack_toggle} {u_cdc.u_ack_sync.stage u_ahb.read_data*}
       "read data before the acknowledge: loaded at the edge of the ack_toggle flip, taken by u_ahb two hclk edges after u_ack_sync's first flop"
    R3 {u_cdc.held_saturated u_cdc.held_dropped} {u_ahb.saturated_status u_ahb.dropped_status} hclk {hist_clk 1 hclk 2}
       {u_cdc.held_saturated u_cdc.held_dropped u_cdc.done_toggle} {u_cdc.u_done_sync.stage u_ahb.saturated_status u_ahb.dropped_status}
       "sweep flags before the swap: loaded with done_pending one hist_clk edge before the done_toggle flip, taken two hclk edges after u_done_sync's first flop"
}

set order_rows {}
if {$check eq "setup"} {
    foreach {name from to clock cycles launch capture text} $orders {
        set starts {}
        foreach pattern $from {
            set starts [concat $starts [registers $pattern]]
        }
        set ends {}
        foreach pattern $to {
            set ends [concat $ends [pins_of $pattern D]]
        }
        if {[llength $starts] == 0 || [llength $ends] == 0} {
            fault "order $name: its registers are missing from the netlist"
            continue
        }
        set paths [find_timing_paths -from [get_cells $starts] -to $ends -path_delay max -group_path_count 1000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
        if {[llength $paths] == 0} {
            fault "order $name: no path from [lindex $from 0] reaches [lindex $to 0]"
            continue
        }
        set worst_path ""
        foreach figures [path_figures $paths] {
            lassign $figures delay margin
            if {$worst_path eq "" || $delay + $margin > [lindex $worst_path 0] + [lindex $worst_path 1]} {
                set worst_path $figures
            }
        }
        lassign $worst_path delay margin end
        set available 0.0
        set count {}
        foreach {domain number} $cycles {
            if {$spoil eq "cycles"} {
                set number 0
            }
            set available [expr {$available + $number * [clock_period $domain]}]
            lappend count "$number $domain"
        }
        set skew 0.0
        foreach group [list $launch $capture] {
            set pins {}
            foreach pattern $group {
                set pins [concat $pins [clock_pins $pattern]]
            }
            set skew [expr {$skew + [domain_skew $pins]}]
        }
        set slack [expr {$available - $delay - $margin - $uncertainty($clock) - $skew}]
        lappend order_rows [list $name [join $count " + "] $available $delay $margin $uncertainty($clock) $skew $slack $end $text]
    }
    puts [format "%-3s %-20s %9s %8s %8s %8s %8s %9s  %s" order "whole cycles" "ns" delay setup uncert skew "slack ns" endpoint]
    foreach row $order_rows {
        lassign $row name count available delay margin uncertain skew slack end text
        puts [format "%-3s %-20s %9.3f %8.3f %8.3f %8.3f %8.3f %9.3f  %s" $name $count $available $delay $margin \
            $uncertain $skew $slack $end]
        if {$slack < 0} {
            fault "order $name: the data misses its [string trim $count] by [format %.3f [expr {-$slack}]] ns, $parasitics"
        }
    }
    puts ""
    foreach row $order_rows {
        puts "[lindex $row 0]  [lindex $row 9]"
    }
} else {
    puts "R1 to R3 hold by handshake at $::env(TIMING_CORNER): the held data does not change until the toggle returns,"
    puts "so no hold check applies across the clocks. R4 to R6 are counts of whole cycles with the longest"
    puts "delays, given at the slow corner."
}

# The handshake chains. Their orders are counts of flops against the shortest
# time that the other side stays put: the hist reset is at least 16 hclk
# cycles long, and the two hist_clk synchronizers of its release may differ
# by one edge. The longest port and crossing delays come from the paths
# above.
proc longest {from to} {
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 10 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return ""
    }
    set best 0.0
    foreach figures [path_figures $paths] {
        set best [expr {max($best, [lindex $figures 0])}]
    }
    return $best
}

set hist_period [clock_period hist_clk]
set hclk_period [clock_period hclk]
set reset_length [expr {16 * $hclk_period}]
set hist_sample [register u_cdc.u_hist_run_sample.released]
set half_sync [register u_cdc.u_hist_half_sync.stage]
set request_sync [register u_cdc.u_req_sync.stage]
set toggle [register u_cdc.req_toggle]
if {$check eq "setup" && $hist_sample ne "" && $half_sync ne "" && $request_sync ne "" && $toggle ne ""} {
    set port_delay [longest [get_ports hist_rst_n] [pins_of u_cdc.u_hist_run_sample.stage D]]
    set half_delay [longest [get_cells $hist_sample] [get_pins $half_sync/D]]
    set request_delay [longest [get_cells $toggle] [get_pins $request_sync/D]]
    if {$port_delay eq "" || $half_delay eq "" || $request_delay eq ""} {
        fault "section orders: a path of the handshake chains is missing"
    } else {
        set hist_edges 5
        set host_edges 3
        if {$spoil eq "cycles"} {
            set reset_length 0.0
        }
        # R4: from the assertion, two hist_clk edges to hist_half_run, three
        # hclk edges to the last request that link_ready lets out, and three
        # hist_clk edges for that request to pass u_req_sync and be taken,
        # each crossing within its delay
        set need [expr {$hist_edges * $hist_period + $host_edges * $hclk_period + $port_delay + $half_delay + $request_delay}]
        set slack4 [expr {$reset_length - $need}]
        # R5: from hist_half_run rising, three hclk edges to the first edge
        # that link_ready lets a request out at and two hist_clk edges to
        # reg_req, against one hist_clk edge by which hist_rst_sync_n may
        # rise later. Delays only add to the lead, so none is counted.
        set lead [expr {3 * $hclk_period + 2 * $hist_period}]
        set slack5 [expr {($spoil eq "cycles" ? 0.0 : $lead) - $hist_period}]
        puts ""
        puts [format "%-3s %-30s %10s %12s %9s" order "whole cycles" "needed ns" "available ns" "slack ns"]
        puts [format "%-3s %-30s %10.3f %12.3f %9.3f" R4 "5 hist_clk + 3 hclk" $need $reset_length $slack4]
        puts [format "%-3s %-30s %10.3f %12.3f %9.3f" R5 "3 hclk + 2 hist_clk" $hist_period $lead $slack5]
        puts "R4  a request in flight when the host half gives it up meets the hist half in reset: needed is the"
        puts "    latest arrival at reg_req after hist_rst_n asserts, with the port delay [format %.3f $port_delay],"
        puts "    hist_half_run to u_hist_half_sync [format %.3f $half_delay] and req_toggle to u_req_sync"
        puts "    [format %.3f $request_delay] ns, available is the minimum length of hist_rst_n"
        puts "R5  a new request reaches the register block after it leaves reset: link_ready follows hist_half_run by"
        puts "    u_hist_half_sync and its own flop, and u_hist_reset_sync may release one hist_clk edge after"
        puts "    u_hist_run_sample"
        puts "R6  a swap reaches u_ahb after the bus reset ends: done_toggle flips only after u_hist_bus_sample"
        puts "    releases, two hist_clk edges after hresetn rises, and the pulse takes two more hclk edges, while"
        puts "    u_ahb leaves reset with hresetn itself (the bound of hresetn into the sampler is in the section"
        puts "    above)"
        if {$slack4 < 0} {
            fault "order R4: a cut request can reach the hist half after its reset, by [format %.3f [expr {-$slack4}]] ns"
        }
        if {$slack5 < 0} {
            fault "order R5: a new request can reach the register block in reset, by [format %.3f [expr {-$slack5}]] ns"
        }
    }
} elseif {$check eq "setup"} {
    fault "section orders: a register of the handshake chains is missing from the netlist"
}

# ---- Worst path --------------------------------------------------------------

if {$worst ne ""} {
    puts ""
    puts "worst path from a sampler or link reset, $parasitics"
    report_checks {*}[lindex $worst 5] -to [lindex $worst 1] -path_delay $path_delay -format full_clock_expanded \
        -fields {fanout slew cap} -digits 3
}

# ---- Verdict -----------------------------------------------------------------

if {[llength $rows] == 0} {
    fault "section Paths from the samplers and link resets holds no path"
}

puts ""
foreach fault $faults {
    puts $fault
}
set summary [format "%d sampler paths" [llength $rows]]
if {$worst ne ""} {
    append summary [format ", worst %s slack %.3f ns at %s" [lindex $worst 2] [lindex $worst 4] [lindex $worst 1]]
}
foreach row $port_rows {
    set port_worst [expr {[info exists port_worst] ? min($port_worst, [lindex $row 6]) : [lindex $row 6]}]
}
if {[info exists port_worst]} {
    append summary [format ", port entries %.3f ns" $port_worst]
}
foreach row $order_rows {
    append summary [format ", %s %.3f ns" [lindex $row 0] [lindex $row 7]]
}
if {[info exists slack4]} {
    append summary [format ", R4 %.3f ns, R5 %.3f ns" $slack4 $slack5]
}
append summary ", $parasitics"
if {[llength $faults] > 0} {
    puts "RESULT reset timing: FAIL, $summary"
    exit 1
}
puts "RESULT reset timing: passed, $summary"
