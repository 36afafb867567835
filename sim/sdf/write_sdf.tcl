# ------------------------------------------------------------------------------
# write_sdf.tcl
# SDF of a routed netlist with its parasitics
# ------------------------------------------------------------------------------

# The timer leaves the clear arcs of the flops out unless told, and write_sdf
# then gives RESET_B to Q a delay of 0, which would hide the very skew that
# the crossing sweep measures
set sta_preset_clear_arcs_enabled 1

source scripts/timing_load.tcl

# Zero-delay rows left after the clear arcs are in, as a check of the file
write_sdf -digits 4 $::env(SDF_FILE)
set file [open $::env(SDF_FILE)]
set zero_resets 0
while {[gets $file line] >= 0} {
    if {[string match {*IOPATH RESET_B Q*(0.0000::0.0000)*} $line]} {
        incr zero_resets
    }
}
close $file
if {$zero_resets > 0} {
    puts "FAIL: $zero_resets clear arcs have no delay in $::env(SDF_FILE)"
    exit 1
}
puts "SDF written: $::env(SDF_FILE)"
