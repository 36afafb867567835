#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run_ci.sh
# Runs every integration step and counts the results
# ------------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    local log="build/ci/${name}.log"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS ${name} ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL ${name} ($((SECONDS - start)) s), last lines of ${log}:"
        tail -n 30 "$log" | sed 's/^/    /'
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

# Specification side
step model        python3 model/test_model.py
step function     signoff_step build/ci/function --only lock,design,bench,coverage,mutants
step eco1_function eco1_step build/ci/eco1_function --only lock,design,bench,coverage,mutants
step grade_function grade_step build/ci/grade_function --only lock,design,bench,coverage,mutants

# Hit path from the lanes to the counters, and its self-test
step hit_latency  make hit-latency
step hit_latency_selftest make selftest-hit-latency

# Flow through placement
step flow         make ci-flow
step equiv        make equiv
step early        signoff_step build/ci/early --early build/hse/3_2_dpl.def
step floorplan    make check-floorplan
step floorplan_selftest make check-floorplan-selftest
step grade_flow   make hse125-place

echo
for name in "${failures[@]}"; do
    echo "failed: ${name}"
done
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
