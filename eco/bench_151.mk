# ------------------------------------------------------------------------------
# bench_151.mk
# Bench of release 1.5.1 without its RTL
# ------------------------------------------------------------------------------

# The locked bench with the bench patches of ECO 1, ECO 2 and ECO 3, in their
# order, and the design description of release 1.5.1 as make eco3-src writes
# it. No RTL patch is applied, so the copy holds tb/ alone, while its
# description still names the RTL files of 1.5.1 within the copy, from which
# revision 2.0 moves its own. Revision 2.0 takes its bench from here.
BENCH_151       := build/bench_151
BENCH_151_SRC   := $(BENCH_151)/src
BENCH_151_PATCH := eco/eco1/tb.patch eco/eco2/tb.patch eco/eco3/tb.patch

# rtl/ gained these files after release 1.5.1
BENCH_151_LATER_RTL := rtl/hse_reset_status.sv

$(BENCH_151_SRC)/design.json: design.json tb/hse_tb.sv $(BENCH_151_PATCH) eco/eco1/design_json.py \
        grade/design_json.py eco/bench_151.mk
	rm -rf $(BENCH_151_SRC)
	mkdir -p $(BENCH_151_SRC)
	cp -r tb $(BENCH_151_SRC)/
	for patch in $(BENCH_151_PATCH); do patch -s -d $(BENCH_151_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 eco/eco1/design_json.py design.json $(BENCH_151_SRC) > $@.eco1
	python3 grade/design_json.py $@.eco1 --from-dir $(BENCH_151_SRC) --to-dir $(BENCH_151_SRC) \
	    --add-file $(ECO3_NEW_RTL) $(addprefix --drop-file ,$(BENCH_151_LATER_RTL)) > $@.new
	rm -f $@.eco1
	mv -f $@.new $@

bench-151-src: $(BENCH_151_SRC)/design.json

.PHONY: bench-151-src
