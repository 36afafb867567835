#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_units.py
# Sign-off power by kind and by unit
# ------------------------------------------------------------------------------

import argparse
import csv
import json
import re
import sys
from collections import defaultdict

KINDS = [
    ("sequential", "sequential_power_mw"),
    ("clock tree", "clock_power_mw"),
    ("macros", "macro_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("leakage", "leakage_power_mw"),
    ("total", "power_mw"),
]

# Unit names as the specification gives them, by instance prefix
UNITS = [
    ("g_bank.u_bank_pipe", "bank pipes"),
    ("u_regs", "register block"),
    ("u_slot_buffer", "slot buffer"),
    ("u_sweep_pass2", "sweep pass 2"),
    ("u_post", "post-processing"),
    ("u_sweep_pass1", "sweep pass 1"),
    ("g_lane.u_lane_in", "lanes"),
    ("u_xbar", "crossbar"),
    ("u_sweep_ctrl", "sweep control"),
    ("u_result_buf", "result buffer"),
    ("g_lane.u_slot_map", "slot mappers"),
    ("u_cdc", "crossing"),
    ("u_ahb", "AHB"),
]

REGISTER_CELL = re.compile(r"sg13g2_s?dfrbp")
GATE_CELL = re.compile(r"sg13g2_slgcp")


def unit_of(instance):
    parts = re.sub(r"\[\d+\]", "", instance).split(".")
    for depth in (2, 1):
        prefix = ".".join(parts[:depth])
        for key, name in UNITS:
            if prefix == key:
                return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by kind and by unit")
    parser.add_argument("--report", required=True, help="report.json of a sign-off run with its power check")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of that run")
    parser.add_argument("--title", default="", help="line that names the run")
    args = parser.parse_args()

    figures = json.load(open(args.report)).get("figures", {})
    missing = [key for _, key in KINDS if key not in figures]
    if missing:
        sys.exit(f"power_units.py: {args.report} has no {', '.join(missing)}")

    power = defaultdict(float)
    registers = defaultdict(int)
    gates = defaultdict(int)
    gate_power = defaultdict(float)
    rows = 0
    with open(args.instances) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or "total_w" not in reader.fieldnames:
            sys.exit(f"power_units.py: {args.instances} has no total_w column")
        for row in reader:
            rows += 1
            try:
                watts = float(row["total_w"])
            except ValueError:
                sys.exit(f"power_units.py: unparsed power of {row['instance']}")
            unit = unit_of(row["instance"])
            if REGISTER_CELL.match(row["cell"]):
                power[unit] += watts
                registers[unit] += 1
            elif GATE_CELL.match(row["cell"]):
                gates[unit] += 1
                gate_power[unit] += watts
    if rows == 0 or not registers:
        sys.exit(f"power_units.py: {args.instances} holds no registers")

    if args.title:
        print(args.title)
        print()
    print("Power by kind, mW")
    for name, key in KINDS:
        print(f"  {name:<16} {figures[key]:8.2f}")
    print()
    print("Registers by unit: power in mW summed over the unit's registers, and its clock gates")
    print(f"  {'unit':<18} {'registers':>9} {'mW':>7} {'uW each':>8} {'gates':>6} {'gates mW':>9}")
    order = [name for _, name in UNITS] + ["other"]
    for unit in order:
        if registers[unit] == 0 and gates[unit] == 0:
            continue
        each = power[unit] * 1e6 / registers[unit] if registers[unit] else 0.0
        print(f"  {unit:<18} {registers[unit]:>9} {power[unit] * 1e3:7.2f} {each:8.2f} "
              f"{gates[unit]:>6} {gate_power[unit] * 1e3:9.3f}")
    print(f"  {'all':<18} {sum(registers.values()):>9} {sum(power.values()) * 1e3:7.2f} {'':>8} "
          f"{sum(gates.values()):>6} {sum(gate_power.values()) * 1e3:9.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
