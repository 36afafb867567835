#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# cut_netlist.py
# Register crossing cone of a routed netlist, with its SDF
# ------------------------------------------------------------------------------

"""Cuts the register crossing out of a flat routed netlist.

Every flop whose name starts with a kept prefix is taken with the logic
before each of its pins but the scan data, which is tied low. A flop of
another unit that this logic reaches is taken with its clock, reset and scan
enable logic, and its data pins become inputs of the cut, as do the outputs
of a macro. The clock and reset trees are traced back to the ports, so every
cell between a port and a kept flop stays, with its own instance name. The
SDF of the whole design is then filtered to the cells and wires of the cut.
"""

import argparse
import re
import sys

FLOP_CLOCK = {"CLK", "RESET_B", "SCE"}
FLOP_DATA = {"D", "SCD"}
CONSTANTS = {"1'b0", "1'b1"}
RESET_PORTS = {"hresetn", "hist_rst_n"}
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")

# Scan flops of a layout, and the plain flops of a netlist before scan
FLOPS = ("sg13g2_sdfrbpq_", "sg13g2_dfrbpq_")


def is_flop(cell):
    return cell.startswith(FLOPS)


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
    if name in CONSTANTS:
        return name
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
                continue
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
            if net.split("[")[0] not in port_names and net not in CONSTANTS:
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


def find_flop(instances, taken, register):
    for name in sorted(taken):
        if name.startswith(register + "$") and is_flop(instances[name][0]):
            return name
    sys.exit("CANNOT RUN: register %s is not in the cut" % register)


def sweep_done_net(instances, outputs, taken, last=False):
    """sweep_done_hclk, the output of the gate that both flops of the pair drive.

    Where the exclusive or is built of two such gates, the last one gives
    sweep_done_hclk and the first its complement.
    """
    pair = {instances[find_flop(instances, taken, register)][1]["Q"]
            for register in ("u_cdc.u_done_sync.q", "u_cdc.done_seen")}
    gates = {}
    for name in sorted(taken):
        cell, connections = instances[name]
        if not is_flop(cell) and pair <= set(connections.values()):
            gates[name] = next(net for pin, net in connections.items() if pin in outputs[cell])
    if not gates:
        sys.exit("CANNOT RUN: no gate of the cut takes both done_synced and done_seen")
    if last:
        for name, net in gates.items():
            if not any(net in instances[other][1].values() for other in gates if other != name):
                return net
    return next(iter(gates.values()))


def is_tied(instances, drivers, net):
    driver = drivers.get(net)
    return driver is not None and instances[driver][0] in ("sg13g2_tiehi", "sg13g2_tielo")


# Flops of the 2.0 crossing that the bench checks after each reset
PAIRS_2 = {
    "req_sent": "u_cdc.req_sent",
    "req_synced": "u_cdc.u_req_sync.q",
    "req_seen": "u_cdc.req_seen",
    "req_taken": "u_cdc.req_taken",
    "ack_toggle": "u_cdc.ack_toggle",
    "ack_synced": "u_cdc.u_ack_sync.q",
    "ack_seen": "u_cdc.ack_seen",
    "outstanding": "u_cdc.outstanding",
    "link_ready": "u_cdc.link_ready",
    "done_pending": "u_cdc.done_pending",
    "hist_half_hclk": "u_cdc.u_hist_half_sync.q",
}

# Sources of a swap in the result buffer, whose data pins the bench drives
SWAP_SOURCES = (("CUT_SWEEP_DONE", "u_result_buf.sweep_done"),
                ("CUT_SWEEP_SATURATED", "u_result_buf.sweep_saturated"),
                ("CUT_SWEEP_DROPPED", "u_result_buf.sweep_dropped"))


def write_probes(path, instances, outputs, drivers, taken, cut_nets, watch, revision="1", deciding=()):
    """Testbench names of the nets that it drives and watches.

    Registers keep their names through the flow, but the nets on their
    outputs may be renamed by a change, so each net is found from its flop.
    """
    def flop_pin(register, pin):
        return instances[find_flop(instances, taken, register)][1][pin]

    # Where a reset enters the first flop of a synchronizer: D where the flop
    # samples it, RESET_B where it is cleared by it
    def entry(register):
        net = flop_pin(register, "D")
        return flop_pin(register, "RESET_B") if is_tied(instances, drivers, net) else net

    def mux_output(instance):
        if instance not in taken:
            sys.exit("CANNOT RUN: %s is not in the cut" % instance)
        return instances[instance][1]["X"]

    probes = {
        "probe_done_stage": flop_pin("u_cdc.u_done_sync.stage", "Q"),
        "probe_done_synced": flop_pin("u_cdc.u_done_sync.q", "Q"),
        "probe_done_seen": flop_pin("u_cdc.done_seen", "Q"),
        "probe_done_toggle": flop_pin("u_cdc.done_toggle", "Q"),
        "probe_hclk_leaf": flop_pin("u_cdc.done_seen", "CLK"),
        "probe_running_entry": entry("u_cdc.u_hist_running.stage"),
        "probe_req_toggle": flop_pin("u_cdc.req_toggle", "Q"),
    }
    if revision == "1":
        probes["probe_hist_running"] = flop_pin("u_cdc.u_hist_running.released", "Q")
        probes["probe_host_reset_entry"] = entry("u_cdc.u_host_side_reset.stage")
    else:
        # The multiplexer outputs, which scan mode sets to the ports
        probes["probe_hist_running"] = mux_output("u_cdc.u_hist_running.u_bypass")
        probes["probe_hist_half_run"] = mux_output("u_cdc.u_hist_run_sample.u_bypass")
        probes["probe_host_link"] = mux_output("u_cdc.u_host_link_reset.u_bypass")
        probes["probe_hist_link"] = mux_output("u_cdc.u_hist_link_reset.u_bypass")
        probes["probe_half_entry"] = entry("u_cdc.u_hist_run_sample.stage")
        for name, register in PAIRS_2.items():
            probes["probe_" + name] = flop_pin(register, "Q")
    for status in ("irq", "saturated", "dropped"):
        probes["probe_%s_status" % status] = flop_pin("u_ahb.%s_status" % status, "Q")
        probes["probe_%s_set" % status] = flop_pin("u_ahb.%s_status" % status, "D")
    if watch:
        probes["probe_request_valid"] = flop_pin("u_regs.request_valid", "Q")

    probes["probe_sweep_done"] = sweep_done_net(instances, outputs, taken, revision != "1")

    # Registers that the bench compares before and after a cut transfer
    watched = []
    for name in sorted(taken):
        if is_flop(instances[name][0]) and any(name.startswith(prefix) for prefix in watch):
            watched.append((name.split("$")[0], instances[name][1]["Q"]))
    if watch and not watched:
        sys.exit("CANNOT RUN: no flop of the cut starts with %s" % " or ".join(watch))

    with open(path, "w") as out:
        out.write("`define CUT_WIDTH %d\n" % max(len(cut_nets), 1))
        for define, register in (("SWEEP_DONE_NET", "u_result_buf.sweep_done"),
                                 ("HELD_SATURATED_NET", "u_cdc.held_saturated"),
                                 ("HELD_DROPPED_NET", "u_cdc.held_dropped")):
            out.write("`define %s dut.%s\n" % (define, verilog_name(flop_pin(register, "Q"))))
        if revision != "1":
            for define, register in SWAP_SOURCES:
                net = flop_pin(register, "D")
                if net not in cut_nets:
                    sys.exit("CANNOT RUN: the data pin of %s is no input of the cut" % register)
                out.write("`define %s %d\n" % (define, cut_nets.index(net)))
        for probe, net in sorted(probes.items()):
            out.write("wire %s = dut.%s;\n" % (probe, verilog_name(net)))
            print("probe: %s = %s" % (probe, net))
        write_first_flops(out, instances, drivers, taken)
        if deciding:
            write_deciding_flops(out, instances, taken, deciding)
        if watched:
            out.write("\n`define WATCH_WIDTH %d\n" % len(watched))
            out.write("wire [`WATCH_WIDTH-1:0] watch = {\n")
            out.write(",\n".join("  dut.%s" % verilog_name(net) for _, net in reversed(watched)))
            out.write("\n};\n\n")
            out.write("function automatic string watch_name(input int index);\n  case (index)\n")
            for index, (register, _) in enumerate(watched):
                out.write("    %d: return \"%s\";\n" % (index, register))
            out.write("    default: return \"?\";\n  endcase\nendfunction\n")
            print("watch: %d flops of %s" % (len(watched), " ".join(watch)))


def write_first_flops(out, instances, drivers, taken):
    """Metastability of the first flop of every synchronizer.

    The kit's model gives x when a flop's input changes inside its setup or
    hold window, and the x would then pass through the second flop, which
    in silicon resolves it. The first flop of each synchronizer of the cut
    (a register named stage, or one that samples a reset port) therefore
    takes the new value of its input, or keeps its old one where the bench
    asks, until its next clock edge. Other flops keep the model's x, which is
    how a runt shows.

    The second flop of a synchronizer (released) is resolved the same way.
    A release that misses its recovery time gives x there too, although its
    input still holds the reset value, so both values are that one.
    """
    # A reset port through buffers alone
    def from_reset_port(net):
        for _ in range(64):
            if net in RESET_PORTS:
                return True
            driver = drivers.get(net)
            if driver is None or not instances[driver][0].startswith(BUFFERS):
                return False
            net = instances[driver][1]["A"]
        return False

    flops = []
    for name in sorted(taken):
        cell, connections = instances[name]
        if not is_flop(cell):
            continue
        register = name.split("$")[0]
        if register.endswith((".stage", ".released")) or from_reset_port(connections["D"]):
            flops.append((name.split("$")[0], connections))
    if not flops:
        sys.exit("CANNOT RUN: the cut holds no synchronizer")
    out.write("\n// First flops of the synchronizers\n")
    for index, (register, connections) in enumerate(flops):
        q, d, clock = (verilog_name(connections[pin]) for pin in ("Q", "D", "CLK"))
        value = "first_flop_%d" % index
        last = "first_flop_last_%d" % index
        out.write("logic %s;\n" % value)
        out.write("logic %s;\n" % last)
        out.write("initial forever begin\n")
        out.write("  @(dut.%s);\n" % q)
        out.write("  if (dut.%s !== 1'bx) begin\n" % q)
        out.write("    %s = dut.%s;\n" % (last, q))
        out.write("  end else if (resolving && dut.%s !== 1'bx) begin\n" % d)
        out.write("    %s = keep_old_value ? %s : dut.%s;\n" % (value, last, d))
        out.write("    note_first_flop(\"%s\");\n" % register)
        out.write("    force dut.%s = %s;\n" % (q, value))
        out.write("    @(posedge dut.%s);\n" % clock)
        out.write("    #(1.0);\n")
        out.write("    release dut.%s;\n" % q)
        out.write("  end\n")
        out.write("end\n")
        print("first flop: %s" % register)


def write_deciding_flops(out, instances, taken, registers):
    """Flops that alone decide whether a cut transfer goes through.

    Each samples logic that a reset of the other side changes at any phase.
    Where the model gives x, the flop takes the value that its input had
    before the last change, or the new one, as the first flops do.
    """
    out.write("\n// Flops that decide a cut transfer\n")
    for index, register in enumerate(registers):
        connections = instances[find_flop(instances, taken, register)][1]
        q, d, clock = (verilog_name(connections[pin]) for pin in ("Q", "D", "CLK"))
        value = "decide_%d" % index
        before = "decide_before_%d" % index
        now = "decide_now_%d" % index
        out.write("logic %s;\n" % value)
        out.write("logic %s;\n" % before)
        out.write("logic %s;\n" % now)
        out.write("initial forever begin\n")
        out.write("  @(dut.%s);\n" % d)
        out.write("  if (dut.%s !== 1'bx) begin\n" % d)
        out.write("    %s = %s;\n" % (before, now))
        out.write("    %s = dut.%s;\n" % (now, d))
        out.write("  end\n")
        out.write("end\n")
        out.write("initial forever begin\n")
        out.write("  @(dut.%s);\n" % q)
        out.write("  if (dut.%s === 1'bx && resolving && dut.%s !== 1'bx) begin\n" % (q, d))
        out.write("    %s = keep_old_value ? %s : dut.%s;\n" % (value, before, d))
        out.write("    note_first_flop(\"%s\");\n" % register)
        out.write("    force dut.%s = %s;\n" % (q, value))
        out.write("    @(posedge dut.%s);\n" % clock)
        out.write("    #(1.0);\n")
        out.write("    release dut.%s;\n" % q)
        out.write("  end\n")
        out.write("end\n")
        print("deciding flop: %s" % register)


# ---- Mutants -----------------------------------------------------------------

def mutate_e19(instances, outputs, taken):
    """Ties the HIST_RESET input of the IRQ_STATUS set gate to 1.

    The gate is the one cell that takes both sweep_done_hclk and the output of
    u_hist_running, so sweep_set then follows sweep_done_hclk alone.
    """
    sweep_done = sweep_done_net(instances, outputs, taken)
    if "u_cdc.u_hist_running.u_bypass" not in taken:
        sys.exit("CANNOT RUN: mutant E19 needs u_cdc.u_hist_running.u_bypass in the cut")
    running_net = instances["u_cdc.u_hist_running.u_bypass"][1]["X"]

    gates = [name for name in sorted(taken)
             if {sweep_done, running_net} <= set(instances[name][1].values())]
    if len(gates) != 1:
        sys.exit("CANNOT RUN: mutant E19 needs one gate on sweep_done_hclk and hist_running, found %d" % len(gates))
    cell, connections = instances[gates[0]]
    pin = next(pin for pin, net in connections.items() if net == running_net)
    connections[pin] = "1'b1"
    print("mutant E19: pin %s of %s (%s) tied to 1, was %s" % (pin, gates[0], cell, running_net))
    return "%s/%s" % (gates[0], pin)


def mutate_pending(instances, taken):
    """Bypasses done_pending: every load of its output takes its input."""
    flop = find_flop(instances, taken, "u_cdc.done_pending")
    q = instances[flop][1]["Q"]
    d = instances[flop][1]["D"]
    moved = []
    for name in sorted(taken):
        cell, connections = instances[name]
        for pin, net in connections.items():
            if net == q and name != flop:
                connections[pin] = d
                moved.append("%s/%s" % (name, pin))
    if not moved:
        sys.exit("CANNOT RUN: mutant PENDING finds no load of u_cdc.done_pending")
    print("mutant PENDING: %s moved from %s to %s" % (" ".join(moved), q, d))
    return moved


def mutate_held(instances, taken):
    """Loads the held request fields only on host_req.

    host_req is rebuilt as the difference of the input and output of
    req_toggle, and each held flop of the request keeps its value unless it
    is set. The added cells carry the models' own delays.
    """
    toggle = instances[find_flop(instances, taken, "u_cdc.req_toggle")][1]
    instances["mutant_host_req"] = ("sg13g2_xor2_1", {"A": toggle["D"], "B": toggle["Q"], "X": "mutant_host_req"})
    taken["mutant_host_req"] = True
    moved = []
    for name in sorted(taken):
        cell, connections = instances[name]
        register = name.split("$")[0]
        if not is_flop(cell) or not re.match(r"u_cdc\.held_(write|addr|wdata)\b", register):
            continue
        mux = "mutant_held_%d" % len(moved)
        net = mux + "_d"
        instances[mux] = ("sg13g2_mux2_1", {"A0": connections["Q"], "A1": connections["D"],
                                            "S": "mutant_host_req", "X": net})
        taken[mux] = True
        connections["D"] = net
        moved.append("%s/D" % name)
    if not moved:
        sys.exit("CANNOT RUN: mutant HELD finds no held request flop")
    print("mutant HELD: %d held flops load only on host_req" % len(moved))
    return moved


def sdf_name(name):
    return name.replace("\\", "")


def filter_sdf(source, target, taken, bits, renamed, top, module, tied):
    """Keeps the CELL entries of the cut and the wires between its pins.

    A pin tied to a constant loses its wire.
    """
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
                        if wire and sdf_name(wire.group(2)) in tied:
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
    parser.add_argument("--watch", nargs="*", default=[], help="name prefixes of the flops that the bench compares")
    parser.add_argument("--mutant", choices=["E19", "PENDING", "HELD"],
                        help="single change of the cut, E19 as named in eco/eco3/mutants.txt")
    parser.add_argument("--revision", choices=["1", "2.0"], default="1", help="register crossing of 1.x or of 2.0")
    parser.add_argument("--deciding", nargs="*", default=[], help="registers that resolve as first flops do")
    options = parser.parse_args()

    outputs = read_outputs(options.models)
    ports, instances = read_netlist(options.netlist, options.top)
    bits = port_bits(ports)
    taken, cut_nets = cut_cone(instances, outputs, bits, options.keep, options.outputs)
    drivers = {net: name for name, (cell, connections) in instances.items()
               for pin, net in connections.items() if pin in outputs.get(cell, ())}

    # The bench holds scan_en at 0, but the kit's model checks the setup and
    # hold of the scan data pin all the same, and a chain neighbour cleared by
    # a reset would give x there. The scan data pins are therefore tied low.
    tied = set()
    for name in taken:
        cell, connections = instances[name]
        if is_flop(cell) and "SCD" in connections:
            connections["SCD"] = "1'b0"
            tied.add("%s/SCD" % name)
    if options.mutant == "E19":
        tied.add(mutate_e19(instances, outputs, taken))
    elif options.mutant == "PENDING":
        tied.update(mutate_pending(instances, taken))
    elif options.mutant == "HELD":
        tied.update(mutate_held(instances, taken))
    renamed = plain_instances(taken)
    write_netlist(options.out, options.module, ports, instances, taken, cut_nets, renamed)

    flops = sum(1 for name in taken if is_flop(instances[name][0]))
    kept_flops = sum(1 for name, full in taken.items() if full and is_flop(instances[name][0]))
    print("cut: %d cells of %d, %d flops (%d kept whole), %d inputs"
          % (len(taken), len(instances), flops, kept_flops, len(cut_nets)))
    if options.inputs:
        with open(options.inputs, "w") as out:
            for index, net in enumerate(cut_nets):
                out.write("%d %s\n" % (index, net))

    if options.probes:
        write_probes(options.probes, instances, outputs, drivers, taken, cut_nets, options.watch,
                     options.revision, options.deciding)

    if options.sdf:
        cells, wires, dropped, seen = filter_sdf(options.sdf, options.sdf_out, taken, bits, renamed,
                                               options.top, options.module, tied)
        timed = [name for name in taken if instances[name][0] not in ("sg13g2_tiehi", "sg13g2_tielo")
                 and not name.startswith("mutant_")]
        missing = sorted(set(timed) - seen)
        print("sdf: %d cells, %d wires kept, %d entries of other cells dropped" % (cells, wires, dropped))
        if missing:
            print("FAIL: %d cells of the cut have no SDF entry, such as %s" % (len(missing), missing[0]))
            sys.exit(1)


if __name__ == "__main__":
    main()
