# ------------------------------------------------------------------------------
# result_leaf.tcl
# One leaf driver for the result macro pair
# ------------------------------------------------------------------------------

# The result macros face each other across their own channel, and the
# registers that write them sit between the two. The tree builder can hang
# one macro a level deeper than the other when it balances the gated
# branches, and that macro is then clocked after the registers that drive
# it. Every result macro's clock pin therefore joins the leaf net of the
# first one, and a leaf buffer left without a load is removed.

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

    # Remove the leaf buffer that drove the pin alone
    set loads [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set driver [$old getFirstOutput]
    if {[llength $loads] == 0 && $driver ne "NULL" && [is_tree_cell [[$driver getInst] getMaster]]} {
        set buffer [$driver getInst]
        foreach iterm [$buffer getITerms] {
            $iterm disconnect
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $old
        incr removed
    }
}

set loads [expr {[llength [$shared getITerms]] - 1}]
if {$loads > $::env(CTS_CLUSTER_SIZE)} {
    fail "result macro leaf [$shared getName] drives $loads loads"
}
puts "result macros: [llength $macros] on [$shared getName], $removed leaf buffers removed"
