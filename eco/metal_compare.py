#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# metal_compare.py
# Nets that differ between a base DEF and its ECO
# ------------------------------------------------------------------------------

import argparse
import re
import sys

from splice_def import CANNOT_RUN, MISMATCH, WIRING, CannotRun, NetsSection, first_difference, read_names

KEYWORDS = {"+", "ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW", "RECT", "MASK", "VIRTUAL", "TAPER",
            "TAPERRULE", "STYLE", "(", ")", "*", "N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NUMBER = re.compile(r"^-?\d+$")


# ---- Layers ------------------------------------------------------------------

def read_lef_layers(path):
    """Routing and cut layers of a technology LEF in their order, and the
    layers of each of its vias"""
    try:
        with open(path, encoding="latin-1") as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise CannotRun(f"can't read {path}: {error}")
    layers = []
    vias = {}
    block = None
    for line in lines:
        words = line.split("#")[0].split()
        if not words:
            continue
        # LEF keywords are case-insensitive, and the kit writes some in mixed case
        words[0] = words[0].upper()
        if block is None:
            if words[0] in ("PROPERTYDEFINITIONS", "UNITS"):
                block = (words[0], words[0])
            elif words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) > 1:
                block = (words[0], words[1])
                if words[0] == "VIA":
                    vias[words[1]] = set()
            continue
        kind, name = block
        if words[:2] == ["END", name]:
            block = None
        elif kind == "LAYER" and words[0] == "TYPE" and words[1] in ("ROUTING", "CUT"):
            layers.append(name)
        elif kind == "VIA" and words[0] == "LAYER":
            vias[name].add(words[1])
    if not layers:
        raise CannotRun(f"{path} defines no routing layer")
    return layers, vias


def read_def_vias(lines):
    """Layers of the vias that a DEF defines itself"""
    vias = {}
    inside = False
    for line in lines:
        if line.startswith("VIAS "):
            inside = True
        elif line.startswith("END VIAS"):
            break
        elif inside:
            match = re.match(r"^\s*- (\S+) .*\+ LAYERS (\S+) (\S+) (\S+)", line)
            if match:
                vias[match.group(1)] = set(match.group(2, 3, 4))
    return vias


def allowed_layers(order, lowest, highest):
    if lowest not in order or highest not in order or order.index(lowest) > order.index(highest):
        raise CannotRun(f"{lowest} to {highest} is no range of layers of the LEF")
    return set(order[order.index(lowest):order.index(highest) + 1])


def wiring_layers(lines, vias):
    """Layers that the wiring of one NETS entry uses, vias by all their layers"""
    text = " ".join(line for line in lines if WIRING.match(line)).replace(";", " ")
    layers = set()
    for statement in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) |\bNEW ", text):
        words = statement.split()
        if not words:
            continue
        layers.add(words[0])
        for word in words[1:]:
            if word in KEYWORDS or NUMBER.match(word):
                continue
            if word not in vias:
                raise CannotRun(f"via {word} is defined in neither the LEF nor the DEF")
            layers |= vias[word]
    return layers


def statements(lines):
    """Wiring statements of one NETS entry, each without its keyword"""
    text = " ".join(line for line in lines if WIRING.match(line))
    text = re.sub(r"\s*;\s*$", "", text)
    return [" ".join(statement.split()) for statement in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) |\bNEW ", text)
            if statement.strip()]


def kept_changes(base_lines, final_lines, vias):
    """Statements of a kept net that the change removed and added, and the
    layers of each set"""
    base = statements(base_lines)
    final = statements(final_lines)
    removed = list(base)
    added = []
    for statement in final:
        if statement in removed:
            removed.remove(statement)
        else:
            added.append(statement)
    layers = lambda group: wiring_layers(["+ ROUTED " + " NEW ".join(group)], vias) if group else set()
    return removed, added, layers(removed), layers(added)


# ---- Renamed cells -----------------------------------------------------------

def read_renames(path):
    """Pairs of base and final names of cells that the change renamed"""
    renames = {}
    try:
        with open(path, encoding="ascii") as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if len(words) != 2:
                    raise CannotRun(f"{path}:{number}: a line must hold a base name and a final name")
                renames[words[1]] = words[0]
    except (OSError, UnicodeDecodeError) as error:
        raise CannotRun(f"can't read {path}: {error}")
    return renames


def named_back(lines, renames):
    """Lines with the final names of renamed cells put back to the base names.
    The components then differ only in order, so that section is sorted."""
    if not renames:
        return lines
    pattern = re.compile(r"(?<=[\s(])(" + "|".join(re.escape(name) for name in renames) + r")(?=\s)")
    result = [pattern.sub(lambda match: renames[match.group(1)], line) for line in lines]
    try:
        start = next(index for index, line in enumerate(result) if line.startswith("COMPONENTS "))
        end = result.index("END COMPONENTS", start)
    except (StopIteration, ValueError):
        return result
    return result[:start + 1] + sorted(result[start + 1:end]) + result[end:]


# ---- Main --------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Lists the nets whose DEF entries differ between two layouts.")
    parser.add_argument("--base", required=True, help="DEF before the change")
    parser.add_argument("--final", required=True, help="DEF after the change")
    parser.add_argument("--nets", required=True, help="names of the nets that may differ, one a line")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--layers", required=True, nargs=2, metavar=("LOWEST", "HIGHEST"),
                        help="lowest and highest metal that may change")
    parser.add_argument("--renamed", help="cells that the change renamed, a base and a final name a line")
    parser.add_argument("--kept", help="changed nets that keep their wires of the base, one a line")
    args = parser.parse_args()

    try:
        allowed_nets = set(read_names(args.nets))
        kept_nets = set(read_names(args.kept, empty=True)) if args.kept else set()
        order, vias = read_lef_layers(args.lef)
        allowed = allowed_layers(order, *args.layers)
        base = NetsSection(args.base)
        final = NetsSection(args.final)
        renames = read_renames(args.renamed) if args.renamed else {}
        missing = [name for name in renames if not any(name in line for line in final.before)]
        if missing:
            raise CannotRun(f"renamed cells not in {args.final}: {missing[:5]}")
        final.before = named_back(final.before, renames)
        base.before = named_back(base.before, {name: name for name in renames.values()})
        for name in final.names:
            final.entries[name] = named_back(final.entries[name], renames)
        vias.update(read_def_vias(base.before))
        added = [name for name in final.names if name not in base.entries]
        removed = [name for name in base.names if name not in final.entries]
        changed = [name for name in base.names
                   if name in final.entries and base.entries[name] != final.entries[name]]
        # A kept net may hold wires off the range, as long as the change
        # removes and adds statements on the range only
        outside = {}
        kept_lines = []
        for name in added + removed + changed:
            if name in kept_nets and name in base.entries and name in final.entries:
                cut, branch, cut_layers, branch_layers = kept_changes(base.entries[name], final.entries[name], vias)
                kept_lines.append(f"{'kept ' + name:34s} {len(cut)} statements removed on "
                                  f"{' '.join(sorted(cut_layers)) or '-'}, {len(branch)} added on "
                                  f"{' '.join(sorted(branch_layers)) or '-'}")
                layers = (cut_layers | branch_layers) - allowed
                if layers:
                    outside.setdefault(name, set()).update(layers)
                continue
            for design in (base, final):
                if name in design.entries:
                    layers = wiring_layers(design.entries[name], vias) - allowed
                    if layers:
                        outside.setdefault(name, set()).update(layers)
    except CannotRun as error:
        print(f"compare: {error}", file=sys.stderr)
        return CANNOT_RUN

    faults = []
    outside_same = base.before == final.before and base.after == final.after
    if base.before != final.before:
        faults.append("text before the nets differs: " + first_difference(base.before, final.before))
    if base.after != final.after:
        faults.append("text after the nets differs: " + first_difference(base.after, final.after))
    unlisted = [name for name in added + removed + changed if name not in allowed_nets]
    if unlisted:
        faults.append(f"{len(unlisted)} nets differ that the list leaves out, such as {unlisted[:5]}")
    if outside:
        examples = [f"{name} on {' '.join(sorted(layers))}" for name, layers in list(outside.items())[:5]]
        faults.append(f"{len(outside)} changed nets have wires off {' '.join(args.layers)} before or after, "
                      f"such as {examples}")

    layers_above = sorted(set(order) - allowed, key=order.index)
    print(f"{'nets in base':34s} {len(base.names)}")
    print(f"{'nets in final':34s} {len(final.names)}")
    print(f"{'nets changed':34s} {len(changed)}")
    print(f"{'nets added':34s} {len(added)}")
    print(f"{'nets removed':34s} {len(removed)}")
    print(f"{'listed nets unchanged':34s} {len(allowed_nets - set(changed) - set(added) - set(removed))}")
    print(f"{'unlisted nets changed':34s} {len(unlisted)}")
    print(f"{'changed nets with wires off range':34s} {len(outside)}")
    print(f"{'text outside the nets':34s} {'same' if outside_same else 'differs'}")
    if kept_nets:
        print(f"{'kept nets':34s} {len(kept_nets)}")
        for line in kept_lines:
            print(line)
    print(f"{'layers unchanged':34s} {' '.join(layers_above) if not faults else 'not shown'}")
    for fault in faults:
        print(f"compare: {fault}", file=sys.stderr)
    return MISMATCH if faults else 0


if __name__ == "__main__":
    sys.exit(main())
