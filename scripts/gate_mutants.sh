#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# gate_mutants.sh
# Enable mutants against the gate activity checks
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
printf '%-5s %-20s %-9s %s\n' mutant file outcome "reason it survives"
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

    if make --no-print-directory GATE_SOURCES="$copy" GATE_NETLIST= REPORT_DIR="$work/$name/reports" \
            gate-activity > "$work/$name/run.log" 2>&1; then
        outcome=survived
        survived=$((survived + 1))
        if [ -z "$reason" ]; then
            echo "FAIL $name survives the gate activity checks"
            faults=$((faults + 1))
        fi
    else
        if ! grep -q -E '^RESULT gate activity: FAIL' "$work/$name/reports/gate_activity.rpt" 2>/dev/null; then
            echo "FAIL $name: the run ended without a verdict, see $work/$name/run.log"
            faults=$((faults + 1))
            continue
        fi
        outcome=killed
        killed=$((killed + 1))
        if [ -n "$reason" ]; then
            echo "FAIL $name is listed as a survivor but is killed"
            faults=$((faults + 1))
        fi
    fi
    printf '%-5s %-20s %-9s %s\n' "$name" "$file" "$outcome" "$reason"
done < "$list"

if [ "$count" -eq 0 ]; then
    echo "CANNOT RUN: $list holds no mutant"
    exit 2
fi
if [ "$faults" -gt 0 ]; then
    echo "RESULT gate mutants: FAIL, $faults faults, $killed of $count killed"
    exit 1
fi
echo "RESULT gate mutants: passed, $killed of $count killed, $survived listed survivors"
