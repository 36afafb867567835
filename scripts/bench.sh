#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# bench.sh
# Every bench run of one source folder
# ------------------------------------------------------------------------------
set -u

# The simulator command comes from make and lacks only the run's plusargs
design="$1"
logs="$2"
jobs="$3"
shift 3

if [ ! -f "$design" ] || [ "$#" -eq 0 ]; then
    echo "CANNOT RUN: $design or the simulator command is missing"
    exit 2
fi
rm -rf "$logs"
mkdir -p "$logs"

period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") \
    || { echo "CANNOT RUN: no clock period in $design"; exit 2; }
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
    "$design")
if [ "${#runs[@]}" -eq 0 ] || [ -z "${runs[0]}" ]; then
    echo "CANNOT RUN: $design lists no bench run"
    exit 2
fi

# ---- Runs --------------------------------------------------------------------

names=()
for run in "${runs[@]}"; do
    name=$(echo "${run#+}" | tr ' +' '_,')
    names+=("$name")
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    # shellcheck disable=SC2086
    ( "$@" $run +period_ns="$period" > "$logs/$name.log" 2>&1; echo $? > "$logs/$name.status" ) &
done
wait

# ---- Verdicts ----------------------------------------------------------------

# A run passes when it exits cleanly with BENCH PASS as its last line. One that
# never printed its start line did not build, so the bench could not run.
failed=0
broken=0
for name in "${names[@]}"; do
    log="$logs/$name.log"
    status=$(cat "$logs/$name.status" 2>/dev/null || echo none)
    if ! grep -q '^NOTE running ' "$log"; then
        echo "CANNOT RUN: run $name did not start, see $log"
        broken=$((broken + 1))
    elif [ "$status" = 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
        echo "pass $name"
    else
        cause=$(grep -m 1 -E 'BENCH FAIL|[Aa]ssert|[Ee]rror' "$log" || tail -n 1 "$log")
        echo "FAIL $name: $cause"
        failed=$((failed + 1))
    fi
done

if [ "$broken" -gt 0 ]; then
    exit 2
fi
if [ "$failed" -gt 0 ]; then
    echo "RESULT bench: FAIL, $failed of ${#names[@]} runs failed"
    exit 1
fi
echo "RESULT bench: passed, ${#names[@]} runs"
