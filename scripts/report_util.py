# ------------------------------------------------------------------------------
# report_util.py
# Starting and final utilization of the core
# ------------------------------------------------------------------------------

import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(sys.argv[0])))

from layout_report import MISS, PASS, CannotRun, Layout, options, run

DECLARATIONS = ("input", "output", "inout", "wire", "assign")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)


# ---- Netlist -----------------------------------------------------------------

def netlist_masters(path, known):
    """Instances per master of a flat gate-level netlist. Every statement
    must be a declaration or an instance of a known master."""
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)

    counts = {}
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word == "module":
            modules += 1
            if modules > 1:
                raise CannotRun(f"{path} holds more than one module, and only a flat netlist is read")
            continue
        if word in DECLARATIONS:
            continue
        match = INSTANCE.match(statement)
        if match is None:
            raise CannotRun(f"{path}: statement not understood: {statement[:80]}")
        master = match.group(1)
        if master not in known:
            raise CannotRun(f"{path}: master {master} of {match.group(2)} is in no LEF")
        counts[master] = counts.get(master, 0) + 1
    if modules == 0 or not counts:
        raise CannotRun(f"{path} holds no module with instances")
    return counts


# ---- Areas -------------------------------------------------------------------

def area(master):
    return master.getWidth() * master.getHeight()


def core_box(layout):
    """The core is the bounding box of the rows."""
    rows = layout.block.getRows()
    if not rows:
        raise CannotRun(f"{layout.def_file} has no rows")
    boxes = [row.getBBox() for row in rows]
    return (min(box.xMin() for box in boxes), min(box.yMin() for box in boxes),
            max(box.xMax() for box in boxes), max(box.yMax() for box in boxes))


def main():
    parser = options("Starting and final utilization of the core", spoils=("macro",))
    parser.add_argument("--netlist", required=True, help="synthesized netlist, before scan swap")
    parser.add_argument("--swap-pattern", required=True, help="masters that the scan step swaps")
    parser.add_argument("--scan-flop", required=True, help="master that they are swapped to")
    parser.add_argument("--target", type=float, required=True, help="starting utilization, percent")
    parser.add_argument("--tolerance", type=float, default=0.25,
                        help="points that whole rows and sites may move the starting utilization")
    parser.add_argument("--fill", nargs="+", required=True, help="fill masters, left out of the final figure")
    parser.add_argument("--stated", default="",
                        help="reason why the starting figure is only stated, for a layout on an earlier outline")
    args = parser.parse_args()

    layout = Layout(args.def_file, args.lef, sections=("COMPONENTS", "ROW"))
    masters = {master.getName(): master for lib in layout.db.getLibs() for master in lib.getMasters()}
    scan_flop = masters.get(args.scan_flop)
    if scan_flop is None:
        raise CannotRun(f"scan flop {args.scan_flop} is in no LEF")
    counts = netlist_masters(args.netlist, masters)
    if args.spoil:
        extra = next(name for name, master in masters.items() if master.isBlock())
        counts[extra] = counts.get(extra, 0) + 1
        print(f"self-test: one more {extra} added to the netlist")

    # ---- Starting ------------------------------------------------------------

    um2 = layout.dbu ** 2
    start_cells = 0
    start_macros = 0
    swapped = 0
    for name, count in counts.items():
        master = masters[name]
        if master.isBlock():
            start_macros += area(master) * count
        elif fnmatch.fnmatchcase(name, args.swap_pattern):
            start_cells += area(scan_flop) * count
            swapped += count
        else:
            start_cells += area(master) * count

    # ---- Final ---------------------------------------------------------------

    fill = set(args.fill)
    final_cells = 0
    final_macros = 0
    placed = 0
    fill_count = 0
    for inst in layout.block.getInsts():
        master = inst.getMaster()
        if not inst.isPlaced():
            raise CannotRun(f"{inst.getName()} is not placed")
        if master.getName() in fill:
            fill_count += 1
        elif master.isBlock():
            final_macros += area(master)
        else:
            final_cells += area(master)
            placed += 1

    # ---- Result --------------------------------------------------------------

    core = core_box(layout)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    die = layout.die
    um = layout.microns
    start = 100.0 * (start_cells + start_macros) / core_area
    final = 100.0 * (final_cells + final_macros) / core_area
    print(f"die   {um(die.dx()):9.2f} x {um(die.dy()):8.2f} um, {um(die.dx()) / um(die.dy()):.4f} wide to 1 high")
    print(f"core  {um(core[2] - core[0]):9.2f} x {um(core[3] - core[1]):8.2f} um, {core_area / um2 / 1e6:.4f} mm2")
    print(f"{'':<10} {'cells':>9} {'cell mm2':>9} {'macro mm2':>10} {'util':>8}")
    print(f"{'starting':<10} {sum(count for name, count in counts.items() if not masters[name].isBlock()):>9} "
          f"{start_cells / um2 / 1e6:>9.4f} {start_macros / um2 / 1e6:>10.4f} {start:>7.2f}%")
    print(f"{'final':<10} {placed:>9} {final_cells / um2 / 1e6:>9.4f} {final_macros / um2 / 1e6:>10.4f} {final:>7.2f}%")
    print(f"starting: {args.netlist} with {swapped} flops counted as {args.scan_flop}")
    print(f"final: {args.def_file} without {fill_count} fill cells")
    if args.stated and not args.spoil:
        print(f"note: the starting utilization is stated as measured, not held to {args.target:.0f}%, "
              f"because {args.stated}")
        print(f"RESULT utilization: passed, starting {start:.2f}% (stated), final {final:.2f}%")
        return PASS
    missed = abs(start - args.target) > args.tolerance
    if args.spoil:
        print(f"self-test: the spoiled netlist is {'caught' if missed else 'NOT caught'}")
    if missed:
        print(f"RESULT utilization: FAIL, starting {start:.2f}% is not within {args.tolerance:.2f} of "
              f"{args.target:.0f}%, final {final:.2f}%")
        return MISS
    print(f"RESULT utilization: passed, starting {start:.2f}% (target {args.target:.0f}%), final {final:.2f}%")
    return PASS


run(main)
