# ------------------------------------------------------------------------------
# hse_125_func.sdc
# Functional mode constraints of the 125 MHz grade
# ------------------------------------------------------------------------------

source constraints/hse_125_grade.sdc
source constraints/hse_func.sdc
