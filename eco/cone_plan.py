#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# cone_plan.py: layout edits that carry a netlist change
# ------------------------------------------------------------------------------

import argparse
import fnmatch
import hashlib
import itertools
import random
import re
import subprocess
import sys
from collections import defaultdict


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# Cell library
# ------------------------------------------------------------------------------

KIT_PREFIX = "sky130_fd_sc_hd__"

BUFFERS = re.compile(r"^(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)$")
INVERTERS = re.compile(r"^(inv|clkinv|clkinvlp|bufinv)$")
REGISTERS = re.compile(r"^(s?e?df|dlx|dlr|dll|s?dlclkp)")
PHYSICAL = re.compile(r"^(fill|tap\w*|decap|diode)$")
CLOCK_PINS = ("CLK", "CLK_N", "GATE_N")
CLOCK_GATES = ("sdlclkp", "dlclkp")


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.groups = None

    @property
    def function(self):
        if not self.name.startswith(KIT_PREFIX):
            return self.name
        return re.sub(r"_\d+$", "", self.name[len(KIT_PREFIX):])

    @property
    def kind(self):
        function = self.function
        if not self.name.startswith(KIT_PREFIX):
            return "macro"
        if REGISTERS.match(function):
            return "register"
        if PHYSICAL.match(function):
            return "physical"
        if function == "conb":
            return "tie"
        if BUFFERS.match(function):
            return "buffer"
        if INVERTERS.match(function):
            return "inverter"
        return "logic"

    def inputs(self):
        return sorted(pin for pin, direction in self.pins.items() if direction == "input")

    def outputs(self):
        return sorted(pin for pin, direction in self.pins.items() if direction == "output")


def read_lef(path, cells):
    cell = None
    pin = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = cells.setdefault(words[1], Cell(words[1]))
            elif words[0] == "PIN" and cell is not None:
                pin = words[1]
            elif words[0] == "DIRECTION" and cell is not None and pin is not None:
                cell.pins[pin] = words[1].lower()
            elif words[0] == "USE" and cell is not None and pin is not None and words[1] in ("POWER", "GROUND"):
                cell.pins.pop(pin, None)
                pin = None
            elif words[0] == "END" and len(words) > 1 and cell is not None:
                if words[1] == pin:
                    pin = None
                elif words[1] == cell.name:
                    cell = None


def read_functions(path, cells):
    cell = None
    pin = None
    with open(path) as source:
        for line in source:
            match = re.match(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = cells.get(match.group(1))
                pin = None
                continue
            match = re.match(r'^\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'^\s*function\s*:\s*"([^"]*)"', line)
            if match and cell is not None and pin is not None and match.group(1).strip():
                cell.functions[pin] = parse_function(match.group(1))


# Liberty functions as trees: ("not", a), ("and", a, b), ("or", a, b),
# ("constant", "0" or "1"), or a pin name
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!&|+()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        tree = both()
        while peek() in ("|", "+"):
            take()
            tree = ("or", tree, both())
        return tree

    def both():
        tree = single()
        while peek() == "&":
            take()
            tree = ("and", tree, single())
        return tree

    def single():
        token = take()
        if token == "!":
            return ("not", single())
        if token in ("0", "1"):
            return ("constant", token)
        if token == "(":
            tree = either()
            if take() != ")":
                raise Unreadable(f"function {text}")
            return tree
        return token

    tree = either()
    if position != len(tokens):
        raise Unreadable(f"function {text}")
    return tree


def simulate(tree, values, mask):
    if isinstance(tree, str):
        return values[tree]
    if tree[0] == "constant":
        return mask if tree[1] == "1" else 0
    if tree[0] == "not":
        return ~simulate(tree[1], values, mask) & mask
    left = simulate(tree[1], values, mask)
    right = simulate(tree[2], values, mask)
    return left & right if tree[0] == "and" else left | right


def smt(tree, names):
    if isinstance(tree, str):
        return names[tree]
    if tree[0] == "constant":
        return "true" if tree[1] == "1" else "false"
    if tree[0] == "not":
        return f"(not {smt(tree[1], names)})"
    return f"({tree[0]} {smt(tree[1], names)} {smt(tree[2], names)})"


def symmetric_groups(cell):
    """Input pins that may trade places without changing any output."""
    if cell.groups is not None:
        return cell.groups
    inputs = cell.inputs()
    outputs = cell.outputs()
    if cell.kind != "logic" or len(inputs) > 6 or not all(pin in cell.functions for pin in outputs):
        cell.groups = [[pin] for pin in inputs]
        return cell.groups
    rows = 1 << len(inputs)
    mask = (1 << rows) - 1
    columns = {pin: sum(1 << row for row in range(rows) if row >> index & 1) for index, pin in enumerate(inputs)}
    parent = {pin: pin for pin in inputs}

    def root(pin):
        while parent[pin] != pin:
            pin = parent[pin]
        return pin

    table = [simulate(cell.functions[pin], columns, mask) for pin in outputs]
    for first, second in itertools.combinations(inputs, 2):
        swapped = dict(columns, **{first: columns[second], second: columns[first]})
        if all(simulate(cell.functions[pin], swapped, mask) == value for pin, value in zip(outputs, table)):
            parent[root(second)] = root(first)
    groups = defaultdict(list)
    for pin in inputs:
        groups[root(pin)].append(pin)
    cell.groups = sorted(groups.values())
    return cell.groups


# ------------------------------------------------------------------------------
# Flat structural Verilog
# ------------------------------------------------------------------------------
# Names take the database's form: an escaped identifier loses its backslash
# and keeps its brackets escaped, so that \a[3] never meets bit 3 of bus a.

TOKEN = re.compile(r"\\\S+|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_$][\w$]*|\d+|[()\[\]{}.,:;=]")


def database_name(token):
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.read(path)
        self.link()

    def read(self, path):
        with open(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for statement in text.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens or tokens[0] in ("module", "endmodule"):
                continue
            if tokens[0] in ("input", "output", "inout", "wire"):
                self.declare(tokens[0], tokens[1:])
            elif tokens[0] == "assign":
                raise Unreadable(f"{path}: assign statements are not read")
            else:
                self.instance(tokens)

    def declare(self, kind, tokens):
        width = None
        if tokens and tokens[0] == "[":
            width = (int(tokens[1]), int(tokens[3]))
            tokens = tokens[5:]
        for token in tokens:
            if token == ",":
                continue
            name = database_name(token)
            self.widths[name] = width
            if kind != "wire":
                self.ports[name] = kind

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        return [f"{name}[{bit}]" for bit in span(*width)]

    def expression(self, tokens):
        """Bits of a connection, most significant first."""
        if not tokens:
            return []
        if tokens[0] == "{":
            bits = []
            depth = 0
            part = []
            for token in tokens[1:-1]:
                if token == "," and depth == 0:
                    bits += self.expression(part)
                    part = []
                    continue
                depth += token == "{"
                depth -= token == "}"
                part.append(token)
            return bits + self.expression(part)
        if re.match(r"\d*'", tokens[0]):
            match = re.match(r"(\d*)'[bB]([01_]+)$", tokens[0])
            if not match:
                raise Unreadable(f"{self.path}: constant {tokens[0]}")
            return [f"1'b{bit}" for bit in match.group(2).replace("_", "")]
        name = database_name(tokens[0])
        if len(tokens) == 1:
            return self.bits(name)
        if tokens[1] == "[" and len(tokens) == 4:
            return [f"{name}[{tokens[2]}]"]
        if tokens[1] == "[" and len(tokens) == 6:
            return [f"{name}[{bit}]" for bit in span(int(tokens[2]), int(tokens[4]))]
        raise Unreadable(f"{self.path}: connection {' '.join(tokens)}")

    def instance(self, tokens):
        master = tokens[0]
        name = database_name(tokens[1])
        if master not in self.cells:
            raise Unreadable(f"{self.path}: {name} is a {master}, which no LEF holds")
        cell = self.cells[master]
        instance = Instance(name, master)
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            depth = 0
            end = position + 3
            while tokens[end] != ")" or depth > 0:
                depth += tokens[end] == "("
                depth -= tokens[end] == ")"
                end += 1
            bits = self.expression(tokens[position + 3:end])
            if pin in cell.pins:
                pin_bits = [pin]
            else:
                pin_bits = sorted((name for name in cell.pins if name.startswith(pin + "[")),
                                  key=lambda text: -int(text[len(pin) + 1:-1]))
            if bits and len(bits) != len(pin_bits):
                raise Unreadable(f"{self.path}: {name}/{pin} has {len(bits)} bits for {len(pin_bits)}")
            for pin_bit, net in zip(pin_bits, bits):
                instance.pins[pin_bit] = net
            position = end + 1
            if position < len(tokens) and tokens[position] == ",":
                position += 1
        self.instances[name] = instance

    def link(self):
        for port, direction in self.ports.items():
            for bit in self.bits(port):
                if direction == "input":
                    self.drivers[bit] = ("port", bit)
                else:
                    self.loads[bit].append(("port", bit))
        for instance in self.instances.values():
            cell = self.cells[instance.master]
            for pin, net in instance.pins.items():
                direction = cell.pins.get(pin)
                if direction == "output":
                    if net in self.drivers:
                        raise Unreadable(f"{self.path}: net {net} has two drivers")
                    self.drivers[net] = (instance.name, pin)
                elif direction == "input":
                    self.loads[net].append((instance.name, pin))

    def cell(self, name):
        return self.cells[self.instances[name].master]

    def registers(self):
        """Registers and macros by the name that synthesis gave their signal."""
        found = {}
        for name, instance in self.instances.items():
            if self.cells[instance.master].kind in ("register", "macro"):
                found[register_base(name)] = name
        return found


def span(first, last):
    step = -1 if first >= last else 1
    return range(first, last + step, step)


def register_base(name):
    return name.split("$_")[0]


# ------------------------------------------------------------------------------
# Net values
# ------------------------------------------------------------------------------
# Each net of a netlist gets a structural signature, which follows its logic
# back to registers, macros and ports by name, and its values under random
# patterns of those. Buffers pass both on, inverter pairs cancel and
# symmetric inputs are taken in sorted order, so that equal logic of two
# syntheses matches.

PATTERNS = 2048
MASK = (1 << PATTERNS) - 1


class Values:
    def __init__(self, netlist):
        self.netlist = netlist
        self.signatures = {}
        self.patterns = {}
        self.inverted = {}

    def leaf(self, net):
        """Key of a net that no logic drives, or None."""
        if net.startswith("1'b"):
            return ("constant", net[-1])
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return ("undriven", net)
        owner, pin = driver
        if owner == "port":
            return ("port", pin)
        cell = self.netlist.cell(owner)
        if cell.kind in ("register", "macro"):
            return ("state", register_base(owner), pin)
        if cell.kind == "tie":
            return ("constant", "1" if pin == "HI" else "0")
        return None

    def of(self, net):
        if net not in self.signatures:
            self.evaluate(net)
        return self.signatures[net]

    def pattern(self, net):
        if net not in self.patterns:
            self.evaluate(net)
        return self.patterns[net]

    def evaluate(self, net):
        stack = [(net, False)]
        open_nets = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.signatures:
                continue
            if expanded:
                open_nets.discard(current)
                self.combine(current)
                continue
            key = self.leaf(current)
            if key is not None:
                self.signatures[current] = digest(repr(key))
                self.patterns[current] = leaf_pattern(key)
                continue
            if current in open_nets:
                raise Unreadable(f"{self.netlist.path}: combinational loop through net {current}")
            open_nets.add(current)
            stack.append((current, True))
            owner, pin = self.netlist.drivers[current]
            instance = self.netlist.instances[owner]
            for name in self.netlist.cell(owner).inputs():
                input_net = instance.pins.get(name)
                if input_net is not None and input_net not in self.signatures:
                    if input_net in open_nets:
                        raise Unreadable(f"{self.netlist.path}: combinational loop through net {input_net}")
                    stack.append((input_net, False))

    def combine(self, net):
        owner, pin = self.netlist.drivers[net]
        instance = self.netlist.instances[owner]
        cell = self.netlist.cell(owner)

        def signature(name):
            input_net = instance.pins.get(name)
            return "open" if input_net is None else self.signatures[input_net]

        inputs = {name: self.patterns.get(instance.pins.get(name), 0) for name in cell.inputs()}
        if cell.kind == "buffer":
            self.signatures[net] = signature(cell.inputs()[0])
            self.patterns[net] = inputs[cell.inputs()[0]]
            return
        if cell.kind == "inverter":
            source = signature(cell.inputs()[0])
            self.signatures[net] = self.inverted.get(source) or digest("inv " + source)
            self.inverted[self.signatures[net]] = source
            self.patterns[net] = ~inputs[cell.inputs()[0]] & MASK
            return
        if pin not in cell.functions:
            raise Unreadable(f"{owner} is a {cell.name}, whose {pin} has no function")
        parts = [cell.function, pin]
        for group in symmetric_groups(cell):
            parts.append(",".join(sorted(signature(name) for name in group)))
        self.signatures[net] = digest(" ".join(parts))
        self.patterns[net] = simulate(cell.functions[pin], inputs, MASK)


    def clock(self, net):
        """The clock port behind a clock pin, with its polarity and the enable
        patterns of the clock gates on the way. The copies of a gate that the
        tree made have the same enable and so the same clock."""
        key = []
        inverted = False
        while True:
            driver = self.netlist.drivers.get(net)
            if driver is None or driver[0] == "port":
                return (net, inverted, tuple(key))
            owner, pin = driver
            instance = self.netlist.instances[owner]
            cell = self.netlist.cell(owner)
            if cell.kind in ("buffer", "inverter"):
                inverted ^= cell.kind == "inverter"
                net = instance.pins[cell.inputs()[0]]
            elif cell.function in CLOCK_GATES:
                enables = [instance.pins.get(name) for name in cell.inputs() if name != "CLK"]
                key.append(digest(" ".join(hex(self.pattern(name)) if name else "open" for name in enables)))
                net = instance.pins["CLK"]
            else:
                return (owner, pin, inverted, tuple(key))


def digest(text):
    return hashlib.sha1(text.encode()).hexdigest()[:20]


def leaf_pattern(key):
    if key[0] == "constant":
        return MASK if key[1] == "1" else 0
    return random.Random(repr(key)).getrandbits(PATTERNS)


# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------
# Two nets whose patterns agree are proved equal by an SMT solver, with both
# netlists' registers, macros and ports as free variables paired by name. An
# answer other than unsat counts as a difference.

class Prover:
    def __init__(self, command, timeout_ms):
        self.process = subprocess.Popen(command, stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        self.names = {}
        self.send(f"(set-option :timeout {timeout_ms})")
        self.proved = 0
        self.refuted = 0
        self.undecided = 0

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def name(self, values, net):
        key = (id(values), net)
        if key in self.names:
            return self.names[key]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if (id(values), current) in self.names:
                continue
            leaf = values.leaf(current)
            if leaf is not None:
                self.define(values, current, leaf, None)
                continue
            owner, pin = values.netlist.drivers[current]
            instance = values.netlist.instances[owner]
            inputs = [instance.pins[name] for name in values.netlist.cell(owner).inputs()
                      if name in instance.pins]
            if expanded:
                self.define(values, current, None, (owner, pin))
                continue
            stack.append((current, True))
            stack.extend((name, False) for name in inputs if (id(values), name) not in self.names)
        return self.names[key]

    def define(self, values, net, leaf, driver):
        if leaf is not None:
            if leaf[0] == "constant":
                self.names[(id(values), net)] = "true" if leaf[1] == "1" else "false"
                return
            symbol = f"leaf{digest(repr(leaf))}"
            if ("leaf", symbol) not in self.names:
                self.send(f"(declare-const {symbol} Bool)")
                self.names[("leaf", symbol)] = symbol
            self.names[(id(values), net)] = symbol
            return
        owner, pin = driver
        instance = values.netlist.instances[owner]
        cell = values.netlist.cell(owner)
        pins = {name: self.names.get((id(values), instance.pins.get(name)), "false") for name in cell.inputs()}
        if cell.kind == "buffer":
            expression = pins[cell.inputs()[0]]
        elif cell.kind == "inverter":
            expression = f"(not {pins[cell.inputs()[0]]})"
        else:
            expression = smt(cell.functions[pin], pins)
        symbol = f"n{len(self.names)}"
        self.send(f"(define-fun {symbol} () Bool {expression})")
        self.names[(id(values), net)] = symbol

    def equal(self, first_values, first, second_values, second):
        a = self.name(first_values, first)
        b = self.name(second_values, second)
        self.send(f"(push 1)\n(assert (not (= {a} {b})))\n(check-sat)\n(pop 1)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer == "unsat":
            self.proved += 1
            return True
        if answer == "sat":
            self.refuted += 1
        elif answer == "unknown":
            self.undecided += 1
        else:
            raise Unreadable(f"the solver answered '{answer}'")
        return False

    def equal_substituted(self, first_values, first, second_values, second, cut, substitute_values, substitute):
        """Whether first equals second with the net cut of second's netlist
        replaced by substitute of a third."""
        a = self.name(first_values, first)
        replacement = self.name(substitute_values, substitute)
        self.substitutions = getattr(self, "substitutions", 0) + 1
        prefix = f"s{self.substitutions}_"
        names = {}

        def define(net):
            stack = [(net, False)]
            while stack:
                current, expanded = stack.pop()
                if current in names:
                    continue
                if current == cut:
                    names[current] = replacement
                    continue
                leaf = second_values.leaf(current)
                if leaf is not None:
                    names[current] = self.name(second_values, current)
                    continue
                owner, pin = second_values.netlist.drivers[current]
                instance = second_values.netlist.instances[owner]
                cell = second_values.netlist.cell(owner)
                inputs = [instance.pins[name] for name in cell.inputs() if name in instance.pins]
                if not expanded:
                    stack.append((current, True))
                    stack.extend((name, False) for name in inputs if name not in names)
                    continue
                pins = {name: names.get(instance.pins.get(name), "false") for name in cell.inputs()}
                if cell.kind == "buffer":
                    expression = pins[cell.inputs()[0]]
                elif cell.kind == "inverter":
                    expression = f"(not {pins[cell.inputs()[0]]})"
                else:
                    expression = smt(cell.functions[pin], pins)
                symbol = f"{prefix}{len(names)}"
                self.send(f"(define-fun {symbol} () Bool {expression})")
                names[current] = symbol
            return names[net]

        b = define(second)
        self.send(f"(push 1)\n(assert (not (= {a} {b})))\n(check-sat)\n(pop 1)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer == "unsat":
            self.proved += 1
            return True
        if answer == "sat":
            self.refuted += 1
        elif answer == "unknown":
            self.undecided += 1
        else:
            raise Unreadable(f"the solver answered '{answer}'")
        return False

    def close(self):
        self.process.stdin.close()
        self.process.wait()


# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------
# Every input of a register or macro, and every output port, is an endpoint.
# An endpoint whose logic in the patched netlist differs from the layout's,
# and every input of a new register, gets its cone from the patched netlist.
# The cone stops at nets that the layout already carries: those of equal
# structure, or of equal patterns and proved equal. Both compare with the
# layout's own netlist and not with the frozen synthesis, since repair may
# move an inverter so that a net keeps its name and takes the complement.

CANDIDATES = 4


class Planner:
    def __init__(self, frozen, changed, layout, prover, ignored):
        self.ignored = ignored
        self.frozen = frozen
        self.changed = changed
        self.layout = layout
        self.prover = prover
        self.layout_values = Values(layout)
        self.changed_values = Values(changed)
        self.by_signature = defaultdict(list)
        self.by_pattern = defaultdict(list)
        for net in sorted(layout.drivers):
            if self.layout_values.leaf(net) is None:
                self.by_signature[self.layout_values.of(net)].append(net)
                self.by_pattern[self.layout_values.pattern(net)].append(net)
        self.frozen_registers = frozen.registers()
        self.changed_registers = changed.registers()
        self.layout_registers = layout.registers()
        self.lines = []
        self.realized = {}
        self.counter = itertools.count(1)
        self.added = defaultdict(int)
        self.reused = defaultdict(int)
        self.taken = set(layout.drivers) | set(layout.loads)
        self.cuts = []
        self.aliased = set()

    def emit(self, *fields):
        self.lines.append(" ".join("{" + str(field) + "}" for field in fields))

    # The inputs of a clock gate are left out: the tree copies and renames the
    # gates, and a change of an enable shows at the clock of each register
    # behind the gate.
    def endpoints(self, netlist, registers):
        found = {}
        for base, name in registers.items():
            instance = netlist.instances[name]
            if netlist.cells[instance.master].function in CLOCK_GATES:
                continue
            for pin in netlist.cells[instance.master].inputs():
                found[(base, pin)] = instance.pins.get(pin)
        for port, direction in netlist.ports.items():
            if direction == "output" and not any(fnmatch.fnmatchcase(port, pattern) for pattern in self.ignored):
                for bit in netlist.bits(port):
                    found[("port", bit)] = bit
        return found

    def compare(self):
        layout_ends = self.endpoints(self.layout, self.layout_registers)
        changed_ends = self.endpoints(self.changed, self.changed_registers)
        self.new_registers = sorted(set(self.changed_registers) - set(self.frozen_registers))
        self.gone_registers = sorted(set(self.frozen_registers) - set(self.changed_registers))
        self.changed_ends = []
        self.how = defaultdict(int)
        for end, net in sorted(changed_ends.items()):
            if end[0] in self.new_registers:
                continue
            if end not in layout_ends:
                raise Unreadable(f"pin {end[0]}/{end[1]} is new on a kept register or macro")
            old = layout_ends[end]
            if net is None or old is None:
                same = net is None and old is None
                how = "open"
            elif end[1] in CLOCK_PINS:
                same = self.changed_values.clock(net) == self.layout_values.clock(old)
                how = "clock"
            elif self.changed_values.of(net) == self.layout_values.of(old):
                same, how = True, "equal structure"
            elif self.changed_values.pattern(net) != self.layout_values.pattern(old):
                same, how = False, "differing patterns"
            elif self.prover.equal(self.changed_values, net, self.layout_values, old):
                same, how = True, "proved equal"
            else:
                same, how = False, "not proved equal"
            self.how[how + (" (kept)" if same else " (changed)")] += 1
            if not same:
                self.changed_ends.append(end)

    def port_net(self, port):
        """An input port, or the output of the buffer that is its only load."""
        loads = self.layout.loads.get(port, [])
        if len(loads) == 1 and loads[0][0] != "port":
            owner, pin = loads[0]
            cell = self.layout.cell(owner)
            if cell.kind == "buffer":
                return ("pin", owner, cell.outputs()[0])
        return ("port", port)

    def new_net(self, hint):
        name = hint
        if name is None or name in self.taken:
            name = f"eco_net_{next(self.counter)}"
        self.taken.add(name)
        self.emit("net", name)
        return ("new", name)

    def reuse(self, net):
        """A layout net equal to a net of the patched netlist, or None."""
        if self.changed_values.leaf(net) is not None:
            return None
        for layout_net in self.by_signature.get(self.changed_values.of(net), []):
            self.reused["equal structure"] += 1
            return ("pin", *self.layout.drivers[layout_net])
        for layout_net in self.by_pattern.get(self.changed_values.pattern(net), [])[:CANDIDATES]:
            if self.prover.equal(self.changed_values, net, self.layout_values, layout_net):
                self.reused["proved equal"] += 1
                return ("pin", *self.layout.drivers[layout_net])
        return None

    def realize(self, net):
        if net in self.realized:
            return self.realized[net]
        if net.startswith("1'b"):
            return self.constant(net[-1])
        found = self.reuse(net)
        if found is None:
            driver = self.changed.drivers.get(net)
            if driver is None:
                raise Unreadable(f"net {net} of the patched netlist has no driver")
            owner, pin = driver
            if owner == "port":
                found = self.port_net(pin)
            else:
                cell = self.changed.cell(owner)
                instance = self.changed.instances[owner]
                if cell.kind in ("register", "macro"):
                    base = register_base(owner)
                    if base not in self.layout_registers:
                        raise Unreadable(f"register {owner} is in no netlist")
                    found = ("pin", self.layout_registers[base], pin)
                elif cell.kind == "tie":
                    found = self.constant("1" if pin == "HI" else "0")
                else:
                    found = self.copy_gate(instance, cell, pin)
        self.realized[net] = found
        if found[0] == "pin":
            self.alternatives(found)
        return found

    def alternatives(self, reference):
        """Other layout nets of the same structure as the net on a pin, such
        as the buffered copies of a register's output, so that the layout may
        take each branch from the nearest of them."""
        owner, pin = reference[1], reference[2]
        net = self.layout.instances[owner].pins.get(pin)
        if net is None or reference in self.aliased:
            return
        self.aliased.add(reference)
        others = [self.layout.drivers[other] for other in self.by_signature.get(self.layout_values.of(net), [])
                  if other != net]
        if others:
            self.emit("same", owner, pin, *[field for driver in sorted(others) for field in driver])

    def copy_gate(self, instance, cell, pin):
        name = f"eco_cell_{next(self.counter)}"
        self.emit("cell", name, instance.master)
        self.added[instance.master] += 1
        output = None
        for output_pin in cell.outputs():
            net = instance.pins.get(output_pin)
            if net is None:
                continue
            reference = self.new_net(None)
            self.emit("connect", name, output_pin, *reference)
            self.realized[net] = reference
            if output_pin == pin:
                output = reference
        for input_pin in cell.inputs():
            reference = self.realize(instance.pins[input_pin])
            self.emit("connect", name, input_pin, *reference)
        return output

    def constant(self, bit):
        key = f"1'b{bit}"
        if key not in self.realized:
            name = f"eco_tie_{next(self.counter)}"
            self.emit("cell", name, KIT_PREFIX + "conb_1")
            self.added[KIT_PREFIX + "conb_1"] += 1
            reference = self.new_net(None)
            self.emit("connect", name, "HI" if bit == "1" else "LO", *reference)
            self.realized[key] = reference
        return self.realized[key]

    # --------------------------------------------------------------------------
    # Cut points
    # --------------------------------------------------------------------------
    # A changed endpoint often differs from the layout's only through one net
    # of its cone that it shares with others, such as the data word that every
    # entry of a queue takes. Where the layout's net c reaches changed
    # endpoints alone, and each of them, with c forced to 0 and to 1 in turn,
    # takes its new function under one of the two, c is a point where the
    # change can enter. A net of the patched netlist that agrees with the
    # needed values wherever c matters, and that the solver proves right for
    # each endpoint, then takes over c's loads, and those endpoints need no
    # cone of their own.

    CUT_DEPTH = 6

    def forced(self, net, cut, value, memo):
        if net == cut:
            return value
        if net in memo:
            return memo[net]
        if self.layout_values.leaf(net) is not None or cut not in self.fanin_of(net):
            result = self.layout_values.pattern(net)
        else:
            owner, pin = self.layout.drivers[net]
            instance = self.layout.instances[owner]
            cell = self.layout.cell(owner)
            inputs = {name: self.forced(instance.pins[name], cut, value, memo) if name in instance.pins else 0
                      for name in cell.inputs()}
            if cell.kind == "buffer":
                result = inputs[cell.inputs()[0]]
            elif cell.kind == "inverter":
                result = ~inputs[cell.inputs()[0]] & MASK
            else:
                result = simulate(cell.functions[pin], inputs, MASK)
        memo[net] = result
        return result

    def fanin_of(self, net):
        """Logic nets in the layout cone of a net, down to registers."""
        if not hasattr(self, "fanins"):
            self.fanins = {}
        if net in self.fanins:
            return self.fanins[net]
        found = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in found or self.layout_values.leaf(current) is not None:
                continue
            found.add(current)
            owner, pin = self.layout.drivers[current]
            instance = self.layout.instances[owner]
            stack.extend(instance.pins[name] for name in self.layout.cell(owner).inputs() if name in instance.pins)
        self.fanins[net] = found
        return found

    def reach(self, net, allowed):
        """Endpoint pins that a layout net reaches through logic, or None
        once it reaches one outside allowed."""
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in self.layout.loads.get(current, []):
                if owner == "port":
                    return None
                cell = self.layout.cell(owner)
                if cell.kind in ("register", "macro"):
                    if (owner, pin) not in allowed:
                        return None
                    found.add((owner, pin))
                elif cell.kind != "physical":
                    stack.extend(net for name, net in self.layout.instances[owner].pins.items()
                                 if name in cell.outputs())
        return found

    def cut_points(self):
        ends = {}
        for owner, pin in self.changed_ends:
            if owner == "port":
                continue
            old = self.layout.instances[self.layout_registers[owner]].pins.get(pin)
            new = self.changed.instances[self.changed_registers[owner]].pins.get(pin)
            if old is not None and new is not None:
                ends[(self.layout_registers[owner], pin)] = (owner, old, new)
        self.cuts = []
        covered = set()
        candidates = []
        for layout_end, (owner, old, new) in sorted(ends.items()):
            depth = {old: 0}
            queue = [old]
            while queue:
                net = queue.pop(0)
                if depth[net] >= self.CUT_DEPTH or self.layout_values.leaf(net) is not None:
                    continue
                driver, pin = self.layout.drivers[net]
                instance = self.layout.instances[driver]
                for name in self.layout.cell(driver).inputs():
                    input_net = instance.pins.get(name)
                    if input_net is not None and input_net not in depth and \
                            self.layout_values.leaf(input_net) is None:
                        depth[input_net] = depth[net] + 1
                        queue.append(input_net)
            candidates += [(net, level) for net, level in depth.items() if level > 0]
        tried = set()
        found = []
        for net, level in sorted(candidates, key=lambda item: (-item[1], item[0])):
            if net in tried:
                continue
            tried.add(net)
            reached = self.reach(net, ends)
            if not reached:
                continue
            care = 0
            needed = 0
            valid = True
            for layout_end in reached:
                owner, old, new = ends[layout_end]
                low = self.forced(old, net, 0, {})
                high = self.forced(old, net, MASK, {})
                target = self.changed_values.pattern(new)
                if (target ^ low) & (target ^ high):
                    valid = False
                    break
                care |= low ^ high
                needed |= (target ^ low) & (low ^ high)
            if not valid or not care:
                continue
            found.append((len(reached), level, net, reached, care, needed))
        for count, level, net, reached, care, needed in sorted(found, key=lambda item: (-item[0], -item[1], item[2])):
            if reached & covered:
                continue
            substitute = self.substitute(net, reached, ends, care, needed)
            if substitute is None:
                continue
            self.cuts.append((net, substitute, sorted(reached)))
            covered |= reached
        self.changed_ends = [end for end in self.changed_ends
                             if end[0] == "port" or (self.layout_registers[end[0]], end[1]) not in covered]

    def substitute(self, net, reached, ends, care, needed):
        """The patched net that the solver proves in net's place for every
        endpoint that it reaches, or None."""
        matches = [other for other in sorted(self.changed.drivers)
                   if self.changed_values.leaf(other) is None
                   and (self.changed_values.pattern(other) ^ needed) & care == 0]
        for other in matches[:CANDIDATES]:
            if all(self.prover.equal_substituted(self.changed_values, ends[end][2], self.layout_values, ends[end][1],
                                                 net, self.changed_values, other) for end in reached):
                return other
        return None

    def plan(self):
        self.compare()
        if self.gone_registers:
            raise Unreadable("registers removed by the change: " + " ".join(self.gone_registers[:10]))

        # New registers first, so that cones may end at their outputs
        for base in self.new_registers:
            name = self.changed_registers[base]
            instance = self.changed.instances[name]
            cell = self.changed.cells[instance.master]
            if cell.kind != "register" or not cell.function.startswith("df"):
                raise Unreadable(f"new register {name} is a {instance.master}")
            self.emit("flop", name, instance.master, *self.clock_root(instance.pins["CLK"]))
            self.added[instance.master] += 1
            self.layout_registers[base] = name
            q_net = instance.pins.get("Q")
            if q_net is not None:
                reference = self.new_net(q_net)
                self.emit("connect", name, "Q", *reference)
                self.realized[q_net] = reference
        for base in self.new_registers:
            name = self.changed_registers[base]
            instance = self.changed.instances[name]
            for pin in self.changed.cells[instance.master].inputs():
                if pin not in CLOCK_PINS:
                    self.emit("connect", name, pin, *self.realize(instance.pins[pin]))

        # Cut points take their substitutes; the endpoints behind them keep
        # their cones.
        self.cut_points()
        for net, substitute, reached in self.cuts:
            reference = self.realize(substitute)
            for owner, pin in sorted(self.layout.loads.get(net, [])):
                self.emit("rewire", owner, pin, *reference)

        # Changed endpoints move to their new cones.
        for owner, pin in self.changed_ends:
            if owner == "port":
                raise Unreadable(f"output port {pin} changes, which this stage does not edit")
            name = self.changed_registers[owner]
            cell = self.changed.cell(name)
            net = self.changed.instances[name].pins.get(pin)
            if net is None:
                raise Unreadable(f"{name}/{pin} is left open by the change")
            if pin in CLOCK_PINS or pin == "GATE" and cell.function.startswith("dl") \
                    and not cell.function.endswith("clkp"):
                raise Unreadable(f"the clock of {name} changes")
            self.emit("rewire", self.layout_registers[owner], pin, *self.realize(net))
        return self.lines

    def clock_root(self, net):
        """The clock port behind a clock pin, or the output pin and the
        layout's copies of the clock gate behind it."""
        while True:
            driver = self.changed.drivers.get(net)
            if driver is None:
                raise Unreadable(f"clock net {net} has no driver")
            owner, pin = driver
            if owner == "port":
                return ("port", pin)
            cell = self.changed.cell(owner)
            if cell.kind == "buffer":
                net = self.changed.instances[owner].pins[cell.inputs()[0]]
                continue
            if cell.function not in CLOCK_GATES:
                raise Unreadable(f"clock net {net} comes from {owner}, a {cell.name}")
            key = self.changed_values.clock(net)
            copies = sorted(name for name, instance in self.layout.instances.items()
                            if self.layout.cells[instance.master].function in CLOCK_GATES
                            and instance.pins.get(pin) is not None
                            and self.layout_values.clock(instance.pins[pin]) == key)
            if not copies:
                raise Unreadable(f"the layout has no clock gate like {owner}")
            return ("gates", pin, *copies)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the signed-off level")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the signed-off layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--ignore", action="append", default=[], help="output ports that the layout adds")
    parser.add_argument("--solver", default="z3 -in")
    parser.add_argument("--timeout-ms", type=int, default=20000)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.lef:
        read_lef(path, cells)
    prover = None
    try:
        read_functions(arguments.liberty, cells)
        frozen = Netlist(arguments.frozen, cells)
        changed = Netlist(arguments.changed, cells)
        layout = Netlist(arguments.layout, cells)
        if any(frozen.bits(port) != changed.bits(port) or frozen.ports[port] != changed.ports.get(port)
               for port in frozen.ports) or set(frozen.ports) != set(changed.ports):
            raise Unreadable("the patched netlist has other ports")
        prover = Prover(arguments.solver.split(), arguments.timeout_ms)
        planner = Planner(frozen, changed, layout, prover, arguments.ignore)
        lines = planner.plan()
    except (Unreadable, OSError) as error:
        print(f"cone_plan: {error}", file=sys.stderr)
        return 1
    finally:
        if prover is not None:
            prover.close()

    with open(arguments.plan, "w") as plan:
        plan.writelines(line + "\n" for line in lines)

    rows = [
        ("registers and macros, frozen", len(planner.frozen_registers)),
        ("registers and macros, patched", len(planner.changed_registers)),
        ("new registers", len(planner.new_registers)),
        ("changed endpoints", len(planner.changed_ends) + sum(len(cut[2]) for cut in planner.cuts)),
        ("  of them behind cut points", sum(len(cut[2]) for cut in planner.cuts)),
        ("cut points", len(planner.cuts)),
        ("cells copied", sum(planner.added.values())),
        ("nets reused, equal structure", planner.reused["equal structure"]),
        ("nets reused, proved equal", planner.reused["proved equal"]),
        ("proofs, equal", prover.proved),
        ("proofs, refuted", prover.refuted),
        ("proofs, undecided", prover.undecided),
    ]
    with open(arguments.report, "w") as report:
        for label, count in rows:
            report.write(f"{label:<36} {count:>8}\n")
        report.write("\nEndpoints by comparison\n")
        for how, count in sorted(planner.how.items()):
            report.write(f"    {how:<40} {count:>8}\n")
        report.write("\nCells copied\n")
        for master, count in sorted(planner.added.items()):
            report.write(f"    {master:<40} {count:>8}\n")
        report.write("\nNew registers\n")
        for base in planner.new_registers:
            report.write(f"    {planner.changed_registers[base]}\n")
        report.write("\nCut points (layout net, patched net in its place, endpoints behind it)\n")
        for net, substitute, reached in planner.cuts:
            report.write(f"    {net}  {substitute}  {' '.join(f'{owner}/{pin}' for owner, pin in reached)}\n")
        report.write("\nChanged endpoints with cones of their own\n")
        for owner, pin in planner.changed_ends:
            report.write(f"    {owner}/{pin}\n")
    print(f"cone_plan: {len(planner.new_registers)} new registers, {len(planner.cuts)} cut points, "
          f"{len(planner.changed_ends)} changed endpoints with cones of their own, "
          f"{sum(planner.added.values())} cells copied, {prover.undecided} proofs undecided")
    return 0


if __name__ == "__main__":
    sys.exit(main())
