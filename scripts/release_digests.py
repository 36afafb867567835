#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# release_digests.py
# Digests of released layouts, written and checked
# ------------------------------------------------------------------------------

import argparse
import hashlib
import os
import sys

FILES = ("final.def", "final.v")
GDS_FILE = "final.gds"

# GDS record types, and the record whose twelve date words the writer fills
# with the time of the run
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
BOUNDARY = 0x08
XY = 0x10
DATED = (BGNLIB, BGNSTR)
DATE_BYTES = 24


class CannotRun(Exception):
    pass


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# ---- GDS ---------------------------------------------------------------------

def gds_records(data, path):
    """Offset, length and type of each record up to ENDLIB."""
    position = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        kind = data[position + 2]
        if length < 4 or position + length > len(data):
            raise CannotRun(f"{path}: record at byte {position} runs past the end of the file")
        yield position, length, kind
        if kind == ENDLIB:
            return
        position += length
    raise CannotRun(f"{path} has no ENDLIB record, so it is cut short")


def gds_digest(path):
    """sha256 of a GDS file with the dates of BGNLIB and BGNSTR zeroed. Two
    writes of one layout differ only in those dates."""
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    for position, length, kind in gds_records(data, path):
        if kind in DATED:
            if length != 4 + DATE_BYTES:
                raise CannotRun(f"{path}: date record at byte {position} has {length} bytes")
            data[position + 4:position + 4 + DATE_BYTES] = bytes(DATE_BYTES)
    return hashlib.sha256(data).hexdigest()


def spoil_gds(source, target, how):
    """Copy of a GDS file with every date moved by one year, or with the
    first boundary moved by 10 database units."""
    with open(source, "rb") as handle:
        data = bytearray(handle.read())
    changed = 0
    after_boundary = False
    for position, length, kind in gds_records(data, source):
        if how == "date" and kind in DATED:
            for word in (0, 6):
                start = position + 4 + 2 * word
                year = int.from_bytes(data[start:start + 2], "big")
                data[start:start + 2] = ((year + 1) % 0x8000).to_bytes(2, "big")
            changed += 1
        elif how == "shape" and kind == BOUNDARY:
            after_boundary = True
        elif how == "shape" and kind == XY and after_boundary:
            for start in range(position + 4, position + length, 8):
                value = int.from_bytes(data[start:start + 4], "big", signed=True)
                data[start:start + 4] = (value + 10).to_bytes(4, "big", signed=True)
            changed += 1
            break
    if changed == 0:
        raise CannotRun(f"{source} has nothing to spoil for '{how}'")
    with open(target, "wb") as handle:
        handle.write(data)
    print(f"spoiled: {changed} records of {source} changed ({how}) in {target}")
    return 0


def file_digest(folder, file_name):
    path = os.path.join(folder, file_name)
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    return gds_digest(path) if file_name == GDS_FILE else digest(path)


# ---- List --------------------------------------------------------------------

def parse_layouts(items):
    layouts = []
    for item in items:
        if "=" not in item:
            raise CannotRun(f"layout '{item}' is not NAME=FOLDER")
        name, folder = item.split("=", 1)
        layouts.append((name, folder))
    return layouts


def read_list(path):
    """Release and digest of each configuration and file, in the order of
    the list."""
    entries = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 4:
                raise CannotRun(f"{path}:{number}: expected 'release configuration file sha256'")
            release, name, file_name, value = fields
            if file_name not in FILES + (GDS_FILE,):
                raise CannotRun(f"{path}:{number}: no digest is kept of {file_name}")
            entries[(name, file_name)] = (release, value)
    return entries


def write(args, layouts):
    lines = [
        "# Digests of the final DEF and netlist of each released layout that make",
        "# signoff rebuilds and holds to its release, and of the GDS of the layouts",
        "# that release 1.5 signs off. A GDS digest is taken with the dates of its",
        "# BGNLIB and BGNSTR records set to zero, since each write puts its own there.",
        f"# Generated by scripts/release_digests.py --write from {args.source}; do not edit.",
        "#",
        "# release  configuration  file       sha256",
    ]
    count = 0
    for name, folder in layouts:
        release = args.release.get(name, "?")
        files = FILES + ((GDS_FILE,) if name in args.gds else ())
        for file_name in files:
            lines.append(f"{release:<9}  {name:<13}  {file_name:<9}  {file_digest(folder, file_name)}")
            count += 1
    with open(args.write, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {args.write} with {count} digests")
    return 0


def check(args, layouts):
    entries = read_list(args.check)
    given = {name for name, _ in layouts}
    unchecked = sorted({name for name, _ in entries} - given)
    if unchecked:
        raise CannotRun(f"the list holds configurations that were not given: {' '.join(unchecked)}")
    failed = []
    checked = 0
    for name, folder in layouts:
        for file_name in FILES:
            if (name, file_name) not in entries:
                raise CannotRun(f"{args.check} holds no digest of {name} {file_name}")
        for (listed, file_name), (release, expected) in entries.items():
            if listed != name:
                continue
            found = file_digest(folder, file_name)
            state = "same" if found == expected else "DIFFERS"
            print(f"{release:<6} {name:<13} {file_name:<10} {found[:16]}  {state}")
            checked += 1
            if found != expected:
                failed.append(f"{name} {file_name}")
    if failed:
        print(f"RESULT release digests: FAIL, {len(failed)} of {checked} files differ from their release: "
              + ", ".join(failed))
        return 1
    print(f"RESULT release digests: passed, {checked} files equal those of their releases")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write or check the digests of released layouts")
    parser.add_argument("--write", help="list to write")
    parser.add_argument("--check", help="list to check against")
    parser.add_argument("--source", default="the working folder", help="build that the written list comes from")
    parser.add_argument("--release", action="append", default=[], help="NAME=RELEASE for --write")
    parser.add_argument("--gds", action="append", default=[], help="NAME whose GDS --write lists too")
    parser.add_argument("--spoil", choices=("date", "shape"), help="write a spoiled copy of one GDS file")
    parser.add_argument("layouts", nargs="+", help="NAME=FOLDER of each layout, or the GDS and its copy with --spoil")
    args = parser.parse_args()
    try:
        if args.spoil:
            if len(args.layouts) != 2:
                raise CannotRun("--spoil takes the GDS file and the file to write")
            return spoil_gds(*args.layouts, args.spoil)
        if bool(args.write) == bool(args.check):
            raise CannotRun("give exactly one of --write and --check")
        args.release = dict(item.split("=", 1) for item in args.release)
        layouts = parse_layouts(args.layouts)
        return write(args, layouts) if args.write else check(args, layouts)
    except (CannotRun, OSError) as error:
        print(f"CANNOT RUN: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
