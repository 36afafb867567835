#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# mutants.sh
# Single source changes against one make check
# ------------------------------------------------------------------------------
set -u

# The label names the RESULT line, the check the runs that must fail, and the
# verdict the file, within each mutant's folder, whose RESULT line decides it.
# The make arguments name the copy as @SOURCES@ and the mutant's folder as @WORK@.
label=""
what=""
verdict=""
while [ "$#" -gt 0 ]; do
    case "$1" in
        --label)   label="$2"; shift 2 ;;
        --check)   what="$2"; shift 2 ;;
        --verdict) verdict="$2"; shift 2 ;;
        *)         break ;;
    esac
done
if [ -z "$label" ] || [ -z "$what" ] || [ -z "$verdict" ] || [ "$#" -lt 4 ]; then
    echo "CANNOT RUN: mutants.sh --label L --check C --verdict FILE LIST SOURCES WORK MAKE_ARGUMENT..."
    exit 2
fi
list="$1"
sources="$2"
work="$3"
shift 3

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
printf '%-5s %-20s %-9s %s\n' mutant file outcome "what fails it, or the reason it survives"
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
    folder="$work/$name"
    copy="$folder/src"
    mkdir -p "$folder"
    cp -r "$sources" "$copy"
    sed -i "s|$sources/|$copy/|g" "$copy/design.json"
    cp "$copy/rtl/$file" "$folder/original.sv"
    sed -E -i "$edit" "$copy/rtl/$file"
    if cmp -s "$copy/rtl/$file" "$folder/original.sv"; then
        echo "FAIL $name: the change does not apply to $file"
        faults=$((faults + 1))
        continue
    fi

    # make ends with status 2 on any failing recipe, so the check's own verdict
    # line tells a killed mutant from a check that could not run
    arguments=()
    for argument in "$@"; do
        argument="${argument//@SOURCES@/$copy}"
        arguments+=("${argument//@WORK@/$folder}")
    done
    make --no-print-directory "${arguments[@]}" > "$folder/run.log" 2>&1
    status=$?
    if grep -q '^CANNOT RUN' "$folder/run.log"; then
        echo "FAIL $name: $what could not run, see $folder/run.log"
        faults=$((faults + 1))
        continue
    fi
    if [ $status -eq 0 ] && grep -q -E '^RESULT [^:]+: passed' "$folder/$verdict" 2>/dev/null; then
        outcome=survived
        survived=$((survived + 1))
        detail="$reason"
        if [ -z "$reason" ]; then
            echo "FAIL $name survives $what"
            faults=$((faults + 1))
        fi
    elif [ $status -ne 0 ] && grep -q -E '^RESULT [^:]+: FAIL' "$folder/$verdict" 2>/dev/null; then
        outcome=killed
        killed=$((killed + 1))
        detail=$(sed -n 's/^FAIL \([^: ]*\):.*/\1/p' "$folder/run.log" | paste -sd ' ')
        if [ -n "$reason" ]; then
            echo "FAIL $name is listed as a survivor but is killed"
            faults=$((faults + 1))
        fi
    else
        echo "FAIL $name: $what ended without a verdict, see $folder/run.log"
        faults=$((faults + 1))
        continue
    fi
    printf '%-5s %-20s %-9s %s\n' "$name" "$file" "$outcome" "$detail"
done < "$list"

if [ "$count" -eq 0 ]; then
    echo "CANNOT RUN: $list holds no mutant"
    exit 2
fi
if [ "$faults" -gt 0 ]; then
    echo "RESULT $label: FAIL, $faults faults, $killed of $count killed"
    exit 1
fi
echo "RESULT $label: passed, $killed of $count killed, $survived listed survivors"
