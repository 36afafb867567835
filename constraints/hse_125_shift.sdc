# ------------------------------------------------------------------------------
# hse_125_shift.sdc
# Scan shift mode constraints of the 125 MHz grade
# ------------------------------------------------------------------------------

source constraints/hse_125_grade.sdc
source constraints/hse_shift.sdc
