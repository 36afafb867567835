# ------------------------------------------------------------------------------
# synth.tcl
# Synthesis of hse with gatesyn
# ------------------------------------------------------------------------------

set build   $::env(BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# ---- Libraries ---------------------------------------------------------------

# The standard cells come first because the first library sets the units
read_liberty $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF) $::env(STDCELL_LEF) {*}$::env(MACRO_LEFS)

# ---- Cells kept out ----------------------------------------------------------

# Pads, fill, decap, antenna diodes, bus holders and tristate drivers have no
# place in the logic. Delay cells are left to hold repair. Scan flops and the
# lockup latch are placed by the scan step, so every register maps to
# sg13g2_dfrbpq_1, which has a scan twin. Clock gating is not inferred, so
# the instances of sg13g2_slgcp_1 in hse_clock_gate are the only gates.
set_dont_use -quiet {
    sg13g2_IOPad*
    sg13g2_fill_*
    sg13g2_decap_*
    sg13g2_antennanp
    sg13g2_sighold
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_dlygate*
    sg13g2_sdf*
    sg13g2_dfrbp_*
    sg13g2_dfrbpq_2
    sg13g2_dlh*
    sg13g2_dll*
    sg13g2_lgcp_1
}

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ---- Registers ---------------------------------------------------------------

# Registers keep their names and stored polarity, and constant or equal ones
# stay, so that equivalence and the register checks of sign-off pair them
# with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ---- Design ------------------------------------------------------------------

# A count by unit keeps every module apart, at some loss of optimisation
# across their borders
if {[info exists ::env(SYNTH_KEEP_UNITS)] && $::env(SYNTH_KEEP_UNITS)} {
    set_keep_hierarchy -all
}

foreach dir $::env(RTL_INCLUDES) {
    read_rtl -include $dir
}
read_rtl -top $::env(DESIGN_TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff -read_dir constraints $::env(SDC_FUNC)

# ---- Synthesis ---------------------------------------------------------------

# SYNTH_WORDS adds the design as read, in word-level cells with the flops
# under their netlist names, as a reference that pairs register by register
set words {}
if {[info exists ::env(SYNTH_WORDS)] && $::env(SYNTH_WORDS)} {
    set words [list -words $build/1_synth_words.v]
}
synthesize -stages $build/1_synth_stages {*}$words

# ---- Reports -----------------------------------------------------------------

report_results                       > $reports/synth_results.txt
report_cell_usage -flat              > $reports/synth_cells.txt
report_design_area                   > $reports/synth_area.txt
report_estimate -path_count 4        > $reports/synth_estimate.txt
report_checks -path_count 20 -format end > $reports/synth_ends.txt
report_checks -path_count 5          > $reports/synth_paths.txt
report_check_types -violators        > $reports/synth_design_rules.txt

# ---- Results -----------------------------------------------------------------

write_netlist $build/1_synth.v
file copy -force $::env(SDC_FUNC) $build/1_synth.sdc
