#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spare_plan.py: the ECO cone on spare cells
# ------------------------------------------------------------------------------

import argparse
import itertools
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cone_plan
from cone_plan import KIT_PREFIX, Netlist, Unreadable, read_functions, read_lef
from layout_def import DefError, Layout, cell_sizes, lef_pins, placed_shapes

SPARE_NAME = re.compile(r"^spare_([a-z]\d+)_([a-z0-9]+)$")
MUX = KIT_PREFIX + "mux2_1"

# Kinds that synthesis never maps the cone onto: the register and the tie
# serve as such, the diode only repairs antennas, and a delay cell is only
# for hold.
NOT_LOGIC = ("flop", "tie", "diode", "delay")


def fail(message):
    print(f"spare_plan: {message}", file=sys.stderr)
    sys.exit(1)


def read_plan(path):
    lines = []
    for line in Path(path).read_text().splitlines():
        fields = re.findall(r"\{([^{}]*)\}", line)
        if fields:
            lines.append(fields)
    return lines


def library(lef_paths, liberty):
    cells = {}
    for path in lef_paths:
        read_lef(path, cells)
    read_functions(liberty, cells)
    return cells


# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------
# A spare is free while each of its inputs sits on its cluster's tie net and
# its outputs drive nothing.

class Spare:
    def __init__(self, name, cluster, kind, master, place):
        self.name = name
        self.cluster = cluster
        self.kind = kind
        self.master = master
        self.place = place


def spares(layout, cells, sizes):
    pin_nets = layout.pin_nets()
    loads = defaultdict(int)
    for (owner, pin), net in pin_nets.items():
        loads[net] += 1
    found = []
    used = []
    for name, entry in sorted(layout.components.items()):
        match = SPARE_NAME.match(name)
        if not match:
            continue
        cluster, kind = match.groups()
        master = entry["master"]
        if master not in cells or master not in sizes:
            fail(f"{name} is a {master}, which no LEF holds")
        width, height = sizes[master]
        place = (entry["x"] / layout.units + width / 2, entry["y"] / layout.units + height / 2)
        spare = Spare(name, cluster, kind, master, place)
        tie = f"spare_{cluster}_tie_lo"
        cell = cells[master]
        free = True
        if kind == "flop":
            free = pin_nets.get((name, "D")) == tie
        elif kind != "tie":
            for pin in cell.inputs():
                free &= pin_nets.get((name, pin)) in (None, tie)
            for pin in cell.outputs():
                net = pin_nets.get((name, pin))
                free &= net is None or loads[net] == 1
        (found if free else used).append(spare)
    if not found and not used:
        fail(f"{layout.path} holds no spare cell")
    return found, used


# A net with wire on met4 or met5 stays where it is in the routing session.
# Where its met1 covers a spare's pin so that no contact from the pin up to
# met1 keeps its spacing to it, the router finds no way into that pin and
# stops. Such spares are left out of the assignment, as long as enough others
# of their function are free; where not, each costs BLOCKED_COST um more.
BLOCKED_COST = 200.0
MET1_WIRE = re.compile(r"met1 \( (\d+) (\d+) \) \( (\S+) (\S+) \)")

# Half the met1 landing of a contact and met1 spacing, in database units,
# and the step at which pin points are tried
CONTACT_REACH = 85 + 140
SAMPLE_STEP = 20


def blocked_spares(layout, free, lef_paths, sizes):
    pins = lef_pins(lef_paths)
    bins = defaultdict(list)
    size = 10000
    for name in layout.order:
        if not {"met4", "met5"} & set(layout.layers(name)):
            continue
        for match in MET1_WIRE.finditer(layout.entries[name]):
            x1, y1 = int(match.group(1)), int(match.group(2))
            x2 = x1 if match.group(3) == "*" else int(match.group(3))
            y2 = y1 if match.group(4) == "*" else int(match.group(4))
            reach = 70 + CONTACT_REACH
            box = (min(x1, x2) - reach, min(y1, y2) - reach, max(x1, x2) + reach, max(y1, y2) + reach)
            for i in range(box[0] // size, box[2] // size + 1):
                for j in range(box[1] // size, box[3] // size + 1):
                    bins[(i, j)].append(box)

    def reachable(shape):
        layer, x1, y1, x2, y2 = shape
        near = [box for i in range(x1 // size, x2 // size + 1) for j in range(y1 // size, y2 // size + 1)
                for box in bins[(i, j)]]
        for x in range(x1 + 85, x2 - 84, SAMPLE_STEP):
            for y in range(y1 + 85, y2 - 84, SAMPLE_STEP):
                if not any(box[0] < x < box[2] and box[1] < y < box[3] for box in near):
                    return True
        return False

    blocked = set()
    for spare in free:
        if spare.kind in NOT_LOGIC:
            continue
        component = layout.components[spare.name]
        for pin, shapes in pins.get(spare.master, {}).items():
            placed = placed_shapes(shapes, component, sizes[spare.master], layout.units)
            if not any(reachable(shape) for shape in placed if shape[0] == "li1"):
                blocked.add(spare.name)
    return blocked


# ------------------------------------------------------------------------------
# Clocks of the spare flops
# ------------------------------------------------------------------------------
# A spare flop keeps the clock that it has in the base, the free clock or a
# leaf behind a clock gate. The clock is traced up through buffers and
# inverters to the port, and the clock gates on the way are noted.

def clock_of(layout, cells, pin_nets, drivers, net):
    """(port, inversions, gates) of a clock net, or None where something
    else drives it."""
    gates = []
    inversions = 0
    port_nets = {entry["net"]: name for name, entry in layout.ports.items() if entry["net"]}
    for _ in range(100):
        if net in port_nets:
            return port_nets[net], inversions % 2, tuple(gates)
        driver = drivers.get(net)
        if driver is None:
            return None
        owner, pin = driver
        cell = cells[layout.components[owner]["master"]]
        if cell.kind in ("buffer", "inverter"):
            inversions += cell.kind == "inverter"
            net = pin_nets.get((owner, cell.inputs()[0]))
        elif cell.function in cone_plan.CLOCK_GATES:
            gates.append(owner)
            net = pin_nets.get((owner, "CLK"))
        else:
            return None
        if net is None:
            return None
    return None


def flop_clocks(layout, cells, free):
    pin_nets = layout.pin_nets()
    drivers = {}
    for (owner, pin), net in pin_nets.items():
        if owner != "PIN" and pin in cells[layout.components[owner]["master"]].outputs():
            drivers[net] = (owner, pin)
    return {spare.name: clock_of(layout, cells, pin_nets, drivers, pin_nets.get((spare.name, "CLK")))
            for spare in free if spare.kind == "flop"}


# ------------------------------------------------------------------------------
# Cone
# ------------------------------------------------------------------------------
# The plan's copied gates become one module of assignments from their Liberty
# functions, so that synthesis maps them again onto the spare kinds alone.
# Its inputs are nets of the layout and the outputs of new registers, its
# outputs the data of new registers and the nets of changed endpoints. A new
# register behind a clock gate gets a multiplexer from its own output in front
# of its data, selected by the gate's enable, since the spare flop runs on the
# free clock.

def verilog(tree, names):
    if isinstance(tree, str):
        return names[tree]
    if tree[0] == "constant":
        return "1'b" + tree[1]
    if tree[0] == "not":
        return f"~{verilog(tree[1], names)}"
    operator = " & " if tree[0] == "and" else " | "
    return f"({verilog(tree[1], names)}{operator}{verilog(tree[2], names)})"


class Cone:
    def __init__(self, plan, layout, cells, clocks):
        self.layout = layout
        self.clocks = clocks
        self.cells = cells
        self.pin_nets = layout.pin_nets()
        self.identifiers = {}
        self.inputs = {}
        self.outputs = {}
        self.assigns = []
        self.muxes = []
        self.flops = {}
        self.rewires = []
        self.direct = []
        self.new_nets = set()
        self.same = {}
        for fields in plan:
            if fields[0] == "same":
                drivers = fields[3:]
                self.same[(fields[1], fields[2])] = [(drivers[index], drivers[index + 1])
                                                     for index in range(0, len(drivers), 2)]
        self.build(plan)

    def existing(self, kind, args):
        if kind == "pin":
            owner, pin = args
            net = self.pin_nets.get((owner, pin))
            if net is None:
                raise Unreadable(f"the plan reads {owner}/{pin}, which drives no net in the layout")
            return net
        if kind == "port":
            entry = self.layout.ports.get(args[0])
            if entry is None or entry["net"] is None:
                raise Unreadable(f"the plan reads port {args[0]}, which the layout lacks")
            return entry["net"]
        raise Unreadable(f"reference {kind} is not a layout net")

    def name(self, kind, args):
        """Identifier of a plan reference in the cone module."""
        if kind == "new":
            key = ("new", args[0])
            if key not in self.identifiers:
                self.identifiers[key] = f"n{len(self.identifiers)}"
            return self.identifiers[key]
        net = self.existing(kind, args)
        key = ("net", net)
        if key not in self.identifiers:
            identifier = f"i{len(self.inputs)}"
            self.identifiers[key] = identifier
            alternatives = [self.pin_nets[driver] for driver in self.same.get(tuple(args), [])
                            if driver in self.pin_nets]
            self.inputs[identifier] = {"net": net, "same": sorted(set(alternatives) - {net})}
        return self.identifiers[key]

    def build(self, plan):
        masters = {}
        pins = defaultdict(dict)
        q_nets = {}
        for fields in plan:
            kind = fields[0]
            if kind == "net":
                self.new_nets.add(fields[1])
            elif kind == "cell":
                masters[fields[1]] = fields[2]
            elif kind == "flop":
                name, master, root = fields[1], fields[2], fields[3:]
                self.flops[name] = self.flop_clock(name, master, root)
            elif kind == "connect":
                owner, pin, reference = fields[1], fields[2], fields[3:]
                if owner in self.flops:
                    if pin == "Q":
                        q_nets[reference[1]] = owner
                    else:
                        self.flops[owner].setdefault("inputs", {})[pin] = reference
                else:
                    pins[owner][pin] = reference
            elif kind == "rewire":
                self.rewires.append({"owner": fields[1], "pin": fields[2], "reference": fields[3:]})
            elif kind == "same":
                continue
            else:
                raise Unreadable(f"unknown plan line {' '.join(fields)}")

        # The outputs of new registers enter the module like layout nets.
        for net, flop in q_nets.items():
            identifier = f"q{len(self.inputs)}"
            self.identifiers[("new", net)] = identifier
            self.inputs[identifier] = {"flop": flop}

        for owner, master in masters.items():
            cell = self.cells.get(master)
            if cell is None:
                raise Unreadable(f"copied cell {owner} is a {master}, which no LEF holds")
            names = {pin: self.name(*split(reference)) for pin, reference in pins[owner].items()
                     if pin in cell.inputs()}
            for pin in cell.outputs():
                if pin not in pins[owner]:
                    continue
                if pin not in cell.functions:
                    raise Unreadable(f"{master}/{pin} has no function")
                missing = [name for name in cell.inputs() if name not in names]
                if missing:
                    raise Unreadable(f"copied cell {owner} leaves {', '.join(missing)} open")
                target = self.name(*split(pins[owner][pin]))
                self.assigns.append(f"assign {target} = {verilog(cell.functions[pin], names)};")

        for name, flop in self.flops.items():
            inputs = flop.get("inputs", {})
            if set(inputs) != {"D"}:
                raise Unreadable(f"new register {name} has inputs {', '.join(sorted(inputs))}")
            data = self.name(*split(inputs["D"]))
            if flop["enable"] is not None:
                enable = self.enable(flop["enable"])
                own = self.identifiers[("new", self.q_net(q_nets, name))]
                held = f"h{len(self.muxes)}"
                self.muxes.append((held, own, data, enable))
                data = held
            self.output(data, {"flop": name, "pin": "D"})

        for rewire in self.rewires:
            source = self.name(*split(rewire["reference"]))
            self.output(source, {"owner": rewire["owner"], "pin": rewire["pin"]})

    # A register on the free clock takes a spare flop on it. One behind a
    # clock gate takes a spare flop behind a copy of that gate where one is
    # free, and otherwise one on the free clock with a multiplexer in front.
    def flop_clock(self, name, master, root):
        free_clock = [spare for spare, clock in self.clocks.items()
                      if clock is not None and not clock[2] and clock[1] == 0]
        if root[0] == "port":
            port = root[1]
            candidates = [spare for spare in free_clock if self.clocks[spare][0] == port]
            if not candidates:
                raise Unreadable(f"new register {name} needs a free spare flop on {port}, and none is")
            return {"master": master, "enable": None, "candidates": candidates}
        if root[0] != "gates":
            raise Unreadable(f"register {name} has clock root {' '.join(root)}")
        copies = set(root[2:])
        gated = [spare for spare, clock in self.clocks.items()
                 if clock is not None and clock[1] == 0 and len(clock[2]) == 1 and clock[2][0] in copies]
        if gated:
            return {"master": master, "enable": None, "candidates": gated}
        if not free_clock:
            raise Unreadable(f"new register {name} needs a free spare flop behind its gate or on the free clock")
        return {"master": master, "enable": self.existing("pin", (sorted(copies)[0], "GATE")),
                "candidates": free_clock}

    def enable(self, net):
        key = ("net", net)
        if key not in self.identifiers:
            identifier = f"i{len(self.inputs)}"
            self.identifiers[key] = identifier
            self.inputs[identifier] = {"net": net}
        return self.identifiers[key]

    @staticmethod
    def q_net(q_nets, flop):
        for net, owner in q_nets.items():
            if owner == flop:
                return net
        raise Unreadable(f"new register {flop} drives no net")

    def output(self, source, target):
        """An endpoint's source: an output of the module, or a net that is
        there already."""
        if source in self.inputs:
            self.direct.append({"source": self.inputs[source], "target": target})
            return
        for identifier, entry in self.outputs.items():
            if entry["source"] == source:
                entry["targets"].append(target)
                return
        self.outputs[f"o{len(self.outputs)}"] = {"source": source, "targets": [target]}

    def module(self, top):
        ports = [f"input {name}" for name in self.inputs] + [f"output {name}" for name in self.outputs]
        wires = sorted({identifier for key, identifier in self.identifiers.items()
                        if key[0] == "new" and identifier.startswith("n")} |
                       {held for held, *_ in self.muxes})
        lines = [f"module {top} ("]
        lines.append(",\n".join(f"  {port}" for port in ports))
        lines.append(");")
        lines += [f"  wire {wire};" for wire in wires]
        lines += [f"  {assign}" for assign in self.assigns]
        for index, (held, own, data, enable) in enumerate(self.muxes):
            lines.append(f"  {MUX} hold_{index} (.A0({own}), .A1({data}), .S({enable}), .X({held}));")
        lines += [f"  assign {name} = {entry['source']};" for name, entry in self.outputs.items()]
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


def split(reference):
    return reference[0], tuple(reference[1:])


def cone(arguments):
    cells = library(arguments.lef, arguments.liberty)
    try:
        layout = Layout(arguments.defin)
        sizes = cell_sizes(arguments.lef)
        free, used = spares(layout, cells, sizes)
        built = Cone(read_plan(arguments.plan), layout, cells, flop_clocks(layout, cells, free))
    except (Unreadable, DefError, OSError) as error:
        fail(error)

    if built.muxes and not any(spare.master == MUX for spare in free):
        fail("a new register behind a clock gate needs a free mux2 spare")
    spare_masters = sorted({spare.master for spare in free if spare.kind not in NOT_LOGIC})
    kept_out = sorted(name for name in cells if name.startswith(KIT_PREFIX) and name not in spare_masters)
    Path(arguments.verilog).write_text(built.module(arguments.top))
    Path(arguments.sdc).write_text(
        f"create_clock -name cone -period {arguments.period}\n"
        "set_input_delay 0 -clock cone [all_inputs]\n"
        "set_output_delay 0 -clock cone [all_outputs]\n")
    Path(arguments.dont_use).write_text("\n".join(kept_out) + "\n")
    Path(arguments.map).write_text(json.dumps({
        "top": arguments.top,
        "inputs": built.inputs,
        "outputs": built.outputs,
        "direct": built.direct,
        "flops": built.flops,
        "spare_masters": spare_masters,
    }, indent=1) + "\n")
    print(f"spare_plan: cone of {len(built.assigns)} gates and {len(built.muxes)} hold multiplexers, "
          f"{len(built.inputs)} inputs, {len(built.outputs)} outputs, {len(built.direct)} direct endpoints; "
          f"{len(free)} free spares, {len(used)} in use")


# ------------------------------------------------------------------------------
# Assignment
# ------------------------------------------------------------------------------
# Each cell of the mapped cone and each new register takes a free spare of
# its function, and keeps the spare's master. A first pass puts the cells
# with the most fixed pins first, each on the spare nearest those pins; passes
# of moves and swaps then lower the sum of the patch nets' half-perimeters,
# where a layout net counts from each new pin to its nearest old one.

CRITICAL_WEIGHT = 4.0


class Assignment:
    def __init__(self, mapped, cone_map, layout, cells, sizes, free, blocked):
        self.mapped = mapped
        self.map = cone_map
        self.layout = layout
        self.cells = cells
        self.pin_nets = layout.pin_nets()
        self.pins_of = defaultdict(list)
        for (owner, pin), net in self.pin_nets.items():
            self.pins_of[net].append((owner, pin))
        self.sizes = sizes
        self.free = free
        self.blocked = blocked
        self.items = []
        self.bound = {}
        self.collect()

    def place(self, owner):
        if owner == "PIN":
            return None
        entry = self.layout.components[owner]
        width, height = self.sizes[entry["master"]]
        return (entry["x"] / self.layout.units + width / 2, entry["y"] / self.layout.units + height / 2)

    def net_points(self, net):
        points = []
        for owner, pin in self.pins_of.get(net, []):
            if owner == "PIN":
                entry = self.layout.ports[pin]
                points.append((entry["x"] / self.layout.units, entry["y"] / self.layout.units))
            else:
                points.append(self.place(owner))
        if not points:
            raise Unreadable(f"layout net {net} has no pin")
        return points

    def collect(self):
        """Items to place (mapped cells and new registers) and the nets
        between them, each with its fixed points and taps."""
        self.feedthrough = {}
        for name, instance in self.mapped.instances.items():
            cell = self.mapped.cell(name)
            if cell.kind == "buffer" and not any(spare.master == instance.master for spare in self.free):
                self.feedthrough[instance.pins[cell.outputs()[0]]] = instance.pins[cell.inputs()[0]]
                continue
            self.items.append(("cell", name))
        for flop in sorted(self.map["flops"]):
            self.items.append(("flop", flop))

        # Patch nets: module nets, each with its items, taps and fixed points
        self.nets = defaultdict(lambda: {"items": set(), "tap": None, "fixed": []})
        for name, instance in self.mapped.instances.items():
            if ("cell", name) not in self.items:
                continue
            for pin, net in instance.pins.items():
                self.nets[self.resolve(net)]["items"].add(("cell", name))
        for identifier, entry in self.map["inputs"].items():
            net = self.nets[identifier]
            if "flop" in entry:
                net["items"].add(("flop", entry["flop"]))
            else:
                net["tap"] = entry["net"]
                net["taps"] = [entry["net"]] + entry.get("same", [])
        for identifier, entry in self.map["outputs"].items():
            for target in entry["targets"]:
                if "flop" in target:
                    self.nets[self.resolve(identifier)]["items"].add(("flop", target["flop"]))
                else:
                    self.nets[self.resolve(identifier)]["fixed"].append(self.place(target["owner"]))
        for net in self.nets.values():
            net["tap_points"] = [(point, tap) for tap in net.get("taps", []) for point in self.net_points(tap)]
        self.item_nets = defaultdict(list)
        for name, net in self.nets.items():
            for item in net["items"]:
                self.item_nets[item].append(name)
        self.weights = self.criticality()

        self.candidates = {}
        for item in self.items:
            master = self.item_master(item)
            function = self.cells[master].function
            if item[0] == "flop":
                allowed = set(self.map["flops"][item[1]]["candidates"])
                self.candidates[item] = [spare for spare in self.free if spare.name in allowed]
            else:
                self.candidates[item] = [spare for spare in self.free
                                         if self.cells[spare.master].function == function and spare.kind != "flop"]
        for function in {self.cells[self.item_master(item)].function for item in self.items if item[0] == "cell"}:
            chosen = [item for item in self.items if item[0] == "cell"
                      and self.cells[self.item_master(item)].function == function]
            open_spares = [spare for spare in self.candidates[chosen[0]] if spare.name not in self.blocked]
            if len(open_spares) >= len(chosen):
                for item in chosen:
                    self.candidates[item] = open_spares

        need = defaultdict(int)
        have = {}
        for item in self.items:
            function = self.cells[self.item_master(item)].function
            need[function] += 1
            have[function] = len({spare.name for other in self.items
                                  if self.cells[self.item_master(other)].function == function
                                  for spare in self.candidates[other]})
        short = [f"{function} ({count} needed, {have[function]} free)" for function, count in need.items()
                 if count > have[function]]
        if short:
            raise Unreadable("too few free spares: " + ", ".join(short))

    def criticality(self):
        """A weight for each patch net from the longest path of cells through
        it, so that the nets of the deepest paths are kept shortest: 1 off
        those paths, up to 1 + CRITICAL_WEIGHT on them."""
        cells = self.mapped.cells
        arrival = {}
        required = {}

        def depth_in(net):
            if net not in arrival:
                driver = self.mapped.drivers.get(net)
                if driver is None or driver[0] == "port":
                    arrival[net] = 0
                else:
                    instance = self.mapped.instances[driver[0]]
                    arrival[net] = 1 + max((depth_in(instance.pins[pin]) for pin in cells[instance.master].inputs()
                                            if pin in instance.pins), default=0)
            return arrival[net]

        def depth_out(net):
            if net not in required:
                levels = [0]
                for owner, pin in self.mapped.loads.get(net, []):
                    if owner == "port":
                        continue
                    instance = self.mapped.instances[owner]
                    levels += [1 + depth_out(instance.pins[output]) for output in cells[instance.master].outputs()
                               if output in instance.pins]
                required[net] = max(levels)
            return required[net]

        lengths = {net: depth_in(net) + depth_out(net) for net in set(self.mapped.drivers) | set(self.mapped.loads)}
        longest = max(lengths.values(), default=1) or 1
        return {self.resolve(net): 1 + CRITICAL_WEIGHT * (length / longest) ** 4 for net, length in lengths.items()}

    def resolve(self, net):
        while net in self.feedthrough:
            net = self.feedthrough[net]
        return net

    def item_master(self, item):
        kind, name = item
        if kind == "flop":
            return KIT_PREFIX + "sdfxtp_1"
        return self.mapped.instances[name].master

    def net_cost(self, name):
        return self.weights.get(name, 1.0) * self.net_length(name)

    def net_length(self, name):
        net = self.nets[name]
        points = [self.bound[item].place for item in net["items"] if item in self.bound] + net["fixed"]
        cost = 0.0
        if net["tap"]:
            for point in points:
                cost += min(abs(point[0] - x) + abs(point[1] - y) for (x, y), tap in net["tap_points"])
            return cost
        if len(points) < 2:
            return 0.0
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    def item_cost(self, item):
        blocked = BLOCKED_COST if item in self.bound and self.bound[item].name in self.blocked else 0.0
        return blocked + sum(self.net_cost(name) for name in self.item_nets[item])

    def total(self):
        blocked = sum(BLOCKED_COST for spare in self.bound.values() if spare.name in self.blocked)
        return blocked + sum(self.net_cost(name) for name in self.nets)

    def solve(self, passes=20):
        taken = set()
        fixed_pins = {item: sum(len(self.nets[name]["tap_points"]) > 0 or len(self.nets[name]["fixed"]) > 0
                                for name in self.item_nets[item]) for item in self.items}
        order = sorted(self.items, key=lambda item: (-fixed_pins[item], item))
        for item in order:
            best = None
            for spare in self.candidates[item]:
                if spare.name in taken:
                    continue
                self.bound[item] = spare
                cost = self.item_cost(item)
                if best is None or cost < best[0]:
                    best = (cost, spare)
            self.bound[item] = best[1]
            taken.add(best[1].name)

        for _ in range(passes):
            improved = False
            for item in self.items:
                now = self.total()
                current = self.bound[item]
                holders = {spare.name: other for other, spare in self.bound.items()}
                for spare in self.candidates[item]:
                    if spare.name == current.name:
                        continue
                    other = holders.get(spare.name)
                    if other is not None and current not in self.candidates[other]:
                        continue
                    self.bound[item] = spare
                    if other is not None:
                        self.bound[other] = current
                    cost = self.total()
                    if cost < now - 1e-6:
                        now = cost
                        improved = True
                        if other is not None:
                            holders[current.name] = other
                        holders[spare.name] = item
                        current = spare
                    else:
                        self.bound[item] = current
                        if other is not None:
                            self.bound[other] = spare
            if not improved:
                break

    # Edits for the layout: new nets, then every pin that moves to a net
    def edits(self):
        lines = []
        net_names = {}

        def physical(identifier):
            identifier = self.resolve(identifier)
            if identifier in net_names:
                return net_names[identifier]
            entry = self.map["inputs"].get(identifier)
            if entry is not None and "net" in entry:
                return entry["net"]
            elif entry is not None:
                spare = self.bound[("flop", entry["flop"])]
                name = self.pin_nets.get((spare.name, "Q"))
                if name is None:
                    raise Unreadable(f"spare flop {spare.name} drives no net")
            else:
                name = f"eco_{identifier.strip('_')}"
                if name in self.layout.entries:
                    raise Unreadable(f"net {name} is in the layout already")
                lines.append(f"net {name}")
            net_names[identifier] = name
            return name

        def tap(identifier, place):
            """The layout net of a cone input, or of its equals, nearest to a place."""
            net = self.nets[self.resolve(identifier)]
            if not net["tap"]:
                return physical(identifier)
            return min(net["tap_points"], key=lambda item: abs(item[0][0] - place[0]) + abs(item[0][1] - place[1]))[1]

        for item in self.items:
            spare = self.bound[item]
            if item[0] == "flop":
                continue
            instance = self.mapped.instances[item[1]]
            for pin, net in sorted(instance.pins.items()):
                lines.append(f"connect {spare.name} {pin} {tap(net, spare.place)}")
        for identifier, entry in self.map["outputs"].items():
            for target in entry["targets"]:
                if "flop" in target:
                    spare = self.bound[("flop", target["flop"])]
                    lines.append(f"connect {spare.name} D {physical(identifier)}")
                else:
                    lines.append(f"connect {target['owner']} {target['pin']} {physical(identifier)}")
        for entry in self.map["direct"]:
            source = entry["source"]
            net = source["net"] if "net" in source else \
                self.pin_nets[(self.bound[("flop", source["flop"])].name, "Q")]
            target = entry["target"]
            owner = self.bound[("flop", target["flop"])].name if "flop" in target else target["owner"]
            lines.append(f"connect {owner} {target['pin']} {net}")
        return lines


def assign(arguments):
    cells = library(arguments.lef, arguments.liberty)
    cone_map = json.loads(Path(arguments.map).read_text())
    try:
        layout = Layout(arguments.defin)
        sizes = cell_sizes(arguments.lef)
        free, used = spares(layout, cells, sizes)
        if arguments.exclude and Path(arguments.exclude).exists():
            left_out = set(Path(arguments.exclude).read_text().split())
            free = [spare for spare in free if spare.name not in left_out]
        mapped = Netlist(arguments.mapped, cells)
        for name, instance in mapped.instances.items():
            if instance.master not in cone_map["spare_masters"]:
                raise Unreadable(f"mapped cell {name} is a {instance.master}, which is no spare kind")
        blocked = blocked_spares(layout, free, arguments.lef, sizes)
        assignment = Assignment(mapped, cone_map, layout, cells, sizes, free, blocked)
        assignment.solve()
        lines = assignment.edits()
    except (Unreadable, DefError, OSError) as error:
        fail(error)

    Path(arguments.edits).write_text("\n".join(lines) + "\n")
    Path(arguments.binding).write_text(json.dumps({
        "cells": {item[1]: {"kind": item[0], "master": assignment.item_master(item),
                            "spare": assignment.bound[item].name, "spare_master": assignment.bound[item].master}
                  for item in assignment.items},
        "endpoints": sorted({f"{target['owner']}/{target['pin']}" for entry in cone_map["outputs"].values()
                             for target in entry["targets"] if "owner" in target} |
                            {f"{entry['target']['owner']}/{entry['target']['pin']}" for entry in cone_map["direct"]
                             if "owner" in entry["target"]}),
    }, indent=1) + "\n")
    used_by_master = defaultdict(int)
    rows = []
    for item in assignment.items:
        spare = assignment.bound[item]
        used_by_master[spare.master] += 1
        rows.append((item[1], assignment.item_master(item), spare.name, spare.master, spare.place,
                     assignment.item_cost(item)))
    with open(arguments.report, "w") as report:
        report.write(f"{'figure':<36} {'value':>10}\n")
        report.write(f"{'patch cells':<36} {len(assignment.items):>10}\n")
        report.write(f"{'free spares at the start':<36} {len(free):>10}\n")
        report.write(f"{'spares in use at the start':<36} {len(used):>10}\n")
        report.write(f"{'free spares, a pin under held met1':<36} {len(blocked):>10}\n")
        report.write(f"{'  of them taken':<36} "
                     f"{sum(1 for spare in assignment.bound.values() if spare.name in blocked):>10}\n")
        report.write(f"{'patch nets':<36} {len(assignment.nets):>10}\n")
        report.write(f"{'half-perimeter sum (um)':<36} {assignment.total():>10.1f}\n")
        report.write("\nSpares used by master\n")
        for master, count in sorted(used_by_master.items()):
            free_count = sum(1 for spare in free if spare.master == master)
            report.write(f"    {master:<36} {count:>4} of {free_count:>4} free\n")
        report.write("\nPatch cells\n")
        report.write(f"    {'cell':<44} {'mapped as':<28} {'spare':<20} {'x (um)':>9} {'y (um)':>9} {'cost (um)':>9}\n")
        for name, master, spare, spare_master, place, cost in rows:
            report.write(f"    {name:<44} {master[len(KIT_PREFIX):]:<28} {spare:<20} {place[0]:>9.1f} "
                         f"{place[1]:>9.1f} {cost:>9.1f}\n")
    print(f"spare_plan: {len(assignment.items)} patch cells on spares, half-perimeter sum "
          f"{assignment.total():.1f} um, {len(lines)} edits")


# ------------------------------------------------------------------------------
# Fit
# ------------------------------------------------------------------------------
# A mapping fits when no function needs more cells than there are free
# spares of it. Where one needs more, cells of it are written out in the
# plentiful kinds by the forms below, one at a time, until every function
# fits. Leaving the short kind out of a second synthesis instead took the
# overrun cone from 69 cells to 123, since that drops every cell of the kind.
# Each form gives the new cells as (function, {pin: net}), where A, B, ... are
# the pins of the cell that it replaces, Y or X its output and t0, t1, ...
# nets of its own.
FORMS = {
    "xnor2": [[("nand2", {"A": "A", "B": "B", "Y": "t0"}), ("o21ai", {"A1": "A", "A2": "B", "B1": "t0", "Y": "Y"})],
              [("nand2", {"A": "A", "B": "B", "Y": "t0"}), ("nand2", {"A": "A", "B": "t0", "Y": "t1"}),
               ("nand2", {"A": "B", "B": "t0", "Y": "t2"}), ("nand2", {"A": "t1", "B": "t2", "Y": "t3"}),
               ("inv", {"A": "t3", "Y": "Y"})]],
    "a21oi": [[("nand2", {"A": "A1", "B": "A2", "Y": "t0"}), ("inv", {"A": "t0", "Y": "t1"}),
               ("nor2", {"A": "t1", "B": "B1", "Y": "Y"})]],
    "o21ai": [[("nor2", {"A": "A1", "B": "A2", "Y": "t0"}), ("inv", {"A": "t0", "Y": "t1"}),
               ("nand2", {"A": "t1", "B": "B1", "Y": "Y"})]],
    "mux2": [[("inv", {"A": "S", "Y": "t0"}), ("nand2", {"A": "A0", "B": "t0", "Y": "t1"}),
              ("nand2", {"A": "A1", "B": "S", "Y": "t2"}), ("nand2", {"A": "t1", "B": "t2", "Y": "X"})]],
    "buf": [[("inv", {"A": "A", "Y": "t0"}), ("inv", {"A": "t0", "Y": "X"})]],
}

def fit(arguments):
    cells = library(arguments.lef, arguments.liberty)
    try:
        layout = Layout(arguments.defin)
        free, _ = spares(layout, cells, cell_sizes(arguments.lef))
        mapped = Netlist(arguments.mapped, cells)
    except (Unreadable, DefError, OSError) as error:
        fail(error)
    have = defaultdict(int)
    masters = defaultdict(lambda: defaultdict(int))
    for spare in free:
        if spare.kind not in NOT_LOGIC:
            function = cells[spare.master].function
            have[function] += 1
            masters[function][spare.master] += 1
    instances = [(name, instance.master, dict(instance.pins)) for name, instance in sorted(mapped.instances.items())]

    def need():
        counts = defaultdict(int)
        for name, master, pins in instances:
            counts[cells[master].function] += 1
        return counts

    counter = itertools.count()
    rewritten = 0
    while True:
        counts = need()
        short = sorted(function for function in counts if counts[function] > have[function])
        if not short:
            break
        function = short[0]
        forms = [form for form in FORMS.get(function, [])
                 if all(counts[kind] + sum(1 for other, _ in form if other == kind) - (kind == function)
                        <= have[kind] for kind, _ in form)]
        if not forms:
            fail(f"the mapping needs {counts[function]} {function} cells, {have[function]} are free, and no form "
                 f"in other free kinds fits")
        index = max(position for position, item in enumerate(instances) if cells[item[1]].function == function)
        name, master, pins = instances.pop(index)
        for kind, connections in forms[0]:
            new_pins = {}
            for pin, role in connections.items():
                if role.startswith("t"):
                    new_pins[pin] = f"fit_{name.strip('_')}_{role}"
                else:
                    new_pins[pin] = pins[role]
            kind_master = max(masters[kind], key=lambda item: (masters[kind][item], item))
            instances.append((f"fit_{next(counter)}", kind_master, new_pins))
        rewritten += 1

    counts = need()
    summary = ", ".join(f"{function} {counts[function]} of {have[function]}" for function in sorted(counts))
    if rewritten:
        ports = mapped.ports
        wires = sorted({net for _, _, pins in instances for net in pins.values() if net not in ports})
        lines = [f"module {arguments.top} ({', '.join(ports)});"]
        lines += [f"  {direction} {port};" for port, direction in ports.items()]
        lines += [f"  wire {verilog_name(wire)};" for wire in wires]
        for name, master, pins in instances:
            connections = ", ".join(f".{pin}({verilog_name(net)})" for pin, net in sorted(pins.items()))
            lines.append(f"  {master} {verilog_name(name)} ({connections});")
        lines.append("endmodule")
        Path(arguments.mapped).write_text("\n".join(lines) + "\n")
    print(f"spare_plan: the mapping fits the free spares ({summary}), {rewritten} cells written out in other kinds")


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name.replace("\\", "") + " "


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("cone", help="the plan's cone as a module, and the cells kept out of its synthesis")
    command.add_argument("--plan", required=True)
    command.add_argument("--def", dest="defin", required=True, help="the signed-off layout")
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--liberty", required=True)
    command.add_argument("--top", default="eco_patch")
    command.add_argument("--verilog", required=True)
    command.add_argument("--sdc", required=True, help="constraints that time the cone from its inputs to its outputs")
    command.add_argument("--period", type=float, required=True, help="ns from any input of the cone to any output")
    command.add_argument("--dont-use", required=True)
    command.add_argument("--map", required=True)
    command.set_defaults(run=cone)

    command = commands.add_parser("fit", help="the mapped cone written so that it fits the free spares")
    command.add_argument("--mapped", required=True, help="the mapped cone, rewritten in place where it does not fit")
    command.add_argument("--top", default="eco_patch")
    command.add_argument("--def", dest="defin", required=True)
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--liberty", required=True)
    command.set_defaults(run=fit)

    command = commands.add_parser("assign", help="spares for the mapped cone, and the layout's edits")
    command.add_argument("--mapped", required=True)
    command.add_argument("--map", required=True)
    command.add_argument("--def", dest="defin", required=True)
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--liberty", required=True)
    command.add_argument("--edits", required=True)
    command.add_argument("--binding", required=True)
    command.add_argument("--exclude", help="spares to leave out, one a line, such as those the router could not reach")
    command.add_argument("--report", required=True)
    command.set_defaults(run=assign)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
