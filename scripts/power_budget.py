#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_budget.py: workload power by group, unit and clock gate
# ------------------------------------------------------------------------------

import argparse
import json
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

CLOCK_RATE = 2e8
CYCLES = 19395
BANK_ALLOWANCE_W = 5.0e-3
UNITS = ["u_bank_write", "u_crossbar", "u_sequencer", "u_cholesky", "u_packet"]
REPAIR = re.compile(r"^(rebuffer|load_slew|split|wire|max_cap|max_length)\d")
BUFFER_CELL = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO"}
SIGNOFF_GROUPS = ["clock", "sequential", "combinational", "macro"]


def fail(message):
    print(f"power_budget: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


# ------------------------------------------------------------------------------
# Sign-off outputs
# ------------------------------------------------------------------------------

def read_power(folder):
    power = {}
    lines = read_text(folder / "power" / "instances.tsv").splitlines()
    if not lines or not lines[0].startswith("instance\tcell"):
        fail(f"{folder}: instances.tsv has no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{folder}: instances.tsv line {number} does not parse")
        power[fields[0]] = (fields[1], *map(float, fields[2:]))
    return power


def read_groups(folder):
    groups = {}
    for line in read_text(folder / "power" / "clocks.log").splitlines():
        fields = line.split(" ", 2)
        if fields[0] == "GROUP":
            groups.setdefault(fields[2], fields[1])
    if not groups:
        fail(f"{folder}: clocks.log holds no groups")
    return groups


def read_activity(folder):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    for number, line in enumerate(read_text(folder / "activity" / "activity.tcl").splitlines(), 1):
        if line.startswith("foreach {objects setter}"):
            break
        match = pattern.match(line)
        if not match:
            fail(f"{folder}: activity.tcl line {number} does not parse")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_macro_outputs(folder):
    outputs = set()
    for library in sorted((folder / "power").glob("macro*.lib")):
        name = None
        for line in library.read_text().splitlines():
            header = re.match(r'\s*(pin|bus)\s*\(\s*"?([^"\)\[]+)', line)
            if header:
                name = header.group(2)
            direction = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if direction and name:
                if direction.group(1) == "output":
                    outputs.add(name)
                name = None
    return outputs


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, folder, macro_outputs):
        text = read_text(folder / "layout" / "final.v")
        self.cell = {}
        self.pins = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = set()
        for match in re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?([^;]+);", text, re.M):
            for port in match.group(3).split(","):
                port = port.strip()
                if match.group(2):
                    high, low = map(int, re.findall(r"\d+", match.group(2)))
                    for bit in range(low, high + 1):
                        if match.group(1) == "output":
                            self.outputs.add(f"{port}[{bit}]")
                        else:
                            self.driver[f"{port}[{bit}]"] = ("", port + f"[{bit}]")
                else:
                    if match.group(1) == "output":
                        self.outputs.add(port)
                    else:
                        self.driver[port] = ("", port)
        instance = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
        for match in instance.finditer(text):
            cell, name = match.group(1), match.group(2).strip().lstrip("\\")
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            self.cell[name] = cell
            macro = not cell.startswith("sky130_fd_sc_hd__")
            for pin, net in re.findall(r"\.(\w+)\((\{.*?\}|[^()]*?)\)\s*(?:,|$)", match.group(3), re.S):
                nets = [item.strip().lstrip("\\") for item in net.strip("{} \n").split(",")]
                bits = [f"{pin}[{len(nets) - 1 - index}]" for index in range(len(nets))] if net.strip().startswith("{") else [pin]
                for bit, net_name in zip(bits, nets):
                    if not net_name:
                        continue
                    self.pins[name][bit] = net_name
                    base = bit.split("[")[0]
                    output = base in macro_outputs if macro else base in OUTPUT_PINS
                    if output:
                        self.driver[net_name] = (name, bit)
                    else:
                        self.loads[net_name].append((name, bit))
        if not self.cell:
            fail(f"{folder}: no instances in final.v")

    def output_net(self, name):
        for pin, net in self.pins[name].items():
            if pin in OUTPUT_PINS:
                return net
        return None

    def input_net(self, name):
        pins = self.pins[name]
        return pins.get("A") or pins.get("CLK")

    def is_buffer(self, name):
        return bool(BUFFER_CELL.match(self.cell.get(name, "")))


# ------------------------------------------------------------------------------
# Level
# ------------------------------------------------------------------------------

def bare(name):
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    name = re.sub(r"u_(bank|lane)\d", r"u_\1N", name)
    return name


class Level:
    def __init__(self, run, folder):
        self.run = run
        self.folder = Path(folder)
        self.report = json.loads(read_text(self.folder / "report.json"))
        self.power = read_power(self.folder)
        self.groups = read_groups(self.folder)
        self.activity = read_activity(self.folder)
        self.netlist = Netlist(self.folder, read_macro_outputs(self.folder))
        self.backward = {}
        self.forward = {}

    def figure(self, key):
        value = self.report.get("figures", {}).get(key)
        if value is None:
            fail(f"{self.folder}: report.json has no figure {key}")
        return value

    def rate(self, instance, pin):
        key = f"{instance}.{pin}"
        if key not in self.activity:
            fail(f"{self.run}: no activity for {key}")
        return self.activity[key]

    def group(self, name):
        cell = self.power[name][0]
        if not cell.startswith("sky130_fd_sc_hd__"):
            return "macro"
        return self.groups.get(name, "combinational")

    def cell_class(self, name):
        cell = self.power[name][0]
        group = self.group(name)
        if group == "macro":
            return "macro"
        if "sdlclkp" in cell:
            return "gate"
        if group == "clock":
            return "clock " + cell.replace("sky130_fd_sc_hd__", "")
        if group == "sequential":
            return "flop"
        if REPAIR.match(name):
            return "repair"
        if name.startswith("hold"):
            return "hold"
        return "logic"

    def always_clocked(self, name):
        pin = "CLK" if "CLK" in self.netlist.pins[name] else "A"
        return self.rate(name, pin)[0] >= 0.99 * CLOCK_RATE

    def label(self, instance, pin):
        if not instance:
            return pin
        cell = self.power.get(instance, ("",))[0]
        if not cell.startswith("sky130_fd_sc_hd__"):
            return bare(f"{instance}/{pin.split('[')[0]}")
        return bare(instance) if self.group(instance) == "sequential" else "logic"

    def source(self, net):
        if net in self.backward:
            return self.backward[net]
        instance, pin = self.netlist.driver.get(net, (None, net))
        if instance and self.netlist.is_buffer(instance):
            result = self.source(self.netlist.input_net(instance))
        else:
            result = self.label(instance, pin) if instance is not None else "undriven"
        self.backward[net] = result
        return result

    def sinks(self, net):
        if net in self.forward:
            return self.forward[net]
        result = Counter()
        for instance, pin in self.netlist.loads.get(net, []):
            if self.netlist.is_buffer(instance):
                result.update(self.sinks(self.netlist.output_net(instance)))
            else:
                result[self.label(instance, pin)] += 1
        if net in self.netlist.outputs:
            result[bare(net)] += 1
        self.forward[net] = result
        return result


def unit_of(name):
    head = name.split(".")[0]
    if head in UNITS:
        return head
    for unit in UNITS:
        if unit in name:
            return unit
    return None


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def table(title, header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(f"\n{title}\n")
    print(rule)
    print("  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip())
    print(rule)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def group_budget(level, lane_total_w=None):
    sums = Counter()
    for name, (cell, internal, switching, leakage, total) in level.power.items():
        sums[level.group(name)] += total
    if lane_total_w is not None:
        banks = [name for name in level.power if "sram" in level.power[name][0]]
        lanes = [name for name in level.power if level.power[name][0] == "kcp_lane"]
        sums["macro"] += len(banks) * BANK_ALLOWANCE_W + len(lanes) * lane_total_w
    for group in SIGNOFF_GROUPS:
        signoff = level.figure(f"{group}_power_mw")
        if abs(sums[group] * 1e3 - signoff) > max(0.005 * signoff, 0.01):
            fail(f"{level.run}: {group} sums to {sums[group] * 1e3:.3f} mW, sign-off gives {signoff:.3f} mW")
    return sums


def clock_only_flop(level):
    idle = defaultdict(list)
    for name, (cell, internal, *rest) in level.power.items():
        if level.group(name) != "sequential" or "CLK" not in level.netlist.pins[name]:
            continue
        if level.always_clocked(name) and level.rate(name, "Q")[0] < 1e4:
            idle[cell].append(internal)
    if not idle:
        fail(f"{level.run}: no static always-clocked flop to measure clock power on")
    return {cell: statistics.median(values) for cell, values in idle.items()}


def clock_only_gate(level):
    points = defaultdict(list)
    for name, (cell, internal, *rest) in level.power.items():
        if "sdlclkp" in cell:
            points[cell].append((level.rate(name, "GCLK")[0] / CLOCK_RATE, internal))
    result = {}
    for cell, values in points.items():
        if len(values) < 3:
            result[cell] = min(power for duty, power in values)
            continue
        slope, intercept = statistics.linear_regression(*zip(*values))
        result[cell] = intercept
    return result


def clock_split(level):
    flop_clock = clock_only_flop(level)
    rows = Counter()
    for name, (cell, internal, switching, leakage, total) in level.power.items():
        kind = level.cell_class(name)
        if kind.startswith("clock") or kind == "gate":
            where = "always" if level.always_clocked(name) else "gated"
            rows[(kind if kind == "gate" else "clock buffers", where)] += total
        elif kind == "flop" and "CLK" in level.netlist.pins[name]:
            share = level.rate(name, "CLK")[0] / CLOCK_RATE
            where = "always" if share >= 0.99 else "gated"
            clock_part = min(flop_clock.get(cell, 0.0) * share, internal)
            rows[("flop clock pins", where)] += clock_part
            rows[("flop data", where)] += total - clock_part
    return rows, flop_clock


def lane_register_group(name):
    for key, label in [("u_x.", "X buffer"), ("u_y.", "Y buffer"), ("u_initial.", "I buffer"),
                       ("u_accumulator.", "accumulator tile"), ("u_result.", "result tile"),
                       ("u_fma", "FMA pipeline"), ("u_pipe_gate", "pipeline")]:
        if key in name:
            return label
    if re.match(r"(north_data|south_data|command_data|command_code)\[", name):
        return "pin input registers"
    if re.match(r"(res_[ns]_data|res_[ns]_addr|res_[ns]_valid)", name):
        return "result outputs"
    if name.startswith("g_column"):
        return "column control"
    return "lane control"


def gate_kind(name):
    name = re.sub(r"_\d+$", "", name)
    for key, label in [("u_x.", "X words"), ("u_y.", "Y words"), ("u_initial.", "I words"),
                       ("u_accumulator.", "accumulator words"), ("u_result.", "result words"),
                       ("u_pipe_gate", "pipeline"), ("u_north_gate", "crossbar north half"),
                       ("u_south_gate", "crossbar south half"), ("g_entry", "Cholesky entries"),
                       ("u_port_gate", "Cholesky port"), ("u_seed_gate", "Cholesky seed"),
                       ("g_general", "Cholesky registers"), ("u_cholesky.u_gate", "Cholesky unit")]:
        if key in name:
            return label
    return "other"


def report_lane(level):
    rows = Counter()
    counts = Counter()
    for name, (cell, internal, switching, leakage, total) in level.power.items():
        kind = level.cell_class(name)
        if kind.startswith("clock"):
            kind += " always" if level.always_clocked(name) else " gated"
        rows[kind] += total
        counts[kind] += 1
    table(f"{level.run}: power by cell class", ["Class", "Cells", "mW"],
          [(kind, counts[kind], mw(rows[kind])) for kind in sorted(rows, key=lambda k: -rows[k]) if rows[kind] > 1e-7])

    split, flop_clock = clock_split(level)
    table(f"{level.run}: always-clocked and gated power", ["Part", "Always (mW)", "Gated (mW)"],
          [(part, mw(split[(part, "always")]), mw(split[(part, "gated")]))
           for part in ["clock buffers", "gate", "flop clock pins", "flop data"]])
    print(f"\nclock-only flop power at full rate (uW): "
          + ", ".join(f"{cell.replace('sky130_fd_sc_hd__', '')} {power * 1e6:.3f}" for cell, power in flop_clock.items()))

    registers = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in level.power.items():
        if level.group(name) != "sequential" or "CLK" not in level.netlist.pins[name]:
            continue
        entry = registers[lane_register_group(name)]
        share = level.rate(name, "CLK")[0] / CLOCK_RATE
        clock_part = min(flop_clock.get(cell, 0.0) * share, internal)
        entry[0] += 1
        entry[1] += total
        entry[2] += clock_part
        entry[3] += share
        entry[4] += level.rate(name, "Q")[0] / CLOCK_RATE
    table(f"{level.run}: registers by group", ["Group", "Flops", "mW", "Clock pins mW", "Mean CLK rate", "Mean Q rate"],
          [(group, entry[0], mw(entry[1]), mw(entry[2]), f"{entry[3] / entry[0]:.3f}", f"{entry[4] / entry[0]:.4f}")
           for group, entry in sorted(registers.items(), key=lambda item: -item[1][1])])



def clock_gate_kinds(level):
    gate_clock = clock_only_gate(level)
    kinds = defaultdict(list)
    for name, (cell, internal, switching, leakage, total) in level.power.items():
        if "sdlclkp" in cell:
            duty = level.rate(name, "GATE")[1]
            kinds[gate_kind(name)].append((name, duty, total, gate_clock[cell]))
    return kinds, gate_clock


def report_gates(level):
    kinds, gate_clock = clock_gate_kinds(level)
    rows = []
    for kind, gates in sorted(kinds.items()):
        duties = [duty for name, duty, total, idle in gates]
        rows.append((kind, len(gates), f"{min(duties):.4f}", f"{statistics.mean(duties):.4f}", f"{max(duties):.4f}",
                     mw(sum(total for *_, total, idle in gates)), mw(sum(idle for *_, idle in gates))))
    table(f"{level.run}: clock gate enable duty over the workload",
          ["Gates", "Cells", "Min duty", "Mean duty", "Max duty", "Power mW", "Clock pins mW"], rows)
    return kinds, gate_clock


def report_top(level):
    units = defaultdict(Counter)
    unit_memo = {}

    def sink_unit(net, depth=0):
        if net in unit_memo:
            return unit_memo[net]
        votes = Counter()
        if depth < 40:
            for instance, pin in level.netlist.loads.get(net, []):
                named = unit_of(instance) if not re.match(r"^_\d+_$|^(rebuffer|load_slew|split|wire|hold|remap|antbuf)", instance) else None
                if named:
                    votes[named] += 1
                elif level.netlist.cell.get(instance, "").startswith("sky130_fd_sc_hd__") and level.group(instance) == "combinational":
                    result = sink_unit(level.netlist.output_net(instance), depth + 1)
                    if result:
                        votes[result] += 1
        unit_memo[net] = votes.most_common(1)[0][0] if votes else None
        return unit_memo[net]

    def source_unit(name):
        net = level.netlist.input_net(name)
        instance, pin = level.netlist.driver.get(net, (None, None))
        while instance and level.netlist.is_buffer(instance) and not unit_of(instance):
            instance, pin = level.netlist.driver.get(level.netlist.input_net(instance), (None, None))
        return unit_of(instance) if instance else None

    sys.setrecursionlimit(100000)
    for name, (cell, internal, switching, leakage, total) in level.power.items():
        kind = level.cell_class(name)
        if kind.startswith("clock"):
            kind = "clock buffers"
        unit = unit_of(name)
        if unit is None and kind in ("repair", "hold"):
            unit = source_unit(name) or sink_unit(level.netlist.output_net(name))
        elif unit is None and kind == "logic" and level.netlist.output_net(name):
            unit = sink_unit(level.netlist.output_net(name))
        units[unit or "top-level"][kind] += total
    classes = ["clock buffers", "gate", "flop", "repair", "hold", "logic"]
    rows = []
    for unit in UNITS + ["top-level"]:
        rows.append((unit, *[mw(units[unit][kind]) for kind in classes], mw(sum(units[unit][kind] for kind in classes))))
    rows.append(("all", *[mw(sum(units[unit][kind] for unit in units)) for kind in classes],
                 mw(sum(sum(units[unit][kind] for kind in classes) for unit in units))))
    table(f"{level.run}: top's own cells by unit and class (mW)", ["Unit", *classes, "Total"], rows)

    sizes = defaultdict(lambda: [0, 0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in level.power.items():
        kind = level.cell_class(name)
        if kind.startswith("clock"):
            entry = sizes[kind[6:]]
            always = level.always_clocked(name)
            entry[0 if always else 1] += 1
            entry[2 if always else 3] += total
    table(f"{level.run}: clock buffers by size", ["Cell", "Always cells", "Gated cells", "Always mW", "Gated mW"],
          [(cell, entry[0], entry[1], mw(entry[2]), mw(entry[3])) for cell, entry in sorted(sizes.items(), key=lambda item: -item[1][2] - item[1][3])])

    trees = defaultdict(lambda: [0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in level.power.items():
        if level.cell_class(name) != "repair":
            continue
        source = level.source(level.netlist.input_net(name))
        sinks = level.sinks(level.netlist.output_net(name))
        sink = sinks.most_common(1)[0][0] if sinks else "none"
        entry = trees[(source, sink)]
        entry[0] += 1
        entry[1] += total
        entry[2] += level.rate(name, "A")[0] / CLOCK_RATE
    ordered = sorted(trees.items(), key=lambda item: -item[1][1])
    rows = [(source, sink, entry[0], mw(entry[1]), f"{entry[2] / entry[0]:.3f}") for (source, sink), entry in ordered[:14]]
    rest = ordered[14:]
    rows.append(("other trees", f"{len(rest)} pairs", sum(entry[0] for _, entry in rest), mw(sum(entry[1] for _, entry in rest)), ""))
    rows.append(("all", "", sum(entry[0] for _, entry in ordered), mw(sum(entry[1] for _, entry in ordered)), ""))
    table(f"{level.run}: repair buffers by the signal they carry", ["Driven by", "Mostly to", "Cells", "mW", "Mean rate"], rows)



# ------------------------------------------------------------------------------
# Idle time
# ------------------------------------------------------------------------------

def report_idle(top, lane):
    rows = []
    for index in range(4):
        duty = top.activity.get(f"u_lane{index}.sts_busy", (None, None))[1]
        if duty is None:
            fail(f"{top.run}: no activity for u_lane{index}.sts_busy")
        rows.append((f"u_lane{index} sts_busy ({top.run})", duty))
    rows.append((f"u_lane0 sts_busy ({lane.run})", lane.activity["sts_busy"][1]))
    rows.append((f"u_lane0 pipeline gate ({lane.run})", lane.rate("g_column[0].u_column.u_pipe_gate.u_cell", "GATE")[1]))
    for label, pattern in [("crossbar north half", r"u_crossbar\.u_north_gate\.u_cell$"),
                           ("crossbar south half", r"u_crossbar\.u_south_gate\.u_cell$"),
                           ("Cholesky unit gate", r"u_cholesky\.u_gate\.u_cell$"),
                           ("Cholesky port gate", r"u_cholesky\.u_port_gate\.u_cell$")]:
        names = [name for name in top.power if re.match(pattern, re.sub(r"_\d+$", "", name))]
        if not names:
            fail(f"{top.run}: no gate matches {pattern}")
        rows.append((f"{label} ({top.run})", top.rate(names[0], "GATE")[1]))
    for port in ["s_axis_tvalid", "m_axis_tvalid"]:
        rows.append((f"{port} ({top.run})", top.activity[port][1]))
    table("Busy and idle time over the workload", ["Signal", "Duty", "Idle cycles", "Idle share"],
          [(label, f"{duty:.4f}", f"{round((1 - duty) * CYCLES):,}", f"{1 - duty:.3f}") for label, duty in rows])



# ------------------------------------------------------------------------------
# Planned fixes
# ------------------------------------------------------------------------------
# Held data is taken to toggle half its bits once a beat, a new gate costs the
# clock pins of one cell per 24 registers, and the share of repair buffers
# that a placement by data flow removes is an assumption (D_LOW, D_HIGH).

CLUSTER = 24
D_LOW = 0.25
D_HIGH = 0.50
LANE_CONFIG = re.compile(r"^(floor_value|queue_|job_|finish_|diagonal_flag|check_enable)")


def tree_by_sink(level):
    memo = {}

    def leaves(net):
        if net in memo:
            return memo[net]
        result = Counter()
        for instance, pin in level.netlist.loads.get(net, []):
            cell = level.netlist.cell.get(instance, "")
            if "sdlclkp" in cell:
                result["gate"] += 1
            elif level.groups.get(instance) == "clock" and level.netlist.is_buffer(instance):
                result.update(leaves(level.netlist.output_net(instance)))
            else:
                result[lane_register_group(instance)] += 1
        memo[net] = result
        return result

    shares = Counter()
    for name, (cell, internal, switching, leakage, total) in level.power.items():
        if level.cell_class(name).startswith("clock") and level.always_clocked(name):
            sinks = leaves(level.netlist.output_net(name))
            for group, count in sinks.items():
                shares[group] += total * count / sum(sinks.values())
    return shares


def flops(level, pattern, flop_clock):
    count = clock_w = full_w = data_w = rate = 0.0
    for name, (cell, internal, switching, leakage, total) in level.power.items():
        if level.group(name) != "sequential" or "CLK" not in level.netlist.pins[name] or not pattern.search(name):
            continue
        share = level.rate(name, "CLK")[0] / CLOCK_RATE
        clock_part = min(flop_clock.get(cell, 0.0) * share, internal)
        count += 1
        clock_w += clock_part
        full_w += flop_clock.get(cell, 0.0)
        data_w += total - clock_part
        rate += level.rate(name, "Q")[0] / CLOCK_RATE
    if not count:
        fail(f"{level.run}: no register matches {pattern.pattern}")
    return int(count), clock_w, full_w, data_w, rate / count


def repair_trees(level, source_pattern, sink_pattern=None):
    power = rate = 0.0
    for name, (cell, internal, switching, leakage, total) in level.power.items():
        if level.cell_class(name) != "repair":
            continue
        source = level.source(level.netlist.input_net(name))
        sinks = level.sinks(level.netlist.output_net(name))
        sink = sinks.most_common(1)[0][0] if sinks else ""
        if re.search(source_pattern, source) and (sink_pattern is None or re.search(sink_pattern, sink)):
            power += total
            rate += total * level.rate(name, "A")[0] / CLOCK_RATE
    return power, rate / power if power else 0.0


def lane_fixes(level):
    busy = level.activity["sts_busy"][1]
    idle = 1 - busy
    split, flop_clock = clock_split(level)
    tree = tree_by_sink(level)
    table(f"{level.run}: always-clocked tree power by the sinks below it", ["Sinks", "mW"],
          [(group, mw(power)) for group, power in sorted(tree.items(), key=lambda item: -item[1])])
    kinds = clock_gate_kinds(level)[0]
    below = Counter()
    for name, (cell, internal, switching, leakage, total) in level.power.items():
        if level.cell_class(name).startswith("clock") and not level.always_clocked(name):
            driver = name
            while driver and level.netlist.is_buffer(driver):
                driver = level.netlist.driver.get(level.netlist.input_net(driver), (None, None))[0]
            below[gate_kind(driver) if driver else "none"] += total
    table(f"{level.run}: gated tree power by the gate above it", ["Gates", "mW"],
          [(kind, mw(power)) for kind, power in sorted(below.items(), key=lambda item: -item[1])])
    pins = {kind: sum(idle_w for *_, idle_w in gates) for kind, gates in kinds.items()}
    gate_count = sum(len(gates) for gates in kinds.values())
    inputs = flops(level, re.compile(r"^(north_data|south_data|command_data|command_code)\["), flop_clock)
    always = split[("flop clock pins", "always")]
    root = idle * (sum(tree.values()) - tree["pin input registers"] + sum(pins.values()) + always - inputs[1])

    sets = 0.0
    for kind in ["X words", "Y words", "I words", "accumulator words", "result words"]:
        duty = min(1.0, 16 * statistics.mean(duty for _, duty, *_ in kinds[kind]))
        word_w = pins[kind] + tree["gate"] * len(kinds[kind]) / gate_count
        sets += word_w * (busy - duty) - len(kinds[kind]) / 16 * pins[kind] / len(kinds[kind]) * busy

    beat = level.activity["res_n_valid"][1]
    results = flops(level, re.compile(r"^res_[ns]_data\["), flop_clock)
    buffers = sum(total for name, (cell, internal, switching, leakage, total) in level.power.items()
                  if level.netlist.is_buffer(name) and level.group(name) == "combinational"
                  and level.source(level.netlist.input_net(name)).startswith("res_"))
    held = 0.25 * beat
    hold = (results[3] + buffers) * (1 - held / results[4]) + results[2] * (busy - beat)

    config = flops(level, LANE_CONFIG, flop_clock)
    command = level.activity["cmd_valid"][1]
    gated_config = config[2] * (busy - command)

    print(f"\n{level.run}: result data registers Q rate {results[4]:.4f}, buffers behind them {mw(buffers)} mW")
    rows = [("a1 root gate while idle", f"idle share {idle:.3f}", root),
            ("a2 set and tile gates", "set duty 16 x word duty", sets),
            ("a3 held result outputs", f"{held / results[4]:.3f} of today's toggles, gated on beats", hold),
            ("a4 configuration registers gated", f"{config[0]} registers, enable {command:.4f}", gated_config)]
    return rows


def top_fixes(level):
    flop_clock = clock_split(level)[1]
    duty = lambda key: level.activity[key][1]
    beat = statistics.mean(duty(f"u_lane{index}.res_{side}_valid") for index in range(4) for side in "ns")
    own = statistics.mean(duty(f"u_lane{index}.opd_{side}_valid") for index in range(4) for side in "ns")
    command = statistics.mean(duty(f"u_lane{index}.cmd_valid") for index in range(4))
    write = 1 - statistics.mean(duty(f"u_bank{index}.u_macro.csb0") for index in range(8))
    read = 1 - statistics.mean(duty(f"u_bank{index}.u_macro.csb1") for index in range(8))
    half = level.rate([name for name in level.power if re.sub(r"_\d+$", "", name) == "u_crossbar.u_north_gate.u_cell"][0], "GATE")[1]
    held = 0.25 * beat
    copy_w = clock_only_gate(level)["sky130_fd_sc_hd__sdlclkp_4"]

    capture = flops(level, re.compile(r"u_bank_write\.(north|south)_capture_data"), flop_clock)
    capture_trees = repair_trees(level, r"capture_data|u_laneN/res_")
    held_outputs = capture[3] * (1 - held / capture[4]) + capture_trees[0] * (1 - held / capture_trees[1])

    data = flops(level, re.compile(r"u_crossbar\.(north|south)_select_data|u_crossbar\.opd_[ns]_data"), flop_clock)
    banks = flops(level, re.compile(r"u_crossbar\.(north|south)_bank_data"), flop_clock)
    bank_trees = repair_trees(level, r"u_crossbar\.(north|south)_bank_data")
    select_trees = repair_trees(level, r"^logic$", r"select_data")
    crossbar = ((data[1] + data[3]) * (1 - own / half) + (banks[1] + banks[3]) * (1 - read / half)
                + bank_trees[0] * (1 - read / half))
    select_rate = data[4] * own / half
    select_held = select_trees[0] * (1 - select_rate / select_trees[1])

    enables = [
        ("bank write capture", r"u_bank_write\.(north|south)_capture_", beat),
        ("bank write din0", r"u_bank_write\.(north|south)_(din0|addr0)", write),
        ("read data", r"u_bank_write\.(north|south)_(read_data|return_data|read_flag)", read),
        ("sequencer ready bits", r"u_sequencer\.ready_bits", write),
        ("fetch engines", r"u_sequencer\.fetch", half),
        ("packet input", r"u_packet\.(u_input|p0_|command|cfg_data_q)", duty("s_axis_tvalid")),
        ("packet output", r"u_packet\.(u_output|status_snapshot|cycles_snapshot)", duty("m_axis_tvalid")),
        ("lane command registers", r"^cmd_(data|code)\[", command),
    ]
    gate_rows = []
    gated = 0.0
    for label, pattern, enable in enables:
        group = flops(level, re.compile(pattern), flop_clock)
        saving = group[1] * (1 - enable) - -(-group[0] // CLUSTER) * copy_w
        gate_rows.append((label, group[0], mw(group[1]), f"{enable:.4f}", mw(saving)))
        gated += saving
    table(f"{level.run}: registers for fix b3", ["Registers", "Flops", "Clock pins mW", "Enable duty", "Saving mW"], gate_rows)

    buffers16 = [(internal, switching) for name, (cell, internal, switching, leakage, total) in level.power.items()
                 if cell.endswith("clkbuf_16") and level.group(name) == "clock"]
    buffers8 = [internal for name, (cell, internal, *rest) in level.power.items()
                if cell.endswith("clkbuf_8") and level.group(name) == "clock"]
    copies = [internal for name, (cell, internal, *rest) in level.power.items() if "sdlclkp_4" in cell]
    tree = len(buffers16) / 2 * (statistics.mean(b[0] for b in buffers16) - statistics.mean(buffers8)) + len(copies) / 2 * statistics.mean(copies)

    units = ("u_crossbar", "u_bank_write", "u_sequencer")
    repair_total = 0.0
    for name, (cell, internal, switching, leakage, total) in level.power.items():
        if level.cell_class(name) == "repair":
            source = level.source(level.netlist.input_net(name))
            sinks = level.sinks(level.netlist.output_net(name))
            sink = sinks.most_common(1)[0][0] if sinks else ""
            if any(source.startswith(unit) or sink.startswith(unit) for unit in units):
                repair_total += total
    left = repair_total - capture_trees[0] * (1 - held / capture_trees[1]) - bank_trees[0] * (1 - read / half) - select_held

    print(f"\n{level.run}: duties used: result beat {beat:.4f}, own operand beat {own:.4f}, crossbar half {half:.4f}, "
          f"bank write {write:.4f}, bank read {read:.4f}, lane command {command:.4f}")
    print(f"{level.run}: crossbar data registers Q rate {data[4]:.4f}, capture registers Q rate {capture[4]:.4f}, capture trees {mw(capture_trees[0])} mW at {capture_trees[1]:.4f}, "
          f"select trees {mw(select_trees[0])} mW at {select_trees[1]:.4f}, bank data trees {mw(bank_trees[0])} mW, "
          f"repair on crossbar, bank write and sequencer trees {mw(repair_total)} mW")
    return [("b1 held lane results", f"{held / capture[4]:.3f} of today's toggles", held_outputs),
            ("b2 per-lane and per-bank crossbar gates", f"own beats {own / half:.3f}, bank reads {read / half:.3f} of half", crossbar),
            ("b2' crossbar select held between beats", "select trees follow the registers", select_held),
            ("b3 gates on always-clocked registers", "see table", gated),
            ("c clkbuf_16 halved to clkbuf_8, half the gate copies", "internal power only", tree),
            ("d repair buffers placed by data flow", f"{D_LOW:.2f} of {mw(left)} mW left", D_LOW * left)], D_HIGH * left


def report_fixes(lane, top):
    lane_rows = lane_fixes(lane)
    top_rows, repair_high = top_fixes(top)
    table("Estimated saving of each planned fix (mW)", ["Fix", "Assumption", "Saving mW"],
          [(label, note, mw(saving)) for label, note, saving in lane_rows + top_rows])
    lane_new = lane.figure("power_mw") * 1e-3 - sum(saving for *_, saving in lane_rows)
    own = (top.figure("clock_power_mw") + top.figure("sequential_power_mw") + top.figure("combinational_power_mw")) * 1e-3
    top_new = own - sum(saving for *_, saving in top_rows)
    banks = sum(total + BANK_ALLOWANCE_W for name, (cell, internal, switching, leakage, total) in top.power.items() if "sram" in cell)
    table("Estimate against the goals (mW)", ["Figure", "Release 1.0", "Estimate", "Goal"],
          [(f"lane ({lane.run})", mw(lane.figure("power_mw") * 1e-3), mw(lane_new), "19.000"),
           (f"top's own cells ({top.run})", mw(own), mw(top_new), "45.000"),
           ("top's own cells without b2', d", mw(own), mw(top_new + top_rows[2][2] + top_rows[5][2]), "45.000"),
           ("top's own cells with d at the high share", mw(own), mw(top_new - repair_high + top_rows[5][2]), "45.000"),
           (f"block ({lane.run} lanes, {top.run} top)", mw(4 * lane.figure("power_mw") * 1e-3 + banks + own), mw(4 * lane_new + banks + top_new), "205.000"),
           ("banks with their allowance", mw(banks), mw(banks), "")])


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="workload power tables from sign-off run folders")
    parser.add_argument("--lane", required=True, help="RUN=FOLDER of the frozen lane")
    parser.add_argument("--lane-floor", required=True, help="RUN=FOLDER of the lane with the floor")
    parser.add_argument("--top", required=True, help="RUN=FOLDER of the top")
    arguments = parser.parse_args()

    levels = {}
    for key in ["lane", "lane_floor", "top"]:
        run, _, folder = getattr(arguments, key).partition("=")
        if not folder:
            fail(f"--{key.replace('_', '-')} needs RUN=FOLDER")
        levels[key] = Level(run, folder)
    lane, floor, top = levels["lane"], levels["lane_floor"], levels["top"]

    lane_sums = group_budget(lane)
    floor_sums = group_budget(floor)
    top_sums = group_budget(top, lane_total_w=lane.figure("power_mw") * 1e-3)
    table("Power by level and group (mW)", ["Group", lane.run, floor.run, top.run],
          [(group, mw(lane_sums[group]), mw(floor_sums[group]), mw(top_sums[group])) for group in SIGNOFF_GROUPS]
          + [("total", mw(sum(lane_sums.values())), mw(sum(floor_sums.values())), mw(sum(top_sums.values()))),
             ("top's own cells", "", "", mw(top_sums["clock"] + top_sums["sequential"] + top_sums["combinational"]))])

    for level in (lane, floor):
        report_lane(level)
        report_gates(level)
        print(f"\n{level.run}: always-clocked tree power spent on gate clock pins {mw(tree_by_sink(level)['gate'])} mW")
    report_top(top)
    split, flop_clock = clock_split(top)
    table(f"{top.run}: always-clocked and gated power", ["Part", "Always (mW)", "Gated (mW)"],
          [(part, mw(split[(part, "always")]), mw(split[(part, "gated")]))
           for part in ["clock buffers", "gate", "flop clock pins", "flop data"]])
    report_gates(top)
    report_idle(top, floor)
    report_fixes(floor, top)


if __name__ == "__main__":
    main()
