#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# mutants.sh
# Mutants of the ECO 2 logic against the bench
# ------------------------------------------------------------------------------
set -u

list="$1"
sources="$2"
work="$3"

if [ ! -f "$list" ] || [ ! -f "$sources/design.json" ]; then
    echo "CANNOT RUN: $list or $sources/design.json is missing"
    exit 2
fi
rm -rf "$work"
mkdir -p "$work"

killed=0
survived=0
faults=0
count=0
printf '%-4s %-18s %-9s %s\n' mutant file outcome "runs that fail it, or the reason it survives"
while IFS= read -r line; do
    case "$line" in ''|'#'*) continue ;; esac
    name=$(echo "$line" | awk -F' [|] ' '{print $1}')
    file=$(echo "$line" | awk -F' [|] ' '{print $2}')
    edit=$(echo "$line" | awk -F' [|] ' '{print $3}')
    reason=$(echo "$line" | awk -F' [|] ' '{print $4}')
    if [ -z "$name" ] || [ -z "$file" ] || [ -z "$edit" ]; then
        echo "CANNOT RUN: line not understood: $line"
        exit 2
    fi
    count=$((count + 1))

    # A copy of the sources with the one change
    copy="$work/$name/src"
    mkdir -p "$work/$name"
    cp -r "$sources" "$copy"
    sed -i "s|$sources/|$copy/|g" "$copy/design.json"
    cp "$copy/rtl/$file" "$work/$name/original.sv"
    sed -E -i "$edit" "$copy/rtl/$file"
    if cmp -s "$copy/rtl/$file" "$work/$name/original.sv"; then
        echo "FAIL $name: the change does not apply to $file"
        faults=$((faults + 1))
        continue
    fi

    # make ends with status 2 on any failing recipe, so the bench's own verdict
    # line tells a killed mutant from a bench that could not run
    make --no-print-directory ECO2_BENCH_SOURCES="$copy" ECO2_BENCH_LOGS="$work/$name/runs" \
        eco2-mutant-bench > "$work/$name/bench.log" 2>&1
    status=$?
    if grep -q '^CANNOT RUN' "$work/$name/bench.log"; then
        echo "FAIL $name: the bench could not run, see $work/$name/bench.log"
        faults=$((faults + 1))
        continue
    fi
    if [ $status -eq 0 ] && grep -q '^RESULT bench: passed' "$work/$name/bench.log"; then
        outcome=survived
        survived=$((survived + 1))
        detail="$reason"
        if [ -z "$reason" ]; then
            echo "FAIL $name survives the bench"
            faults=$((faults + 1))
        fi
    elif [ $status -ne 0 ] && grep -q '^RESULT bench: FAIL' "$work/$name/bench.log"; then
        outcome=killed
        killed=$((killed + 1))
        detail=$(sed -n 's/^FAIL \([^:]*\):.*/\1/p' "$work/$name/bench.log" | paste -sd ' ')
        if [ -n "$reason" ]; then
            echo "FAIL $name is listed as a survivor but is killed"
            faults=$((faults + 1))
        fi
    else
        echo "FAIL $name: the bench could not run, see $work/$name/bench.log"
        faults=$((faults + 1))
        continue
    fi
    printf '%-4s %-18s %-9s %s\n' "$name" "$file" "$outcome" "$detail"
done < "$list"

if [ "$count" -eq 0 ]; then
    echo "CANNOT RUN: $list holds no mutant"
    exit 2
fi
if [ "$faults" -gt 0 ]; then
    echo "RESULT eco2 mutants: FAIL, $faults faults, $killed of $count killed"
    exit 1
fi
echo "RESULT eco2 mutants: passed, $killed of $count killed, $survived listed survivors"
