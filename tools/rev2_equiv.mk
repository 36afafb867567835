# ------------------------------------------------------------------------------
# rev2_equiv.mk
# The 2.0 RTL against release 1.5.1, register by register
# ------------------------------------------------------------------------------

# ---- Designs -----------------------------------------------------------------

# The reference is the RTL of release 1.5.1 (that of ECO 3) as its own commit
# builds it (make release151-src), read in word-level cells with its flops
# under the netlist's names, so that registers pair by name. The 2.0 RTL is
# synthesized with the project's script.
REV2          := build/rev2
REV2_RTL_DIR  ?= rev2/rtl
REV2_RTL       = $(filter $(wildcard $(REV2_RTL_DIR)/*.sv),$(patsubst rtl/%,$(REV2_RTL_DIR)/%,$(RTL_FILES))) \
                 $(REV2_RTL_DIR)/hse_reset_sample.sv
REV2_EXPECTED ?= rev2/equiv_expected.txt
REV2_EQ       ?= $(REV2)/eqcheck_release
REV2_WORDS    := $(REV2)/release/1_synth_words.v
REV2_NETLIST  ?= $(REV2)/synth/1_synth.v

REV2_REFERENCE_RTL = $(addprefix $(RELEASE151_TREE)/,$(shell python3 -c 'import json, sys; \
    print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RELEASE151_SRC)/design.json 2> /dev/null))

ifeq ($(filter $(REV2)/%,$(BUILD)),)
$(REV2_WORDS): $(RELEASE151_SRC)/design.json FORCE
	@test -n "$(REV2_REFERENCE_RTL)" || { echo "CANNOT RUN: $(RELEASE151_SRC)/design.json names no RTL"; exit 2; }
	@$(MAKE) --no-print-directory BUILD=$(REV2)/release RTL_FILES="$(REV2_REFERENCE_RTL)" SYNTH_WORDS=1 $(REV2)/release/1_synth.v
	@test -s $@ || { echo "CANNOT RUN: synthesis wrote no $@"; exit 2; }

$(REV2_NETLIST): FORCE
	@$(MAKE) --no-print-directory BUILD=$(patsubst %/,%,$(dir $@)) RTL_FILES="$(REV2_RTL)" $@
endif

# ---- Check -------------------------------------------------------------------

# Functional mode: both resets held inactive and scan off. Registers pair one
# to one by name, and the points sweep lists every compare point that differs
# or stays open. A register without a namesake is cut to an input of both
# designs first (equiv_cut.py), since the checker decides nothing while one
# is left. The run passes when every listed point is in REV2_EXPECTED.
REV2_CONSTANTS := {hresetn: 1, hist_rst_n: 1, scan_mode: 0, scan_en: 0}

.PHONY: rev2-equiv-release rev2-equiv-release-selftest

rev2-equiv-release: $(REV2_WORDS) $(REV2_NETLIST) tools/equiv_cut.py tools/equiv_points.py $(REV2_EXPECTED)
	rm -rf $(REV2_EQ)
	mkdir -p $(REV2_EQ)/in
	python3 tools/equiv_cut.py $(REV2_WORDS) $(REV2_NETLIST) $(REV2_EQ)/in/release.v $(REV2_EQ)/in/rev2.v \
	    $(REV2_EQ)/cuts.tsv
	@printf '%s\n' \
	    "input_paths: ['in/release.v', 'in/rev2.v']" \
	    "verilog_design1_top: '$(DESIGN_TOP)'" \
	    "verilog_design2_top: '$(DESIGN_TOP)'" \
	    "liberty_files: [$(subst $(space),$(comma)$(space),$(EQ_LIBS:%='%'))]" \
	    "registers: paired" \
	    "golden_x: free" \
	    "coarse_cells: words" \
	    "clock: [$(subst $(space),$(comma)$(space),$(CLOCK_PORTS:%='%'))]" \
	    "control_rule: off" \
	    "constants: $(REV2_CONSTANTS)" \
	    "search: points" \
	    "max_reported_differences: 100000" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 1800" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" \
	    > $(REV2_EQ)/job.yaml
	( cd "$$(readlink -f $(REV2_EQ))" && { time -p $(EQUIV) --config job.yaml > run.log 2>&1; } 2> time.txt ) || true
	@grep Verdict $(REV2_EQ)/run.log | tail -n 1 || echo "no verdict in $(REV2_EQ)/run.log"
	python3 tools/equiv_points.py $(REV2_EQ)/report.json $(REV2_EQ)/run.log $(REV2_EQ)/cuts.tsv \
	    $(REV2_EXPECTED) $(REV2_EQ)/points.rpt

# The check must fail on an expected list with one entry gone, on one with a
# point that the run proves, and on a 2.0 RTL whose crossbar requests a bank
# only when every lane wants it
REV2_MUTANT := $(REV2)/selftest/mutant

rev2-equiv-release-selftest:
	@test -f $(REV2_EQ)/report.json || { echo "CANNOT RUN: no report in $(REV2_EQ) (make rev2-equiv-release)"; exit 2; }
	rm -rf $(REV2)/selftest
	mkdir -p $(REV2_MUTANT)
	cp -r rev2/rtl $(REV2_MUTANT)/rtl
	sed -i 's/req_valid\[b\]  <= |want\[b\];/req_valid[b]  <= \&want[b];/' $(REV2_MUTANT)/rtl/hse_xbar.sv
	! cmp -s rev2/rtl/hse_xbar.sv $(REV2_MUTANT)/rtl/hse_xbar.sv
	@failed=""; \
	status=0; $(MAKE) --no-print-directory rev2-equiv-release REV2_RTL_DIR=$(REV2_MUTANT)/rtl \
	    REV2_NETLIST=$(REV2_MUTANT)/synth/1_synth.v REV2_EQ=$(REV2_MUTANT)/eqcheck > $(REV2)/selftest/mutant.log 2>&1 \
	    || status=$$?; \
	$(call selftest_verdict,mutant-xbar,$(REV2_MUTANT)/eqcheck/points.rpt,2,u_xbar.req_valid\[[0-7]\]:data +NOT EXPECTED); \
	awk 'BEGIN { dropped = 0 } !dropped && /^[^#]/ && NF { dropped = 1; next } { print }' $(REV2_EXPECTED) \
	    > $(REV2)/selftest/missing.txt; \
	status=0; python3 tools/equiv_points.py $(REV2_EQ)/report.json $(REV2_EQ)/run.log $(REV2_EQ)/cuts.tsv \
	    $(REV2)/selftest/missing.txt $(REV2)/selftest/missing.rpt > /dev/null || status=$$?; \
	$(call selftest_verdict,entry-removed,$(REV2)/selftest/missing.rpt,1,NOT EXPECTED); \
	{ cat $(REV2_EXPECTED); printf 'u_xbar.req_valid[0]:data\tnot a change of 2.0\n'; } > $(REV2)/selftest/extra.txt; \
	status=0; python3 tools/equiv_points.py $(REV2_EQ)/report.json $(REV2_EQ)/run.log $(REV2_EQ)/cuts.tsv \
	    $(REV2)/selftest/extra.txt $(REV2)/selftest/extra.rpt > /dev/null || status=$$?; \
	$(call selftest_verdict,entry-proven,$(REV2)/selftest/extra.rpt,1,expected but proven: u_xbar.req_valid\[0\]:data); \
	status=0; python3 tools/equiv_points.py $(REV2_EQ)/report.json $(REV2_EQ)/run.log $(REV2_EQ)/cuts.tsv \
	    $(REV2_EXPECTED) $(REV2)/selftest/intact.rpt > /dev/null || status=$$?; \
	$(call selftest_verdict,list-intact,$(REV2)/selftest/intact.rpt,0,RESULT PASS); \
	test -z "$$failed" || { echo "self-test failed:$$failed"; exit 1; }
