# ------------------------------------------------------------------------------
# metal_route.mk
# Routing stage of metal-only changes
# ------------------------------------------------------------------------------

# ---- Inputs ------------------------------------------------------------------

# A change runs the stage in a make of its own, with these on its command
# line. Only the listed nets may then differ from BASE_DEF, when it is given.
#   PATCHED_DEF    routed base with the new connections and the changed nets unrouted
#   ROUTE_NETS     names of the changed nets, one a line
#   ROUTE_LAYERS   lowest and highest metal whose masks may change
#   OUT_DEF        final DEF
#   BASE_DEF       layout before the change
#   KEEP_NETS      listed nets that keep their wires in PATCHED_DEF, cut back
#                  from the pins of other nets, and get only new branches
ROUTE_LAYERS ?= Metal1 Metal3
BASE_DEF     ?=
KEEP_NETS    ?=

METAL_ROUTE_DIR     = $(patsubst %/,%,$(dir $(OUT_DEF)))
METAL_ROUTED_DEF    = $(METAL_ROUTE_DIR)/metal_routed.def
METAL_ROUTE_LOGS    = $(METAL_ROUTE_DIR)/logs
METAL_ROUTE_SCRIPTS = eco/metal_route.tcl eco/metal_keep.tcl eco/eco_wires.tcl eco/metal_check.tcl eco/splice_def.py \
                      eco/metal_compare.py flow/common.tcl flow/timing.tcl flow/product_rules.tcl

# ---- Stage -------------------------------------------------------------------

ifneq ($(OUT_DEF),)

ifeq ($(PATCHED_DEF),)
$(error OUT_DEF is set without PATCHED_DEF)
endif
ifeq ($(ROUTE_NETS),)
$(error OUT_DEF is set without ROUTE_NETS)
endif

# The layers are no file, so the stamp lists them beside the checksums
$(OUT_DEF).sha: $(PATCHED_DEF) $(ROUTE_NETS) $(KEEP_NETS) $(BASE_DEF) $(RENAMED) $(METAL_ROUTE_SCRIPTS) $(TECH_LEF) $(STDCELL_LEF) \
        $(MACRO_LEFS) $(LAYOUT_HOOKS) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "ROUTE_LAYERS $(ROUTE_LAYERS)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# The router works in a scratch session, the splice takes its wires of the
# listed nets into the patched DEF, and a fresh session reads the result back
$(OUT_DEF): $(OUT_DEF).sha
	@mkdir -p $(METAL_ROUTE_LOGS)
	@echo "stage metal_route"
	@BUILD=$(METAL_ROUTE_DIR) PATCHED_DEF=$(PATCHED_DEF) ROUTE_NETS=$(ROUTE_NETS) ROUTE_LAYERS="$(ROUTE_LAYERS)" \
	    KEEP_NETS=$(KEEP_NETS) ROUTED_DEF=$(METAL_ROUTED_DEF) $(PNR) eco/metal_route.tcl > $(METAL_ROUTE_LOGS)/metal_route.log 2>&1 \
	    || { tail -n 20 $(METAL_ROUTE_LOGS)/metal_route.log; \
	         echo "stage metal_route failed, log in $(METAL_ROUTE_LOGS)/metal_route.log"; exit 1; }
	python3 eco/splice_def.py --patched $(PATCHED_DEF) --routed $(METAL_ROUTED_DEF) --nets $(ROUTE_NETS) --out $@.new \
	    $(if $(KEEP_NETS),--kept $(KEEP_NETS))
	@BUILD=$(METAL_ROUTE_DIR) CHECK_DEF=$@.new ROUTE_NETS=$(ROUTE_NETS) \
	    $(PNR) eco/metal_check.tcl > $(METAL_ROUTE_LOGS)/metal_check.log 2>&1 \
	    || { tail -n 20 $(METAL_ROUTE_LOGS)/metal_check.log; \
	         echo "read-back check failed, log in $(METAL_ROUTE_LOGS)/metal_check.log"; exit 1; }
	$(if $(BASE_DEF),python3 eco/metal_compare.py --base $(BASE_DEF) --final $@.new --nets $(ROUTE_NETS) \
	    --lef $(TECH_LEF) --layers $(ROUTE_LAYERS) $(if $(RENAMED),--renamed $(RENAMED)) $(if $(KEEP_NETS),--kept $(KEEP_NETS)))
	@mv -f $@.new $@

metal-route: $(OUT_DEF)

else

metal-route:
	@echo "metal-route: OUT_DEF, PATCHED_DEF and ROUTE_NETS must be given"; exit 2

endif

# ---- Self-test ---------------------------------------------------------------

# Nets of the low-power layout that lie on Metal1 to Metal3, short and long
# ones, are unrouted in one window and must be routed again with two layer
# sets. Metal2 to Metal3 leaves no layer for the access to the cells' Metal1
# pins, so the layer check must fail, and Metal1 to Metal3 must pass. A held
# net edited in the patched DEF after that route must then fail the splice.
METAL_SELFTEST         := build/metal_trial_selftest
METAL_SELFTEST_BASE    := build/hse_lp/final.def
METAL_SELFTEST_WINDOW  := 1050 1250 1500 1700
METAL_SELFTEST_CLASSES := {200 400} 5 {50 200} 6 {10 50} 8 {0 10} 6
METAL_SELFTEST_TOP     := Metal3

METAL_SELFTEST_PATCHED := $(METAL_SELFTEST)/patched.def
METAL_SELFTEST_NETS    := $(METAL_SELFTEST)/route_nets.txt
METAL_SELFTEST_MAKE     = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) metal-route \
                          PATCHED_DEF=$(METAL_SELFTEST_PATCHED) ROUTE_NETS=$(METAL_SELFTEST_NETS)

$(METAL_SELFTEST_PATCHED) $(METAL_SELFTEST_NETS) &: $(METAL_SELFTEST_BASE) eco/metal_unroute.tcl flow/common.tcl \
        flow/route_checks.tcl
	@mkdir -p $(METAL_SELFTEST)/logs
	@BUILD=$(METAL_SELFTEST) BASE_DEF=$(METAL_SELFTEST_BASE) PATCHED_DEF=$(METAL_SELFTEST_PATCHED) \
	    ROUTE_NETS=$(METAL_SELFTEST_NETS) UNROUTE_WINDOW="$(METAL_SELFTEST_WINDOW)" \
	    UNROUTE_CLASSES="$(METAL_SELFTEST_CLASSES)" UNROUTE_TOP=$(METAL_SELFTEST_TOP) \
	    $(PNR) eco/metal_unroute.tcl > $(METAL_SELFTEST)/logs/metal_unroute.log 2>&1 \
	    || { tail -n 20 $(METAL_SELFTEST)/logs/metal_unroute.log; exit 1; }

metal-route-selftest: $(METAL_SELFTEST_PATCHED) $(METAL_SELFTEST_NETS)
	@rm -rf $(METAL_SELFTEST)/narrow $(METAL_SELFTEST)/held
	@if $(METAL_SELFTEST_MAKE) ROUTE_LAYERS="Metal2 Metal3" OUT_DEF=$(METAL_SELFTEST)/narrow/final.def \
	        > $(METAL_SELFTEST)/logs/narrow.log 2>&1; then \
	    echo "self-test: FAIL, the route on Metal2 to Metal3 passed"; exit 1; fi
	@grep -q 'rerouted shapes lie outside Metal2 Via2 Metal3' $(METAL_SELFTEST)/narrow/logs/metal_route.log \
	    || { echo "self-test: FAIL, the route on Metal2 to Metal3 failed for another reason"; \
	         tail -n 5 $(METAL_SELFTEST)/logs/narrow.log; exit 1; }
	@echo "self-test: the layer check caught the route on Metal2 to Metal3"
	@$(METAL_SELFTEST_MAKE) ROUTE_LAYERS="Metal1 Metal3" OUT_DEF=$(METAL_SELFTEST)/held/final.def \
	    BASE_DEF=$(METAL_SELFTEST_BASE) > $(METAL_SELFTEST)/logs/held.log 2>&1 \
	    || { echo "self-test: FAIL, the route on Metal1 to Metal3 failed"; tail -n 5 $(METAL_SELFTEST)/logs/held.log; exit 1; }
	@echo "self-test: the route on Metal1 to Metal3 passed"
	@sed '0,/^      + ROUTED \(Metal[0-9]\) ( \([0-9]*\) /s//      + ROUTED \1 ( 1\2 /' $(METAL_SELFTEST_PATCHED) \
	    > $(METAL_SELFTEST)/held/patched_edited.def
	@status=0; python3 eco/splice_def.py --patched $(METAL_SELFTEST)/held/patched_edited.def \
	    --routed $(METAL_SELFTEST)/held/metal_routed.def --nets $(METAL_SELFTEST_NETS) \
	    --out $(METAL_SELFTEST)/held/final_edited.def > $(METAL_SELFTEST)/logs/splice_edited.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q 'held nets differ' $(METAL_SELFTEST)/logs/splice_edited.log; then \
	    echo "self-test: FAIL, the splice did not catch the edited held net (status $$status)"; \
	    cat $(METAL_SELFTEST)/logs/splice_edited.log; exit 1; fi
	@echo "self-test: the splice caught the edited held net"

.PHONY: metal-route metal-route-selftest
