#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# rev2_verdict.py
# Verdict of the revision 2.0 reset runs
# ------------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("logs", help="folder of the runs' logs and exit statuses")
parser.add_argument("runs", nargs="+", help="names of the runs")
parser.add_argument("--label", default="rev2 reset")
parser.add_argument("--no-ranges", action="store_true",
                    help="judge the runs alone, without the ends of the ranges")
parser.add_argument("--tally", metavar="TEXT",
                    help="count the passing runs whose log holds TEXT, without judging them on it")
args = parser.parse_args()

logs = pathlib.Path(args.logs)
failed = 0
broken = 0
ranges = {}
least_reached = {}
most_reached = {}
measured = {}
tallied = 0

# ---- Runs --------------------------------------------------------------------

# A run passes when it exits cleanly with BENCH PASS as its last line. One that
# never printed its start line did not build.
for name in args.runs:
    log = logs / f"{name}.log"
    text = log.read_text(errors="replace") if log.exists() else ""
    status_file = logs / f"{name}.status"
    status = status_file.read_text().strip() if status_file.exists() else "none"
    lines = text.splitlines()
    if not any(line.startswith("NOTE running ") for line in lines):
        print(f"CANNOT RUN: run {name} did not start, see {log}")
        broken += 1
        continue
    if status == "0" and lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in text:
        print(f"pass {name}")
        if args.tally and args.tally in text:
            tallied += 1
    else:
        cause = next((line for line in lines if re.search(r"BENCH FAIL|[Aa]ssert|ERROR", line)),
                     lines[-1] if lines else "empty log")
        print(f"FAIL {name}: {cause}")
        failed += 1

    for line in lines:
        fields = line.split()
        if fields[:1] == ["RANGE"]:
            ranges[fields[1]] = (int(fields[2]), int(fields[3]))
        elif fields[:1] == ["FIGURE"]:
            figure = fields[1]
            measured[figure] = measured.get(figure, 0) + int(fields[10])
            least_reached[figure] = least_reached.get(figure, False) or fields[7] == "1"
            most_reached[figure] = most_reached.get(figure, False) or fields[8] == "1"

if broken:
    sys.exit(2)

# ---- Ranges ------------------------------------------------------------------

# Every range is measured, and its least and greatest figure are both met
if not args.no_ranges:
    if not ranges:
        print("CANNOT RUN: no run printed its ranges")
        sys.exit(2)
    for figure, (least, most) in ranges.items():
        if not measured.get(figure):
            print(f"FAIL {figure}: never measured")
            failed += 1
            continue
        for end, value, reached in (("least", least, least_reached[figure]),
                                    ("greatest", most, most_reached[figure])):
            if reached:
                print(f"reached {figure} {end} {value}")
            else:
                print(f"FAIL {figure}: no run reaches its {end} figure {value}")
                failed += 1

if failed:
    print(f"RESULT {args.label}: FAIL, {failed} misses")
    sys.exit(1)

# A tally is shown, not judged, so its result is not a pass
if args.tally:
    print(f"RESULT {args.label}: {tallied} of {len(args.runs)} runs {args.tally}, not judged")
    sys.exit(0)
print(f"RESULT {args.label}: passed, {len(args.runs)} runs"
      + ("" if args.no_ranges else f", both ends of {len(ranges)} ranges reached"))
