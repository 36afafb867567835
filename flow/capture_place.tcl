# ------------------------------------------------------------------------------
# capture_place.tcl
# Read capture registers at the counter macro pins
# ------------------------------------------------------------------------------

# Global placement pulls each capture register towards the logic that it
# feeds, which leaves a long wire and a repair buffer behind the macro's
# clock-to-output. Each register that a data output pin drives is put in the
# row beside that pin instead, and detailed placement only legalizes it.

set block      [ord::get_db_block]
set halo       [dbu [lindex $::env(MACRO_PLACE_HALO) 1]]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set moved      0
set macros     0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(BANK_MASTER)} {
        continue
    }
    incr macros
    set macro_box [$inst getBBox]

    foreach iterm [$inst getITerms] {
        if {![string match {A_DOUT*} [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }

        # The pin faces the channel on the bottom or the top edge of the macro
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set below [expr {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]}]

        foreach load [$net getITerms] {
            set register [$load getInst]
            if {$register eq $inst || ![$load isInputSignal]} {
                continue
            }
            set master [$register getMaster]
            if {![$master isSequential] || [[$load getMTerm] getName] ne "D"} {
                continue
            }
            set x [expr {$pin_x - [$master getWidth] / 2}]
            if {$below} {
                set y [expr {[$macro_box yMin] - $halo - $row_height}]
            } else {
                set y [expr {[$macro_box yMax] + $halo}]
            }
            $register setLocation $x $y
            $register setPlacementStatus PLACED
            incr moved
        }
    }
}

# Every data output of every counter macro has its capture register
set expected [expr {$macros * 32}]
if {$moved != $expected} {
    fail "$moved capture registers found at the counter macro pins, $expected expected"
}
puts "capture registers placed at the pins: $moved of $macros macros"
