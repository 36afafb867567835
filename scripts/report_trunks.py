# ------------------------------------------------------------------------------
# report_trunks.py
# Layers of the clock trunk wiring
# ------------------------------------------------------------------------------

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(sys.argv[0])))

import odb
from layout_report import MISS, PASS, CannotRun, Layout, iterm_shapes, options, pin_shapes, run


# ---- Clock tree --------------------------------------------------------------

def signal_terms(master):
    inputs = []
    outputs = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        if mterm.getIoType() == "INPUT":
            inputs.append(mterm.getName())
        elif mterm.getIoType() == "OUTPUT":
            outputs.append(mterm.getName())
    return inputs, outputs


def passes_clock(iterm):
    """The output that carries the clock on from a load pin, or None when
    the pin is a sink. Buffers and inverters pass it from their input, clock
    gates from CLK to GCLK."""
    master = iterm.getInst().getMaster()
    inputs, outputs = signal_terms(master)
    name = iterm.getMTerm().getName()
    if "GCLK" in outputs:
        return "GCLK" if name == "CLK" else None
    if len(inputs) == 1 and len(outputs) == 1:
        return outputs[0]
    return None


def is_diode(iterm):
    return iterm.getInst().getMaster().getType() == "CORE_ANTENNACELL"


def clock_tree(block, ports):
    """Every net of the trees below the clock ports, as {net: (net, sinks,
    root, gate)}, where gate is the clock gate that the net lies behind, or
    '' above every gate."""
    tree = {}
    for port in ports:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            raise CannotRun(f"the layout has no clock port {port}")
        pending = [(bterm.getNet(), "")]
        while pending:
            net, gate = pending.pop()
            if net.getName() in tree:
                continue
            sinks = 0
            for iterm in net.getITerms():
                if not iterm.isInputSignal() or is_diode(iterm):
                    continue
                output = passes_clock(iterm)
                if output is None:
                    sinks += 1
                    continue
                next_net = iterm.getInst().findITerm(output).getNet()
                if next_net is not None:
                    pending.append((next_net, iterm.getInst().getName() if output == "GCLK" else gate))
            tree[net.getName()] = (net, sinks, port, gate)
    return tree


# ---- Wiring ------------------------------------------------------------------

def wire_items(net):
    """Segments and vias of a signal wire. A via is one item with a box on
    each of its layers, so that it joins the shapes above and below it."""
    items = []
    wire = net.getWire()
    if wire is None:
        return items
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                boxes = [(box.getTechLayer(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
                         for box in via.getBoxes() if box.getTechLayer().getType() == "ROUTING"]
                items.append(("via", boxes))
            else:
                items.append(("segment", [(shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                           shape.xMax(), shape.yMax())]))
    return items


def segment_length(box):
    _, x1, y1, x2, y2 = box
    return abs((x2 - x1) - (y2 - y1))


def touches(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def within(box, area, reach):
    return (box[1] >= area[0] - reach and box[2] >= area[1] - reach and
            box[3] <= area[2] + reach and box[4] <= area[3] + reach)


def groups(items):
    """Connected groups of items, joined where boxes on one layer touch."""
    parent = list(range(len(items)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(items)):
        for second in range(first + 1, len(items)):
            if any(touches(a, b) for a in items[first][1] for b in items[second][1]):
                parent[find(first)] = find(second)
    found = {}
    for index in range(len(items)):
        found.setdefault(find(index), []).append(items[index])
    return list(found.values())


# ---- Report ------------------------------------------------------------------

def net_pins(net):
    pins = [box for iterm in net.getITerms() for box in iterm_shapes(iterm)]
    pins += [box for bterm in net.getBTerms() for box in pin_shapes(bterm)]
    return pins


def measure(layout, net, levels, reach, access_limit):
    """Length per layer, pin access and wiring outside the trunk layers."""
    lowest, highest = levels
    lengths = {}
    access = 0
    outside = 0
    outside_vias = 0
    items = wire_items(net)

    for kind, boxes in items:
        for box in boxes:
            level = box[0].getRoutingLevel()
            if kind == "segment":
                lengths[box[0].getName()] = lengths.get(box[0].getName(), 0) + segment_length(box)
            if level > highest:
                if kind == "segment":
                    outside += segment_length(box)
                else:
                    outside_vias += 1

    # Pin access: a connected group of low shapes that touches a pin of the
    # net and keeps within reach of the pins that it touches
    low = []
    for kind, boxes in items:
        kept = [box for box in boxes if box[0].getRoutingLevel() < lowest]
        if kept:
            low.append((kind, kept))
    pins = net_pins(net)
    for group in groups(low):
        boxes = [box for _, group_boxes in group for box in group_boxes]
        length = sum(segment_length(box) for kind, group_boxes in group if kind == "segment"
                     for box in group_boxes)
        touched = [pin for pin in pins if any(touches(pin, box) for box in boxes)]
        if touched:
            area = (min(pin[1] for pin in touched), min(pin[2] for pin in touched),
                    max(pin[3] for pin in touched), max(pin[4] for pin in touched))
            if length <= access_limit and all(within(box, area, reach) for box in boxes):
                access += length
                continue
        outside += length
    return lengths, access, outside, outside_vias


def gate_inputs(tree):
    """Nets that feed the clock input of a clock gate, with their sinks"""
    found = []
    for net, sinks, _, _ in tree.values():
        for iterm in net.getITerms():
            if iterm.isInputSignal() and passes_clock(iterm) == "GCLK":
                found.append((net, sinks, iterm.getInst().getName()))
    return found


def spoil_gate_input(layout, tree):
    """Moves a register's clock pin onto the input net of a clock gate."""
    for net, sinks, gate in gate_inputs(tree):
        if sinks:
            continue
        for other, other_sinks, _, _ in tree.values():
            if other_sinks == 0:
                continue
            for iterm in other.getITerms():
                if iterm.isInputSignal() and not is_diode(iterm) and passes_clock(iterm) is None:
                    iterm.disconnect()
                    iterm.connect(net)
                    print(f"self-test: the clock pin of {iterm.getInst().getName()} moved onto {net.getName()}, "
                          f"the input of {gate}")
                    return
    raise CannotRun("self-test: no gate input and register to spoil it with")


def spoil(layout, net):
    """Adds a 60 um wire on Metal2 to a trunk net, away from its pins."""
    layer = layout.layer("Metal2")
    _, x1, y1, x2, y2 = next(boxes[0] for kind, boxes in wire_items(net) if kind == "segment")
    x = (x1 + x2) // 2
    y = (y1 + y2) // 2
    scratch = odb.dbNet_create(layout.block, "report_trunks_spoil")
    wire = odb.dbWire_create(scratch)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(x, y)
    encoder.addPoint(x, y + layout.to_dbu(60.0))
    encoder.end()
    net.getWire().append(wire)
    odb.dbNet_destroy(scratch)
    print(f"self-test: a 60 um Metal2 wire added to {net.getName()}")


def main():
    parser = options("Clock trunk wiring on the trunk layers, pin access aside", spoils=("metal2", "gate_input"))
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports at the roots of the trees")
    parser.add_argument("--layers", nargs=2, required=True, metavar=("LOWEST", "HIGHEST"))
    parser.add_argument("--reach", type=float, default=3.0,
                        help="um that pin access may extend beyond the pins it joins")
    parser.add_argument("--access-length", type=float, default=6.0,
                        help="longest wire in um of one pin access on the lower layers")
    args = parser.parse_args()

    ports = args.clocks
    layout = Layout(args.def_file, args.lef, sections=("COMPONENTS", "NETS", "PINS"))
    layout.require_routing(False, "the clock trunks")
    levels = (layout.layer(args.layers[0]).getRoutingLevel(), layout.layer(args.layers[1]).getRoutingLevel())
    tree = clock_tree(layout.block, ports)
    if args.spoil == "gate_input":
        spoil_gate_input(layout, tree)
        tree = clock_tree(layout.block, ports)

    # The net into a clock gate's clock input is a trunk, so it reaches no
    # register or macro
    leaf_inputs = [(net.getName(), sinks, gate) for net, sinks, gate in gate_inputs(tree) if sinks]
    trunks = sorted((net for net, sinks, _, _ in tree.values() if sinks == 0), key=lambda item: item.getName())
    if not trunks:
        raise CannotRun(f"no clock net of {' '.join(ports)} lies above the leaves, so the layout has no tree")
    unrouted = [net.getName() for net in trunks if net.getWire() is None]
    if unrouted:
        raise CannotRun(f"{len(unrouted)} trunk nets have no wiring, such as {unrouted[0]}")

    # ---- Nets ----------------------------------------------------------------

    reach = layout.to_dbu(args.reach)
    access_limit = layout.to_dbu(args.access_length)
    results = {net.getName(): measure(layout, net, levels, reach, access_limit) for net in trunks}

    # The self-test spoils a net that passes, so that a miss elsewhere cannot
    # stand in for it
    spoiled = None
    if args.spoil == "metal2":
        clean = [net for net in trunks if results[net.getName()][2] == 0 and results[net.getName()][3] == 0]
        if not clean:
            raise CannotRun("self-test: every trunk net fails already, so none can be spoiled")
        spoiled = clean[0]
        spoil(layout, spoiled)
        results[spoiled.getName()] = measure(layout, spoiled, levels, reach, access_limit)

    names = [layer.getName() for layer in layout.tech.getLayers() if layer.getType() == "ROUTING"]
    um = layout.microns
    print("Wire length of each trunk net by layer, um")
    print(f"{'net':<36} {'clock':<9}" + "".join(f"{name:>10}" for name in names) + f"{'access':>9}{'outside':>9}")
    totals = {name: 0 for name in names}
    failing = []
    access_total = 0
    for net in trunks:
        lengths, access, outside, outside_vias = results[net.getName()]
        cells = "".join(f"{um(lengths.get(name, 0)):>10.1f}" for name in names)
        print(f"{net.getName():<36} {tree[net.getName()][2]:<9}{cells}{um(access):>9.1f}{um(outside):>9.1f}")
        for name in names:
            totals[name] += lengths.get(name, 0)
        access_total += access
        if outside > 0 or outside_vias > 0:
            failing.append((outside, outside_vias, net.getName()))
    print(f"{'total':<36} {'':<9}" + "".join(f"{um(totals[name]):>10.1f}" for name in names) +
          f"{um(access_total):>9.1f}")

    # ---- Result --------------------------------------------------------------

    print(f"pin access: a connected group of shapes below {args.layers[0]} that touches a pin of the net, "
          f"holds at most {args.access_length:.1f} um of wire and keeps within {args.reach:.1f} um of the pins "
          f"that it touches")
    gates = gate_inputs(tree)
    print(f"clock gates: {len(gates)}, each fed by a trunk net" if not leaf_inputs else
          f"clock gates: {len(gates)}, {len(leaf_inputs)} fed by a net that reaches registers")
    if spoiled is not None:
        caught = any(name == spoiled.getName() for _, _, name in failing)
        print(f"self-test: the spoiled net {spoiled.getName()} is {'caught' if caught else 'NOT caught'}")
    if args.spoil == "gate_input":
        print(f"self-test: the gate input that reaches a register is {'caught' if leaf_inputs else 'NOT caught'}")
    if leaf_inputs:
        for name, sinks, gate in leaf_inputs[:10]:
            print(f"FAIL {name}, the clock input of {gate}, reaches {sinks} registers or macros")
        print(f"RESULT clock trunks: FAIL, {len(leaf_inputs)} clock gates are fed by a net that is no trunk")
        return MISS
    if failing:
        for outside, outside_vias, name in sorted(failing, reverse=True)[:10]:
            print(f"FAIL {name}: {um(outside):.1f} um of wire and {outside_vias} vias outside "
                  f"{args.layers[0]} to {args.layers[1]}")
        outside, outside_vias, name = max(failing)
        print(f"RESULT clock trunks: FAIL, {len(failing)} of {len(trunks)} trunk nets leave "
              f"{args.layers[0]} to {args.layers[1]} beyond pin access, worst {name} with {um(outside):.1f} um")
        return MISS
    widest = max(trunks, key=lambda net: results[net.getName()][1])
    print(f"RESULT clock trunks: passed, {len(trunks)} trunk nets of {len(tree)} clock nets on "
          f"{args.layers[0]} to {args.layers[1]} apart from {um(access_total):.1f} um of pin access; "
          f"worst offender none, most pin access {um(results[widest.getName()][1]):.1f} um on {widest.getName()}")
    return PASS


if __name__ == "__main__":
    run(main)
