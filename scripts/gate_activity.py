# ------------------------------------------------------------------------------
# gate_activity.py
# Clock gate enable shares of a simulation run
# ------------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys
import time
import traceback

PASS = 0
MISS = 1
CANNOT_RUN = 2

MONITOR_LINE = re.compile(r"^GATE (\S+) cycles (\d+) enable (\d+) scan_low (\d+) open (\d+)\s*$")
RUNNING_LINE = re.compile(r"^NOTE running (\S+), hist_clk period ([\d.]+) ns")
BENCH_CYCLES = re.compile(r"^NOTE .* (\d+) hist_clk cycles\s*$")
EXIT_LINE    = re.compile(r"^simulation exit status (\d+)\s*$")


class CannotRun(Exception):
    pass


# ---- Monitor lines -----------------------------------------------------------

def monitor_lines(path, scope, monitor):
    """Counts by gate path below scope, and the lines that start like a
    monitor line but do not parse."""
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    prefix = scope + "."
    suffix = "." + monitor
    gates = {}
    unparsed = []
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if not line.startswith("GATE"):
            continue
        match = MONITOR_LINE.match(line)
        if match is None or not match.group(1).startswith(prefix) or not match.group(1).endswith(suffix):
            unparsed.append(line)
            continue
        path_name = match.group(1)[len(prefix):-len(suffix)]
        counts = tuple(int(match.group(k)) for k in range(2, 6))
        if path_name in gates:
            unparsed.append(line)
            continue
        gates[path_name] = counts
    return gates, unparsed, lines


# ---- Liberty -----------------------------------------------------------------

def liberty_cells(paths):
    """Flop clock pins, buffer and inverter pins, and the output pins of
    integrated clock gates, by cell."""
    flops = {}
    repeaters = {}
    gate_outputs = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CannotRun(f"{path} is missing")
        with open(path) as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            name = match.group(1)
            pins = {}
            pin_starts = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
            for pin_index, pin in enumerate(pin_starts):
                pin_end = pin_starts[pin_index + 1].start() if pin_index + 1 < len(pin_starts) else len(body)
                pin_body = body[pin.end():pin_end]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1).replace(" ", "") if function else "")
            ff = re.search(r"\bff\s*\([^)]*\)\s*\{[^}]*?clocked_on\s*:\s*\"?(\w+)", body)
            if ff:
                flops[name] = ff.group(1)
                continue
            if re.search(r"\bclock_gating_integrated_cell\s*:", body):
                gate_outputs[name] = [pin for pin, (direction, _) in pins.items() if direction == "output"]
                continue
            inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
            outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
            if len(inputs) == 1 and len(outputs) == 1:
                function = pins[outputs[0]][1]
                if function in (inputs[0], f"!{inputs[0]}", f"({inputs[0]})", f"!({inputs[0]})"):
                    repeaters[name] = (inputs[0], outputs[0])
    if not flops:
        raise CannotRun(f"no flops in {' '.join(paths)}")
    return flops, repeaters, gate_outputs


# ---- Netlist -----------------------------------------------------------------

INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", re.S)
DECLARATIONS = ("input", "output", "inout", "wire", "supply0", "supply1")


def bare(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def registers_behind(path, gates, flops, repeaters, gate_outputs):
    """Flops whose clock pin the output of each gate drives, directly or
    through buffers and inverters."""
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)

    loads = {}
    gate_nets = {}
    alias = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in DECLARATIONS or word == "module":
            continue
        if word == "assign":
            match = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", statement)
            if match:
                alias.setdefault(bare(match.group(2)), []).append(bare(match.group(1)))
            continue
        match = INSTANCE.match(statement)
        if match is None:
            continue
        master, instance, body = match.group(1), bare(match.group(2)), match.group(3)
        pins = {pin: bare(net) for pin, net in CONNECTION.findall(body)}
        if master in flops and flops[master] in pins:
            loads.setdefault(pins[flops[master]], []).append(("flop", instance))
        elif master in repeaters and repeaters[master][0] in pins and repeaters[master][1] in pins:
            loads.setdefault(pins[repeaters[master][0]], []).append(("repeater", pins[repeaters[master][1]]))
        elif master in gate_outputs:
            nets = [pins[pin] for pin in gate_outputs[master] if pin in pins]
            gate_nets[instance] = nets

    counts = {}
    for gate in gates:
        cells = [name for name in gate_nets if name.startswith(gate + ".")]
        if len(cells) != 1:
            counts[gate] = None
            continue
        seen = set()
        pending = list(gate_nets[cells[0]])
        registers = 0
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            pending.extend(alias.get(net, []))
            for kind, target in loads.get(net, []):
                if kind == "flop":
                    registers += 1
                else:
                    pending.append(target)
        counts[gate] = registers
    return counts


# ---- Report ------------------------------------------------------------------

def read_bounds(path):
    """Pattern and largest share in percent, one gate pattern a line"""
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    bounds = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            try:
                bounds.append((fields[0], float(fields[1])))
            except (IndexError, ValueError):
                raise CannotRun(f"{path}:{number} is not a pattern and a share: {line.strip()}")
    if not bounds:
        raise CannotRun(f"{path} holds no bound")
    return bounds


def bound_of(name, bounds):
    """Share of the first pattern that matches, where * is a wildcard and
    brackets stand for themselves"""
    for pattern, share in bounds:
        if fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")):
            return share
    return None


def main():
    parser = argparse.ArgumentParser(description="Clock gate enable shares of a simulation run")
    parser.add_argument("--log", required=True, help="log of the bench run with the monitors bound in")
    parser.add_argument("--census", required=True, help="log of the elaboration that lists every gate")
    parser.add_argument("--test", required=True, help="bench run that the log must be of")
    parser.add_argument("--scope", required=True, help="instance path of the design in the bench")
    parser.add_argument("--top", required=True, help="top module of the design")
    parser.add_argument("--monitor", default="u_gate_monitor", help="instance name of the bound monitor")
    parser.add_argument("--sources", default="", help="folder of the simulated sources")
    parser.add_argument("--netlist", default="", help="synthesized netlist, left out until it exists")
    parser.add_argument("--liberty", nargs="*", default=[], help="cell library of the netlist")
    parser.add_argument("--bounds", default="", help="largest share of cycles for each gate, by pattern")
    args = parser.parse_args()
    bounds = read_bounds(args.bounds) if args.bounds else []

    gates, unparsed, lines = monitor_lines(args.log, args.scope, args.monitor)
    census, census_unparsed, _ = monitor_lines(args.census, args.top, args.monitor)
    if census_unparsed or not census:
        raise CannotRun(f"{args.census} lists no gate, or lines it cannot parse")

    # ---- Run ---------------------------------------------------------------

    test = None
    period = None
    for line in lines:
        match = RUNNING_LINE.match(line)
        if match:
            test, period = match.group(1), match.group(2)
    bench_cycles = None
    for line in lines:
        match = BENCH_CYCLES.match(line)
        if match:
            bench_cycles = int(match.group(1))
    passed = any(line.strip() == "BENCH PASS" for line in lines)
    exits = [int(match.group(1)) for match in map(EXIT_LINE.match, lines) if match]

    registers = {}
    if args.netlist:
        flops, repeaters, gate_outputs = liberty_cells(args.liberty)
        registers = registers_behind(args.netlist, census, flops, repeaters, gate_outputs)

    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(args.log)))
    print("clock gate activity of one bench run")
    print(f"{'test':<12} {test or 'unknown'}")
    print(f"{'period':<12} hist_clk {period or 'unknown'} ns")
    print(f"{'simulation':<12} {args.log}, written {stamp}, {'BENCH PASS' if passed else 'no BENCH PASS'}")
    print(f"{'sources':<12} {args.sources or 'unknown'}")
    print(f"{'netlist':<12} {args.netlist or 'n/a'}")
    print(f"{'gates':<12} {len(census)} in the RTL, {len(gates)} monitored")
    if bench_cycles is not None:
        print(f"{'bench':<12} {bench_cycles} hist_clk cycles counted by the bench")
    print("")

    # ---- Table -------------------------------------------------------------

    width = max(len(name) for name in census)
    print(f"{'gate':<{width}} {'registers':>9} {'enabled':>9} {'cycles':>9} {'share':>8} {'bound':>7}")
    over = []
    unbound = []
    weighted_on = 0
    weighted_all = 0
    gated_registers = 0
    for name in sorted(census, key=lambda name: [int(part) if part.isdigit() else part
                                                 for part in re.split(r"(\d+)", name)]):
        count = registers.get(name) if args.netlist else None
        shown = "n/a" if not args.netlist else ("absent" if count is None else str(count))
        if name not in gates:
            print(f"{name:<{width}} {shown:>9} {'-':>9} {'-':>9} {'-':>8}")
            continue
        cycles, _, _, open_cycles = gates[name]
        share = 100.0 * open_cycles / cycles if cycles else 0.0
        bound = bound_of(name, bounds) if bounds else None
        shown_bound = "-" if bound is None else f"{bound:.0f}%"
        print(f"{name:<{width}} {shown:>9} {open_cycles:>9} {cycles:>9} {share:>7.2f}% {shown_bound:>7}")
        if bounds and bound is None:
            unbound.append(name)
        elif bound is not None and share > bound:
            over.append((share, bound, name))
        if count:
            weighted_on += count * open_cycles
            weighted_all += count * cycles
            gated_registers += count
    print("")
    print("enabled counts the cycles of the gate's clock with enable at 1 and scan_en at 0")
    if weighted_all:
        print(f"registers behind gates: {gated_registers}, clocked in "
              f"{100.0 * weighted_on / weighted_all:.2f}% of their cycles")

    # ---- Result ------------------------------------------------------------

    faults = []
    for line in unparsed[:5]:
        faults.append(f"monitor line not understood: {line.strip()}")
    missing = sorted(set(census) - set(gates))
    extra = sorted(set(gates) - set(census))
    if missing:
        faults.append(f"{len(missing)} gates have no monitor line, such as {missing[0]}")
    if extra:
        faults.append(f"{len(extra)} monitored gates are not in the RTL, such as {extra[0]}")
    if len(gates) != len(census):
        faults.append(f"{len(gates)} gates monitored against {len(census)} in the RTL")
    idle = [name for name, counts in gates.items() if counts[0] == 0]
    if idle:
        faults.append(f"{len(idle)} gates saw no clock cycle, such as {idle[0]}")
    if test != args.test:
        faults.append(f"the log is of the run {test}, not {args.test}")
    if not passed:
        faults.append("the bench run did not pass")
    if exits != [0]:
        faults.append(f"the simulator's exit status is {exits[-1] if exits else 'not in the log'}")
    if args.bounds:
        print(f"bound: the largest share that the workload allows each gate ({args.bounds})")
    if unbound:
        faults.append(f"{len(unbound)} gates have no bound, such as {unbound[0]}")
    for share, bound, name in sorted(over, reverse=True)[:10]:
        faults.append(f"{name} is open in {share:.2f}% of the cycles, over its bound of {bound:.0f}%")
    if args.netlist:
        absent = [name for name in census if registers.get(name) is None]
        if absent:
            faults.append(f"{len(absent)} gates are not found once in {args.netlist}, such as {absent[0]}")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"RESULT gate activity: FAIL, {len(faults)} faults")
        return MISS
    print(f"RESULT gate activity: passed, {len(gates)} gates over {args.test}")
    return PASS


def run():
    try:
        status = main()
    except CannotRun as error:
        print(f"CANNOT RUN: {error}")
        status = CANNOT_RUN
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print("CANNOT RUN: the report stopped on an error")
        status = CANNOT_RUN
    sys.stdout.flush()
    sys.exit(status)


run()
