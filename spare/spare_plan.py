#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spare_plan.py
# Spare plan as a Tcl dictionary for the layout
# ------------------------------------------------------------------------------

import argparse
import sys
import tomllib

REQUIRED = ("prefix", "eco_net_um", "pitch_um", "tolerance_um", "dense_pitch_um", "dense_spacing_um",
            "dense_quantiles", "dense_units", "group_sites", "group_rows", "clearance_um",
            "groups_min", "groups_max", "tie", "gate", "flop")


def load_plan(path):
    """The plan, with its keys checked. Raises ValueError on a bad plan."""
    try:
        with open(path, "rb") as handle:
            plan = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ValueError(f"{path}: {error}") from error
    missing = [key for key in REQUIRED if key not in plan]
    if missing:
        raise ValueError(f"{path} lacks {', '.join(missing)}")
    kinds = [gate["kind"] for gate in plan["gate"]] + [domain["kind"] for domain in plan["flop"]["domain"]]
    if len(set(kinds)) != len(kinds) or "tie" in kinds:
        raise ValueError(f"{path}: kinds must be unique and other than tie")
    if plan["pitch_um"] + plan["tolerance_um"] > plan["eco_net_um"]:
        raise ValueError(f"{path}: pitch and tolerance exceed the ECO net length")
    return plan


def tcl_word(value):
    if isinstance(value, bool):
        return "1" if value else "0"
    if isinstance(value, (int, float)):
        return repr(value)
    if isinstance(value, str):
        if not value or any(char in value for char in " \t\n{}[]$\\\";"):
            return "{" + value + "}"
        return value
    if isinstance(value, list):
        return "{" + " ".join(tcl_word(item) for item in value) + "}"
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_word(key)} {tcl_word(item)}" for key, item in value.items()) + "}"
    raise ValueError(f"no Tcl form for {value!r}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--tcl", required=True, help="file that sets ::spare_plan")
    args = parser.parse_args()
    try:
        plan = load_plan(args.plan)
    except ValueError as error:
        sys.exit(f"spare_plan.py: {error}")
    with open(args.tcl, "w") as handle:
        handle.write(f"# Written by spare/spare_plan.py from {args.plan}\n")
        handle.write(f"set ::spare_plan {tcl_word(plan)}\n")


if __name__ == "__main__":
    main()
