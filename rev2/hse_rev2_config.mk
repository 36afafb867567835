# ------------------------------------------------------------------------------
# hse_rev2_config.mk
# Layout settings of revision 2.0
# ------------------------------------------------------------------------------

# ---- Spare cells -------------------------------------------------------------

# The spares of the base are placed again by its plan, after global placement
# and before the chains are stitched, so that the spare flops shift with the
# other registers
SPARE_STAGE         = 1
SPARE_PLAN          = spare/spare_plan.toml
export STITCH_START = 3_1_spares

# ---- Clock tree --------------------------------------------------------------

# As in the spare-cell base: the gated branches end later than the free ones,
# and a tree built to 0.35 ns read 0.561 ns of skew on the extracted layout
override export CTS_MAX_SKEW = 0.35

# The result pair is clocked from one leaf driver
export RESULT_SHARED_LEAF = 1

# ---- Reports -----------------------------------------------------------------

# The outline and pins are those of release 1.5.1, whose outline was derived
# from the 1.0 netlist, so the starting utilization is stated and not held to
# the target
UTIL_STATED = the outline is that of release 1.5.1, derived from the 1.0 netlist

# ---- Routed ECO --------------------------------------------------------------

# The tree of the mended RTL hung the clock gate of u_post's divide loads on
# a leaf 611 um away, and that gated branch ended 0.1 ns after every other
# (skew 0.653 ns on the sign-off parasitics). Gates that far are moved to a
# nearer tree buffer; the next longest gate wire, 417 um, is left as built.
export CLOCK_GATE_REACH = 500
