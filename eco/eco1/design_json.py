#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# design_json.py
# Design description of the patched ECO sources
# ------------------------------------------------------------------------------

import json
import sys

design_file, source_dir = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(design_file))


def patched(path):
    if path.startswith("rtl/") or path.startswith("tb/"):
        return f"{source_dir}/{path}"
    return path


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
json.dump(design, sys.stdout, indent=2)
print()
