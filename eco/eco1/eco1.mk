# ------------------------------------------------------------------------------
# eco1.mk
# ECO 1, the saturation interrupt, on the routed hse
# ------------------------------------------------------------------------------

ECO1       := build/eco1
ECO1_SRC   := $(ECO1)/src
ECO1_DIR   := eco/eco1
ECO1_PATCH := $(ECO1_DIR)/rtl.patch $(ECO1_DIR)/tb.patch

# ---- Sources -----------------------------------------------------------------

# The patches apply to a copy of the 1.0 RTL and testbench. The copy's
# design.json names the patched files from the project's root.
$(ECO1_SRC)/design.json: design.json $(RTL_FILES) tb/hse_tb.sv $(wildcard $(ECO1_PATCH)) $(ECO1_DIR)/eco1.mk
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(wildcard $(ECO1_PATCH)); do patch -s -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 $(ECO1_DIR)/design_json.py design.json $(ECO1_SRC) > $@.new
	mv -f $@.new $@

eco1-src: $(ECO1_SRC)/design.json

.PHONY: eco1-src

# ---- Synthesis ---------------------------------------------------------------

# The patched RTL is synthesized as the 1.0 RTL is. Sign-off compares the ECO
# netlist with this one, register by register.
ECO1_RTL     := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_NETLIST := $(ECO1)/synth/1_synth.v

# The synthesis of the copy runs in a make of its own, which must not take
# this rule for its own target
ifneq ($(BUILD),$(ECO1)/synth)
$(ECO1_NETLIST): $(ECO1_SRC)/design.json FORCE
	@$(MAKE) --no-print-directory BUILD=$(ECO1)/synth RTL_FILES="$(ECO1_RTL)" $@
endif

# ---- Layout ------------------------------------------------------------------

# The views and reports of the ECO layout run in makes of their own, with
# BUILD set to its folder, where these rules must not apply
ifeq ($(filter $(ECO1)%,$(BUILD)),)

# The ECO starts from the routed 1.0 database that the flow builds
ECO1_START   = $(BUILD)/6_final.odb
ECO1_PADDING = $(REPORTS)/2_2_padding_masters.rpt
ECO1_LOGS    = $(ECO1)/logs

$(ECO1)/eco1.sha: $(ECO1_START) $(ECO1_PADDING) $(ECO1_NETLIST) $(ECO1_DIR)/eco1.tcl eco/eco_netlist.tcl \
        flow/padding.tcl flow/route_checks.tcl flow/scan_trace.tcl flow/clock_layers.tcl flow/product_rules.tcl \
        $(RCX_RULES) $(BACKEND_COMMON) FORCE
	$(content_stamp)

$(ECO1)/6_final.odb $(ECO1)/final.def $(ECO1)/final.v $(ECO1)/final.spef &: $(ECO1)/eco1.sha
	@mkdir -p $(ECO1_LOGS) $(ECO1)/reports
	@echo "stage eco1"
	@BUILD=$(ECO1) ECO_START=$(ECO1_START) ECO_PADDING_LIST=$(ECO1_PADDING) ECO_NETLIST=$(ECO1_NETLIST) \
	    $(PNR) $(ECO1_DIR)/eco1.tcl > $(ECO1_LOGS)/eco1.log 2>&1 \
	    || { tail -n 40 $(ECO1_LOGS)/eco1.log; echo "stage eco1 failed, log in $(ECO1_LOGS)/eco1.log"; exit 1; }

$(ECO1)/final.gds.sha: $(ECO1)/final.def flow/merge_gds.py $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS) \
        $(STDCELL_GDS) $(MACRO_GDS) $(GDS_LAYER_MAP) FORCE
	$(content_stamp)

$(ECO1)/final.gds: $(ECO1)/final.gds.sha
	$(PYTHON_EXE) flow/merge_gds.py --def $(ECO1)/final.def --out $@ \
	    --lef $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS) --gds $(STDCELL_GDS) $(MACRO_GDS) \
	    --map $(GDS_LAYER_MAP) > $(ECO1_LOGS)/gds.log 2>&1 || { tail -n 20 $(ECO1_LOGS)/gds.log; exit 1; }

$(ECO1)/final.png: $(ECO1)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	    $(OPENROAD) flow/picture.tcl > $(ECO1_LOGS)/picture.log 2>&1

eco1: $(ECO1)/6_final.odb $(ECO1)/final.def $(ECO1)/final.v $(ECO1)/final.gds $(ECO1)/final.png

# ---- Views and reports -------------------------------------------------------

# The ECO layout is taken as it stands, with the patched RTL and netlist
ECO1_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO1) FROZEN_LAYOUT=1 RTL_FILES="$(ECO1_RTL)"
ECO1_REPORT_FILES = FINAL_DEF=$(abspath $(ECO1)/final.def) FINAL_NETLIST=$(abspath $(ECO1)/final.v) \
                    SYNTH_NETLIST=$(abspath $(ECO1_NETLIST)) SCAN_REPORT=$(ECO1)/reports/eco1_scan_chains.rpt \
                    PADDING_LIST=$(ECO1_PADDING) CLOCK_SPEF_DIR=build/signoff/hse_eco1/parasitics

endif

$(eval $(call eco_views,eco1,ECO1))

.PHONY: eco1
