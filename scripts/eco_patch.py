#!/usr/bin/env python3
import argparse
import gzip
import json
import random
import re
import sys
import time

sys.setrecursionlimit(20000)
from collections import defaultdict

SCAN_OFF = ("scan_en", "scan_mode")
ANONYMOUS = re.compile(r"^_\d+_$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
BLOCK = 256
UNBIASED_BLOCKS = 8
LEANINGS = (0, 1, 1, 2, 2, 3, 4)


# liberty

def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.state = None
        self.gate = {}
        self.integrated_gate = False
        self.latch = False

    @property
    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


def read_liberty(paths, wanted):
    cells = {}
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    group = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    for path in paths:
        with open_text(path) as handle:
            depth = 0
            cell = None
            cell_depth = 0
            pin = None
            pin_depth = 0
            state = None
            state_depth = 0
            pending = ""
            for line in handle:
                if pending:
                    line = pending + line
                    pending = ""
                if line.rstrip().endswith("\\"):
                    pending = line.rstrip()[:-1]
                    continue
                opened = group.match(line)
                if opened:
                    kind, arguments = opened.group(1), opened.group(2)
                    depth += 1
                    if kind == "cell" and depth == 2:
                        name = arguments.strip()
                        cell = Cell(name) if name in wanted and name not in cells else None
                        cell_depth = depth
                    elif cell and kind in ("pin", "bus") and depth == cell_depth + 1:
                        pin = arguments.strip()
                        pin_depth = depth
                    elif cell and kind in ("ff", "latch") and depth == cell_depth + 1:
                        names = [part.strip() for part in arguments.split(",")]
                        state = {"kind": kind, "vars": names}
                        state_depth = depth
                        cell.latch = kind == "latch"
                    elif cell and kind == "statetable" and depth == cell_depth + 1:
                        cell.gate["statetable"] = True
                    depth += line.count("{") - 1 - line.count("}")
                    continue
                found = attribute.match(line)
                if found and cell:
                    key, value = found.group(1), found.group(2).strip()
                    if state and depth == state_depth:
                        state[key] = value
                    elif pin and depth == pin_depth:
                        if key == "direction":
                            cell.pins[pin] = value
                        elif key in ("function", "state_function"):
                            cell.functions[pin] = value
                        elif key.startswith("clock_gate_") and value == "true":
                            cell.gate[key] = pin
                    elif depth == cell_depth and key == "clock_gating_integrated_cell":
                        cell.integrated_gate = True
                depth += line.count("{") - line.count("}")
                if state and depth < state_depth:
                    cell.state = state
                    state = None
                if pin and depth < pin_depth:
                    pin = None
                if cell and depth < cell_depth:
                    cells[cell.name] = cell
                    cell = None
    return cells


def compile_function(text, mask_name="M"):
    """Liberty boolean expression to a Python expression over big-int signatures."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = f"({mask_name}^{primary()})"
        elif token == "(":
            value = disjunction()
            take()
        elif token == "0":
            value = "0"
        elif token == "1":
            value = mask_name
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"({mask_name}^{value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value}^{primary()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            value = f"({value}&{exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value}|{conjunction()})"
        return value

    expression = disjunction()
    if position != len(tokens):
        raise ValueError(f"cannot parse liberty function {text!r}")
    return expression


def pins_of(text):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text))


# netlists

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def constant_bits(token):
    width, rest = token.split("'")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    return ["1'b1" if (value >> bit) & 1 else "1'b0" for bit in reversed(range(int(width)))]


class Netlist:
    """A flat gate-level module: instances with pin to bit-net maps, ports and aliases."""

    def __init__(self, path, top=None):
        self.path = path
        self.instances = {}
        self.masters = {}
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.alias = {}
        self.escaped = set()
        self.parse(path, top)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # ports and constants keep their names
        if second.startswith("1'b") or second in self.port_set:
            first, second = second, first
        self.alias[second] = first

    def name(self, token):
        if token.startswith("\\"):
            self.escaped.add(token[1:])
            return token[1:]
        return token

    def bits(self, tokens, index):
        """One expression at tokens[index]: its bit nets (msb first) and the next index."""
        token = tokens[index]
        if token == "{":
            bits = []
            index += 1
            while tokens[index] != "}":
                part, index = self.bits(tokens, index)
                bits.extend(part)
                if tokens[index] == ",":
                    index += 1
            return bits, index + 1
        if "'" in token:
            return constant_bits(token), index + 1
        name = self.name(token)
        index += 1
        if index < len(tokens) and tokens[index] == "[":
            msb = int(tokens[index + 1])
            if tokens[index + 2] == ":":
                lsb = int(tokens[index + 3])
                index += 5
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], index
            return [f"{name}[{msb}]"], index + 3
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], index
        return [name], index

    def parse(self, path, top):
        with open_text(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        modules = re.split(r"\bendmodule\b", text)
        chosen = None
        for module in modules:
            found = re.search(r"\bmodule\s+(\\\S+|\w+)", module)
            if found and (top is None or found.group(1).lstrip("\\") == top):
                chosen = module[found.start():]
                if top is not None:
                    break
        if chosen is None:
            sys.exit(f"eco patch: no module {top} in {path}")
        statements = chosen.split(";")
        self.port_set = set()
        pending_assigns = []
        for statement in statements[1:]:
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                index = 1
                bounds = None
                if index < len(tokens) and tokens[index] == "[":
                    bounds = (int(tokens[index + 1]), int(tokens[index + 3]))
                    index += 5
                for token in tokens[index:]:
                    if token in (",", "signed"):
                        continue
                    name = self.name(token)
                    if bounds:
                        self.ranges[name] = bounds
                    if head in ("input", "output", "inout"):
                        names = [name] if not bounds else [
                            f"{name}[{bit}]" for bit in range(bounds[0], bounds[1] + (-1 if bounds[0] >= bounds[1] else 1),
                                                              -1 if bounds[0] >= bounds[1] else 1)]
                        (self.inputs if head == "input" else self.outputs).extend(names)
                        self.port_set.update(names)
                continue
            if head == "assign":
                equal = tokens.index("=")
                left, _ = self.bits(tokens, 1)
                right, _ = self.bits(tokens, equal + 1)
                pending_assigns.append((left, right))
                continue
            if head in ("module", "endmodule") or len(tokens) < 3:
                continue
            master = tokens[0]
            index = 1
            if tokens[index] == "#":
                depth = 0
                while True:
                    index += 1
                    if tokens[index] == "(":
                        depth += 1
                    elif tokens[index] == ")":
                        depth -= 1
                        if depth == 0:
                            index += 1
                            break
            instance = self.name(tokens[index])
            index += 2
            pins = {}
            while index < len(tokens):
                if tokens[index] == ".":
                    pin = tokens[index + 1]
                    index += 3
                    if tokens[index] == ")":
                        pins[pin] = []
                        index += 1
                        continue
                    bits, index = self.bits(tokens, index)
                    pins[pin] = bits
                    index += 1
                else:
                    index += 1
            self.instances[instance] = pins
            self.masters[instance] = master
        for left, right in pending_assigns:
            for first, second in zip(left, right):
                self.union(first, second)
        for instance, pins in self.instances.items():
            for pin, bits in pins.items():
                pins[pin] = [self.find(bit) for bit in bits]


def expand(cell, pins):
    """Pin names of an instance as scalar liberty-style names (bus pins by bit)."""
    flat = {}
    for pin, bits in pins.items():
        if len(bits) == 1 and pin in cell.pins:
            flat[pin] = bits[0]
        else:
            for offset, bit in enumerate(reversed(bits)):
                flat[f"{pin}[{offset}]"] = bit
    return flat


# simulation model

class Model:
    def __init__(self, netlist, library, label):
        self.netlist = netlist
        self.label = label
        self.drivers = {}
        self.loads = defaultdict(list)
        self.logic = []
        self.registers = {}
        self.gates = {}
        self.macros = {}
        self.keys = {}
        self.pins = {}
        for instance, pins in netlist.instances.items():
            master = netlist.masters[instance]
            cell = library.get(master)
            if cell is None and PHYSICAL.match(master):
                continue
            if cell is None:
                sys.exit(f"eco patch: {label}: no liberty cell {master} for {instance}")
            flat = expand(cell, pins)
            self.pins[instance] = flat
            for pin, net in flat.items():
                base = pin.split("[")[0]
                direction = cell.pins.get(pin, cell.pins.get(base))
                if direction == "output":
                    if net in self.drivers:
                        sys.exit(f"eco patch: {label}: net {net} has two drivers")
                    self.drivers[net] = (instance, pin)
                elif direction == "input":
                    self.loads[net].append((instance, pin))
            if cell.state and not cell.latch:
                self.registers[instance] = cell
            elif cell.integrated_gate:
                self.gates[instance] = cell
            elif cell.latch:
                self.registers[instance] = cell
            elif not cell.functions and cell.outputs:
                self.macros[instance] = cell
            elif cell.outputs:
                self.logic.append(instance)
        self.library = library
        self.order_logic()

    def propagate_constants(self, compile_function_of):
        """Nets held constant by ties and by the scan controls off, and for each cell
        output the inputs that it still depends on."""
        self.constants = {"1'b0": 0, "1'b1": 1}
        for port in self.netlist.inputs:
            if port.split("[")[0] in SCAN_OFF:
                self.constants[port] = 0
        self.relevant = {}
        for instance in self.order:
            if instance in self.gates:
                continue
            cell = self.library[self.netlist.masters[instance]]
            pins = self.pins[instance]
            fixed = {pin: self.constants[pins[pin]] for pin in cell.inputs if pins.get(pin) in self.constants}
            free = [pin for pin in cell.inputs if pin not in fixed and pins.get(pin) is not None]
            for out in cell.outputs:
                net = pins.get(out)
                if net is None:
                    continue
                function = compile_function_of(cell.functions[out])
                table = []
                for combination in range(1 << len(free)):
                    variables = dict(fixed)
                    variables.update({pin: (combination >> index) & 1 for index, pin in enumerate(free)})
                    table.append(function(variables, 1))
                if len(set(table)) == 1:
                    self.constants[net] = table[0]
                    self.relevant[(instance, out)] = []
                    continue
                needed = [pin for index, pin in enumerate(free)
                          if any(table[combination] != table[combination ^ (1 << index)] for combination in range(len(table)))]
                self.relevant[(instance, out)] = [pins[pin] for pin in needed]

    def relevant_inputs(self, instance, pin):
        if (instance, pin) in self.relevant:
            return self.relevant[(instance, pin)]
        cell = self.library[self.netlist.masters[instance]]
        return [self.pins[instance][name] for name in cell.inputs if self.pins[instance].get(name) is not None]

    def reach(self, instance):
        """Registers whose data or enable a register's output reaches through logic, or a
        non-empty set with None when a register-file input or an output port is reached."""
        cell = self.library[self.netlist.masters[instance]]
        frontier = [self.pins[instance].get(pin) for pin in cell.outputs]
        seen = set()
        found = set()
        while frontier:
            net = frontier.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net in self.netlist.port_set:
                found.add(None)
            for load, pin in self.loads.get(net, []):
                if load in self.registers:
                    found.add(load)
                elif load in self.macros:
                    found.add(None)
                elif load in self.gates:
                    gate = self.library[self.netlist.masters[load]].gate
                    if pin != gate.get("clock_gate_clock_pin"):
                        frontier.append(self.pins[load].get(gate["clock_gate_out_pin"]))
                else:
                    load_cell = self.library[self.netlist.masters[load]]
                    frontier.extend(self.pins[load].get(out) for out in load_cell.outputs)
        return {register for register in found if register != instance} | ({None} if None in found else set())

    def order_logic(self):
        pending = {}
        waiting = defaultdict(list)
        ready = []
        for instance in self.logic + list(self.gates):
            count = 0
            cell = self.library[self.netlist.masters[instance]]
            for pin in cell.inputs:
                net = self.pins[instance].get(pin)
                driver = self.drivers.get(net)
                if driver and (driver[0] not in self.registers and driver[0] not in self.macros):
                    count += 1
                    waiting[driver[0]].append(instance)
            pending[instance] = count
            if not count:
                ready.append(instance)
        order = []
        while ready:
            instance = ready.pop()
            order.append(instance)
            for follower in waiting[instance]:
                pending[follower] -= 1
                if not pending[follower]:
                    ready.append(follower)
        if len(order) != len(pending):
            loop = [instance for instance, count in pending.items() if count][:5]
            sys.exit(f"eco patch: {self.label}: combinational loop through {', '.join(loop)}")
        self.order = order


class Simulator:
    def __init__(self, width, seed):
        if width % BLOCK:
            sys.exit(f"eco patch: the vector count must be a multiple of {BLOCK}")
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.compiled = {}

    def random(self, key):
        """Random vectors in blocks of 256; after the first blocks, each block of each
        signal leans to 0 or 1 by its own chosen amount, so that conditions on many
        signals at once (a state and a kind code, say) come true often enough."""
        generator = random.Random(f"{self.seed}:{key}")
        value = 0
        block_mask = (1 << BLOCK) - 1
        for block in range(self.width // BLOCK):
            word = generator.getrandbits(BLOCK)
            if block >= UNBIASED_BLOCKS:
                for _ in range(generator.choice(LEANINGS)):
                    word &= generator.getrandbits(BLOCK)
                if generator.getrandbits(1):
                    word ^= block_mask
            value |= word << (block * BLOCK)
        return value

    def function(self, text):
        if text not in self.compiled:
            self.compiled[text] = eval(f"lambda v, M: {compile_function(text)}")
        return self.compiled[text]

    def run(self, model, register_values, macro_key):
        """Signatures of every net; register_values maps instance to its true value."""
        mask = self.mask
        values = {"1'b0": 0, "1'b1": mask}
        for port in model.netlist.inputs:
            values[port] = 0 if port.split("[")[0] in SCAN_OFF else self.random(f"port:{port}")
        for instance, cell in model.registers.items():
            true_value = register_values[instance]
            stored = true_value ^ (mask if polarity(cell) else 0)
            variables = {cell.state["vars"][0]: stored, cell.state["vars"][1]: mask ^ stored}
            for pin in cell.outputs:
                net = model.pins[instance].get(pin)
                if net is not None:
                    values[net] = self.function(cell.functions[pin])(variables, mask)
        for instance, cell in model.macros.items():
            for pin, net in model.pins[instance].items():
                base = pin.split("[")[0]
                if cell.pins.get(pin, cell.pins.get(base)) == "output":
                    values[net] = self.random(f"macro:{macro_key(instance)}/{pin}")
        for instance in model.order:
            cell = model.library[model.netlist.masters[instance]]
            pins = model.pins[instance]
            variables = {pin: values.get(pins.get(pin), 0) for pin in cell.inputs}
            if instance in model.gates:
                clock = variables[cell.gate["clock_gate_clock_pin"]]
                enable = variables.get(cell.gate.get("clock_gate_enable_pin"), 0)
                test = variables.get(cell.gate.get("clock_gate_test_pin"), 0)
                net = pins.get(cell.gate["clock_gate_out_pin"])
                if net is not None:
                    values[net] = clock & (enable | test)
                continue
            for pin in cell.outputs:
                net = pins.get(pin)
                if net is not None:
                    values[net] = self.function(cell.functions[pin])(variables, mask)
        return values


def data_pin(cell):
    names = pins_of(cell.state.get("next_state") or cell.state.get("data_in", ""))
    if "D" in names:
        return "D"
    names -= {"SE", "SI"}
    return sorted(names)[0]


def polarity(cell):
    """1 when the state variable holds the complement of the captured data."""
    if not hasattr(cell, "_polarity"):
        text = cell.state.get("next_state") or cell.state.get("data_in")
        variables = {pin: 0 for pin in pins_of(text)}
        variables[data_pin(cell)] = 1
        cell._polarity = 0 if eval(f"lambda v, M: {compile_function(text)}")(variables, 1) else 1
    return cell._polarity


BUFFER_FUNCTIONS = {"A": 0, "!A": 1, "(!A)": 1}


def clock_trace(model, values, instance, pin, mask):
    """Root port, inversion and enable of the clock that reaches a clock pin."""
    net = model.pins[instance].get(pin)
    enable = mask
    inverted = 0
    seen = 0
    while True:
        seen += 1
        if net in model.netlist.port_set or net is None or seen > 200:
            return net, inverted, enable
        driver = model.drivers.get(net)
        if driver is None:
            return net, inverted, enable
        source, out_pin = driver
        cell = model.library[model.netlist.masters[source]]
        if source in model.gates:
            pins = model.pins[source]
            enable &= values.get(pins.get(cell.gate.get("clock_gate_enable_pin")), 0) | \
                values.get(pins.get(cell.gate.get("clock_gate_test_pin")), 0)
            net = pins.get(cell.gate["clock_gate_clock_pin"])
            continue
        function = cell.functions.get(out_pin, "").replace(" ", "")
        inputs = cell.inputs
        if len(inputs) == 1 and function.replace(inputs[0], "A") in BUFFER_FUNCTIONS:
            inverted ^= BUFFER_FUNCTIONS[function.replace(inputs[0], "A")]
            net = model.pins[source].get(inputs[0])
            continue
        return f"{source}/{out_pin}", inverted, enable


def register_key(name):
    plain = name.replace("\\", "")
    if ANONYMOUS.match(plain):
        return None
    return plain.split("$_")[0] if "$_" in plain else plain


def odb_name(netlist, name):
    if name in netlist.escaped:
        return name.replace("[", "\\[").replace("]", "\\]")
    return name


# decision diagrams, for the cones that the vectors cannot decide

class Overflow(Exception):
    pass


class Diagrams:
    """Reduced ordered binary decision diagrams over register, port and register-file keys."""

    def __init__(self, limit=400000):
        self.nodes = [(1 << 30, 0, 0), (1 << 30, 1, 1)]
        self.unique = {}
        self.cache = {}
        self.levels = {}
        self.limit = limit

    def make(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        found = self.unique.get(key)
        if found is None:
            if len(self.nodes) >= self.limit:
                raise Overflow()
            found = len(self.nodes)
            self.nodes.append(key)
            self.unique[key] = found
        return found

    def variable(self, key):
        level = self.levels.setdefault(key, len(self.levels))
        return self.make(level, 0, 1)

    def ite(self, f, g, h):
        if f == 1:
            return g
        if f == 0:
            return h
        if g == h:
            return g
        if g == 1 and h == 0:
            return f
        key = (f, g, h)
        found = self.cache.get(key)
        if found is not None:
            return found
        top = min(self.nodes[f][0], self.nodes[g][0], self.nodes[h][0])
        parts = []
        for branch in (1, 2):
            parts.append(self.ite(*[self.nodes[node][branch] if self.nodes[node][0] == top else node
                                    for node in (f, g, h)]))
        found = self.make(top, parts[0], parts[1])
        self.cache[key] = found
        return found


class Term:
    """A diagram node with the operators that a compiled liberty function uses."""

    def __init__(self, diagrams, node):
        self.diagrams = diagrams
        self.node = node

    def other(self, value):
        if isinstance(value, Term):
            return value.node
        return 1 if value else 0

    def __and__(self, value):
        return Term(self.diagrams, self.diagrams.ite(self.node, self.other(value), 0))

    def __or__(self, value):
        return Term(self.diagrams, self.diagrams.ite(self.node, 1, self.other(value)))

    def __xor__(self, value):
        other = self.other(value)
        return Term(self.diagrams, self.diagrams.ite(self.node, self.diagrams.ite(other, 0, 1), other))

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


def diagram(diagrams, model, net, memo, function_of):
    """The diagram of a net, built back to registers, ports and register-file outputs."""
    stack = [(net, False)]
    while stack:
        current, expanded = stack.pop()
        if current in memo:
            continue
        if current in model.constants:
            memo[current] = model.constants[current]
            continue
        driver = model.drivers.get(current)
        if driver is None:
            memo[current] = diagrams.variable(("port", current))
            continue
        instance, pin = driver
        if instance in model.registers:
            cell = model.registers[instance]
            state = diagrams.variable(("state", model.key_of[instance]))
            stored = diagrams.ite(state, 0, 1) if polarity(cell) else state
            names = cell.state["vars"]
            result = function_of(cell.functions[pin])({names[0]: Term(diagrams, stored),
                                                       names[1]: Term(diagrams, diagrams.ite(stored, 0, 1))},
                                                      Term(diagrams, 1))
            memo[current] = result.node if isinstance(result, Term) else (1 if result else 0)
            continue
        if instance in model.macros or instance in model.gates:
            memo[current] = diagrams.variable(("macro", f"{instance.replace(chr(92), '')}/{pin}"))
            continue
        cell = model.library[model.netlist.masters[instance]]
        inputs = {name: model.pins[instance].get(name) for name in cell.inputs}
        if expanded:
            variables = {name: Term(diagrams, memo[source] if source is not None else 0)
                         for name, source in inputs.items()}
            result = function_of(cell.functions[pin])(variables, Term(diagrams, 1))
            memo[current] = result.node if isinstance(result, Term) else (1 if result else 0)
        else:
            stack.append((current, True))
            stack.extend((source, False) for source in inputs.values() if source is not None and source not in memo)
    return memo[net]


def register_diagram(diagrams, model, instance, memo, function_of):
    """Next state of a register as a diagram: its data where its clock gates pass an edge,
    its own value elsewhere, both in terms of the registers' true values."""
    cell = model.registers[instance]
    pins = model.pins[instance]
    text = cell.state.get("next_state") or cell.state.get("data_in")
    variables = {pin: Term(diagrams, diagram(diagrams, model, pins[pin], memo, function_of))
                 for pin in pins_of(text) if pins.get(pin) is not None}
    result = function_of(text)(variables, Term(diagrams, 1))
    data = result.node if isinstance(result, Term) else (1 if result else 0)
    if polarity(cell):
        data = diagrams.ite(data, 0, 1)
    enable = 1
    net = pins.get(sorted(pins_of(cell.state.get("clocked_on") or cell.state.get("enable")))[0])
    for _ in range(200):
        driver = model.drivers.get(net)
        if driver is None or driver[0] in model.registers or driver[0] in model.macros:
            break
        source_cell = model.library[model.netlist.masters[driver[0]]]
        if driver[0] in model.gates:
            gate_enable = 0
            for gate_pin in ("clock_gate_enable_pin", "clock_gate_test_pin"):
                gate_net = model.pins[driver[0]].get(source_cell.gate.get(gate_pin))
                if gate_net is not None:
                    gate_enable = diagrams.ite(diagram(diagrams, model, gate_net, memo, function_of), 1, gate_enable)
            enable = diagrams.ite(enable, gate_enable, 0)
            net = model.pins[driver[0]].get(source_cell.gate["clock_gate_clock_pin"])
        elif len(source_cell.inputs) == 1:
            net = model.pins[driver[0]].get(source_cell.inputs[0])
        else:
            break
    current = diagrams.variable(("state", model.key_of[instance]))
    return diagrams.ite(enable, data, current)


# comparison

class Endpoints:
    """Next-state, clock and register-file input signatures of one model."""

    def __init__(self, simulator, model, values, register_key_of):
        self.items = {}
        self.clocks = {}
        self.enables = {}
        mask = simulator.mask
        for instance, cell in model.registers.items():
            key = register_key_of[instance]
            pins = model.pins[instance]
            variables = {pin: values.get(pins.get(pin), 0) for pin in cell.inputs}
            clock_expression = cell.state.get("clocked_on") or cell.state.get("enable")
            clock_pin = sorted(pins_of(clock_expression))[0]
            root, inverted, enable = clock_trace(model, values, instance, clock_pin, mask)
            inverted ^= 1 if clock_expression.replace(" ", "").startswith("!") else 0
            text = cell.state.get("next_state") or cell.state.get("data_in")
            stored_next = simulator.function(text)(variables, mask)
            data = stored_next ^ (mask if polarity(cell) else 0)
            current = model.register_values[instance]
            self.items[("next", key)] = (enable & data) | ((mask ^ enable) & current)
            self.clocks[key] = (root, inverted)
            self.enables[key] = enable
            for control in ("clear", "preset"):
                if control in cell.state:
                    self.items[(control, key)] = simulator.function(cell.state[control])(variables, mask)
        for instance, cell in model.macros.items():
            for pin, net in model.pins[instance].items():
                base = pin.split("[")[0]
                if cell.pins.get(pin, cell.pins.get(base)) != "input":
                    continue
                if "clk" in base.lower():
                    root, inverted, enable = clock_trace(model, values, instance, pin, mask)
                    self.items[("enable", f"{register_key_of.get(instance, instance)}/{pin}")] = enable
                    self.clocks[f"{instance}/{pin}"] = (root, inverted)
                else:
                    self.items[("input", f"{register_key_of.get(instance, instance)}/{pin}")] = values.get(net, 0)
        for port in model.netlist.outputs:
            self.items[("output", port)] = values.get(model.netlist.find(port), 0)


def match_anonymous(simulator, old, new, log):
    """Pair registers without a name in both models by refining classes of equal behaviour."""
    for model in (old, new):
        model.key_of = {}
        for instance in model.registers:
            model.key_of[instance] = register_key(instance)
        counts = defaultdict(int)
        for key in model.key_of.values():
            counts[key] += 1
        for instance, key in model.key_of.items():
            if key is not None and counts[key] > 1:
                model.key_of[instance] = instance.replace("\\", "")
    anonymous = {model.label: [instance for instance, key in model.key_of.items() if key is None] for model in (old, new)}
    classes = {(model.label, instance): "0" for model in (old, new) for instance in anonymous[model.label]}
    for round_number in range(8):
        signatures = {}
        for model in (old, new):
            model.register_values = {}
            for instance in model.registers:
                key = model.key_of[instance]
                model.register_values[instance] = simulator.random(
                    f"reg:{key}" if key is not None else f"class:{classes[(model.label, instance)]}")
            values = simulator.run(model, model.register_values, lambda name: name.replace("\\", ""))
            for instance in anonymous[model.label]:
                cell = model.registers[instance]
                pins = model.pins[instance]
                variables = {pin: values.get(pins.get(pin), 0) for pin in cell.inputs}
                text = cell.state.get("next_state") or cell.state.get("data_in")
                clock_pin = sorted(pins_of(cell.state.get("clocked_on") or cell.state.get("enable")))[0]
                root, inverted, enable = clock_trace(model, values, instance, clock_pin, simulator.mask)
                data = simulator.function(text)(variables, simulator.mask) ^ (simulator.mask if polarity(cell) else 0)
                signatures[(model.label, instance)] = hash((classes[(model.label, instance)], data, enable,
                                                           str(root).split("/")[0] if root in model.netlist.port_set else "",
                                                           inverted))
        refined = {item: f"{signature & 0xffffffffffff:x}" for item, signature in signatures.items()}
        if len(set(refined.values())) == len(set(classes.values())) and round_number:
            classes = refined
            break
        classes = refined
    members = defaultdict(lambda: {old.label: [], new.label: []})
    for (label, instance), name in classes.items():
        members[name][label].append(instance)
    paired = 0
    for name, sides in members.items():
        if len(sides[old.label]) == 1 and len(sides[new.label]) == 1:
            old.key_of[sides[old.label][0]] = f"anonymous:{sides[old.label][0]}"
            new.key_of[sides[new.label][0]] = f"anonymous:{sides[old.label][0]}"
            paired += 1
        else:
            for label, model in ((old.label, old), (new.label, new)):
                for instance in sides[label]:
                    model.key_of[instance] = f"unpaired:{label}:{instance}"
    log(f"registers without a name: {len(anonymous[old.label])} in {old.label}, "
        f"{len(anonymous[new.label])} in {new.label}, {paired} paired by behaviour")


def simulate(simulator, model):
    model.register_values = {}
    for instance in model.registers:
        model.register_values[instance] = simulator.random(f"reg:{model.key_of[instance]}")
    values = simulator.run(model, model.register_values, lambda name: name.replace("\\", ""))
    return values


# patch

class Patch:
    def __init__(self, prefix):
        self.prefix = prefix
        self.cells = []
        self.nets = []
        self.connections = []
        self.reconnections = []
        self.removed = []
        self.registers = []

    def net(self):
        name = f"{self.prefix}net_{len(self.nets) + 1}"
        self.nets.append(name)
        return name

    def cell(self, master, origin=""):
        name = f"{self.prefix}{len(self.cells) + 1}"
        self.cells.append((name, master, origin))
        return name


def main():
    parser = argparse.ArgumentParser(description="functional ECO patch by random simulation signatures")
    parser.add_argument("--new", required=True, help="netlist of the resynthesised RTL")
    parser.add_argument("--old", required=True, help="netlist of the database to be edited")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="padl")
    parser.add_argument("--patch", help="patch file to write")
    parser.add_argument("--report", help="report file to write")
    parser.add_argument("--prefix", default="eco_fix_")
    parser.add_argument("--vectors", type=int, default=32768)
    parser.add_argument("--seed", default="1")
    parser.add_argument("--weak", type=int, default=32,
                        help="a net whose ones or zeros are fewer than this is never matched")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--scan-flop", nargs="*", type=lambda text: tuple(text.split("=")),
                        default=[("DFFHQN", "SDFHx1_ASAP7_75t_R"), ("DFFLQN", "SDFLx1_ASAP7_75t_R")],
                        help="scan flop for a new register, as synthesis master prefix=scan master")
    parser.add_argument("--tie-high", default="TIEHIx1_ASAP7_75t_R")
    parser.add_argument("--tie-low", default="TIELOx1_ASAP7_75t_R")
    parser.add_argument("--ignore-outputs", nargs="*", default=["scan_out"],
                        help="outputs left out of the comparison (scan outputs, which carry no function in the synthesis)")
    parser.add_argument("--diagram-limit", type=int, default=400000,
                        help="decision diagram nodes allowed for one comparison")
    parser.add_argument("--undecided", choices=("kept", "changed"), default="kept",
                        help="a register equal on every vector whose diagrams outgrow the limit is kept as it is "
                             "(left to the equivalence check) or patched as changed")
    parser.add_argument("--verify-seeds", type=int, default=2,
                        help="fresh vector sets on which every matched net is tried again")
    parser.add_argument("--check", action="store_true", help="only compare; exit 1 if a register differs")
    arguments = parser.parse_args()

    started = time.time()
    lines = []

    def log(text):
        lines.append(text)
        print(f"eco patch: {text}", flush=True)

    old_netlist = Netlist(arguments.old, arguments.top)
    new_netlist = Netlist(arguments.new, arguments.top)
    masters = set(old_netlist.masters.values()) | set(new_netlist.masters.values()) | \
        {arguments.inverter, arguments.tie_high, arguments.tie_low}
    library = read_liberty(arguments.liberty, masters)
    missing = sorted(master for master in masters - set(library) if not PHYSICAL.match(master))
    if missing:
        sys.exit(f"eco patch: no liberty cell for {', '.join(missing[:10])}")
    log(f"read {len(old_netlist.instances)} cells of {arguments.old} and {len(new_netlist.instances)} of "
        f"{arguments.new} in {time.time() - started:.1f} s")

    old = Model(old_netlist, library, "database")
    new = Model(new_netlist, library, "synthesis")
    for port in set(old_netlist.inputs) ^ set(new_netlist.inputs) | set(old_netlist.outputs) ^ set(new_netlist.outputs):
        sys.exit(f"eco patch: port {port} is not in both netlists")
    simulator = Simulator(arguments.vectors, arguments.seed)
    mask = simulator.mask
    ignored_outputs = {port for port in new_netlist.outputs if port.split("[")[0] in arguments.ignore_outputs}
    old.unobserved = set()
    new.unobserved = set()
    match_anonymous(simulator, old, new, log)

    old_values = simulate(simulator, old)
    new_values = simulate(simulator, new)
    old_keys = {key: instance for instance, key in old.key_of.items()}
    new_keys = {key: instance for instance, key in new.key_of.items()}
    old_macro_keys = {instance: instance.replace("\\", "") for instance in old.macros}
    new_macro_keys = {instance: instance.replace("\\", "") for instance in new.macros}
    old_ends = Endpoints(simulator, old, old_values, {**old.key_of, **old_macro_keys})
    new_ends = Endpoints(simulator, new, new_values, {**new.key_of, **new_macro_keys})
    log(f"simulated {arguments.vectors} vectors on {len(old.registers)} and {len(new.registers)} registers "
        f"at {time.time() - started:.1f} s")

    only_new = sorted(key for key in new_keys if key not in old_keys)
    only_old = sorted(key for key in old_keys if key not in new_keys)

    # a register of one netlist alone that no endpoint observes is left out:
    # first by structure, then by simulation with the value of the register
    # flipped, once more on four times the vectors where the first misses
    def observed(model, ends, key_map, key):
        instance = key_map[key]
        if not model.reach(instance):
            return False
        for width, ends_now in ((arguments.vectors, ends), (4 * arguments.vectors, None)):
            trial = simulator if width == arguments.vectors else Simulator(width, f"{arguments.seed}:observe")
            values_now = {name: (model.register_values[name] if ends_now else trial.random(f"reg:{model.key_of[name]}"))
                          for name in model.registers}
            macro_keys = {name: name.replace("\\", "") for name in model.macros}
            if ends_now is None:
                saved_values = model.register_values
                model.register_values = values_now
                ends_now = Endpoints(trial, model, trial.run(model, values_now, lambda name: name.replace("\\", "")),
                                     {**model.key_of, **macro_keys})
                model.register_values = saved_values
            flipped_values = dict(values_now)
            flipped_values[instance] ^= trial.mask
            saved_values = model.register_values
            model.register_values = flipped_values
            flipped = Endpoints(trial, model, trial.run(model, flipped_values, lambda name: name.replace("\\", "")),
                                {**model.key_of, **macro_keys})
            model.register_values = saved_values
            if any(item != ("next", key) and not (item[0] == "output" and item[1] in ignored_outputs)
                   and signature != ends_now.items.get(item) for item, signature in flipped.items.items()):
                return True
        return False

    alone = set(only_new)
    for label, keys, model, ends, key_map in (("synthesis", only_new, new, new_ends, new_keys),
                                              ("database", only_old, old, old_ends, old_keys)):
        for key in list(keys):
            if not observed(model, ends, key_map, key):
                log(f"  register {key} of the {label} alone is observed by no endpoint, so it is left out")
                keys.remove(key)
                model.unobserved.add(key_map[key])

    changed = []
    differences = []
    for item, signature in new_ends.items.items():
        if item[0] == "output" and item[1] in ignored_outputs:
            continue
        if item not in old_ends.items:
            if item[0] in ("next", "clear", "preset") and item[1] not in old_keys:
                continue
            differences.append(f"{item[0]} {item[1]}: not in the database")
            continue
        if old_ends.items[item] != signature:
            if item[0] == "next":
                changed.append(item[1])
            else:
                differences.append(f"{item[0]} {item[1]}: differs")
    for key, clock in new_ends.clocks.items():
        if key in old_ends.clocks:
            old_root, old_inverted = old_ends.clocks[key]
            root, inverted = clock
            if (old_root in old_netlist.port_set or root in new_netlist.port_set) and (old_root, old_inverted) != clock:
                differences.append(f"clock {key}: {old_root} in the database, {root} in the synthesis")
    new_alone_unobserved = alone - set(only_new)

    # a match needs the same registers, ports and register-file outputs in both
    # cones: a net that reads a new register, or that differs only under a rare
    # condition that the vectors missed, is then made of new cells instead
    ignored_keys = {("register", key) for key in new_alone_unobserved}

    def support(model, net, memo):
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            driver = model.drivers.get(current)
            if driver is None:
                plain = current.split("[")[0]
                memo[current] = frozenset([("port", current)]) if (current in model.netlist.port_set and
                                                                   plain not in SCAN_OFF) else frozenset()
                continue
            instance, pin = driver
            if instance in model.registers:
                memo[current] = frozenset([("register", model.key_of[instance])]) - ignored_keys
                continue
            if instance in model.macros:
                memo[current] = frozenset([("macro", f"{instance.replace(chr(92), '')}/{pin}")])
                continue
            if current in model.constants:
                memo[current] = frozenset()
                continue
            inputs = model.relevant_inputs(instance, pin)
            if expanded:
                memo[current] = frozenset().union(*(memo[source] for source in inputs))
            else:
                stack.append((current, True))
                stack.extend((source, False) for source in inputs if source not in memo)
        return memo[net]

    old_support = {}
    new_support = {}
    for model in (old, new):
        model.propagate_constants(simulator.function)

    # a register whose next state reads other registers, ports or register-file
    # outputs in the two netlists differs under some condition that the
    # vectors missed, so it counts as changed too
    def next_support(model, instance, memo):
        cell = model.registers[instance]
        pins = model.pins[instance]
        found = set()
        # pins that the next state still depends on with the scan controls off
        text = cell.state.get("next_state") or cell.state.get("data_in")
        function = simulator.function(text)
        fixed = {pin: model.constants[pins[pin]] for pin in pins_of(text) if pins.get(pin) in model.constants}
        free = sorted(pin for pin in pins_of(text) if pin not in fixed and pins.get(pin) is not None)
        table = []
        for combination in range(1 << len(free)):
            variables = dict(fixed)
            variables.update({pin: (combination >> index) & 1 for index, pin in enumerate(free)})
            table.append(function(variables, 1))
        for index, pin in enumerate(free):
            if any(table[combination] != table[combination ^ (1 << index)] for combination in range(len(table))):
                found |= support(model, pins[pin], memo)
        net = pins.get(sorted(pins_of(cell.state.get("clocked_on") or cell.state.get("enable")))[0])
        for _ in range(200):
            driver = model.drivers.get(net)
            if driver is None or driver[0] in model.registers or driver[0] in model.macros:
                break
            source_cell = library[model.netlist.masters[driver[0]]]
            if driver[0] in model.gates:
                for gate_pin in ("clock_gate_enable_pin", "clock_gate_test_pin"):
                    gate_net = model.pins[driver[0]].get(source_cell.gate.get(gate_pin))
                    if gate_net is not None:
                        found |= support(model, gate_net, memo)
                net = model.pins[driver[0]].get(source_cell.gate["clock_gate_clock_pin"])
            elif len(source_cell.inputs) == 1:
                net = model.pins[driver[0]].get(source_cell.inputs[0])
            else:
                break
        return found - {("register", model.key_of[instance])}

    # those whose cones read other signals are decided on decision diagrams
    support_differs = []
    proved = 0
    undecided = []
    for key in sorted(set(old_keys) & set(new_keys)):
        if key in changed:
            continue
        if next_support(old, old_keys[key], old_support) == next_support(new, new_keys[key], new_support):
            continue
        diagrams = Diagrams(arguments.diagram_limit)
        try:
            same = register_diagram(diagrams, old, old_keys[key], {}, simulator.function) == \
                register_diagram(diagrams, new, new_keys[key], {}, simulator.function)
        except Overflow:
            undecided.append(key)
            continue
        if same:
            proved += 1
        else:
            support_differs.append(key)
    log(f"registers equal on the vectors whose cones read other signals: {proved} proved equal, "
        f"{len(support_differs)} differ, {len(undecided)} undecided")
    for key in support_differs:
        log(f"  differs under a condition that the vectors missed: {key}")
    for key in undecided:
        log(f"  undecided, equal on every vector, {'taken as changed' if arguments.undecided == 'changed' else 'kept'}: {key}")
    changed.extend(support_differs + (undecided if arguments.undecided == "changed" else []))

    # a register that reads a new register changes, whatever the vectors showed
    for key in only_new:
        for instance in new.reach(new_keys[key]) - {None}:
            reader = new.key_of[instance]
            if reader in old_keys and reader not in changed:
                changed.append(reader)
    changed.sort()
    log(f"changed registers: {len(changed)}")
    for key in changed:
        log(f"  changed {key} ({old_keys[key]})")
    for key in only_new:
        log(f"  new register {key} ({new_keys[key]}), to be a scan flop")
    for key in only_old:
        log(f"  register {key} ({old_keys[key]}) is not in the synthesis")
    for text in differences:
        log(f"  {text}")

    def finish(status):
        log(f"run time {time.time() - started:.1f} s")
        if arguments.report:
            with open(arguments.report, "w") as handle:
                handle.write(f"# generated by scripts/eco_patch.py\n")
                handle.write("\n".join(lines) + "\n")
        sys.exit(status)

    if arguments.check:
        finish(1 if changed or only_new or only_old or differences else 0)
    if differences or only_old:
        log("stopped: differences other than register next states are not patched")
        finish(1)

    # database nets by signature
    clock_nets = set()
    for model, ends in ((old, old_ends),):
        for instance, cell in list(model.registers.items()) + list(model.macros.items()):
            for pin, net in model.pins[instance].items():
                if pin in ("CLK",) or "clk" in pin.lower():
                    clock_nets.add(net)
    # every net on a clock path is left alone
    frontier = list(clock_nets)
    while frontier:
        net = frontier.pop()
        driver = old.drivers.get(net)
        if not driver or driver[0] in old.registers or driver[0] in old.macros:
            continue
        cell = library[old_netlist.masters[driver[0]]]
        if driver[0] in old.gates:
            sources = [old.pins[driver[0]].get(cell.gate["clock_gate_clock_pin"])]
        elif len(cell.inputs) == 1:
            sources = [old.pins[driver[0]].get(cell.inputs[0])]
        else:
            sources = []
        for source in sources:
            if source is not None and source not in clock_nets:
                clock_nets.add(source)
                frontier.append(source)
    scan_nets = {old_netlist.find(port) for port in old_netlist.inputs if port.split("[")[0] in SCAN_OFF}

    # a logic cell's own net first, then the nearest stage of a buffer chain,
    # then a port or a tie; never a clock net or the scan enable
    def buffer_input(net):
        driver = old.drivers.get(net)
        if driver is None or driver[0] in old.registers or driver[0] in old.macros or driver[0] in old.gates:
            return None
        cell = library[old_netlist.masters[driver[0]]]
        if len(cell.inputs) == 1 and cell.functions.get(driver[1], "").replace(" ", "") == cell.inputs[0]:
            return old.pins[driver[0]].get(cell.inputs[0])
        return None

    def rank(net):
        if net in clock_nets or net in scan_nets:
            return (3, 0)
        driver = old.drivers.get(net)
        if driver is None:
            return (2, 0)
        if old_netlist.masters[driver[0]].startswith("TIE"):
            return (2, 0)
        depth = 0
        source = buffer_input(net)
        while source is not None and depth < 50:
            depth += 1
            source = buffer_input(source)
        return (1 if depth else 0, depth)

    by_signature = defaultdict(list)
    for net, signature in old_values.items():
        if net.startswith("1'b"):
            continue
        if net not in old.drivers and net not in old_netlist.port_set:
            continue
        by_signature[signature].append(net)

    # a candidate whose cone reads other signals than the synthesis net is taken
    # only when the decision diagrams of the two are equal
    def database_net(signature, net, complement):
        candidates = [candidate for candidate in by_signature.get(signature, []) if rank(candidate)[0] < 3]
        if not candidates:
            return None
        wanted = support(new, net, new_support)
        for candidate in sorted(candidates, key=lambda candidate: (rank(candidate), candidate)):
            if support(old, candidate, old_support) == wanted:
                return candidate
            diagrams = Diagrams(arguments.diagram_limit)
            try:
                target = diagram(diagrams, new, net, {}, simulator.function)
                found = diagram(diagrams, old, candidate, {}, simulator.function)
            except Overflow:
                continue
            if found == (diagrams.ite(target, 0, 1) if complement else target):
                return candidate
        return None

    def weak(signature):
        ones = bin(signature).count("1")
        return min(ones, arguments.vectors - ones) < arguments.weak

    def odb(net):
        return odb_name(old_netlist, net)

    def make_patch(tainted):
        patch = Patch(arguments.prefix)
        built = {}
        matches = []
        notes = []
        inverted_nets = {}

        def build(net, trail):
            """A database net equal to the synthesis net, made of new cells where none exists."""
            if net in built:
                return built[net]
            if net == "1'b0" or net == "1'b1":
                tie = patch.cell(arguments.tie_high if net == "1'b1" else arguments.tie_low, "constant")
                output = patch.net()
                pin = library[arguments.tie_high if net == "1'b1" else arguments.tie_low].outputs[0]
                patch.connections.append((tie, pin, output))
                built[net] = output
                return output
            signature = new_values.get(net)
            if signature is None:
                raise LookupError(f"synthesis net {net} has no value")
            if not weak(signature) and net not in tainted:
                found = database_net(signature, net, False)
                if found is not None:
                    matches.append((net, found, 0))
                    built[net] = odb(found)
                    return built[net]
                found = database_net(mask ^ signature, net, True)
                if found is not None:
                    if found not in inverted_nets:
                        inverter = patch.cell(arguments.inverter, f"complement of {found}")
                        output = patch.net()
                        patch.connections.append((inverter, "A", odb(found)))
                        patch.connections.append((inverter, library[arguments.inverter].outputs[0], output))
                        inverted_nets[found] = output
                    matches.append((net, found, mask))
                    built[net] = inverted_nets[found]
                    return built[net]
            driver = new.drivers.get(net)
            # a port held constant in the simulation (scan_mode) still has its own net;
            # the port's input buffer is tapped, not the port, whose slew is the budget's
            if driver is None and net in new_netlist.inputs and net in old_netlist.inputs:
                tap = net
                while len(old.loads.get(tap, [])) == 1:
                    instance, pin = old.loads[tap][0]
                    cell = old.library[old_netlist.masters[instance]]
                    if len(cell.outputs) != 1 or cell.functions.get(cell.outputs[0], "").replace(pin, "A") != "A":
                        break
                    following = old.pins[instance].get(cell.outputs[0])
                    if following is None:
                        break
                    tap = following
                matches.append((net, tap, 0))
                built[net] = odb(tap)
                return built[net]
            if driver is None:
                raise LookupError(f"synthesis net {net} reaches a port with no database net ({' <- '.join(trail[-6:])})")
            instance, out_pin = driver
            if instance in new.registers and new.key_of[instance] in only_new:
                return new_register(instance, net, trail)
            if instance in new.registers:
                raise LookupError(f"{' <- '.join(trail[-6:])} reaches register {instance} "
                                  f"({new.key_of[instance]}) with no database net")
            if instance in new.macros:
                raise LookupError(f"{' <- '.join(trail[-6:])} reaches register file {instance} with no database net")
            if len(trail) > 400:
                raise LookupError(f"cone deeper than 400 cells at {net}")
            master = new_netlist.masters[instance]
            cell = library[master]
            inputs = {}
            for pin in cell.inputs:
                source = new.pins[instance].get(pin)
                if source is None:
                    continue
                inputs[pin] = build(source, trail + [f"{instance}/{pin}"])
            if net in built:
                return built[net]
            name = patch.cell(master, instance)
            for pin, source in inputs.items():
                patch.connections.append((name, pin, source))
            for pin in cell.outputs:
                source = new.pins[instance].get(pin)
                if source is None:
                    continue
                output = patch.net()
                patch.connections.append((name, pin, output))
                built[source] = output
            return built[net]

        # a register of the synthesis alone becomes a scan flop of the database,
        # clocked like a database register with the same clock and clock enable
        def new_register(instance, net, trail):
            key = new.key_of[instance]
            cell = new.registers[instance]
            if "clear" in cell.state or "preset" in cell.state or cell.latch:
                raise LookupError(f"new register {key} has an asynchronous set or reset, which the patch does not make")
            master = new_netlist.masters[instance]
            scan_master = next((twin for stem, twin in arguments.scan_flop if master.startswith(stem)), None)
            if scan_master is None:
                raise LookupError(f"new register {key}: no scan flop for {master}")
            references = [old_instance for old_key, old_instance in sorted(old_keys.items())
                          if old_ends.clocks.get(old_key) == new_ends.clocks[key]
                          and old_ends.enables.get(old_key) == new_ends.enables[key]]
            if not references:
                raise LookupError(f"new register {key}: no database register has its clock and clock enable")
            name = odb_name(new_netlist, instance)
            patch.registers.append((name, scan_master, [odb(reference) for reference in references]))
            for pin in cell.outputs:
                source = new.pins[instance].get(pin)
                if source is not None:
                    output = patch.net()
                    patch.connections.append((name, pin, output))
                    built[source] = output
            pin = data_pin(cell)
            data = build(new.pins[instance][pin], trail + [f"{instance}/{pin}"])
            patch.connections.append((name, pin, data))
            notes.append(f"  new register {key}: {scan_master}, {len(references)} database registers share its clock")
            return built[net]

        # changed registers: the database register's data pin takes the new cone
        old_d_nets = []
        for key in changed:
            old_instance, new_instance = old_keys[key], new_keys[key]
            old_cell, new_cell = old.registers[old_instance], new.registers[new_instance]
            old_pin, new_pin = data_pin(old_cell), data_pin(new_cell)
            target = new.pins[new_instance][new_pin]
            # the database register keeps its clock and its gate: the new data is right only where
            # that gate passes an edge
            clock_pin = sorted(pins_of(old_cell.state.get("clocked_on")))[0]
            _, _, old_enable = clock_trace(old, old_values, old_instance, clock_pin, mask)
            data = new_values.get(target, 0)
            current = old.register_values[old_instance]
            if old_cell.state.get("next_state") and polarity(old_cell) != polarity(new_cell):
                sys.exit(f"eco patch: {key}: the two flops store opposite polarities")
            result = (old_enable & data) | ((mask ^ old_enable) & current)
            if result != new_ends.items[("next", key)]:
                log(f"stopped: {key} needs another clock enable than its database clock gate gives")
                finish(1)
            try:
                net = build(target, [f"{new_instance}/{new_pin}"])
            except LookupError as error:
                log(f"stopped: the cone of {key} cannot be completed: {error}")
                finish(1)
            old_net = old.pins[old_instance][old_pin]
            old_d_nets.append(old_net)
            patch.reconnections.append((odb(old_instance), old_pin, net))
            notes.append(f"  {key}: {old_pin} from {odb(old_net)} to {net}")

        for key in only_new:
            instance = new_keys[key]
            if not any(source in built for source in new.pins[instance].values()):
                try:
                    new_register(instance, new.pins[instance][new.registers[instance].outputs[0]], [instance])
                except LookupError as error:
                    log(f"stopped: the cone of new register {key} cannot be completed: {error}")
                    finish(1)

        return patch, matches, notes, old_d_nets

    # every matched net is tried on fresh vectors; one that differs there is
    # made of new cells instead, and the patch is made again
    verifications = []
    for seed in range(arguments.verify_seeds):
        trial = Simulator(arguments.vectors, f"{arguments.seed}:verify{seed}")
        saved = (old.register_values, new.register_values)
        verifications.append((simulate(trial, old), simulate(trial, new)))
        old.register_values, new.register_values = saved
    tainted = set()
    for _ in range(10):
        patch, matches, notes, old_d_nets = make_patch(tainted)
        false_matches = {net for net, found, flip in matches
                         for old_trial, new_trial in verifications if new_trial[net] != old_trial[found] ^ flip}
        if not false_matches:
            break
        log(f"  {len(false_matches)} matched nets differ on fresh vectors, made of new cells: "
            f"{', '.join(sorted(false_matches)[:8])}")
        tainted |= false_matches
    else:
        log("stopped: matched nets still differ on fresh vectors after ten attempts")
        finish(1)
    for note in notes:
        log(note)

    # freed database cells
    loads = defaultdict(int)
    for net, entries in old.loads.items():
        loads[net] = len(entries)
    for net in old_d_nets:
        loads[net] -= 1
    for name, pin, net in patch.connections:
        plain = net.replace("\\[", "[").replace("\\]", "]")
        loads[plain] += 1
    ports = set(old_netlist.outputs) | {old_netlist.find(port) for port in old_netlist.outputs}
    removed = set()
    frontier = list(old_d_nets)
    while frontier:
        net = frontier.pop()
        if loads[net] > 0 or net in ports or net in clock_nets:
            continue
        driver = old.drivers.get(net)
        if not driver or driver[0] in removed:
            continue
        instance = driver[0]
        if instance in old.registers or instance in old.macros or instance in old.gates:
            continue
        cell = library[old_netlist.masters[instance]]
        outputs = [old.pins[instance].get(pin) for pin in cell.outputs]
        if any(output is not None and (loads[output] > 0 or output in ports) for output in outputs):
            continue
        removed.add(instance)
        for pin in cell.inputs:
            source = old.pins[instance].get(pin)
            if source is not None:
                loads[source] -= 1
                frontier.append(source)
    patch.removed = sorted(odb(name) for name in removed)

    counts = defaultdict(int)
    for name, master, origin in patch.cells:
        counts[master] += 1
    for name, master, references in patch.registers:
        log(f"new register: {name} ({master})")
    log(f"new cells: {len(patch.cells)} ({', '.join(f'{count} {master}' for master, count in sorted(counts.items()))})")
    log(f"new nets: {len(patch.nets)}, register data pins reconnected: {len(patch.reconnections)}")
    removed_counts = defaultdict(int)
    for name in removed:
        removed_counts[old_netlist.masters[name]] += 1
    log(f"freed cells: {len(removed)} ({', '.join(f'{count} {master}' for master, count in sorted(removed_counts.items()))})")

    if arguments.patch:
        with open(arguments.patch, "w") as handle:
            handle.write(f"# generated by scripts/eco_patch.py from {arguments.new} against {arguments.old}\n")
            handle.write(f"# seed {arguments.seed}, {arguments.vectors} vectors\n")
            for key in changed:
                handle.write(f"changed {odb(old_keys[key])}\n")
            for name, master, references in patch.registers:
                handle.write(f"register {name} {master}\n")
                handle.write(f"reference {name} {' '.join(references)}\n")
            for name, master, origin in patch.cells:
                handle.write(f"cell {name} {master}\n")
            for name in patch.nets:
                handle.write(f"net {name}\n")
            for name, pin, net in patch.connections:
                handle.write(f"connect {name} {pin} {net}\n")
            for instance, pin, net in patch.reconnections:
                handle.write(f"reconnect {instance} {pin} {net}\n")
            for name in patch.removed:
                handle.write(f"remove {name}\n")
        log(f"patch written to {arguments.patch}")
    finish(0)


if __name__ == "__main__":
    main()
