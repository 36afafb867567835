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

# ECO 1 applies its patches to a copy of the RTL and testbench
eco1_step() {
    make eco1-src && signoff run signoff/hse_eco1.toml -j 8 --out "$1" "${@:2}"
}

# The 125 MHz grade takes the sources of ECO 1 and its own period
grade_step() {
    make hse125-src && signoff run signoff/hse_125.toml -j 8 --out "$1" "${@:2}"
}

# The low-power block takes the sources of ECO 1 and its clock gating patch
lowpower_step() {
    make hselp-src && signoff run signoff/hse_lp.toml -j 8 --out "$1" "${@:2}"
}

# The spare-cell base has the sources of the low-power block, and ECO 2 its
# own patches on top
spare_step() {
    make hselp-src && signoff run signoff/hse_spare.toml -j 8 --out "$1" "${@:2}"
}
eco2_step() {
    make eco2-src && signoff run signoff/hse_eco2.toml -j 8 --out "$1" "${@:2}"
}

# ECO 3 patches the sources of ECO 2
eco3_step() {
    make eco3-src && signoff run signoff/hse_eco3.toml -j 8 --out "$1" "${@:2}"
}

# ---- Sources -----------------------------------------------------------------

# The patched copies are made once, before the lanes that read them
step sources      make eco1-src hse125-src hselp-src eco2-src eco3-src

# ---- Specification side ------------------------------------------------------

function_lane() {
    step model        python3 model/test_model.py
    step function     signoff_step build/ci/function --only lock,design,bench,coverage,mutants
    step eco1_function eco1_step build/ci/eco1_function --only lock,design,bench,coverage,mutants
    step grade_function grade_step build/ci/grade_function --only lock,design,bench,coverage,mutants
}

# ---- Layout side -------------------------------------------------------------

# Hit path from the lanes to the counters and its self-test, then the flow
# through placement of 1.0 and of the grade
layout_lane() {
    step hit_latency  make hit-latency
    step hit_latency_selftest make selftest-hit-latency
    step flow         make ci-flow
    step equiv        make equiv
    step early        signoff_step build/ci/early --early build/hse/3_2_dpl.def
    step floorplan    make check-floorplan
    step floorplan_selftest make check-floorplan-selftest
    step grade_flow   make hse125-place
}

# ---- Low-power block ---------------------------------------------------------

lowpower_lane() {
    step lowpower_function lowpower_step build/ci/lowpower_function --only lock,design,bench,coverage,mutants
    step lowpower_gates make gate-activity GATE_NETLIST= REPORT_DIR=build/ci/gates
    step lowpower_gates_selftest make selftest-gate-activity GATE_NETLIST= SELFTEST_DIR=build/ci/gates_selftest
    step lowpower_gate_mutants make gate-mutants REPORT_DIR=build/ci/gates POWER_WORK=build/ci/gates_work
    step post_unit    make post-unit selftest-post-unit POST_SOURCE=build/hse_lp/src/rtl/hse_post.sv \
                          REPORT_DIR=build/ci/post SELFTEST_DIR=build/ci/post_selftest
    step post_unit_base make post-unit selftest-post-unit POST_SOURCE=rtl/hse_post.sv \
                          REPORT_DIR=build/ci/post_base SELFTEST_DIR=build/ci/post_base_selftest
    step lowpower_flow make hselp-place
}

# ---- Spare-cell base and ECO 2 -----------------------------------------------
spare_lane() {
    step spare_function spare_step build/ci/spare_function --only lock,design,bench,coverage,mutants
    step eco2_function eco2_step build/ci/eco2_function --only lock,design,bench,coverage,mutants
    step spare_flow   make spare-place
    step spare_check_selftest make selftest-spare-check SPARE_CHECK_DEF=build/spare/3_2_dpl.def
}

# ---- ECO 3 -------------------------------------------------------------------

# The reset-domain report reads the synthesized netlist of the patched RTL,
# which needs no layout, and its self-test spoils copies of it. The mutants of
# the change run on the RTL with the bench's check of the crossing's release
# order, which the sign-off runs leave out.
eco3_lane() {
    step eco3_function eco3_step build/ci/eco3_function --only lock,design,bench,coverage,mutants
    step eco3_mutants make eco3-mutants
    step eco3_rdc     make eco3-synth rdc RDC_NETLIST=build/eco3/synth/1_synth.v RDC_REPORT=build/ci/rdc/rdc.rpt
    step eco3_rdc_selftest make selftest-rdc RDC_SELFTEST_DIR=build/ci/rdc_selftest
}

function_lane &
function_pid=$!
layout_lane &
layout_pid=$!
lowpower_lane &
lowpower_pid=$!
spare_lane &
spare_pid=$!
eco3_lane &
eco3_pid=$!
wait "$function_pid" "$layout_pid" "$lowpower_pid" "$spare_pid" "$eco3_pid"

# ---- Summary -----------------------------------------------------------------

passed=0
failed=0
echo
for name in sources model function eco1_function grade_function hit_latency hit_latency_selftest \
            flow equiv early floorplan floorplan_selftest grade_flow \
            lowpower_function lowpower_gates lowpower_gates_selftest lowpower_gate_mutants post_unit post_unit_base \
            lowpower_flow spare_function eco2_function spare_flow spare_check_selftest \
            eco3_function eco3_mutants eco3_rdc eco3_rdc_selftest; do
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
