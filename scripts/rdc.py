#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# rdc.py
# Reset-domain crossings of a gate netlist against their list
# ------------------------------------------------------------------------------

import argparse
import itertools
import os
import re
import sys
import tomllib

PASS, MISS, CANNOT_RUN = 0, 1, 2

# Functional mode: the scan controls hold these values
FUNCTIONAL = {"scan_mode": 0, "scan_en": 0}

# Reset ports and the value at which each is asserted
RESET_PORTS = {"hist_rst_n": 0, "hresetn": 0}

# Register names lose the suffix that synthesis gives the flop, so that one
# pattern matches the synthesized and the routed netlists
FLOP_SUFFIX = re.compile(r"\$.*$")

# The two flops of a synchronizer stand for it in the names of resets
SYNCHRONIZER_FLOPS = (".stage", ".released", ".q")

# Schemes whose condition the netlist shows; the others stand on the reason
# that the list gives
STRUCTURAL_SCHEMES = ("a", "b")
SCHEMES = {}


class CannotRun(Exception):
    pass


# ---- Liberty -----------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|[{}();:,\n]|[^\s{}();:,"]+')


def liberty_groups(path):
    """Nested groups of a Liberty file as (name, arguments, attributes,
    children), attributes holding the simple ones."""
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = ("root", [], {}, [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise CannotRun(f"{path}: unbalanced braces")
            index += 1
            continue
        if token in (";", "\n"):
            index += 1
            continue
        if index + 1 < count and tokens[index + 1] == ":":
            value = []
            index += 2
            while index < count and tokens[index] not in (";", "}", "\n"):
                value.append(tokens[index])
                index += 1
            stack[-1][2][token] = " ".join(value).strip('"')
            continue
        if index + 1 < count and tokens[index + 1] == "(":
            close = tokens.index(")", index + 2)
            arguments = [word.strip('"') for word in tokens[index + 2:close] if word not in (",", "\n")]
            index = close + 1
            while index < count and tokens[index] == "\n":
                index += 1
            if index < count and tokens[index] == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index += 1
            continue
        index += 1
    if len(stack) != 1:
        raise CannotRun(f"{path}: unbalanced braces")
    return root


class Expression:
    """A Liberty function compiled to a function of a dict of 0 and 1."""

    TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")

    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if match is None:
                raise CannotRun(f"function not understood: {text}")
            self.tokens.append(match.group(1))
            position = match.end()
            if position < len(text) and text[position].isspace() and text[position:].strip():
                self.tokens.append(" ")
        self.position = 0
        self.names = []
        code = self.parse_or()
        if self.position != len(self.tokens):
            raise CannotRun(f"function not understood: {text}")
        self.function = eval(f"lambda v: {code}")

    def peek(self):
        while self.position < len(self.tokens) and self.tokens[self.position] == " ":
            self.position += 1
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def parse_or(self):
        code = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.position += 1
            code = f"({code} | {self.parse_xor()})"
        return code

    def parse_xor(self):
        code = self.parse_and()
        while self.peek() == "^":
            self.position += 1
            code = f"({code} ^ {self.parse_and()})"
        return code

    def parse_and(self):
        code = self.parse_unary()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.position += 1
            elif token is None or token in ("+", "|", "^", ")"):
                return code
            code = f"({code} & {self.parse_unary()})"

    def parse_unary(self):
        token = self.peek()
        if token == "!":
            self.position += 1
            code = f"(1 ^ {self.parse_unary()})"
        elif token == "(":
            self.position += 1
            code = self.parse_or()
            if self.peek() != ")":
                raise CannotRun(f"function not understood: {self.text}")
            self.position += 1
        elif token in ("0", "1"):
            self.position += 1
            code = token
        elif token is not None and (token[0].isalpha() or token[0] == "_"):
            self.position += 1
            if token not in self.names:
                self.names.append(token)
            code = f"v[{token!r}]"
        else:
            raise CannotRun(f"function not understood: {self.text}")
        while self.peek() == "'":
            self.position += 1
            code = f"(1 ^ {code})"
        return code


class Master:
    """What the crossing analysis needs of one library cell."""

    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.inputs = set()
        self.outputs = {}
        self.buses = {}
        self.clock = None
        self.clear = None
        self.clear_active = 0
        self.next_state = None
        self.enables = []
        self.clocks = set()
        self.sensitive_cache = {}

    def sensitive(self, output, known):
        """Inputs whose change can change the output, given the inputs held
        at a constant, and the output value if it is a constant."""
        key = (output, known)
        if key in self.sensitive_cache:
            return self.sensitive_cache[key]
        function = self.outputs[output] if output in self.outputs else self.next_state
        if function is None:
            result = (frozenset(self.inputs), None)
            self.sensitive_cache[key] = result
            return result
        held = dict(known)
        free = [name for name in function.names if name not in held]
        values = set()
        sensitive = set()
        for bits in itertools.product((0, 1), repeat=len(free)):
            values_in = dict(held)
            values_in.update(zip(free, bits))
            value = function.function(values_in)
            values.add(value)
            for name in free:
                if name in sensitive:
                    continue
                flipped = dict(values_in)
                flipped[name] ^= 1
                if function.function(flipped) != value:
                    sensitive.add(name)
        constant = values.pop() if len(values) == 1 else None
        result = (frozenset(sensitive), constant)
        self.sensitive_cache[key] = result
        return result


def read_masters(paths):
    masters = {}
    for path in paths:
        root = liberty_groups(path)
        for library in root[3]:
            for group in library[3]:
                if group[0] != "cell":
                    continue
                master = Master(group[1][0])
                read_master(master, group)
                masters[master.name] = master
    if not masters:
        raise CannotRun("the libraries hold no cells")
    return masters


# Kind, clock attribute and data attribute of each storage group
STORAGE = {"ff": ("flop", "clocked_on", "next_state"), "latch": ("latch", "enable", "data_in")}


def read_master(master, cell):
    attributes = cell[2]
    for child in cell[3]:
        if child[0] == "pin":
            read_pin(master, child[1][0], child)
        elif child[0] == "bus":
            name = child[1][0]
            direction = child[2].get("direction")
            if direction is None:
                direction = next((pin[2].get("direction") for pin in child[3] if pin[0] == "pin"), None)
            if direction == "input":
                master.inputs.add(name)
            elif direction == "output":
                master.outputs[name] = None
            master.buses[name] = True
        elif child[0] in STORAGE:
            master.kind, clock, data = STORAGE[child[0]]
            master.clock = Expression(child[2][clock]).names[0]
            master.next_state = Expression(child[2][data])
            if "clear" in child[2]:
                clear = Expression(child[2]["clear"])
                master.clear = clear.names[0]
                master.clear_active = 0 if clear.function({master.clear: 0}) else 1
        elif child[0] == "memory":
            master.kind = "macro"
    if "clock_gating_integrated_cell" in attributes:
        master.kind = "gate"
    if master.kind == "comb":
        functions = [function for function in master.outputs.values() if function is not None]
        if not master.outputs:
            master.kind = "physical"
        elif len(master.outputs) == 1 and functions and functions[0].text.strip() in ("0", "1"):
            master.kind = "tie"
    if master.kind in ("flop", "latch"):
        for output in master.outputs:
            master.outputs[output] = None


def read_pin(master, name, pin):
    attributes = pin[2]
    direction = attributes.get("direction")
    if direction == "input":
        master.inputs.add(name)
        if attributes.get("clock_gate_clock_pin") == "true":
            master.clock = name
        if attributes.get("clock_gate_enable_pin") == "true" or "clock_gate_test_pin" in attributes:
            master.enables.append(name)
        if attributes.get("clock") == "true":
            master.clocks.add(name)
    elif direction == "output":
        function = attributes.get("function")
        master.outputs[name] = Expression(function) if function else None
        if attributes.get("clock_gate_out_pin") == "true":
            master.outputs[name] = None


# ---- Netlist -----------------------------------------------------------------

DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_]\w*)\s*\(([^()]*)\)")
CONSTANT = re.compile(r"^(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)$")
ASSIGN = re.compile(r"^assign\s+(.+?)\s*=\s*(.+)$", re.S)


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


class Netlist:
    """A flat gate netlist as numbered nets, cells and their pins."""

    def __init__(self, path, masters):
        if not os.path.isfile(path):
            raise CannotRun(f"{path} is missing")
        self.path = path
        self.net_index = {}
        self.net_names = []
        self.vectors = {}
        self.inputs = []
        self.outputs = []
        self.cells = []
        self.constants = {}
        self.assigns = []
        self.read(path, masters)
        self.connect()

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
        return index

    def constant_net(self, value):
        index = self.net(f"<constant {value}>")
        self.constants[index] = value
        return index

    def bits(self, text):
        """Net indices of one connection, most significant bit first."""
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            if not text.endswith("}"):
                raise CannotRun(f"{self.path}: concatenation not understood: {text[:60]}")
            result = []
            for part in split_concatenation(text[1:-1]):
                result.extend(self.bits(part))
            return result
        match = CONSTANT.match(text.replace(" ", ""))
        if match:
            width = int(match.group(1))
            base = {"b": 2, "h": 16, "d": 10}[match.group(2)]
            value = int(re.sub(r"[xXzZ_]", "0", match.group(3)), base)
            return [self.constant_net((value >> bit) & 1) for bit in reversed(range(width))]
        name = plain(text)
        if not text.startswith("\\"):
            name = name.replace(" ", "")
        if name in self.vectors:
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return [self.net(f"{name}[{bit}]") for bit in range(high, low + step, step)]
        return [self.net(name)]

    def read(self, path, masters):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?<!\\)//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        if not re.search(r"\bendmodule\b", text):
            raise CannotRun(f"{path} has no endmodule, so it is cut short")
        modules = 0
        ended = False
        for statement in text.split(";"):
            statement = statement.strip()
            if statement.startswith("endmodule"):
                ended = True
                statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            if ended:
                raise CannotRun(f"{path} holds text after endmodule, and only a flat netlist is read")
            word = statement.split(None, 1)[0]
            if word == "module":
                modules += 1
                if modules > 1:
                    raise CannotRun(f"{path} holds more than one module, and only a flat netlist is read")
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, _, high, low, names = declaration.groups()
                for name in re.findall(r"\\\S+|[A-Za-z_][\w$]*", names):
                    name = plain(name)
                    if high is not None:
                        self.vectors[name] = (int(high), int(low))
                    if kind in ("input", "output"):
                        (self.inputs if kind == "input" else self.outputs).append(name)
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.assigns.append((assign.group(1), assign.group(2)))
                continue
            instance = INSTANCE.match(statement)
            if instance is None:
                raise CannotRun(f"{path}: statement not understood: {statement[:80]}")
            master_name, name, body = instance.groups()
            master = masters.get(master_name)
            if master is None:
                raise CannotRun(f"{path}: cell {master_name} of {plain(name)} is in no library")
            pins = {}
            for pin, connection in CONNECTION.findall(body):
                if pin not in master.inputs and pin not in master.outputs:
                    raise CannotRun(f"{path}: {master_name} has no pin {pin} ({plain(name)})")
                pins[pin] = connection
            self.cells.append([master, plain(name), pins])
        if modules != 1 or not self.cells:
            raise CannotRun(f"{path} holds no module with instances")

    def connect(self):
        """Resolves connections to nets now that every vector is declared. An
        assign becomes a buffer."""
        buffer = Master("assign")
        buffer.inputs.add("A")
        buffer.outputs["X"] = Expression("A")
        for target, source in self.assigns:
            targets = self.bits(target)
            sources = self.bits(source)
            if len(targets) != len(sources):
                raise CannotRun(f"{self.path}: assign of {len(sources)} bits to {len(targets)}")
            for left, right in zip(targets, sources):
                self.cells.append([buffer, f"assign {self.net_names[left]}", {"A": right, "X": left}])
        self.driver = {}
        self.loads = {}
        for name in self.inputs:
            for index in self.bits(name):
                self.driver[index] = ("port", name)
        for number, cell in enumerate(self.cells):
            master, name, connections = cell
            if master.name == "assign":
                pins = connections
            else:
                pins = {}
                for pin, connection in connections.items():
                    nets = self.bits(connection)
                    if pin in master.buses:
                        width = len(nets)
                        for offset, index in enumerate(nets):
                            pins[f"{pin}[{width - 1 - offset}]"] = index
                    elif len(nets) == 1:
                        pins[pin] = nets[0]
                    elif nets:
                        raise CannotRun(f"{self.path}: pin {pin} of {name} takes {len(nets)} bits")
                cell[2] = pins
            for pin, index in pins.items():
                if pin.split("[")[0] in master.outputs:
                    if index in self.driver:
                        other = self.driver[index]
                        other = other[1] if other[0] == "port" else self.cells[other[0]][1]
                        raise CannotRun(f"{self.path}: net {self.net_names[index]} has two drivers "
                                        f"({other} and {name})")
                    self.driver[index] = (number, pin)
                else:
                    self.loads.setdefault(index, []).append((number, pin))


def split_concatenation(text):
    parts = []
    depth = 0
    current = []
    for character in text:
        if character == "," and depth == 0:
            parts.append("".join(current))
            current = []
            continue
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        current.append(character)
    parts.append("".join(current))
    return [part for part in parts if part.strip()]


# ---- Functional view ---------------------------------------------------------

REGISTER_KINDS = ("flop", "latch")


def register_name(name):
    return FLOP_SUFFIX.sub("", name)


def synchronizer_name(name):
    name = re.sub(r"\[\d+\]$", "", register_name(name))
    for flop in SYNCHRONIZER_FLOPS:
        if name.endswith(flop):
            return name[: -len(flop)]
    return name


def unit_name(name):
    """The instance that holds a register, with generate indices folded."""
    path = register_name(name).split("/")[0]
    unit = path.rsplit(".", 1)[0] if "." in path else "(top)"
    return re.sub(r"\[\d+\]", "[*]", unit)


def extend(chain, name):
    return chain if chain and chain[-1] == name else chain + (name,)


def dominate(terms):
    """An assertion through a clock can't come before the asynchronous one of
    the same reset port, so it is dropped where both reach a register."""
    direct = {origin for origin, timing, _ in terms if timing == "async"}
    return frozenset(term for term in terms if term[1] == "async" or term[0] not in direct)


def term_text(term):
    origin, timing, chain = term
    text = f"{origin} async" if timing == "async" else f"{origin} sync {timing}"
    return text + (f" via {' > '.join(chain)}" if chain else "")


class Design:
    """Constants, clocks and resets of the netlist in functional mode."""

    def __init__(self, netlist, sampled=False):
        sys.setrecursionlimit(100000)
        self.netlist = netlist
        self.sampled = sampled
        self.cells = netlist.cells
        self.values = dict(netlist.constants)
        self.ports = set(netlist.inputs) | set(netlist.outputs)
        for port, value in FUNCTIONAL.items():
            if port in self.ports:
                for index in netlist.bits(port):
                    self.values[index] = value
        self.output_nets = {index for port in netlist.outputs for index in netlist.bits(port)}
        self.known_cache = {}
        self.propagate()
        self.registers = [number for number, cell in enumerate(self.cells) if cell[0].kind in REGISTER_KINDS]
        self.macros = [number for number, cell in enumerate(self.cells) if cell[0].kind == "macro"]
        self.clock_cache = {}
        self.trace_cache = {}
        self.term_cache = {}
        self.clear_cache = {}
        self.sample_cache = {}
        self.fanin_cache = {}
        self.live_cache = {}

    # Constants

    def known(self, number):
        cached = self.known_cache.get(number)
        if cached is None:
            master, _, pins = self.cells[number]
            cached = tuple(sorted((pin, self.values[index]) for pin, index in pins.items()
                                  if pin in master.inputs and index in self.values))
            self.known_cache[number] = cached
        return cached

    def propagate(self):
        work = list(self.values)
        for number, (master, _, pins) in enumerate(self.cells):
            if master.kind == "tie":
                for pin, index in pins.items():
                    if pin in master.outputs:
                        self.values[index] = int(master.outputs[pin].function({}))
                        work.append(index)
        while work:
            index = work.pop()
            for number, _ in self.netlist.loads.get(index, ()):
                master, _, pins = self.cells[number]
                if master.kind != "comb":
                    continue
                self.known_cache.pop(number, None)
                known = self.known(number)
                for pin, output in pins.items():
                    if pin in master.outputs and output not in self.values and master.outputs[pin] is not None:
                        constant = master.sensitive(pin, known)[1]
                        if constant is not None:
                            self.values[output] = constant
                            work.append(output)

    def evaluate(self, index, assignment):
        """Value of a net that only ports and constants reach through logic,
        for the given port values, or None."""
        if index in self.values:
            return self.values[index]
        driver = self.netlist.driver.get(index)
        if driver is None:
            return None
        if driver[0] == "port":
            return assignment.get(driver[1])
        number, pin = driver
        master, _, pins = self.cells[number]
        function = master.outputs.get(pin)
        if master.kind not in ("comb", "tie") or function is None:
            return None
        inputs = {}
        for name in function.names:
            if name not in pins:
                return None
            value = self.evaluate(pins[name], assignment)
            if value is None:
                return None
            inputs[name] = value
        return function.function(inputs)

    def sensitive_inputs(self, number, output):
        master = self.cells[number][0]
        return master.sensitive(output, self.known(number))[0]

    def data_pins(self, number):
        """Inputs of a register that reach its state in functional mode."""
        master, _, pins = self.cells[number]
        inputs = self.sensitive_inputs(number, "next_state")
        return [pin for pin in inputs if pin in pins and pins[pin] not in self.values]

    # Backward traces

    def trace(self, index):
        """Ports and register outputs that reach a net through logic, and the
        clock gates on the way."""
        cached = self.trace_cache.get(index)
        if cached is not None:
            return cached
        self.trace_cache[index] = (frozenset(), frozenset(), frozenset())
        ports, registers, gates = set(), set(), set()
        if index not in self.values:
            driver = self.netlist.driver.get(index)
            if driver is None:
                pass
            elif driver[0] == "port":
                ports.add(driver[1])
            else:
                number, pin = driver
                master, _, pins = self.cells[number]
                if master.kind in REGISTER_KINDS or master.kind == "macro":
                    registers.add(number)
                else:
                    if master.kind == "gate":
                        gates.add(number)
                        inputs = [master.clock]
                    else:
                        inputs = self.sensitive_inputs(number, pin)
                    for name in inputs:
                        if name in pins:
                            more = self.trace(pins[name])
                            ports |= more[0]
                            registers |= more[1]
                            gates |= more[2]
        result = (frozenset(ports), frozenset(registers), frozenset(gates))
        self.trace_cache[index] = result
        return result

    def clock(self, number):
        cached = self.clock_cache.get(number)
        if cached is None:
            master, _, pins = self.cells[number]
            names = [master.clock] if master.kind != "macro" else sorted(master.clocks)
            ports, gates = set(), set()
            for name in names:
                for pin in (pin for pin in pins if pin.split("[")[0] == name):
                    traced = self.trace(pins[pin])
                    ports |= traced[0]
                    gates |= traced[2]
            cached = (" ".join(sorted(ports)) or "none", frozenset(gates))
            self.clock_cache[number] = cached
        return cached

    # Resets

    def clear_terms(self, number, depth=0):
        """How the assertion of a register's clear reaches it: each term is a
        reset port, the clock that it is sampled on (or async) and the
        synchronizers that it passes."""
        cached = self.clear_cache.get(number)
        if cached is not None:
            return cached
        master, _, pins = self.cells[number]
        terms = set()
        if master.clear is not None and master.clear in pins and pins[master.clear] not in self.values:
            ports, registers, _ = self.trace(pins[master.clear])
            terms |= self.port_terms(pins[master.clear], ports, registers, master.clear_active)
            for source in registers:
                for origin, timing, chain in self.q_terms(source, depth + 1):
                    terms.add((origin, timing, extend(chain, synchronizer_name(self.cells[source][1]))))
        result = dominate(terms)
        self.clear_cache[number] = result
        return result

    def port_terms(self, index, ports, registers, active):
        """The ports that assert a clear net. Where only reset ports reach it
        and it asserts only once several of them are asserted together, the
        term names that group, as in "hist_rst_n and hresetn"; any other
        function gives one term for each port."""
        single = {(port, "async", ()) for port in ports}
        order = sorted(ports)
        if len(order) < 2 or registers or len(order) > 6 or any(port not in RESET_PORTS for port in order):
            return single
        asserted = {}
        for bits in itertools.product((0, 1), repeat=len(order)):
            group = frozenset(port for port, bit in zip(order, bits) if bit)
            assignment = {port: RESET_PORTS[port] if port in group else 1 - RESET_PORTS[port] for port in order}
            value = self.evaluate(index, assignment)
            if value is None:
                return single
            asserted[group] = value == active
        groups = [group for group, value in asserted.items() if value
                  and not any(asserted[group - {port}] for port in group)]
        # Only a clear that grows with the ports asserted is read as a group
        monotone = all(asserted[group | {port}] for group, value in asserted.items() if value for port in order)
        if not groups or not monotone:
            return single
        return {(" and ".join(sorted(group)), "async", ()) for group in groups}

    def sample_terms(self, number):
        """Where a register samples reset ports on its data pins, directly or
        through other such registers and nothing else: each port with the
        clock of the register and the samplers on the way."""
        cached = self.sample_cache.get(number)
        if cached is not None:
            return cached
        self.sample_cache[number] = frozenset()
        terms = set()
        clock = self.clock(number)[0]
        for pin in self.data_pins(number):
            ports, registers, _ = self.trace(self.cells[number][2][pin])
            if any(port not in RESET_PORTS for port in ports):
                terms = set()
                break
            terms |= {(port, clock, ()) for port in ports}
            sampled = True
            for source in registers:
                upstream = self.sample_terms(source)
                if not upstream:
                    sampled = False
                    break
                for origin, _, chain in upstream:
                    terms.add((origin, clock, extend(chain, synchronizer_name(self.cells[source][1]))))
            if not sampled:
                terms = set()
                break
        result = frozenset(terms)
        self.sample_cache[number] = result
        return result

    def source_terms(self, number):
        """Reset terms that change a register: its clear, and where the list
        asks for it, the reset ports that it samples."""
        terms = self.clear_terms(number)
        if self.sampled:
            terms = terms | self.sample_terms(number)
        return terms

    def q_terms(self, number, depth):
        """What can assert the output of a register that serves as a reset:
        its own clear at once, and what it samples at an edge of its clock."""
        cached = self.term_cache.get(number)
        if cached is not None:
            return cached
        master = self.cells[number][0]
        if master.kind == "macro" or depth > 8:
            return frozenset()
        self.term_cache[number] = frozenset()
        cleared = self.clear_terms(number, depth)
        sampled = set()
        clock = self.clock(number)[0]
        for pin in self.data_pins(number):
            ports, registers, _ = self.trace(self.cells[number][2][pin])
            sampled |= {(port, clock, ()) for port in ports}
            for source in registers:
                for origin, _, chain in self.q_terms(source, depth + 1):
                    sampled.add((origin, clock, extend(chain, synchronizer_name(self.cells[source][1]))))
        # A reset that clears the register reaches it before any sample of it
        origins = {term[0] for term in cleared}
        result = dominate(set(cleared) | {term for term in sampled if term[0] not in origins})
        self.term_cache[number] = result
        return result

    # Forward reach

    def fanin(self, index):
        """Cleared registers whose output reaches a net through logic."""
        cached = self.fanin_cache.get(index)
        if cached is not None:
            return cached
        self.fanin_cache[index] = frozenset()
        result = frozenset()
        driver = self.netlist.driver.get(index)
        if index not in self.values and driver is not None and driver[0] != "port":
            number, pin = driver
            master, _, pins = self.cells[number]
            if master.kind in REGISTER_KINDS:
                if self.source_terms(number):
                    result = frozenset((number,))
            elif master.kind in ("comb", "tie"):
                parts = [self.fanin(pins[name]) for name in self.sensitive_inputs(number, pin) if name in pins]
                parts = [part for part in parts if part]
                if len(parts) == 1:
                    result = parts[0]
                elif parts:
                    result = frozenset().union(*parts)
        self.fanin_cache[index] = result
        return result

    def live(self, index):
        """Whether a net reaches a port, a register or a macro in functional
        mode; scan paths and lockup latches end nowhere."""
        cached = self.live_cache.get(index)
        if cached is not None:
            return cached
        self.live_cache[index] = False
        result = index in self.output_nets
        for number, pin in self.netlist.loads.get(index, ()):
            if result:
                break
            master, _, pins = self.cells[number]
            if master.kind == "macro":
                result = True
            elif master.kind in REGISTER_KINDS:
                result = pin in (master.clock, master.clear) or pin in self.data_pins(number)
            elif master.kind == "gate":
                if pin == master.clock or pin in self.sensitive_enables(number):
                    result = any(self.live(output) for name, output in pins.items() if name in master.outputs)
            elif master.kind == "comb":
                for name, output in pins.items():
                    if name in master.outputs and pin in self.sensitive_inputs(number, name):
                        if self.live(output):
                            result = True
                            break
        self.live_cache[index] = result
        return result

    def sensitive_enables(self, number):
        master, _, pins = self.cells[number]
        return [pin for pin in master.enables if pin in pins and pins[pin] not in self.values]

    def destinations(self):
        """Each register and macro with the nets that reach its state: data
        pins, clock gate enables and macro inputs."""
        for number in self.registers:
            master, name, pins = self.cells[number]
            outputs = [index for pin, index in pins.items() if pin in master.outputs]
            if not any(self.live(index) for index in outputs):
                continue
            nets = [pins[pin] for pin in self.data_pins(number)]
            for gate in self.clock(number)[1]:
                nets.extend(self.cells[gate][2][pin] for pin in self.sensitive_enables(gate))
            yield number, register_name(name), nets
        for number in self.macros:
            master, name, pins = self.cells[number]
            by_pin = {}
            for pin, index in pins.items():
                base = pin.split("[")[0]
                if base in master.inputs and base not in master.clocks and index not in self.values:
                    by_pin.setdefault(base, []).append(index)
            for gate in self.clock(number)[1]:
                by_pin.setdefault("clock gate", []).extend(
                    self.cells[gate][2][pin] for pin in self.sensitive_enables(gate))
            for base, nets in by_pin.items():
                yield number, f"{name}/{base}", nets


# ---- Crossings ---------------------------------------------------------------

def find_crossings(design):
    """Triples of source register, destination and reset term, where the
    term clears the source and not the destination at the same moment."""
    crossings = {}
    for number, name, nets in design.destinations():
        cell_terms = design.source_terms(number) if design.cells[number][0].kind in REGISTER_KINDS else frozenset()
        sources = set()
        for index in nets:
            sources |= design.fanin(index)
        for source in sources:
            if source == number:
                continue
            # A register cleared through the source itself is in reset
            # whenever the source is, whatever reaches it as data
            through = synchronizer_name(design.cells[source][1])
            for term in design.source_terms(source):
                if term in cell_terms or (term[0], term[1], extend(term[2], through)) in cell_terms:
                    continue
                crossings[(source, name, term)] = number
    return crossings


class Entry:
    """One row of the list of crossings."""

    def __init__(self, table, path, position):
        missing = [key for key in ("reset", "source", "destination", "scheme", "reason") if key not in table]
        if missing:
            raise CannotRun(f"{path}: crossing {position} has no {', '.join(missing)}")
        self.name = table.get("name", f"crossing {position}")
        self.resets = as_list(table["reset"])
        self.sources = as_list(table["source"])
        self.destinations = as_list(table["destination"])
        self.scheme = str(table["scheme"])
        self.reason = " ".join(str(table["reason"]).split())
        if self.scheme not in SCHEMES:
            raise CannotRun(f"{path}: {self.name} names scheme {self.scheme}, which the [schemes] table "
                            f"does not define")
        self.patterns = ([glob(pattern) for pattern in self.resets], [glob(pattern) for pattern in self.sources],
                         [glob(pattern) for pattern in self.destinations])
        self.count = 0
        self.failed = {}


def glob(pattern):
    """A pattern in which only * is special, so that generate indices such
    as g_bank[3] are written as they stand."""
    return re.compile("".join(".*" if part == "*" else re.escape(part) for part in re.split(r"(\*)", pattern)) + "$")


def as_list(value):
    return [value] if isinstance(value, str) else [str(item) for item in value]


def read_list(path):
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        raise CannotRun(f"{path}: {error}")
    SCHEMES.clear()
    SCHEMES.update({str(key): " ".join(str(value).split()) for key, value in data.get("schemes", {}).items()})
    missing = [scheme for scheme in STRUCTURAL_SCHEMES if scheme not in SCHEMES]
    if missing:
        raise CannotRun(f"{path}: the [schemes] table does not define {', '.join(missing)}")
    entries = [Entry(table, path, position) for position, table in enumerate(data.get("crossing", []), 1)]
    if not entries:
        raise CannotRun(f"{path} lists no crossing")
    sampled = data.get("sampled_resets", False)
    if not isinstance(sampled, bool):
        raise CannotRun(f"{path}: sampled_resets must be true or false")
    return entries, sampled


def matches(patterns, text):
    return any(pattern.match(text) for pattern in patterns)


def scheme_holds(design, scheme, source, destination, term):
    """The structural condition of schemes a and b, or None where the
    scheme stands on its reason."""
    if scheme == "a":
        return term[1] != "async" and term[1] == design.clock(source)[0]
    if scheme == "b":
        if term[1] != "async" or destination is None:
            return False
        first = term[2][:1]
        ports = set(term[0].split(" and "))
        for other in design.clear_terms(destination):
            if other[1] != "async":
                continue
            if other[0] == term[0] and other[2][:1] == first:
                return True
            # A group of ports clears the source only while each of them is
            # asserted, so a clear of the destination by the same group or a
            # part of it is asserted no later and held while the source changes
            if len(ports) > 1 and set(other[0].split(" and ")) <= ports:
                return True
        return False
    return None


def classify(design, crossings, entries):
    """Matches each crossing with the first entry that covers it."""
    reset_cache, source_cache, destination_cache = {}, {}, {}

    def mask(cache, key, index):
        value = cache.get(key)
        if value is None:
            value = 0
            for position, entry in enumerate(entries):
                if matches(entry.patterns[index], key):
                    value |= 1 << position
            cache[key] = value
        return value

    unlisted = {}
    for (source, destination, term), number in crossings.items():
        source_name = register_name(design.cells[source][1])
        candidates = mask(reset_cache, term_text(term), 0) & mask(source_cache, source_name, 1) \
            & mask(destination_cache, destination, 2)
        if candidates:
            position = (candidates & -candidates).bit_length() - 1
            entry = entries[position]
            entry.count += 1
            target = number if design.cells[number][0].kind in REGISTER_KINDS else None
            if scheme_holds(design, entry.scheme, source, target, term) is False:
                add_row(design, entry.failed, source_name, destination, term, number)
            continue
        add_row(design, unlisted, source_name, destination, term, number)
    return unlisted


def add_row(design, rows, source_name, destination, term, number):
    """Gathers crossings by reset term and the units at both ends."""
    target_terms = design.source_terms(number) if design.cells[number][0].kind in REGISTER_KINDS else ()
    key = (term_text(term), unit_name(source_name), unit_name(destination),
           ", ".join(sorted(term_text(other) for other in target_terms)) or "no reset")
    row = rows.setdefault(key, {"count": 0, "sources": set(), "destinations": set()})
    row["count"] += 1
    row["sources"].add(re.sub(r"\[\d+\]", "", source_name))
    row["destinations"].add(re.sub(r"\[\d+\]", "", destination))


def row_lines(prefix, rows):
    lines = []
    for (term, source_unit, destination_unit, destination_reset), row in sorted(rows.items()):
        lines.append(f"{prefix}: under {term}: {source_unit} ({examples(source_unit, row['sources'])}) -> "
                     f"{destination_unit} ({examples(destination_unit, row['destinations'])}) "
                     f"[{destination_reset}], {row['count']} crossings")
    return lines


# ---- Report ------------------------------------------------------------------

def examples(unit, names, limit=6):
    """Register names without the unit that holds them, a few at most."""
    folded = re.escape(unit).replace(re.escape("[*]"), r"\[\d+\]")
    names = sorted({re.sub(rf"^{folded}[./]", "", name) for name in names})
    shown = ", ".join(names[:limit])
    return shown + (f" and {len(names) - limit} more" if len(names) > limit else "")


def reset_table(design):
    classes = {}
    for number in design.registers:
        terms = design.clear_terms(number)
        key = (design.clock(number)[0], tuple(sorted(term_text(term) for term in terms)))
        entry = classes.setdefault(key, {"count": 0, "units": set()})
        entry["count"] += 1
        entry["units"].add(unit_name(design.cells[number][1]))
    return classes


def check(args):
    masters = read_masters(args.liberty)
    netlist = Netlist(args.netlist, masters)
    entries, sampled_resets = read_list(args.crossings)
    design = Design(netlist, sampled_resets)
    for port in ("hist_rst_n", "hresetn", "hist_clk", "hclk"):
        if port not in netlist.inputs:
            raise CannotRun(f"{args.netlist} has no input {port}")
    crossings = find_crossings(design)
    unlisted = classify(design, crossings, entries)

    print(f"netlist: {args.netlist}, {len(netlist.cells)} cells, {len(design.registers)} registers, "
          f"{len(design.macros)} macros")
    print(f"list: {args.crossings}, {len(entries)} entries")
    print("note: functional mode, scan_mode and scan_en held at 0. In scan mode every reset comes from its "
          "port through the bypass multiplexers, and that mode is left to the scan checks.")
    print("note: every reset is released just after an edge of the clock of the registers that it clears, "
          "hresetn by the bus and the others by their synchronizers, so release is timed and only the "
          "assertion is checked here.")
    print("note: a reset term of several ports joined by 'and' clears only while each of them is asserted.")
    if sampled_resets:
        print("note: the list asks for sampled resets, so a register that samples a reset port, directly or "
              "through other samplers, is a source of that port's term on its own clock.")

    for scheme, text in SCHEMES.items():
        print(f"scheme {scheme}: {text}")

    # Resets
    print()
    print("---- Resets " + "-" * 66)
    classes = reset_table(design)
    print(f"{'clock':<9} {'registers':>9}  reset")
    for (clock, terms), entry in sorted(classes.items(), key=lambda item: -item[1]["count"]):
        units = sorted(entry["units"])
        more = f" and {len(units) - 6} more" if len(units) > 6 else ""
        print(f"{clock:<9} {entry['count']:>9}  {{{'; '.join(terms) or 'no reset'}}}")
        print(f"{'':<21}in {', '.join(units[:6])}{more}")

    # Reset ports taken as data
    print()
    print("---- Reset ports sampled as data " + "-" * 45)
    reset_ports = {port for number in design.registers for term in design.clear_terms(number)
                   for port in term[0].split(" and ")}
    sampled = {}
    for number in design.registers:
        for pin in design.data_pins(number):
            for port in design.trace(design.cells[number][2][pin])[0] & reset_ports:
                sampled.setdefault((port, design.clock(number)[0]), []).append(register_name(design.cells[number][1]))
    for (port, clock), names in sorted(sampled.items()):
        print(f"{port:<11} on {clock:<9} {', '.join(sorted(names))}")
    print("note: these synchronizer inputs take a port, not a register, and are left to the clock-domain "
          "crossing check.")
    if sampled_resets:
        print("note: their outputs are sources of the crossings below.")

    # Listed rows
    print()
    print("---- Crossings " + "-" * 63)
    print(f"{'count':>6}  {'scheme':<6}  row")
    failures = 0
    rows = 0
    total = len(crossings)
    for entry in entries:
        if entry.count == 0:
            continue
        rows += 1
        check_text = {"a": "reset synchronous to the source clock", "b": "destination cleared by the same reset"}
        if entry.scheme in STRUCTURAL_SCHEMES:
            state = f"checked, {check_text[entry.scheme]}"
        else:
            state = "stands on its reason"
        print(f"{entry.count:>6}  {entry.scheme:<6}  {entry.name} ({state})")
        for line in row_lines(f"FAIL scheme {entry.scheme} does not hold", entry.failed):
            print(line)
        failures += sum(row["count"] for row in entry.failed.values())

    # Unlisted rows
    unlisted_count = sum(row["count"] for row in unlisted.values())
    rows += len(unlisted)
    for line in row_lines("FAIL unlisted", unlisted):
        print(line)

    # An entry that matches nothing only warns. Every crossing must still
    # match an entry, so a stale pattern can't hide one, and the routed
    # netlist holds a path of the ECO 2 change that synthesis does not make.
    for entry in entries:
        if entry.count == 0:
            print(f"note: unmatched entry: {entry.name}")

    print()
    summary = f"{total} crossings in {rows} rows, {unlisted_count} unlisted"
    if failures:
        summary += f", {failures} against their scheme"
    if unlisted_count or failures:
        print(f"RESULT rdc: FAIL, {summary}")
        return MISS
    print(f"RESULT rdc: passed, {summary}")
    return PASS


# ---- Self-test ---------------------------------------------------------------

def spoil(args):
    """Writes a copy of the netlist with one reset moved back to where it
    stood in release 1.4, or off the structure of revision 2.0, or cut
    short."""
    with open(args.netlist) as handle:
        text = handle.read()
    if args.how == "truncate":
        with open(args.out, "w") as handle:
            handle.write(text[: len(text) // 2])
        print(f"spoiled: {args.netlist} cut to half its length in {args.out}")
        return PASS
    masters = read_masters(args.liberty)
    netlist = Netlist(args.netlist, masters)
    by_name = {register_name(name): (master, name, pins) for master, name, pins in netlist.cells}
    if args.how == "host-reset":
        bypass = by_name.get("u_cdc.u_host_side_reset.u_bypass")
        if bypass is None:
            raise CannotRun("the netlist has no u_cdc.u_host_side_reset.u_bypass")
        new_net = netlist.net_names[bypass[2]["A1"]]
        victims = [name for name in by_name if name.startswith("u_cdc.u_host_side_reset.")
                   and by_name[name][0].kind in REGISTER_KINDS]
    elif args.how == "held-rdata":
        busy = by_name.get("u_cdc.busy")
        if busy is None:
            raise CannotRun("the netlist has no u_cdc.busy")
        new_net = netlist.net_names[busy[2][busy[0].clear]]
        victims = [name for name in by_name if re.fullmatch(r"u_cdc\.held_rdata\[\d+\]", name)]

    # Revision 2.0: the toggles back on the hist reset alone, the sampler of
    # HIST_RESET cleared by its port as in release 1.4, and the AHB state
    # without reset
    elif args.how == "toggle-reset":
        pending = by_name.get("u_cdc.done_pending")
        if pending is None:
            raise CannotRun("the netlist has no u_cdc.done_pending")
        new_net = netlist.net_names[pending[2][pending[0].clear]]
        victims = [name for name in by_name if name in ("u_cdc.ack_toggle", "u_cdc.done_toggle")]
    elif args.how == "sampler-reset":
        new_net = "hist_rst_n"
        victims = [name for name in by_name if name.startswith("u_cdc.u_hist_running.")
                   and by_name[name][0].kind in REGISTER_KINDS]
    else:
        sampler = by_name.get("u_cdc.u_hist_running.stage")
        if sampler is None:
            raise CannotRun("the netlist has no u_cdc.u_hist_running.stage")
        new_net = netlist.net_names[sampler[2][sampler[0].clear]]
        if new_net not in netlist.net_index or netlist.net_index[new_net] not in Design(netlist).values:
            raise CannotRun(f"the reset pin of u_cdc.u_hist_running.stage is not tied ({new_net})")
        victims = [name for name in by_name if re.fullmatch(r"u_ahb\.state\[\d+\]", name)]
    if not victims:
        raise CannotRun(f"the netlist has no register to spoil for {args.how}")
    escaped = f"\\{new_net} " if re.search(r"[^\w]", new_net) else new_net
    changed = 0
    for name in victims:
        master, full_name, _ = by_name[name]
        start = text.find(f"\\{full_name} ") if not re.fullmatch(r"\w+", full_name) else text.find(f" {full_name} ")
        end = text.find(";", start)
        statement = text[start:end]
        new_statement, count = re.subn(rf"\.{master.clear}\s*\([^()]*\)", f".{master.clear}({escaped})", statement)
        if start < 0 or count != 1:
            raise CannotRun(f"{full_name} has no {master.clear} connection to move")
        text = text[:start] + new_statement + text[end:]
        changed += 1
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"spoiled: {changed} registers of {args.how} cleared by {new_net} in {args.out}")
    return PASS


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check_parser = commands.add_parser("check", help="crossings of a netlist against the list")
    check_parser.add_argument("--crossings", required=True, help="list of crossings with their schemes")
    spoil_parser = commands.add_parser("spoil", help="copy of a netlist with one reset moved")
    spoil_parser.add_argument("--how", required=True, choices=("host-reset", "held-rdata", "toggle-reset",
                                                               "sampler-reset", "ahb-unreset", "truncate"))
    spoil_parser.add_argument("--out", required=True)
    for sub in (check_parser, spoil_parser):
        sub.add_argument("--netlist", required=True)
        sub.add_argument("--liberty", required=True, nargs="+", help="cell and macro libraries")
    args = parser.parse_args()
    try:
        return check(args) if args.command == "check" else spoil(args)
    except CannotRun as error:
        print(f"CANNOT RUN: {error}")
        print(f"RESULT rdc: cannot run, {error}")
        return CANNOT_RUN
    except Exception as error:
        print(f"CANNOT RUN: {type(error).__name__}: {error}")
        print(f"RESULT rdc: cannot run, {type(error).__name__}: {error}")
        return CANNOT_RUN


if __name__ == "__main__":
    sys.exit(main())
