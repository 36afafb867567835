#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_spares.py
# Spare cells of a layout against the spare plan
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "spare"))

from spare_plan import load_plan

PASS, MISS, CANNOT_RUN = 0, 1, 2


class CannotRun(Exception):
    pass


# ---- Plan points -------------------------------------------------------------

def read_cells(path):
    """Groups and cells that the insertion stage listed, with their plan
    points in um."""
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    groups = {}
    cells = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 9 or fields[0] not in ("group", "cell"):
                raise CannotRun(f"{path} line {number} is neither a group nor a cell: {line.strip()}")
            record, name, kind, master, group, x, y, orient, tied = fields
            if record == "group":
                groups[name] = {"source": kind, "x": float(x), "y": float(y)}
            else:
                cells[name] = {"kind": kind, "master": master, "group": group, "x": float(x), "y": float(y),
                               "orient": orient, "tied": [] if tied == "-" else tied.split(",")}
    if not cells:
        raise CannotRun(f"{path} lists no spare cell")
    return groups, cells


def check_list(plan, groups, cells):
    """Faults of the listed spares against the plan's counts and names."""
    faults = []
    if not plan["groups_min"] <= len(groups) <= plan["groups_max"]:
        faults.append(f"{len(groups)} groups, outside {plan['groups_min']} to {plan['groups_max']}")
    pattern = re.compile(rf"^{re.escape(plan['prefix'])}_g\d{{3}}_([a-z0-9_]+)_\d+$")
    masters = {gate["kind"]: gate["master"] for gate in plan["gate"]}
    masters["tie"] = plan["tie"]["master"]
    for domain in plan["flop"]["domain"]:
        masters[domain["kind"]] = plan["flop"]["master"]
    by_group = {name: {} for name in groups}
    for name, cell in cells.items():
        match = pattern.match(name)
        if not match or match.group(1) != cell["kind"] or cell["group"] not in groups:
            faults.append(f"{name} does not follow the naming of its kind and group")
            continue
        if masters.get(cell["kind"]) != cell["master"]:
            faults.append(f"{name} is listed as {cell['master']}, the plan has {masters.get(cell['kind'])}")
        by_group[cell["group"]][cell["kind"]] = by_group[cell["group"]].get(cell["kind"], 0) + 1
    for group, kinds in by_group.items():
        for gate in plan["gate"]:
            if kinds.get(gate["kind"], 0) != gate["count"]:
                faults.append(f"{group} lists {kinds.get(gate['kind'], 0)} {gate['kind']}, the plan {gate['count']}")
    for domain in plan["flop"]["domain"]:
        planned = sum(count for _, count in domain["units"])
        listed = sum(1 for cell in cells.values() if cell["kind"] == domain["kind"])
        if listed != planned:
            faults.append(f"{listed} spare flops of {domain['kind']} listed, the plan has {planned}")
    return faults


# ---- DEF ---------------------------------------------------------------------

def read_def(path):
    """Placement of every component, the net of every pin, and the pins of
    every net."""
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    components = {}
    nets = {}
    pins = {}
    units = None
    section = None
    net = None
    connecting = False
    place = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    terminal = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif text.startswith("NETS "):
                    section = "NETS"
                continue
            if text.startswith("END " + section):
                section = None
                continue
            if section == "COMPONENTS":
                if text.startswith("- "):
                    fields = text.split()
                    found = place.search(text)
                    status, x, y, orient = found.groups() if found else ("UNPLACED", 0, 0, "-")
                    components[fields[1]] = (fields[2], status, int(x), int(y), orient)
                continue
            if text.startswith("- "):
                net = text.split()[1]
                text = text[len(net) + 2:]
                connecting = True
            if connecting and net is not None:
                cut = len(text)
                for stop in ("+", ";"):
                    position = text.find(stop)
                    if position >= 0:
                        cut = min(cut, position)
                        connecting = False
                for inst, pin in terminal.findall(text[:cut]):
                    nets.setdefault(net, []).append((inst, pin))
    if units is None:
        raise CannotRun(f"{path} has no UNITS DISTANCE MICRONS")
    if not components:
        raise CannotRun(f"{path} has no components")
    connected = {}
    for net, terminals in nets.items():
        for inst, pin in terminals:
            pins[(inst, pin)] = net
            connected.setdefault(inst, []).append(pin)
    return {"units": units, "components": components, "pins": pins, "nets": nets, "connected": connected}


# ---- Check -------------------------------------------------------------------

def check(args):
    plan = load_plan(args.plan)
    groups, cells = read_cells(args.cells)
    layout = read_def(args.def_file)
    base = read_def(args.base) if args.base else None
    faults = check_list(plan, groups, cells)
    units = layout["units"]
    tolerance = plan["tolerance_um"]
    pattern = re.compile(rf"^{re.escape(plan['prefix'])}_g\d{{3}}_")

    # A metal change may give a claimed spare the name of the register that
    # it becomes. Against a base layout, a cell of an unlisted name with the
    # master, place and orientation of a spare of the base is that spare.
    renamed = {}
    if base is not None:
        standing = {}
        for name, component in layout["components"].items():
            if name not in cells:
                standing.setdefault(component, []).append(name)
        for name in cells:
            if name not in layout["components"] and name in base["components"]:
                matches = standing.get(base["components"][name], [])
                if len(matches) == 1:
                    renamed[name] = matches[0]

    # Place and master of every listed spare
    worst_move = (0.0, "")
    found = set()
    for name, cell in sorted(cells.items()):
        component = layout["components"].get(renamed.get(name, name))
        if component is None:
            faults.append(f"{name} ({cell['kind']}) is missing")
            continue
        master, status, x, y, orient = component
        if master != cell["master"]:
            faults.append(f"{name} is {master}, the plan has {cell['master']}")
            continue
        if status == "UNPLACED":
            faults.append(f"{name} is not placed")
            continue
        moved = abs(x / units - cell["x"]) + abs(y / units - cell["y"])
        if moved > worst_move[0]:
            worst_move = (moved, name)
        if moved > tolerance:
            faults.append(f"{name} lies {moved:.2f} um from its plan point, more than {tolerance} um")
            continue
        if base is not None:
            if name not in base["components"]:
                faults.append(f"{name} is not in the base layout")
            elif base["components"][name] != component:
                faults.append(f"{name} differs from the base layout: {base['components'][name]} and now {component}")
                continue
        found.add(name)
    for name in layout["components"]:
        if pattern.match(name) and name not in cells and name not in renamed.values():
            faults.append(f"{name} is a spare that the plan does not list")

    # Tie nets of each group, by their drivers
    pin = plan["tie"]["pin"]
    loads = plan["tie"]["loads"]
    tie_nets = {}
    for name, cell in cells.items():
        if cell["kind"] != "tie" or name not in found:
            continue
        net = layout["pins"].get((renamed.get(name, name), pin))
        if net is None:
            continue
        tie_nets.setdefault(cell["group"], set()).add(net)
        outside = [(inst, term) for inst, term in layout["nets"][net] if inst != renamed.get(name, name)]
        if len(outside) > loads:
            faults.append(f"tie {name} drives {len(outside)} pins, more than {loads}")

    # Claimed and free spares by kind
    flop_kinds = {domain["kind"] for domain in plan["flop"]["domain"]}
    listed = {renamed.get(name, name): name for name in cells}
    counts = {}
    for name, cell in sorted(cells.items()):
        entry = counts.setdefault(cell["kind"], {"planned": 0, "found": 0, "claimed": 0})
        entry["planned"] += 1
        if name not in found:
            continue
        entry["found"] += 1
        actual = renamed.get(name, name)
        group_nets = tie_nets.get(cell["group"], set())
        if cell["kind"] == "tie":
            net = layout["pins"].get((actual, pin))
            members = [listed.get(inst) for inst, _ in layout["nets"].get(net, [])]
            if any(cells.get(member, {}).get("group") != cell["group"] for member in members):
                entry["claimed"] += 1
            continue
        open_pins = [term for term in cell["tied"] if (actual, term) not in layout["pins"]]
        if open_pins:
            faults.append(f"input {','.join(open_pins)} of {actual} is open")
            continue
        if cell["kind"] in flop_kinds:
            unconnected = [term for term in ("CLK", "RESET_B", "SCE", "SCD") if (actual, term) not in layout["pins"]]
            if unconnected:
                faults.append(f"spare flop {actual} has no net on {','.join(unconnected)}")
        # A gate whose output drives a net is in use even with its inputs
        # tied, as an inverter that gives a constant 1
        driving = cell["kind"] not in flop_kinds and any(
            term not in cell["tied"] for term in layout["connected"].get(actual, []))
        if actual != name or driving or any(layout["pins"][(actual, term)] not in group_nets for term in cell["tied"]):
            entry["claimed"] += 1

    # Report
    print(f"plan: {args.plan}, {len(groups)} groups, tolerance {tolerance} um")
    print(f"layout: {args.def_file}" + (f", base {args.base}" if args.base else ""))
    print(f"{'kind':<10} {'planned':>7} {'found':>6} {'claimed':>7} {'free':>6}")
    claimed = 0
    for kind in sorted(counts):
        entry = counts[kind]
        claimed += entry["claimed"]
        print(f"{kind:<10} {entry['planned']:>7} {entry['found']:>6} {entry['claimed']:>7} "
              f"{entry['found'] - entry['claimed']:>6}")
    print(f"farthest from its plan point: {worst_move[0]:.2f} um ({worst_move[1] or 'none'})")
    for name, actual in sorted(renamed.items()):
        print(f"renamed: {name} stands as {actual}")
    print(f"claimed spares: {claimed}")
    for fault in faults[:50]:
        print(f"FAIL {fault}")
    if len(faults) > 50:
        print(f"FAIL and {len(faults) - 50} more")
    if faults:
        print(f"RESULT spares: FAIL, {len(faults)} faults")
        return MISS
    print(f"RESULT spares: passed, {len(found)} spares in {len(groups)} groups, {claimed} claimed")
    return PASS


# ---- Self-test ---------------------------------------------------------------

def spoil(args):
    """Writes a copy of the DEF with one spare dropped, moved far or by one
    site, of another master, or claimed by a metal change under its own name
    or that of the register it becomes."""
    plan = load_plan(args.plan)
    _, cells = read_cells(args.cells)
    kind = plan["flop"]["domain"][0]["kind"] if args.how == "rename" else plan["gate"][1]["kind"]
    victims = sorted(name for name, cell in cells.items() if cell["kind"] == kind)
    if not victims:
        raise CannotRun(f"{args.cells} lists no {kind}")
    victim = victims[0]
    new_name = "u_result_buf.taken_register"
    master = cells[victim]["master"]
    layout = read_def(args.def_file)
    units = layout["units"]
    tie_pin = cells[victim]["tied"][0]
    tie_net = layout["pins"].get((victim, tie_pin))
    if tie_net is None:
        raise CannotRun(f"{victim}/{tie_pin} is on no net")
    other_net = None
    with open(args.def_file) as handle:
        lines = handle.readlines()
    section = None
    dropped = 0
    out = []
    own = re.compile(rf"\s*\(\s*{re.escape(victim)}\s+\S+\s*\)")
    for line in lines:
        text = line.strip()
        if text.startswith("COMPONENTS "):
            section = "COMPONENTS"
            if args.how == "drop":
                count = int(text.split()[1])
                line = line.replace(f"COMPONENTS {count} ;", f"COMPONENTS {count - 1} ;")
        elif text.startswith("NETS "):
            section = "NETS"
        elif text.startswith("END "):
            section = None
        elif section == "COMPONENTS" and text.startswith(f"- {victim} "):
            if args.how == "rename":
                line = line.replace(f"- {victim} ", f"- {new_name} ", 1)
            if args.how == "drop":
                dropped += 1
                continue
            if args.how in ("move", "nudge"):
                found = re.search(r"\( (-?\d+) (-?\d+) \)", line)
                shift = 5 * plan["tolerance_um"] if args.how == "move" else 0.48
                x = int(found.group(1)) + round(shift * units)
                line = line[:found.start()] + f"( {x} {found.group(2)} )" + line[found.end():]
            if args.how == "master":
                line = line.replace(f" {master} ", f" {master[:-1]}2 ", 1)
        elif section == "NETS" and text.startswith("- "):
            name = text.split()[1]
            if args.how == "drop":
                line = own.sub("", line)
            elif args.how in ("claim", "rename") and name == tie_net:
                line = re.sub(rf"\s*\(\s*{re.escape(victim)}\s+{re.escape(tie_pin)}\s*\)", "", line)
            elif args.how in ("claim", "rename") and other_net is None and name != tie_net and "spare_" not in line:
                other_net = name
                line = line.replace(f"- {name} ", f"- {name} ( {victim} {tie_pin} ) ", 1)
            if args.how == "rename":
                line = re.sub(rf"\(\s*{re.escape(victim)}\s", f"( {new_name} ", line)
        elif section == "NETS" and args.how == "drop":
            line = own.sub("", line)
        elif section == "NETS" and args.how == "rename":
            line = re.sub(rf"\(\s*{re.escape(victim)}\s", f"( {new_name} ", line)
        out.append(line)
    if args.how in ("claim", "rename") and other_net is None:
        raise CannotRun("no net found for the claimed input")
    with open(args.out, "w") as handle:
        handle.writelines(out)
    details = {"drop": "dropped", "move": f"moved by {5 * plan['tolerance_um']} um", "nudge": "moved by one site",
               "master": f"changed from {master} to {master[:-1]}2",
               "claim": f"claimed, {tie_pin} moved from {tie_net} to {other_net}",
               "rename": f"claimed as {new_name}, {tie_pin} moved from {tie_net} to {other_net}"}
    print(f"spoiled: {victim} {details[args.how]} in {args.out}")
    return PASS


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check_parser = commands.add_parser("check", help="spares of a DEF against the plan")
    check_parser.add_argument("--base", help="DEF of the base layout, whose spares must stand as they are")
    spoil_parser = commands.add_parser("spoil", help="copy of a DEF with one spare spoiled")
    spoil_parser.add_argument("--how", required=True, choices=("drop", "move", "master", "nudge", "claim", "rename"))
    spoil_parser.add_argument("--out", required=True)
    for sub in (check_parser, spoil_parser):
        sub.add_argument("--plan", required=True, help="spare plan")
        sub.add_argument("--cells", required=True, help="spares and plan points that the insertion stage listed")
        sub.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()
    try:
        return check(args) if args.command == "check" else spoil(args)
    except (CannotRun, ValueError) as error:
        print(f"RESULT spares: cannot run, {error}")
        return CANNOT_RUN
    except Exception as error:
        print(f"RESULT spares: cannot run, {type(error).__name__}: {error}")
        return CANNOT_RUN


if __name__ == "__main__":
    sys.exit(main())
