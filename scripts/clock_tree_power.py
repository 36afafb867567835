# ------------------------------------------------------------------------------
# clock_tree_power.py
# Clock tree cells, wire and power above and below the gates
# ------------------------------------------------------------------------------

import csv
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(sys.argv[0])))
from layout_report import PASS, CannotRun, Layout, options, run
from report_trunks import clock_tree, wire_items, segment_length


# ---- Tree ------------------------------------------------------------------

def wire_length(layout, net):
    return sum(layout.microns(segment_length(boxes[0])) for kind, boxes in wire_items(net) if kind == "segment")


def read_power(path):
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    power = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or "total_w" not in reader.fieldnames:
            raise CannotRun(f"{path} has no total_w column")
        for row in reader:
            try:
                power[row["instance"]] = float(row["total_w"])
            except ValueError:
                raise CannotRun(f"unparsed power of {row['instance']} in {path}")
    if not power:
        raise CannotRun(f"{path} holds no instance")
    return power


# ---- Report ------------------------------------------------------------------

def main():
    parser = options("Clock tree cells, wire and power above and below the gates")
    parser.add_argument("--clock", required=True, help="clock port at the root of the tree")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run of the layout")
    args = parser.parse_args()

    layout = Layout(args.def_file, args.lef, sections=("COMPONENTS", "NETS", "PINS"))
    layout.require_routing(False, "the clock wire")
    power = read_power(args.instances)
    parts = clock_tree(layout.block, [args.clock])

    # Cells of the tree are the drivers of its nets: buffers, inverters and gates
    rows = defaultdict(lambda: {"nets": 0, "sinks": 0, "wire": 0.0, "cells": defaultdict(int), "power": 0.0,
                                "gates": set()})
    missing = []
    for name, (net, sinks, _, gate) in parts.items():
        key = "above the gates" if gate == "" else "below the gates"
        row = rows[key]
        row["nets"] += 1
        row["sinks"] += sinks
        row["wire"] += wire_length(layout, net)
        if gate:
            row["gates"].add(gate)
        driver = net.getFirstOutput()
        if driver is None:
            continue
        inst = driver.getInst()
        master = inst.getMaster().getName()
        row["cells"][master] += 1
        name = inst.getName().replace("\\", "")
        if name not in power:
            missing.append(name)
            continue
        row["power"] += power[name]
    if missing:
        raise CannotRun(f"{len(missing)} tree cells have no power in {args.instances}, such as {missing[0]}")

    print(f"clock tree of {args.clock} in {args.def_file}")
    print(f"power from {args.instances}: each tree cell's own, with the switching of its output wire and of its loads' pin capacitance")
    print("")
    print(f"{'part':<17} {'nets':>6} {'sinks':>7} {'gates':>6} {'wire um':>10} {'cells':>6} {'mW':>7}  cells by size")
    for key in ("above the gates", "below the gates"):
        if key not in rows:
            continue
        row = rows[key]
        cells = sum(row["cells"].values())
        sizes = ", ".join(f"{master.replace('sg13g2_', '')} {count}" for master, count in sorted(row["cells"].items()))
        print(f"{key:<17} {row['nets']:>6} {row['sinks']:>7} {len(row['gates']):>6} {row['wire']:>10.0f} "
              f"{cells:>6} {row['power'] * 1e3:>7.3f}  {sizes}")
    total = sum(row["power"] for row in rows.values())
    print(f"{'all':<17} {sum(row['nets'] for row in rows.values()):>6} {sum(row['sinks'] for row in rows.values()):>7} "
          f"{'':>6} {sum(row['wire'] for row in rows.values()):>10.0f} "
          f"{sum(sum(row['cells'].values()) for row in rows.values()):>6} {total * 1e3:>7.3f}")
    print(f"RESULT clock tree power: passed, {total * 1e3:.3f} mW in the cells of the {args.clock} tree")
    return PASS


run(main)
