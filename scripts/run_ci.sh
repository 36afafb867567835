#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run_ci.sh
# Runs every integration step and counts the results
# ------------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

results=build/ci/results
rm -rf "$results"
mkdir -p "$results"

# Each step leaves its verdict in a file of its own, since the lanes
# below run as separate processes
step() {
    local name="$1"
    shift
    local log="build/ci/${name}.log"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        echo "PASS ${name} ($((SECONDS - start)) s)" | tee "$results/${name}"
    else
        {
            echo "FAIL ${name} ($((SECONDS - start)) s), last lines of ${log}:"
            tail -n 30 "$log" | sed 's/^/    /'
        } | tee "$results/${name}"
    fi
}

# Sign-off exits 1 on FAIL and 2 on a configuration it can't read; PARTIAL,
# which --only and --early give at best, exits 0
signoff_step() {
    local out="$1"
    shift
    signoff run signoff/hse.toml -j 8 --out "$out" "$@"
}

# Revision 2.0 reads rev2/rtl with the bench of release 1.5.1
rev2_step() {
    make rev2-src && signoff run signoff/hse_rev2.toml -j 8 --out "$1" "${@:2}"
}

# ---- Sources -----------------------------------------------------------------

# The bench of release 1.5.1 and the copies of the 2.0 RTL are made once,
# before the lanes that read them
step sources      make rev2-src rev2-copy

# ---- Specification side ------------------------------------------------------

# The bench of release 1.0 on rtl/, the frame-enable cases on rtl/ and on the
# 2.0 RTL, and the reset cases of the register crossing of rtl/
function_lane() {
    step model        python3 model/test_model.py
    step function     signoff_step build/ci/function --only lock,design,bench,coverage,mutants
    step frame_enable make frame-enable frame-enable-selftest
    step crossing_1x  make crossing-1x crossing-1x-selftest
}

# ---- Layout side -------------------------------------------------------------

# Hit path from the lanes to the counters and its self-test, then the flow
# through placement of 1.0
layout_lane() {
    step hit_latency  make hit-latency
    step hit_latency_selftest make selftest-hit-latency
    step flow         make ci-flow
    step equiv        make equiv
    step early        signoff_step build/ci/early --early build/hse/3_2_dpl.def
    step floorplan    make check-floorplan
    step floorplan_selftest make check-floorplan-selftest
}

# ---- Clock gating ------------------------------------------------------------

# The gates of 2.0, which are those of release 1.3, on the copy of its RTL
GATES_2_0=GATE_SOURCES=build/rev2_reset/src

lowpower_lane() {
    step lowpower_gates make gate-activity $GATES_2_0 GATE_NETLIST= REPORT_DIR=build/ci/gates
    step lowpower_gates_selftest make selftest-gate-activity $GATES_2_0 GATE_NETLIST= \
                          SELFTEST_DIR=build/ci/gates_selftest
    step lowpower_gate_mutants make gate-mutants $GATES_2_0 REPORT_DIR=build/ci/gates POWER_WORK=build/ci/gates_work
    step post_unit    make post-unit selftest-post-unit POST_SOURCE=rev2/rtl/hse_post.sv \
                          REPORT_DIR=build/ci/post SELFTEST_DIR=build/ci/post_selftest
    step post_unit_base make post-unit selftest-post-unit POST_SOURCE=rtl/hse_post.sv \
                          REPORT_DIR=build/ci/post_base SELFTEST_DIR=build/ci/post_base_selftest
}

# ---- Revision 2.0 ------------------------------------------------------------

# The 1.5.1 bench on the 2.0 RTL in sign-off, the 2.0 reset cases, the
# reset-domain report on the synthesized netlist, and
# the flow through placement. The placement is then held as that of 1.0 is:
# equivalence of its netlist with the 2.0 RTL, early sign-off, and the
# floorplan and spare checks with their self-test.
rev2_lane() {
    step rev2_function rev2_step build/ci/rev2_function --only lock,design,bench,coverage,mutants
    step rev2_reset   make rev2-reset rev2-reset-selftest
    step rev2_rdc     make rev2-synth rev2-rdc RDC_NETLIST=build/rev2/1_synth.v RDC_REPORT=build/ci/rev2_rdc/rdc.rpt
    step rev2_rdc_selftest make rev2-selftest-rdc RDC_NETLIST=build/rev2/1_synth.v RDC_SELFTEST_DIR=build/ci/rev2_rdc_selftest
    step rev2_flow    make rev2-place
    step rev2_placed_equiv make rev2-equiv
    step rev2_early   make rev2-early REV2_EARLY_DIR=build/ci/rev2_early
    step rev2_floorplan make rev2-check-floorplan
    step rev2_floorplan_selftest make rev2-check-floorplan-selftest
}

rev2_mutant_lane() {
    step rev2_mutants make rev2-mutants rev2-mutants-selftest
}

function_lane &
function_pid=$!
layout_lane &
layout_pid=$!
lowpower_lane &
lowpower_pid=$!
rev2_lane &
rev2_pid=$!
rev2_mutant_lane &
rev2_mutant_pid=$!
wait "$function_pid" "$layout_pid" "$lowpower_pid" "$rev2_pid" "$rev2_mutant_pid"

# ---- Summary -----------------------------------------------------------------

passed=0
failed=0
echo
for name in sources model function frame_enable crossing_1x hit_latency hit_latency_selftest \
            flow equiv early floorplan floorplan_selftest \
            lowpower_gates lowpower_gates_selftest lowpower_gate_mutants post_unit post_unit_base \
            rev2_function rev2_reset rev2_rdc rev2_rdc_selftest rev2_flow \
            rev2_placed_equiv rev2_early rev2_floorplan rev2_floorplan_selftest rev2_mutants; do
    if [ ! -f "$results/${name}" ]; then
        echo "failed: ${name} (no result)"
        failed=$((failed + 1))
    elif head -n 1 "$results/${name}" | grep -q '^PASS '; then
        passed=$((passed + 1))
    else
        echo "failed: ${name}"
        failed=$((failed + 1))
    fi
done
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
