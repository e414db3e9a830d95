#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spare_timing.py: delay estimates of a patch on spare cells
# ------------------------------------------------------------------------------

import bisect
import re
from collections import defaultdict
from pathlib import Path

# Wire estimate at ss, from the base top's extracted nets: 0.25 fF a micron of
# routed length, with routes 1.2 times the star length from the driver. The
# sign-off corner's figures come from the extracted ECO layout.
WIRE_CAP_PF_PER_UM = 0.00025
ROUTE_FACTOR = 1.2


class LibertyError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty tables
# ------------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+|\\')


def parse_group(text):
    tokens = [token for token in TOKEN.findall(text) if token != "\\"]
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def group():
        nonlocal position
        kind = tokens[position]
        position += 2
        args = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                args.append(value(tokens[position]))
            position += 1
        position += 2
        node = Group(kind, args)
        while tokens[position] != "}":
            name = tokens[position]
            if tokens[position + 1] == ":":
                node.attrs[name] = value(tokens[position + 2])
                position += 4 if tokens[position + 3] == ";" else 3
            elif tokens[position + 1] == "(":
                close = tokens.index(")", position)
                if tokens[close + 1] == "{":
                    node.children.append(group())
                else:
                    node.attrs[name] = [value(token) for token in tokens[position + 2:close] if token != ","]
                    position = close + 2 if tokens[close + 1] == ";" else close + 1
            else:
                position += 1
        position += 1
        return node

    return group()


def numbers(text):
    return [float(word) for word in text.replace(",", " ").split()]


class Table:
    def __init__(self, group):
        self.slews = numbers(group.attrs["index_1"][0])
        rows = group.attrs["values"]
        if "index_2" in group.attrs:
            self.loads = numbers(group.attrs["index_2"][0])
            self.values = [numbers(row) for row in rows]
        else:
            self.loads = [0.0]
            self.values = [[value] for value in numbers(rows[0])]

    @staticmethod
    def span(axis, x):
        if len(axis) == 1:
            return 0, 0, 0.0
        index = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
        return index, index + 1, (x - axis[index]) / (axis[index + 1] - axis[index])

    def __call__(self, slew, load):
        i0, i1, fi = self.span(self.slews, slew)
        j0, j1, fj = self.span(self.loads, load)
        low = self.values[i0][j0] + (self.values[i0][j1] - self.values[i0][j0]) * fj
        high = self.values[i1][j0] + (self.values[i1][j1] - self.values[i1][j0]) * fj
        return low + (high - low) * fi


class Arc:
    """One timing arc, the later of its rising and falling edges."""

    def __init__(self, group):
        tables = {child.kind: Table(child) for child in group.children
                  if child.kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
                                    "rise_constraint", "fall_constraint")}
        self.related = group.attrs.get("related_pin", "")
        self.kind = group.attrs.get("timing_type", "combinational")
        self.tables = tables
        self.memo = {}

    # Lookups at slews rounded to 1 ps and loads to 0.1 fF, kept for reuse,
    # since the assignment times the same nets over and over.
    def delay(self, slew, load):
        key = ("delay", round(slew, 3), round(load, 4))
        if key not in self.memo:
            self.memo[key] = max(self.tables[name](key[1], key[2]) for name in ("cell_rise", "cell_fall")
                                 if name in self.tables)
        return self.memo[key]

    def slew(self, slew, load):
        key = ("slew", round(slew, 3), round(load, 4))
        if key not in self.memo:
            self.memo[key] = max(self.tables[name](key[1], key[2]) for name in ("rise_transition", "fall_transition")
                                 if name in self.tables)
        return self.memo[key]

    def constraint(self, data_slew, clock_slew):
        return max(self.tables[name](data_slew, clock_slew) for name in ("rise_constraint", "fall_constraint")
                   if name in self.tables)


class CellTiming:
    def __init__(self, group):
        self.name = group.args[0]
        self.caps = {}
        self.max_cap = {}
        self.max_slew = {}
        self.arcs = defaultdict(list)
        for pin in group.groups("pin"):
            name = pin.args[0]
            if pin.attrs.get("direction") == "input":
                self.caps[name] = float(pin.attrs.get("capacitance", 0.0))
                if "max_transition" in pin.attrs:
                    self.max_slew[name] = float(pin.attrs["max_transition"])
            if "max_capacitance" in pin.attrs:
                self.max_cap[name] = float(pin.attrs["max_capacitance"])
            for timing in pin.groups("timing"):
                self.arcs[name].append(Arc(timing))

    def arc(self, output, related, kind=None):
        for arc in self.arcs.get(output, []):
            if arc.related == related and (kind is None or arc.kind == kind):
                return arc
        raise LibertyError(f"{self.name} has no arc from {related} to {output}")

    def setup(self, pin):
        for arc in self.arcs.get(pin, []):
            if arc.kind == "setup_rising":
                return arc
        raise LibertyError(f"{self.name} has no setup check on {pin}")


def read_timing(liberty, masters):
    text = Path(liberty).read_text()
    found = {}
    for master in sorted(set(masters)):
        start = text.find(f'cell ("{master}")')
        if start < 0:
            raise LibertyError(f"{liberty} has no cell {master}")
        depth = 0
        end = text.index("{", start)
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        found[master] = CellTiming(parse_group(text[start:end + 1]))
    return found


# ------------------------------------------------------------------------------
# Base timing
# ------------------------------------------------------------------------------
# The base layout's report of the nets that a patch may tap, the pins that it
# drives and the clock pins of spare flops, one tab-separated line each.

def read_base_timing(path):
    nets, pins, clocks = {}, {}, {}
    for line in Path(path).read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        values = dict(zip(fields[2::2], fields[3::2]))
        for key in ("arrival", "slew", "slack", "load", "required"):
            if key in values:
                values[key] = None if values[key] == "-" else float(values[key])
        if fields[0] == "net":
            nets[fields[1]] = values
        elif fields[0] == "pin":
            pins[fields[1]] = values
        elif fields[0] == "clock":
            clocks[fields[1]] = values
        else:
            raise LibertyError(f"{path}: unread line {line}")
    return nets, pins, clocks


def wire_load(driver, sinks):
    """Routed length estimate (um) and its capacitance (pF) of a net."""
    if not sinks:
        return 0.0, 0.0
    star = sum(abs(driver[0] - x) + abs(driver[1] - y) for x, y in sinks)
    xs = [driver[0]] + [point[0] for point in sinks]
    ys = [driver[1]] + [point[1] for point in sinks]
    length = ROUTE_FACTOR * min(star, 2 * (max(xs) - min(xs) + max(ys) - min(ys)))
    return length, length * WIRE_CAP_PF_PER_UM
