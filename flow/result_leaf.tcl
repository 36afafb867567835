# ------------------------------------------------------------------------------
# result_leaf.tcl
# One leaf driver for the result macro pair
# ------------------------------------------------------------------------------

# The result macros face each other across their own channel, and the
# registers that write them sit between the two. The tree builder can hang
# one macro a level deeper than the other when it balances the gated
# branches, and that macro is then clocked after the registers that drive
# it. Every result macro's clock pin therefore joins the leaf net of the
# first one. A buffer of the tree left without a load is removed, and so is
# each buffer above it that then drives nothing.

set block   [ord::get_db_block]
set macros  [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $::env(RESULT_MASTER) ? $inst : [continue]}}]]
set shared  [[[lindex $macros 0] findITerm A_CLK] getNet]
set removed 0

foreach inst [lrange $macros 1 end] {
    set pin [$inst findITerm A_CLK]
    set old [$pin getNet]
    if {$old eq $shared} {
        continue
    }
    $pin disconnect
    $pin connect $shared

    # Remove the buffers that drove the pin alone, from the leaf upwards
    set net $old
    while {$net ne "NULL"} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set driver [$net getFirstOutput]
        if {[llength $loads] > 0 || [llength [$net getBTerms]] > 0 || $driver eq "NULL"} {
            break
        }
        set master [[$driver getInst] getMaster]
        if {![is_tree_cell $master] || [$master findMTerm GCLK] ne "NULL"} {
            break
        }
        set buffer [$driver getInst]
        set input [lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
        set above [$input getNet]
        foreach iterm [$buffer getITerms] {
            $iterm disconnect
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed
        set net $above
    }
}

set loads [expr {[llength [$shared getITerms]] - 1}]
if {$loads > $::env(CTS_CLUSTER_SIZE)} {
    fail "result macro leaf [$shared getName] drives $loads loads"
}

# No cell of the tree may be left driving nothing
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        fail "clock net [$net getName] has a driver and no load"
    }
}
puts "result macros: [llength $macros] on [$shared getName], $removed tree buffers removed"
