# ------------------------------------------------------------------------------
# config.mk
# Layout settings of hse by stage
# ------------------------------------------------------------------------------

# ---- Floorplan ---------------------------------------------------------------

export CORE_UTILIZATION  = 52
export DIE_ASPECT_RATIO  = 1.5
export CORE_MARGIN       = 20
export PLACE_SITE        = CoreSite

# Outline frozen at the RTL freeze, as `make derive-outline` derived it from
# the synthesized netlist at CORE_UTILIZATION
export DIE_AREA          = 0 0 2574.180 1716.120
export CORE_AREA         = 20.160 22.680 2553.600 1693.440

# Counter array: two columns and four rows facing in pairs across C1 and C2
export BANK_MASTER       = RM_IHPSG13_2P_512x32_c2_bm_bist
export BANK_CHANNEL      = 120
export BANK_BACK_GAP     = 30
export BANK_COLUMN_GAP   = 40

# Result pair above the array, facing across its own channel
export RESULT_MASTER     = RM_IHPSG13_1P_64x64_c2_bm_bist
export RESULT_CHANNEL    = 50
export RESULT_BACK_GAP   = 30

export MACRO_PLACE_HALO  = 5 5

# Process monitor of the chip at the south-east corner of the die
export KEEPOUT_SIZE      = 180
export KEEPOUT_CLEARANCE = 10
export KEEPOUT_LAYERS    = Metal1 Metal2 Metal3

# ---- Tracks and pins ---------------------------------------------------------

# The cells' pins lie on 0.48 um columns and 0.42 um rows from their origin,
# so Metal1 to Metal5 get these pitches from the row origin instead of the
# platform's. The core corner sits on that grid, which makes the offsets zero.
export TRACK_LAYERS      = Metal1 Metal2 Metal3 Metal4 Metal5
export TRACK_PITCH_X     = 0.48
export TRACK_PITCH_Y     = 0.42
export IO_PLACER_H       = Metal3
export IO_PLACER_V       = Metal2
export IO_PIN_LENGTH     = 0.80
export IO_PIN_WIDTH      = 0.20

# ---- Manufacturability rules -------------------------------------------------

export PAD_MIN_PINS      = 5
export PAD_SITES         = 1
export RESERVED_LAYER    = Metal5
export RESERVED_PERIOD   = 4
export CLOCK_TRUNK_MIN   = Metal4
export CLOCK_TRUNK_MAX   = Metal5

# ---- Power grid --------------------------------------------------------------

export PDN_RAIL_WIDTH    = 0.44
export PDN_TM1_WIDTH     = 2.20
export PDN_TM1_TRACKS    = 22
export PDN_TM1_OFFSET    = 20.00
export PDN_M5_WIDTH      = 1.00
export PDN_M5_PITCH      = 20.16
export PDN_M5_INSET      = 5.00

# ---- Scan --------------------------------------------------------------------

export SCAN_SWAP_PATTERN      = sg13g2_dfrbp*
export SCAN_FLOP_CELL         = sg13g2_sdfrbpq_1
export SCAN_LOCKUP_CELL       = sg13g2_dllrq_1
export SCAN_CHAINS            = 8
export TIEHI_CELL_AND_PORT    = sg13g2_tiehi L_HI
export TIELO_CELL_AND_PORT    = sg13g2_tielo L_LO
export MIN_BUF_CELL_AND_PORTS = sg13g2_buf_1 A X

# ---- Placement ---------------------------------------------------------------

# Timing-driven placement is off because it buffers and resizes the netlist,
# and the SCD pins are still tied until the chains are stitched after it
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.60

# Repair at placement aims a little past zero for the tree and wires to come
export PLACE_SETUP_MARGIN     = 0.10
export PLATFORM_DIR           = $(FLOW_HOME)/platforms/ihp-sg13g2
export DONT_USE_CELLS         = sg13g2_IOPad* sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold \
                                sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_lgcp_1

# ---- Routing -----------------------------------------------------------------

# TopMetal2 belongs to the chip
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# ---- Speed grade -------------------------------------------------------------

# A speed grade's own settings come last and replace those above
ifdef GRADE_CONFIG
include $(GRADE_CONFIG)
endif
