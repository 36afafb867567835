# ------------------------------------------------------------------------------
# reset_timing.tcl
# Reset paths through clear arcs and reset order margins
# ------------------------------------------------------------------------------

source scripts/timing_load.tcl

set check $::env(RESET_TIMING_CHECK)
set path_delay [expr {$check eq "setup" ? "max" : "min"}]
set async_check [expr {$check eq "setup" ? "recovery" : "removal"}]

# The self-test spoils the delays of every path, those of the units that the
# hist reset clears ahead of the crossing, or the margin of every clock
if {[info exists ::env(RESET_TIMING_SPOIL)]} {
    switch $::env(RESET_TIMING_SPOIL) {
        derate {
            set_timing_derate -early -cell_delay -0.5
            set_timing_derate -early -net_delay -0.5
            puts "self-test: early derate of -0.5 on cells and nets"
        }
        capture {
            set_timing_derate -early -cell_delay -20 [get_cells {u_regs.* u_sweep_ctrl.* u_result_buf.*}]
            puts "self-test: early derate of -20 on the cells of u_regs, u_sweep_ctrl and u_result_buf"
        }
        uncertainty {
            set_clock_uncertainty -setup 19.5 [get_clocks hclk]
            set_clock_uncertainty -setup 8.5 [get_clocks hist_clk]
            puts "self-test: setup uncertainty of 19.5 ns on hclk and 8.5 ns on hist_clk"
        }
        default {
            puts "CANNOT RUN: unknown spoil $::env(RESET_TIMING_SPOIL)"
            exit 2
        }
    }
}

puts "reset timing of $::env(TIMING_NETLIST), $check at $::env(TIMING_CORNER)"
set parasitics $::env(TIMING_SPEF)
puts "parasitics: $parasitics"
puts ""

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

# The one register that synthesis made of an RTL register
proc register {name} {
    set flops [registers $name]
    if {[llength $flops] != 1} {
        puts "CANNOT RUN: register $name is not in $::env(TIMING_NETLIST)"
        exit 2
    }
    return [lindex $flops 0]
}

proc register_pin {name pin} {
    return [get_pins "[register $name]/$pin"]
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

# The register whose clear arc the path takes first, or a dash
proc cleared_register {path} {
    set points [get_property $path points]
    foreach point [lrange $points 0 end-1] {
        set pin [get_property $point pin]
        if {[get_property $pin lib_pin_name] eq "RESET_B"} {
            return [get_full_name [get_cells -of_objects $pin]]
        }
    }
    return "-"
}

# Delay from the first pin of a path to its end, with the check margin at
# that end (setup, hold, recovery or removal time), both in ns. A negative
# library margin is taken as zero, so that a window never adds margin.
proc path_figures {path} {
    set points [get_property $path points]
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    return [list $delay [expr {max(0.0, [$path margin] * 1e9)}]]
}

# Rising clock arrival at a register clock pin, early or late
proc clock_arrival {pin edge} {
    with_output_to_variable text [list report_arrival -digits 4 [get_full_name $pin]]
    if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
        puts "CANNOT RUN: no clock arrival at [get_full_name $pin]"
        exit 2
    }
    return [expr {$edge eq "early" ? $early : $late}]
}

set faults {}

# ---- Depth of the hist reset flag into u_ahb --------------------------------

# u_ahb must take hist_reset_seen from the second flop of u_hist_running
# through logic alone wherever it takes sweep_done_hclk or host_done from the
# second flop of their synchronizers, or M2 and M2c order the first flops in
# vain. The clear arcs are still off here, so every path found from a
# register ends at the next register. read_data may load a word that no read
# sees, so it needs no flag.
proc data_ends {start ends} {
    set reached {}
    foreach path [find_timing_paths -from [get_cells $start] -to $ends -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend reached [get_full_name [get_property $path endpoint]]
    }
    return [lsort -unique $reached]
}

set ahb_ends [get_pins -of_objects [get_cells u_ahb.*] -filter "lib_pin_name == D"]
set flag_ends [data_ends [register u_cdc.u_hist_running.released] $ahb_ends]
set depth_rows {}
foreach {signal sync} {sweep_done_hclk u_cdc.u_done_sync.q host_done u_cdc.u_ack_sync.q} {
    set ends [lsearch -all -inline -not -glob [data_ends [register $sync] $ahb_ends] u_ahb.read_data*]
    if {[llength $ends] == 0} {
        puts "CANNOT RUN: $signal reaches no register of u_ahb from [register $sync] through logic"
        exit 2
    }
    foreach end $ends {
        lappend depth_rows [list $signal $end [expr {[lsearch -exact $flag_ends $end] >= 0}]]
    }
}

puts "hist_reset_seen from [register u_cdc.u_hist_running.released] at the u_ahb registers of the synchronized pulses"
puts [format "%-16s %-44s %s" pulse endpoint hist_reset_seen]
foreach row $depth_rows {
    lassign $row signal end logic
    puts [format "%-16s %-44s %s" $signal $end [expr {$logic ? "logic only" : "none"}]]
    if {!$logic} {
        lappend faults "FAIL depth: $signal reaches $end through logic alone, and hist_reset_seen does not"
    }
}
puts ""

# ---- Paths through the clear arcs --------------------------------------------

# OpenSTA stops a path at a reset pin unless these arcs are enabled
set sta_preset_clear_arcs_enabled 1
set sta_recovery_removal_checks_enabled 1

# Each synchronizer of the crossing, whether it drives reset pins, and the
# units whose data pins its paths must reach. A search that stopped at the
# reset pins would reach none of them.
set sources {
    u_cdc.u_host_side_reset 1 {u_ahb. u_cdc.}
    u_cdc.u_hist_side_reset 1 {u_regs. u_cdc.}
    u_cdc.u_hist_running    0 {u_ahb. u_cdc.}
}

set rows {}
foreach {source clears expected} $sources {
    set start [register $source.released]
    set paths [find_timing_paths -from [get_cells $start] -through [get_pins $source.u_bypass/X] \
        -path_delay $path_delay -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $paths] == 0} {
        puts "CANNOT RUN: no $check path starts at $start"
        exit 2
    }

    set reached {}
    set cleared 0
    foreach path $paths {
        set end [get_property $path endpoint]
        set end_name [get_full_name $end]
        set end_pin [get_property $end lib_pin_name]
        if {$end_pin eq "RESET_B"} {
            set kind $async_check
        } elseif {[$path is_gated_clock]} {
            set kind gating
        } elseif {[$end is_top_level_port]} {
            set kind output
        } else {
            set kind $check
        }
        set through [cleared_register $path]
        if {$through ne "-"} {
            incr cleared
        }
        if {$kind ne $async_check} {
            lappend reached $end_name
        }
        lappend rows [list $source $end_name $kind $through [get_property $path slack] $end]
    }

    if {$clears && $cleared == 0} {
        puts "CANNOT RUN: no $check path from $start takes a clear arc"
        exit 2
    }
    foreach prefix $expected {
        if {[lsearch -glob $reached "$prefix*"] < 0} {
            puts "CANNOT RUN: no $check path from $start reaches a data pin in $prefix"
            exit 2
        }
    }
    puts [format "%-24s %4d %s ends, %4d of them through a clear arc, %s" $source [llength $paths] $check $cleared \
        $parasitics]
}
puts ""

puts [format "%-24s %-44s %-9s %-36s %9s  %s" source endpoint check "cleared register" "slack ns" parasitics]
foreach row [lsort -real -index 4 $rows] {
    lassign $row source end kind through slack
    puts [format "%-24s %-44s %-9s %-36s %9.3f  %s" $source $end $kind $through $slack $parasitics]
    if {$slack < 0} {
        lappend faults "FAIL $kind $end from $source misses by [format %.3f [expr {-$slack}]] ns, $parasitics"
    }
}
set worst [lindex [lsort -real -index 4 $rows] 0]
puts ""
puts "worst path, with the parasitics of $parasitics"
report_checks -from [get_cells [register [lindex $worst 0].released]] -through [get_pins [lindex $worst 0].u_bypass/X] \
    -to [lindex $worst 5] -path_delay $path_delay -format full_clock_expanded -fields {fanout slew cap}

# ---- Reset order margins -----------------------------------------------------

# The margins time the reset ports against each other, so the exceptions
# that hide their early arrivals are lifted for this section only
unset_path_exceptions -hold -from [get_ports hist_rst_n]
set_min_delay 0 -from [get_ports hist_rst_n]
unset_path_exceptions -hold -from [get_clocks hclk] -to [get_clocks hist_clk]
unset_path_exceptions -hold -from [get_clocks hist_clk] -to [get_clocks hclk]
# The bound of hresetn into the hist_clk sampler counts from the bus input
# delay, and its hold is cut, so it is lifted too and the path is timed by
# the clock relation of its port, as the other crossings are
set sampler_pins [get_pins -quiet u_cdc.u_hist_side_reset.stage*/D]
if {[llength $sampler_pins] > 0} {
    unset_path_exceptions -from [get_ports hresetn] -to $sampler_pins
}

# Latest arrival of a reset port at the first flop of a synchronizer, at D
# where the flop samples the port and at RESET_B where it is cleared by it
proc sampled_arrival {port sampler} {
    set flop [register $sampler]
    set pin D
    if {[is_tied [get_pins $flop/D]]} {
        set pin RESET_B
    }
    set paths [find_timing_paths -from [get_ports $port] -to [get_pins $flop/$pin] -path_delay max]
    if {[llength $paths] == 0} {
        return [list $pin "" ""]
    }
    return [list $pin {*}[path_figures [lindex $paths 0]]]
}

# Earliest change of a path, with the hold time at its end. The points of a
# path start at the output of a register, so a path from a register counts
# from the early clock arrival at its clock pin.
proc earliest {from through to {clock ""}} {
    if {$clock ne ""} {
        set launch [clock_arrival $clock early]
    }
    set paths [find_timing_paths -from $from -through $through -to $to -path_delay min -group_path_count 1000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    set best ""
    foreach path $paths {
        lassign [path_figures $path] delay margin
        if {$clock ne ""} {
            set delay [expr {[get_property [lindex [get_property $path points] end] arrival] - $launch}]
        }
        if {$best eq "" || $delay < [lindex $best 0]} {
            set best [list $delay $margin [get_full_name [get_property $path endpoint]]]
        }
    }
    return $best
}

set margins {}
set margin_paths {}

# M2: a change that hist_rst_n makes at a host synchronizer must come after
# u_hist_running has sampled hist_rst_n
lassign [sampled_arrival hist_rst_n u_cdc.u_hist_running.stage] pin latest setup
set running [register u_cdc.u_hist_running.stage]
if {$latest eq ""} {
    lappend faults "FAIL M2: hist_rst_n reaches no pin of $running without a register"
} else {
    if {$pin ne "D"} {
        puts "note: $running is cleared by hist_rst_n at RESET_B, so M2 is taken there"
    }
    lappend margin_paths [list "M2 and M2c, latest reset at the sampler" -from [get_ports hist_rst_n] \
        -to [get_pins $running/$pin] -path_delay max]
    foreach {toggle sync} {u_cdc.done_toggle u_cdc.u_done_sync.stage u_cdc.ack_toggle u_cdc.u_ack_sync.stage} {
        set stage [register $sync]
        set change [earliest [get_ports hist_rst_n] [register_pin $toggle Q] [get_pins $stage/D]]
        if {$change eq ""} {
            puts "CANNOT RUN: no path from hist_rst_n through $toggle reaches $stage/D"
            exit 2
        }
        lassign $change first hold
        set skew [expr {[clock_arrival [get_pins $stage/CLK] late] - [clock_arrival [get_pins $running/CLK] early]}]
        set window [expr {$setup + $hold}]
        set margin [expr {$first - $latest - $window - $skew}]
        lappend margins [list M2 "$stage/D" "$running/$pin" $first $latest $window $skew $margin]
        lappend margin_paths [list "M2 $toggle, earliest change" -from [get_ports hist_rst_n] \
            -through [register_pin $toggle Q] -to [get_pins $stage/D] -path_delay min]
    }
}

# M2c: the register block, the sweep and the result buffer are cleared
# through hist_rst_sync_n one reset stage before the hist half, so a hist_clk
# edge between the two clears can flip a toggle on an acknowledge or a swap
# that is being cut, or load the data that the flip carries from a clearing
# word. Let T be the toggle or one of its held registers, and a_T the
# earliest arrival at T/D of hist_rst_n through the clear arc of such a
# register. T takes the change only at an edge c_T >= a_T - hold_T, and the
# toggle is launched by the same edge, so with q the toggle's clock to Q and
# route to the synchronizer's first flop,
#   first = min over T of (a_T - hold_T + clock_early(toggle) - clock_late(T)) + q
# and M2c = first - latest - window - skew as for M2, the window being the
# setup time of u_hist_running's first flop plus the hold time of the
# synchronizer's. A negative hold time is taken as zero, which only moves
# first earlier.
set capture_resets {}
set front [list [get_pins u_hist_reset_sync.u_bypass/X]]
while {[llength $front] > 0} {
    set driver [lindex $front 0]
    set front [lrange $front 1 end]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
        if {[get_property $load lib_pin_name] eq "RESET_B"} {
            if {![string match u_cdc.u_hist_side_reset.* [get_full_name $cell]]} {
                lappend capture_resets $load
            }
        } elseif {[llength [get_pins -quiet -of_objects $cell -filter "direction == input"]] == 1 \
                && [llength $outputs] == 1} {
            lappend front $outputs
        }
    }
}
if {[llength $capture_resets] == 0} {
    puts "CANNOT RUN: hist_rst_sync_n clears no register outside the hist half of u_cdc"
    exit 2
}

puts "M2c first = min over T of (a_T - hold_T + clock_early(toggle) - clock_late(T)) + the toggle's clock to Q and route"
if {$latest ne ""} {
    foreach {toggle carried sync} {
        u_cdc.done_toggle {u_cdc.held_saturated u_cdc.held_dropped} u_cdc.u_done_sync.stage
        u_cdc.ack_toggle  {u_cdc.held_rdata*}                       u_cdc.u_ack_sync.stage
    } {
        set flop [register $toggle]
        set toggle_clock [clock_arrival [register_pin $toggle CLK] early]
        set data {}
        foreach name [list $toggle {*}$carried] {
            foreach cell [registers $name] {
                lappend data [get_pins -of_objects [get_cells $cell] -filter "lib_pin_name == D"]
            }
        }
        set paths [find_timing_paths -from [get_ports hist_rst_n] -through $capture_resets -to $data -path_delay min \
            -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        if {[llength $paths] == 0} {
            puts "CANNOT RUN: no path from hist_rst_n through a clear arc of the hist units reaches $toggle/D"
            exit 2
        }

        # A clock arrival is a new search, which frees the paths found so far,
        # so their figures are taken first
        set changes {}
        foreach path $paths {
            set source "-"
            foreach point [lreverse [get_property $path points]] {
                if {[get_property [get_property $point pin] lib_pin_name] eq "RESET_B"} {
                    set source [get_full_name [get_cells -of_objects [get_property $point pin]]]
                    break
                }
            }
            lappend changes [list {*}[path_figures $path] [get_full_name [get_property $path endpoint]] $source]
        }

        set best ""
        foreach change $changes {
            lassign $change arrival hold end source
            set cell [get_cells -of_objects [get_pins $end]]
            set offset 0.0
            if {[get_full_name $cell] ne $flop} {
                set clock [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
                set offset [expr {$toggle_clock - [clock_arrival $clock late]}]
            }
            set edge [expr {$arrival - $hold + $offset}]
            if {$best eq "" || $edge < [lindex $best 0]} {
                set best [list $edge $arrival $hold $offset $end $source]
            }
        }
        lassign $best edge arrival hold offset end source

        set stage [register $sync]
        set launch [earliest [get_cells $flop] [register_pin $toggle Q] [get_pins $stage/D] [register_pin $toggle CLK]]
        if {$launch eq ""} {
            puts "CANNOT RUN: no path from $toggle reaches $stage/D"
            exit 2
        }
        lassign $launch launch_delay sync_hold
        set first [expr {$edge + $launch_delay}]
        set skew [expr {[clock_arrival [get_pins $stage/CLK] late] - [clock_arrival [get_pins $running/CLK] early]}]
        set window [expr {$setup + $sync_hold}]
        set margin [expr {$first - $latest - $window - $skew}]
        puts [format "M2c %s capture: %.3f ns to %s from the clear of %s, hold %.3f ns, clock offset %.3f ns,\
            then %.3f ns to %s/D, %s" $toggle $arrival $end $source $hold $offset $launch_delay $stage $parasitics]
        lappend margins [list M2c "$stage/D" "$running/$pin" $first $latest $window $skew $margin]
        lappend margin_paths [list "M2c $toggle, earliest clear arc" -from [get_ports hist_rst_n] \
            -through $capture_resets -to [get_pins $end] -path_delay min]
        lappend margin_paths [list "M2c $toggle, launch" -from [get_cells $flop] -through [register_pin $toggle Q] \
            -to [get_pins $stage/D] -path_delay min]
    }
}

# M3: a request that hresetn cuts in u_ahb must reach the hist half after
# u_hist_side_reset has sampled hresetn, by a window in each clock
lassign [sampled_arrival hresetn u_cdc.u_hist_side_reset.stage] pin latest setup
set side [register u_cdc.u_hist_side_reset.stage]
if {$latest eq ""} {
    lappend faults "FAIL M3: hresetn reaches no pin of $side without a register, so the hist half reset is not ordered against a cut request"
} else {
    if {$pin ne "D"} {
        puts "note: $side is cleared by hresetn at RESET_B, so M3 is taken there"
    }
    set held {}
    foreach name {u_cdc.req_toggle u_cdc.held_write u_cdc.held_addr* u_cdc.held_wdata*} {
        foreach cell [get_cells -quiet "${name}\$*"] {
            lappend held [get_pins [get_full_name $cell]/D]
        }
    }
    set resets [get_pins -of_objects [get_cells u_ahb.*] -filter "lib_pin_name == RESET_B"]
    set cut [earliest [get_ports hresetn] $resets $held]
    if {$cut eq ""} {
        puts "CANNOT RUN: no path from hresetn through a u_ahb clear arc reaches req_toggle or held_*"
        exit 2
    }
    lassign $cut cut_first cut_hold cut_end

    set captured [lindex [find_timing_paths -to [get_pins $cut_end] -path_delay max] 0]
    if {$captured eq ""} {
        puts "CANNOT RUN: no setup check at $cut_end"
        exit 2
    }
    set cut_setup [lindex [path_figures $captured] 1]

    set request [register u_cdc.u_req_sync.stage]
    set launch [earliest [get_cells [register u_cdc.req_toggle]] [register_pin u_cdc.req_toggle Q] [get_pins $request/D] \
        [register_pin u_cdc.req_toggle CLK]]
    if {$launch eq ""} {
        puts "CANNOT RUN: no path from u_cdc.req_toggle reaches $request/D"
        exit 2
    }
    lassign $launch launch_delay hold
    set skew [expr {[clock_arrival [get_pins $request/CLK] late] - [clock_arrival [get_pins $side/CLK] early]}]
    set first [expr {$cut_first + $launch_delay}]
    set window [expr {$cut_setup + $cut_hold + $setup + $hold}]
    set margin [expr {$first - $latest - $window - $skew}]
    puts [format "M3 cut request: %.3f ns to %s, window %.3f ns, then %.3f ns to %s/D, %s" \
        $cut_first $cut_end [expr {$cut_setup + $cut_hold}] $launch_delay $request $parasitics]
    lappend margins [list M3 "$request/D" "$side/$pin" $first $latest $window $skew $margin]
    lappend margin_paths [list "M3, latest reset at the sampler" -from [get_ports hresetn] \
        -to [get_pins $side/$pin] -path_delay max]
    lappend margin_paths [list "M3, earliest cut request" -from [get_ports hresetn] -through $resets \
        -to [get_pins $cut_end] -path_delay min]
    lappend margin_paths [list "M3, request launch" -from [get_cells [register u_cdc.req_toggle]] \
        -through [register_pin u_cdc.req_toggle Q] -to [get_pins $request/D] -path_delay min]
}

puts "margin: earliest change less latest reset at the sampler, the setup and hold windows and the clock skew"
puts [format "%-3s %-40s %-48s %8s %8s %8s %8s %9s  %s" name change sampler first latest window skew "margin ns" \
    parasitics]
foreach row $margins {
    lassign $row name change sampler first latest window skew margin
    puts [format "%-3s %-40s %-48s %8.3f %8.3f %8.3f %8.3f %9.3f  %s" \
        $name $change $sampler $first $latest $window $skew $margin $parasitics]
    if {$margin < 0} {
        lappend faults "FAIL $name at $change misses by [format %.3f [expr {-$margin}]] ns, $parasitics"
    }
}
puts ""

# ---- Paths of the margins ----------------------------------------------------

# The cells and nets of both paths of each margin, which a later change near
# the crossing must keep in order. They are timed with the exceptions lifted
# above, so their slack lines are not judged.
puts "note: the margin paths are timed with the reset exceptions lifted, so their slack lines are not judged"
foreach entry $margin_paths {
    puts "margin path: [lindex $entry 0], $parasitics"
    report_checks {*}[lrange $entry 1 end] -format full -fields {net fanout} -digits 3
}
puts ""

# ---- Verdict -----------------------------------------------------------------

foreach fault $faults {
    puts $fault
}
set summary [format "%d paths, worst %s slack %.3f ns at %s" [llength $rows] $check [lindex $worst 4] [lindex $worst 1]]
foreach row $margins {
    append summary [format ", %s %.3f ns" [lindex $row 0] [lindex $row 7]]
}
append summary ", $parasitics"
if {[llength $faults] > 0} {
    puts "RESULT reset timing: FAIL, $summary"
    exit 1
}
puts "RESULT reset timing: passed, $summary"
