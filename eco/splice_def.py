#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# splice_def.py
# Rerouted nets spliced into the patched DEF
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys

MISMATCH = 1
CANNOT_RUN = 2

NETS_HEADER = re.compile(r"^NETS (\d+) ;$")
ENTRY_START = re.compile(r"^\s*- (\S+)")
WIRING = re.compile(r"^\s*(\+ (ROUTED|FIXED|COVER|NOSHIELD)|NEW) ")


class CannotRun(Exception):
    pass


class Mismatch(Exception):
    pass


# ---- DEF reading -------------------------------------------------------------

class NetsSection:
    """A DEF split into the text before the NETS entries, the entries by net
    name in file order, and the text after them."""

    def __init__(self, path):
        try:
            with open(path, encoding="ascii") as handle:
                lines = handle.read().split("\n")
        except (OSError, UnicodeDecodeError) as error:
            raise CannotRun(f"can't read {path}: {error}")
        starts = [index for index, line in enumerate(lines) if NETS_HEADER.match(line)]
        ends = [index for index, line in enumerate(lines) if line == "END NETS"]
        if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
            raise CannotRun(f"{path} has no single NETS section")
        start, end = starts[0], ends[0]
        self.path = path
        self.count = int(NETS_HEADER.match(lines[start]).group(1))
        self.before = lines[:start]
        self.after = lines[end:]
        self.names = []
        self.entries = {}
        current = None
        for number, line in enumerate(lines[start + 1:end], start + 2):
            match = ENTRY_START.match(line)
            if current is None:
                if not match:
                    raise CannotRun(f"{path}:{number}: no net entry starts here")
                current = match.group(1)
                if current in self.entries:
                    raise CannotRun(f"{path}:{number}: net {current} is written twice")
                self.names.append(current)
                self.entries[current] = []
            self.entries[current].append(line)
            if line.endswith(";"):
                current = None
        if current is not None:
            raise CannotRun(f"{path}: entry of net {current} does not end before END NETS")

    def header(self, name):
        """Connections and properties of an entry, its wiring left out"""
        lines = list(self.entries[name])
        lines[-1] = lines[-1][:-1].rstrip()
        return [line for line in lines if line.strip() and not WIRING.match(line)]

    def routed(self, name):
        return any(WIRING.match(line) for line in self.entries[name])


def pin_count(header):
    return sum(1 for line in header for _ in re.finditer(r"\( \S+ \S+ \)", line))


def pins_and_properties(header):
    """Pins of an entry as a sorted list, and its text with the pins left out"""
    text = " ".join(header)
    pins = sorted(re.findall(r"\( \S+ \S+ \)", text))
    return pins, re.sub(r"\s+", " ", re.sub(r"\( \S+ \S+ \)", " ", text)).strip()


def wiring_lines(design, name):
    """Wiring of an entry, which must follow all its other lines"""
    lines = design.entries[name]
    first = next((index for index, line in enumerate(lines) if WIRING.match(line)), len(lines))
    if any(not WIRING.match(line) for line in lines[first:]):
        raise Mismatch(f"net {name} of {design.path} has other lines after its wiring")
    return lines[first:]


# ---- Comparison --------------------------------------------------------------

# The scratch session writes the gcell grid of its own global route; the
# patched DEF keeps its own, so those lines are left out of the comparison
def frame(lines):
    return [line for line in lines if not line.startswith("GCELLGRID ")]


def first_difference(patched, routed):
    for index, (left, right) in enumerate(zip(patched, routed)):
        if left != right:
            return f"'{left[:80]}' against '{right[:80]}'"
    return f"{len(patched)} lines against {len(routed)}"


def splice(patched, routed, route_names, kept_names=()):
    if frame(patched.before) != frame(routed.before):
        raise Mismatch("the text before the nets differs: "
                       + first_difference(frame(patched.before), frame(routed.before)))
    if patched.after != routed.after:
        raise Mismatch("the text after the nets differs: " + first_difference(patched.after, routed.after))

    for design in (patched, routed):
        if design.count != len(design.names):
            raise Mismatch(f"{design.path} declares {design.count} nets and holds {len(design.names)}")
    if patched.count != routed.count:
        raise Mismatch(f"{patched.count} nets in the patched DEF, {routed.count} in the routed one")
    missing = [name for name in patched.names if name not in routed.entries]
    extra = [name for name in routed.names if name not in patched.entries]
    if missing or extra:
        raise Mismatch(f"nets missing from the routed DEF: {missing[:5]}, not in the patched DEF: {extra[:5]}")

    unlisted = [name for name in kept_names if name not in route_names]
    if unlisted:
        raise Mismatch(f"kept nets are not among the rerouted nets: {unlisted[:5]}")
    for name in route_names:
        if name not in patched.entries:
            raise Mismatch(f"net {name} of the list is not in the DEF")
        if name in kept_names:
            # The scratch session parks pins of a kept net, so it may write
            # them in another order
            if pins_and_properties(patched.header(name)) != pins_and_properties(routed.header(name)):
                raise Mismatch(f"the connections or properties of kept net {name} differ")
            if not patched.routed(name) or not routed.routed(name):
                raise Mismatch(f"kept net {name} has no wires in the patched or the routed DEF")
            continue
        if patched.header(name) != routed.header(name):
            raise Mismatch(f"the connections or properties of rerouted net {name} differ")
        if patched.routed(name):
            raise Mismatch(f"rerouted net {name} still has wires in the patched DEF")
        if pin_count(patched.header(name)) > 1 and not routed.routed(name):
            raise Mismatch(f"rerouted net {name} has no wires in the routed DEF")

    routes = set(route_names)
    changed = [name for name in patched.names
               if name not in routes and patched.entries[name] != routed.entries[name]]
    if changed:
        raise Mismatch(f"{len(changed)} held nets differ, such as {changed[:5]}")

    lines = list(patched.before)
    lines.append(f"NETS {patched.count} ;")
    for name in patched.names:
        if name in kept_names:
            lines.extend(patched.header(name) + wiring_lines(routed, name))
        else:
            lines.extend(routed.entries[name] if name in routes else patched.entries[name])
    lines.extend(patched.after)
    return lines


# ---- Main --------------------------------------------------------------------

def read_names(path, empty=False):
    try:
        with open(path, encoding="ascii") as handle:
            names = [line.strip() for line in handle if line.strip()]
    except (OSError, UnicodeDecodeError) as error:
        raise CannotRun(f"can't read {path}: {error}")
    if not names and not empty:
        raise CannotRun(f"{path} names no net")
    if len(set(names)) != len(names):
        raise Mismatch(f"{path} names a net twice")
    return names


def main():
    parser = argparse.ArgumentParser(description="Splices rerouted nets into a patched DEF.")
    parser.add_argument("--patched", required=True, help="DEF with the changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the scratch route")
    parser.add_argument("--nets", required=True, help="names of the rerouted nets, one a line")
    parser.add_argument("--out", required=True, help="final DEF")
    parser.add_argument("--kept", help="rerouted nets that kept their wires of the base, one a line")
    args = parser.parse_args()

    try:
        route_names = read_names(args.nets)
        kept_names = set(read_names(args.kept, empty=True)) if args.kept else set()
        patched = NetsSection(args.patched)
        routed = NetsSection(args.routed)
        lines = splice(patched, routed, route_names, kept_names)
    except CannotRun as error:
        print(f"splice: {error}", file=sys.stderr)
        return CANNOT_RUN
    except Mismatch as error:
        print(f"splice: mismatch: {error}", file=sys.stderr)
        return MISMATCH

    temporary = args.out + ".new"
    with open(temporary, "w", encoding="ascii") as handle:
        handle.write("\n".join(lines))
    os.replace(temporary, args.out)
    replaced = sum(len(routed.entries[name]) for name in route_names)
    print(f"splice: {len(route_names)} nets replaced with {replaced} lines of the routed DEF, "
          f"{patched.count - len(route_names)} nets and the rest of {args.patched} kept")
    if kept_names:
        print(f"splice: {len(kept_names)} of the replaced nets hold their wires of the base and new branches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
