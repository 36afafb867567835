#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# design_json.py
# Design description of a variant of the 1.1 function
# ------------------------------------------------------------------------------

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design", help="design description of the function, with its sources")
parser.add_argument("--from-dir", required=True, help="folder of those sources")
parser.add_argument("--to-dir", required=True, help="folder of the grade's copy")
parser.add_argument("--period", type=float, help="hist_clk period of the grade, ns; the function's own if not given")
parser.add_argument("--add-file", action="append", default=[], help="RTL file that the copy adds, in its folder")
parser.add_argument("--drop-file", action="append", default=[], help="RTL file that the copy lacks, in its folder")
args = parser.parse_args()

design = json.load(open(args.design))
source_dir = args.from_dir.rstrip("/") + "/"


def moved(path):
    if path.startswith(source_dir):
        return args.to_dir.rstrip("/") + "/" + path[len(source_dir):]
    return path


design["files"] = [moved(path) for path in design["files"]]
design["files"] += [args.to_dir.rstrip("/") + "/" + path for path in args.add_file]
for path in args.drop_file:
    dropped = args.to_dir.rstrip("/") + "/" + path
    if dropped not in design["files"]:
        sys.exit(f"design_json: {dropped} is not among the files to drop it from")
    design["files"].remove(dropped)
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]

# The bench and the sign-off of the design run at the grade's period
hist_clk = design["clocks"][0]
if hist_clk["port"] != "hist_clk":
    sys.exit("design_json: the first clock is not hist_clk")
if args.period is not None:
    hist_clk["period_ns"] = args.period
    hist_clk["target_ns"] = args.period

json.dump(design, sys.stdout, indent=2)
print()
