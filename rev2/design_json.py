#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# design_json.py
# Design description of revision 2.0
# ------------------------------------------------------------------------------

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design", help="design description of release 1.5.1, with its bench")
parser.add_argument("--from-dir", required=True, help="folder of the 1.5.1 sources")
parser.add_argument("--to-dir", required=True, help="folder of the revision's copy of the bench")
parser.add_argument("--files", nargs="+", required=True, help="RTL files of the revision, in reading order")
parser.add_argument("--sdc", nargs="+", required=True, help="constraints of the revision, by mode")
args = parser.parse_args()

design = json.load(open(args.design))
source_dir = args.from_dir.rstrip("/") + "/"


def moved(path):
    if not path.startswith(source_dir):
        raise SystemExit(f"design_json: {path} is not in {source_dir}")
    return args.to_dir.rstrip("/") + "/" + path[len(source_dir):]


design["files"] = args.files
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["flow"]["sdc"] = args.sdc

print(json.dumps(design, indent=2))
