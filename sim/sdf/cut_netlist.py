#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# cut_netlist.py
# Register crossing cone of a routed netlist, with its SDF
# ------------------------------------------------------------------------------

"""Cuts the register crossing out of a flat routed netlist.

Every flop whose name starts with a kept prefix is taken with the logic
before each of its pins but the scan data. A flop of another unit that this
logic reaches is taken with its clock, reset and scan enable logic, and its
data pins become inputs of the cut, as do the outputs of a macro. The clock
and reset trees are traced back to the ports, so every cell between a port
and a kept flop stays, with its own instance name. The SDF of the whole
design is then filtered to the cells and wires of the cut.
"""

import argparse
import re
import sys

FLOP_CLOCK = {"CLK", "RESET_B", "SCE"}
FLOP_DATA = {"D", "SCD"}


# ---- Cell models -------------------------------------------------------------

def read_outputs(model_files):
    """Output pins of every cell module of the kit's models."""
    outputs = {}
    module = None
    for path in model_files:
        with open(path) as text:
            for line in text:
                found = re.match(r"\s*module\s+(\w+)", line)
                if found:
                    module = found.group(1)
                    outputs[module] = set()
                    continue
                found = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?([\w\s,]+);", line)
                if found and module:
                    outputs[module].update(name.strip() for name in found.group(1).split(","))
    return outputs


# ---- Netlist -----------------------------------------------------------------

NAME = r"(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def plain(name):
    """A Verilog name without the escape and its closing blank."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    bus = re.fullmatch(r"([A-Za-z_][\w$]*)\[(\d+)\]", name)
    if bus:
        return name
    return "\\" + name + " "


def read_netlist(path, top):
    """Ports, wires and instances of the flat top module."""
    with open(path) as text:
        body = text.read()
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), body)
    if not start:
        sys.exit("CANNOT RUN: module %s is not in %s" % (top, path))
    body = body[start.start():body.index("endmodule", start.start())]

    ports = []
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body):
        for name in names.split(","):
            ports.append((direction, width.strip(), name.strip()))

    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+" + NAME + r"\s*\((.*?)\);", re.S | re.M)
    for cell, name, pins in pattern.findall(body):
        if cell in ("input", "output", "wire", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*" + NAME + r"?\s*\)", pins):
            if net:
                connections[pin] = plain(net)
        instances[plain(name)] = (cell, connections)
    return ports, instances


def port_bits(ports):
    bits = {}
    for direction, width, name in ports:
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            for index in range(min(high, low), max(high, low) + 1):
                bits["%s[%d]" % (name, index)] = direction
        else:
            bits[name] = direction
    return bits


# ---- Cone --------------------------------------------------------------------

def cut_cone(instances, outputs, bits, prefixes, output_ports):
    drivers = {}
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            if pin in outputs.get(cell, ()):
                drivers[net] = name

    def kept(name):
        return any(name.startswith(prefix) for prefix in prefixes)

    def is_flop(cell):
        return cell.startswith("sg13g2_sdfrbpq_")

    taken = {}
    cut_nets = set()
    pending = []

    def take(name, full):
        if name in taken and (taken[name] or not full):
            return
        taken[name] = full
        cell, connections = instances[name]
        for pin, net in connections.items():
            if pin in outputs.get(cell, ()):
                continue
            if is_flop(cell) and pin == "SCD":
                cut_nets.add(net)
            elif is_flop(cell) and pin == "D" and not full:
                cut_nets.add(net)
            else:
                pending.append(net)

    for name, (cell, _) in instances.items():
        if is_flop(cell) and kept(name):
            take(name, True)

    # The bus outputs of the block, which the testbench waits on
    for net, direction in bits.items():
        if direction == "output" and net.split("[")[0] in output_ports:
            pending.append(net)

    while pending:
        net = pending.pop()
        if net in bits and bits[net] == "input":
            continue
        driver = drivers.get(net)
        if driver is None:
            sys.exit("CANNOT RUN: net %s has no driver" % net)
        cell = instances[driver][0]
        if cell not in outputs:
            cut_nets.add(net)
        elif is_flop(cell):
            take(driver, kept(driver))
        else:
            take(driver, True)

    # A net that some taken cell drives needs no input of the cut
    driven = {net for name in taken for pin, net in instances[name][1].items()
              if pin in outputs.get(instances[name][0], ())}
    return taken, sorted(cut_nets - driven - set(bits))


# ---- Output ------------------------------------------------------------------

def plain_instances(taken):
    """Instance names of the cut without escapes.

    An SDF reader may split an instance name at every dot, escaped or not,
    so each cell of the cut gets a plain name, in the netlist and the SDF
    alike.
    """
    names = {}
    for name in sorted(taken):
        names[name] = re.sub(r"[^A-Za-z0-9_]", "_", name)
    if len(set(names.values())) != len(names):
        sys.exit("CANNOT RUN: two cells of the cut have the same plain name")
    return names


def write_netlist(path, module, ports, instances, taken, cut_nets, renamed):
    with open(path, "w") as out:
        names = [name for _, _, name in ports]
        out.write("// Register crossing cut of the routed netlist\n")
        out.write("module %s (%s,\n    cut_in);\n" % (module, ",\n    ".join(names)))
        for direction, width, name in ports:
            out.write("  %s %s%s;\n" % (direction, width + " " if width else "", name))
        out.write("  input [%d:0] cut_in;\n\n" % max(len(cut_nets) - 1, 0))

        nets = set()
        for name in taken:
            nets.update(instances[name][1].values())
        port_names = set(names)
        for net in sorted(nets):
            if net.split("[")[0] not in port_names:
                out.write("  wire %s;\n" % verilog_name(net))
        out.write("\n")
        for index, net in enumerate(cut_nets):
            out.write("  assign %s = cut_in[%d];\n" % (verilog_name(net), index))
        out.write("\n")
        for name in sorted(taken):
            cell, connections = instances[name]
            pins = ",\n      ".join(".%s(%s)" % (pin, verilog_name(net)) for pin, net in sorted(connections.items()))
            out.write("  %s %s (%s);\n" % (cell, renamed[name], pins))
        out.write("endmodule\n")


def write_probes(path, instances, outputs, taken, cut_nets):
    """Testbench names of the nets that it drives and watches.

    Registers keep their names through the flow, but the nets on their
    outputs may be renamed by a change, so each net is found from its flop.
    """
    def flop_pin(register, pin):
        for name in sorted(taken):
            if name.startswith(register + "$") and instances[name][0].startswith("sg13g2_sdfrbpq_"):
                return instances[name][1][pin]
        sys.exit("CANNOT RUN: register %s is not in the cut" % register)

    probes = {
        "probe_done_stage": flop_pin("u_cdc.u_done_sync.stage", "Q"),
        "probe_done_synced": flop_pin("u_cdc.u_done_sync.q", "Q"),
        "probe_done_seen": flop_pin("u_cdc.done_seen", "Q"),
        "probe_done_toggle": flop_pin("u_cdc.done_toggle", "Q"),
        "probe_hclk_leaf": flop_pin("u_cdc.done_seen", "CLK"),
    }
    for status in ("irq", "saturated", "dropped"):
        probes["probe_%s_status" % status] = flop_pin("u_ahb.%s_status" % status, "Q")
        probes["probe_%s_set" % status] = flop_pin("u_ahb.%s_status" % status, "D")

    # sweep_done_hclk is the gate that both flops of the pair drive
    pair = {probes["probe_done_synced"], probes["probe_done_seen"]}
    for name in sorted(taken):
        cell, connections = instances[name]
        if not cell.startswith("sg13g2_sdfrbpq_") and pair <= set(connections.values()):
            probes["probe_sweep_done"] = next(net for pin, net in connections.items() if pin in outputs[cell])
    if "probe_sweep_done" not in probes:
        sys.exit("CANNOT RUN: no gate of the cut takes both done_synced and done_seen")

    with open(path, "w") as out:
        out.write("`define CUT_WIDTH %d\n" % max(len(cut_nets), 1))
        for define, register in (("SWEEP_DONE_NET", "u_result_buf.sweep_done"),
                                 ("HELD_SATURATED_NET", "u_cdc.held_saturated"),
                                 ("HELD_DROPPED_NET", "u_cdc.held_dropped")):
            out.write("`define %s dut.%s\n" % (define, verilog_name(flop_pin(register, "Q"))))
        for probe, net in sorted(probes.items()):
            out.write("wire %s = dut.%s;\n" % (probe, verilog_name(net)))
            print("probe: %s = %s" % (probe, net))


def sdf_name(name):
    return name.replace("\\", "")


def filter_sdf(source, target, taken, bits, renamed, top, module):
    """Keeps the CELL entries of the cut and the wires between its pins."""
    kept_cells = 0
    kept_wires = 0
    dropped = 0
    seen = set()
    block = []
    instance = None

    def pin_in_cut(text):
        if "/" not in text:
            return sdf_name(text) in bits
        return sdf_name(text.rsplit("/", 1)[0]) in taken

    def rename_pin(text):
        if "/" not in text:
            return text
        instance, pin = text.rsplit("/", 1)
        return renamed[sdf_name(instance)] + "/" + pin

    with open(source) as text, open(target, "w") as out:
        lines = iter(text)
        for line in lines:
            if line.startswith(" (CELL"):
                block = [line]
                for inner in lines:
                    block.append(inner)
                    if inner.startswith(" )"):
                        break
                found = re.search(r"\(INSTANCE\s*([^)]*)\)", "".join(block[:4]))
                instance = sdf_name(found.group(1).strip()) if found else ""
                if instance == "":
                    block = [row.replace('(CELLTYPE "%s")' % top, '(CELLTYPE "%s")' % module) for row in block]
                    for row in block:
                        wire = re.match(r"\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s", row)
                        if wire and not (pin_in_cut(wire.group(1)) and pin_in_cut(wire.group(2))):
                            dropped += 1
                            continue
                        if wire:
                            kept_wires += 1
                            row = row.replace(wire.group(1), rename_pin(wire.group(1)), 1)
                            row = row.replace(wire.group(2), rename_pin(wire.group(2)), 1)
                        out.write(row)
                elif instance in taken:
                    kept_cells += 1
                    seen.add(instance)
                    out.write("".join(block).replace(found.group(1).strip(), renamed[instance], 1))
                else:
                    dropped += 1
            else:
                out.write(line.replace('(DESIGN "%s")' % top, '(DESIGN "%s")' % module))
    return kept_cells, kept_wires, dropped, seen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--keep", nargs="+", required=True, help="name prefixes of the kept flops")
    parser.add_argument("--outputs", nargs="*", default=[], help="output ports whose logic is kept")
    parser.add_argument("--module", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sdf")
    parser.add_argument("--sdf-out")
    parser.add_argument("--inputs", help="list of the cut's inputs, by index")
    parser.add_argument("--probes", help="testbench include with the probed nets")
    options = parser.parse_args()

    outputs = read_outputs(options.models)
    ports, instances = read_netlist(options.netlist, options.top)
    bits = port_bits(ports)
    taken, cut_nets = cut_cone(instances, outputs, bits, options.keep, options.outputs)
    renamed = plain_instances(taken)
    write_netlist(options.out, options.module, ports, instances, taken, cut_nets, renamed)

    flops = sum(1 for name in taken if instances[name][0].startswith("sg13g2_sdfrbpq_"))
    kept_flops = sum(1 for name, full in taken.items() if full and instances[name][0].startswith("sg13g2_sdfrbpq_"))
    print("cut: %d cells of %d, %d flops (%d kept whole), %d inputs"
          % (len(taken), len(instances), flops, kept_flops, len(cut_nets)))
    if options.inputs:
        with open(options.inputs, "w") as out:
            for index, net in enumerate(cut_nets):
                out.write("%d %s\n" % (index, net))

    if options.probes:
        write_probes(options.probes, instances, outputs, taken, cut_nets)

    if options.sdf:
        cells, wires, dropped, seen = filter_sdf(options.sdf, options.sdf_out, taken, bits, renamed,
                                               options.top, options.module)
        timed = [name for name in taken if instances[name][0] not in ("sg13g2_tiehi", "sg13g2_tielo")]
        missing = sorted(set(timed) - seen)
        print("sdf: %d cells, %d wires kept, %d entries of other cells dropped" % (cells, wires, dropped))
        if missing:
            print("FAIL: %d cells of the cut have no SDF entry, such as %s" % (len(missing), missing[0]))
            sys.exit(1)


if __name__ == "__main__":
    main()
