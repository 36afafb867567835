# ------------------------------------------------------------------------------
# floorplan.tcl
# Die, macros, keep-out and pins of hse
# ------------------------------------------------------------------------------

source flow/common.tcl

# ---- Design ------------------------------------------------------------------

read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(NETLIST_SDC)

set block [ord::get_db_block]
source $build/2_1_floorplan.plan.tcl

# ---- Die, core and rows ------------------------------------------------------

initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(PLACE_SITE)

set core [$block getCoreArea]
lassign $core_area lx ly ux uy
if {[$core xMin] != [dbu $lx] || [$core yMin] != [dbu $ly] ||
    [$core xMax] != [dbu $ux] || [$core yMax] != [dbu $uy]} {
    fail "the core was snapped away from the plan: [$core ll] [$core ur]"
}

# ---- Tracks ------------------------------------------------------------------

lassign $track_offset offset_x offset_y
foreach layer $::env(TRACK_LAYERS) {
    make_tracks $layer \
        -x_pitch $::env(TRACK_PITCH_X) -x_offset $offset_x \
        -y_pitch $::env(TRACK_PITCH_Y) -y_offset $offset_y
}
make_tracks TopMetal1

# ---- Macros ------------------------------------------------------------------

proc macros_of {master_name} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

proc place_in_slots {master_name slots} {
    set block [ord::get_db_block]
    set names [macros_of $master_name]
    if {[llength $names] != [llength $slots]} {
        fail "[llength $names] instances of $master_name for [llength $slots] slots"
    }
    foreach name $names slot $slots {
        lassign $slot orient x y
        set inst [$block findInst $name]
        $inst setOrient $orient
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus FIRM
        puts [format "macro %-52s %s %9.3f %9.3f" $name $orient $x $y]
    }
}

# Banks 0 to 3 face C1 and banks 4 to 7 face C2, west column first
place_in_slots $bank_master $bank_slots
place_in_slots $result_master $result_slots

# ---- Blockages ---------------------------------------------------------------

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - [dbu $halo_x]}] [expr {[$box yMin] - [dbu $halo_y]}] \
        [expr {[$box xMax] + [dbu $halo_x]}] [expr {[$box yMax] + [dbu $halo_y]}]
}

foreach box $soft_blockages {
    lassign $box x1 y1 x2 y2
    set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
    $blockage setSoft
}

# ---- Keep-out ----------------------------------------------------------------

# The process monitor owns this corner: no cell of ours, no row and so no rail,
# and no wire on Metal1 to Metal3
lassign $keepout_box kx1 ky1 kx2 ky2
odb::dbBlockage_create $block [dbu $kx1] [dbu $ky1] [dbu $kx2] [dbu $ky2]
foreach layer_name $::env(KEEPOUT_LAYERS) {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer [dbu $kx1] [dbu $ky1] [dbu $kx2] [dbu $ky2]
}

cut_rows

# cut_rows cuts at the macros only, so the keep-out is cleared of rows here
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [dbu $ky1] || [$box yMin] >= [dbu $ky2] || [$box xMax] <= [dbu $kx1]} {
        continue
    }
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] x y
    set sites [expr {([dbu $kx1] - $x) / $site_width}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $site_width
    }
}

# ---- Pins --------------------------------------------------------------------

source $build/2_1_floorplan.pins.tcl

# ---- Checks ------------------------------------------------------------------

set grid [[ord::get_db_tech] getManufacturingGrid]
set row_height [$site getHeight]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        fail "macro $name is off the site and row grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMax] > [dbu $kx1] && [$box yMin] < [dbu $ky2]} {
        fail "macro $name overlaps the keep-out"
    }
    foreach other $macros {
        set obox [$other getBBox]
        if {$other ne $inst &&
            [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
}

source flow/endpoints.tcl
if {![check_timed_endpoints]} {
    fail "the constraints leave endpoints or registers untimed"
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    fail "ports without a pin: $unplaced"
}

report_design_area
save_stage 2_1_floorplan
