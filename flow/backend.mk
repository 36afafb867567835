# ------------------------------------------------------------------------------
# backend.mk
# Clock tree, routing and finishing stages of hse
# ------------------------------------------------------------------------------

# ---- Kit and platform --------------------------------------------------------

# The top Makefile sets these for the team; the defaults let the stages run
# from a scratch Makefile that includes flow/flow.mk and this file
KIT_REF         ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
LIB_FAST        ?= $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACRO_LIBS_FAST ?= $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
                   $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib
STDCELL_GDS     ?= $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
MACRO_GDS       ?= $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds \
                   $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds
SDC_FUNC        ?= constraints/hse_func.sdc
SDC_SHIFT       ?= constraints/hse_shift.sdc
PYTHON_EXE      ?= python3

PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SET_RC_TCL      ?= $(PLATFORM_DIR)/setRC.tcl
RCX_RULES       ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
GDS_LAYER_MAP   ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

# Options of the router's own, kept with the tools
LAYOUT_HOOKS    ?= tools/pnr_hooks.tcl

export LIB_FAST MACRO_LIBS_FAST STDCELL_GDS MACRO_GDS SDC_FUNC SDC_SHIFT
export SET_RC_TCL RCX_RULES GDS_LAYER_MAP LAYOUT_HOOKS

# ---- Clock tree --------------------------------------------------------------

# The kit's fanout limit of 8 binds the clock nets too. The tree builder is
# bounded below the skew limit to leave room for routing.
export CTS_CLUSTER_SIZE    = 8
export CTS_MAX_SKEW        = 0.40
export CTS_BUFFER          = sg13g2_buf_8
export CLOCK_INSERTION_MAX = 3.0
export CLOCK_SKEW_MAX      = 0.6

# Repair margins. Hold into the SRAMs needs 0.1 ns to survive extraction.
export SETUP_SLACK_MARGIN  = 0.0
export HOLD_SLACK_MARGIN   = 0.10

# Repair after the tree keeps to the placement's list and adds the cells that
# only synthesis and the scan step may place: clock gates, latches and flops
export LATE_DONT_USE_CELLS = $(DONT_USE_CELLS) sg13g2_slgcp_1 sg13g2_dll* sg13g2_sdf* sg13g2_dfrbp*

# ---- Global route ------------------------------------------------------------

# Capacity held back per layer. The channels at the macro pins have little
# room to spare, and heavier values (0.65 and 0.5 on Metal2 and Metal3) left
# overflow there. Metal5 has already lost a quarter of its tracks to the
# reserved pattern.
export GRT_LAYER_ADJUSTMENTS = Metal2 0.10 Metal3 0.05 Metal4 0.0 Metal5 0.0 TopMetal1 0.0
export GRT_ITERATIONS        = 100

# TopMetal1 is the only vertical layer over the macros, and there it runs
# between supply straps and the macro grids' vias. Wires that the global
# route put there ended in shorts, so crossings of the array go round it.
export GRT_MACRO_ADJUSTMENT  = TopMetal1 1.0

# Antenna repair keeps 10% below the kit's ratios
export ANTENNA_DIODE         = sg13g2_antennanp
export ANTENNA_MARGIN        = 10

# ---- Detailed route ----------------------------------------------------------

# Plain fill only: the kit's decap cells break rule M1.b
export FILL_CELLS            = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Rounds of antenna repair and routing after the first route
export DRT_ROUNDS            = 3

# ---- Finishing ---------------------------------------------------------------

# Longest trunk segment off Metal4 and Metal5 that still counts as pin access
export TRUNK_PIN_ACCESS      = 2.0

# ---- Stamps ------------------------------------------------------------------

BACKEND_COMMON = $(STAGE_COMMON) flow/backend.mk flow/timing.tcl $(LAYOUT_HOOKS) $(SET_RC_TCL) \
                 $(SDC_FUNC) $(SDC_SHIFT) $(SDC_SOURCES) \
                 $(LIB_SLOW) $(LIB_FAST) $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST)

$(BUILD)/4_1_cts.sha: $(BUILD)/3_2_dpl.odb $(REPORTS)/2_2_padding_masters.rpt flow/padding.tcl \
        flow/cts.tcl flow/result_leaf.tcl flow/clock_tree.tcl flow/clock_layers.tcl flow/product_rules.tcl \
        $(BACKEND_COMMON) FORCE
	$(content_stamp)

$(BUILD)/5_1_grt.sha: $(BUILD)/4_1_cts.odb $(REPORTS)/2_2_padding_masters.rpt flow/padding.tcl \
        flow/grt.tcl flow/route_checks.tcl flow/clock_tree.tcl flow/clock_layers.tcl flow/product_rules.tcl \
        $(BACKEND_COMMON) FORCE
	$(content_stamp)

$(BUILD)/5_2_drt.sha: $(BUILD)/5_1_grt.odb flow/drt.tcl flow/route_checks.tcl flow/clock_layers.tcl \
        flow/product_rules.tcl $(BACKEND_COMMON) FORCE
	$(content_stamp)

$(BUILD)/5_3_eco.sha: $(BUILD)/5_2_drt.odb flow/eco.tcl flow/padding.tcl flow/route_checks.tcl \
        flow/clock_layers.tcl flow/product_rules.tcl $(RCX_RULES) $(BACKEND_COMMON) FORCE
	$(content_stamp)

$(BUILD)/6_final.sha: $(BUILD)/5_3_eco.odb flow/final.tcl flow/route_checks.tcl flow/clock_tree.tcl \
        flow/clock_layers.tcl flow/product_rules.tcl $(RCX_RULES) $(BACKEND_COMMON) FORCE
	$(content_stamp)

$(BUILD)/final.gds.sha: $(BUILD)/final.def flow/merge_gds.py $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS) \
        $(STDCELL_GDS) $(MACRO_GDS) $(GDS_LAYER_MAP) FORCE
	$(content_stamp)

# ---- Stages ------------------------------------------------------------------

$(BUILD)/4_1_cts.odb: $(BUILD)/4_1_cts.sha
	$(call run_stage,4_1_cts,flow/cts.tcl)

$(BUILD)/5_1_grt.odb: $(BUILD)/5_1_grt.sha
	$(call run_stage,5_1_grt,flow/grt.tcl)

$(BUILD)/5_2_drt.odb: $(BUILD)/5_2_drt.sha
	$(call run_stage,5_2_drt,flow/drt.tcl)

$(BUILD)/5_3_eco.odb: $(BUILD)/5_3_eco.sha
	$(call run_stage,5_3_eco,flow/eco.tcl)

$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef $(BUILD)/6_final.odb &: $(BUILD)/6_final.sha
	$(call run_stage,6_final,flow/final.tcl)

$(BUILD)/final.gds: $(BUILD)/final.gds.sha
	@mkdir -p $(LOGS)
	$(PYTHON_EXE) flow/merge_gds.py --def $(BUILD)/final.def --out $@ \
	    --lef $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS) --gds $(STDCELL_GDS) $(MACRO_GDS) \
	    --map $(GDS_LAYER_MAP) > $(LOGS)/6_gds.log 2>&1 || { tail -n 20 $(LOGS)/6_gds.log; exit 1; }

$(BUILD)/final.png: $(BUILD)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	    $(OPENROAD) flow/picture.tcl > $(LOGS)/6_final_picture.log 2>&1

# ---- Sign-off ----------------------------------------------------------------

SIGNOFF_CONFIG = signoff/hse.toml
SIGNOFF_CORES  = 8

# GNU make runs a recipe line that names $(MAKE) itself under make -n, and
# the sign-off command with it where both share the line. The sign-off rules
# call make for their reports through this name instead, so that make -n
# prints those lines and runs nothing.
REPORTS_MAKE = $(MAKE) --no-print-directory

# The project's own reports run after the sign-off command, whatever its
# verdict, and the target fails if either fails
signoff-hse: final
	@status=0; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) || status=1; \
	$(REPORTS_MAKE) reports || status=1; \
	exit $$status

signoff-quick: final
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only slack,electrical --out build/signoff/quick

# The kit's extra DRC rules, which a release of this size leaves out, run on
# a layout as they stand: a copy of its configuration in the output folder
# turns them on, and only the drc group runs, on the cores of a full run
DRC_EXTRA_CONFIG ?= $(SIGNOFF_CONFIG)
DRC_EXTRA_NAME    = $(basename $(notdir $(DRC_EXTRA_CONFIG)))
DRC_EXTRA_OUT     = build/drc_extra/$(DRC_EXTRA_NAME)

drc-extra:
	@mkdir -p $(DRC_EXTRA_OUT)
	sed 's/^extra_rules = false$$/extra_rules = true/' $(DRC_EXTRA_CONFIG) > $(DRC_EXTRA_OUT).toml
	@grep -q '^extra_rules = true$$' $(DRC_EXTRA_OUT).toml || { echo "drc-extra: $(DRC_EXTRA_CONFIG) sets no extra_rules"; exit 1; }
	signoff run $(DRC_EXTRA_OUT).toml -j $(SIGNOFF_CORES) --only drc --out $(DRC_EXTRA_OUT)

# ---- Targets -----------------------------------------------------------------

cts:   $(BUILD)/4_1_cts.odb
grt:   $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_drt.odb
eco:   $(BUILD)/5_3_eco.odb
final: $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.gds $(BUILD)/final.png

.PHONY: cts grt route eco final signoff-hse signoff-quick drc-extra
