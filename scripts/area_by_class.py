#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# area_by_class.py: lane cell area by function, from layout and netlist
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "checks"))
sys.path.insert(0, str(ROOT / "checks" / "outline"))
sys.path.insert(0, str(ROOT / "checks" / "latency"))
import floorplan_check as floorplan
import netlist as verilog
import outline_check as outline

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

REGISTERS = "scan registers (all flops)"
GATES = "clock gates"
ISOLATION = "operand isolation"
FMA = "multiply-add columns and accumulators"
RESULTS = "result tiles and drain"
FLOOR = "diagonal floor"
TILES = "operand tiles and command decode"
CONTROL = "lane control"
HOLD = "hold buffers"
REPAIR = "repair buffers"
SCAN_ENABLE = "scan enable buffers"
CLOCK_TREE = "clock tree buffers"
TIE = "tie cells"
OTHER = "anything else"

CLASSES = [REGISTERS, GATES, ISOLATION, FMA, RESULTS, FLOOR, TILES, CONTROL,
           HOLD, REPAIR, SCAN_ENABLE, CLOCK_TREE, TIE, OTHER]

# Register and clock gate groups, by instance name, first match
# The cones of a group's registers (D pins) and clock gates (GATE pins) are
# the group's logic. The operand registers at stage 0 of each column take
# the read selects of the X, Y and I tiles and of the accumulator, and are
# counted with the operand tiles.
COLUMN = r"g_column\[\d+\]\.u_column\."
GROUPS = [
    ("isolation gates", ISOLATION, r"u_(result|command|south|north)_gate\."),
    ("multiply-add pipeline", FMA, COLUMN + r"u_fma\."),
    ("accumulator tiles", FMA, COLUMN + r"u_accumulator\."),
    ("result tiles", RESULTS, COLUMN + r"u_result\."),
    ("result outputs", RESULTS, r"res_[sn]_(data|addr)\["),
    ("floor", FLOOR, r"(floor_value\[|diagonal_flag\[|finish_floor\$)"),
    ("operand tiles", TILES, r"(u_x\.|" + COLUMN + r"u_(y|initial)\.)"),
    ("operand registers", TILES, COLUMN + r"[abc]_operand\["),
    ("input registers", TILES, r"(command_(code|data)\[|command_valid\$|south_|north_|beat_slot\[|reset_n\$)"),
    ("command decode and descriptors", TILES,
     r"(queue_|job_(slot|columns)\[|job_(init|negate|diagonal)\$|finish_|check_enable\$|u_(queue|job|finish|config)_gate\.)"),
    ("column pipeline control", CONTROL, COLUMN + r"(valid_line\[|u_pipe_gate\.)"),
    ("lane control", CONTROL,
     r"(issue_|ksteps_left\[|next_set\$|load_set\$|buffer_full\[|line_result\[|write_element\[|drain_|job_end\$"
     r"|sts_|lane_hold\[|cmd_ready\$|res_[sn]_valid\$|res_s_last\$|u_root_gate\.)"),
]
UNNAMED = "registers of no group"
GROUP_CLASS = {group: cls for group, cls, _ in GROUPS}
GROUP_CLASS[UNNAMED] = OTHER

# Cells that layout adds, by the prefix of their name
PREFIXES = [
    (r"hold\d+", HOLD),
    (r"(rebuffer|split|wire|max_length|max_cap|load_slew)\d+", REPAIR),
    (r"(input|output)\d+", REPAIR),
    (r"(antbuf|antload)\d+", REPAIR),
    (r"scan_en_buf_\d+", SCAN_ENABLE),
    (r"(clkbuf|clkinv|delaybuf)_\w+|clkload\d+", CLOCK_TREE),
]

# The clamp sits in the result outputs' cones behind the column select, so the
# cells there that a floor register feeds are counted with the floor.
CLAMP_FROM = "floor"
CLAMP_INTO = "result outputs"

TIE_CELL = re.compile(r"__conb_\d+$")
DRIVE = re.compile(r"^(.*)_(\d+)$")
BUFFER = re.compile(r"__(buf|clkbuf|inv|clkinv|bufinv|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
SCAN_TWIN = ("__dfxtp_", "__sdfxtp_")
ANONYMOUS = re.compile(r"_\d+_$")

# Flop pins outside the function: clock, scan data and scan enable
FLOP_SIDE_PINS = {"CLK", "CLK_N", "SCD", "SCE"}
LATCH_DATA_PINS = {"D"}
GATE_ENABLE_PINS = {"GATE"}

TOLERANCE_UM2 = 1e-6


class Failure(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def logic_cells(layout, macros):
    """Cells that the outline check counts in its utilization"""
    cells = {}
    for name, component in layout["components"].items():
        macro = macros[component["master"]]
        if macro["class"] in outline.PHYSICAL or macro["class"].startswith("BLOCK"):
            continue
        width, height = macro["size"]
        cells[name] = (component["master"], width * height)
    return cells


def match_netlist(cells, physical, graph, def_path, netlist_path):
    """The netlist must hold every logic cell of the DEF with its master,
    where a scan flop of the DEF may stand for its plain flop. Only tie cells
    may be missing, since they carry no data."""
    netlist_cells = {verilog.display(name): instance.cell for name, instance in graph.instances.items()}
    misses = []
    absent = []
    for name, (master, _) in sorted(cells.items()):
        if name not in netlist_cells:
            if TIE_CELL.search(master):
                absent.append(name)
            else:
                misses.append(f"{name} ({master}) is not in the netlist")
        elif netlist_cells[name] not in (master, master.replace(SCAN_TWIN[1], SCAN_TWIN[0])):
            misses.append(f"{name} is a {master} in the DEF and a {netlist_cells[name]} in the netlist")
    for name, master in sorted(netlist_cells.items()):
        if name not in cells and name not in physical:
            misses.append(f"{name} ({master}) of the netlist is not a logic cell of the DEF")
    if misses:
        listed = "\n  ".join(misses[:6])
        raise Failure(f"{netlist_path} does not match {def_path}: {len(misses)} differences, first:\n  {listed}")
    return absent


# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------

def group_of(name):
    for group, _, pattern in GROUPS:
        if re.match(pattern, name):
            return group
    return UNNAMED


def fan_in(graph, roots, anchors):
    """Cells in the fan-in of the given pins, stopping at anchors and ports"""
    seen = set()
    stack = []
    for instance, pin in roots:
        net = graph.net_of(instance, pin)
        if net is not None:
            stack.append(net)
    visited_nets = set()
    while stack:
        net = stack.pop()
        if net in visited_nets:
            continue
        visited_nets.add(net)
        driver = graph.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        instance = driver[0]
        if instance in anchors or instance in seen:
            continue
        seen.add(instance)
        cell = graph.cell_of(instance)
        for pin in cell.inputs():
            upstream = graph.net_of(instance, pin)
            if upstream is not None:
                stack.append(upstream)
    return seen


def fan_out(graph, sources, anchors):
    """Cells that the outputs of the given instances reach, stopping at anchors"""
    seen = set()
    stack = []
    for instance in sources:
        for pin in graph.cell_of(instance).outputs():
            net = graph.net_of(instance, pin)
            if net is not None:
                stack.append(net)
    visited_nets = set()
    while stack:
        net = stack.pop()
        if net in visited_nets:
            continue
        visited_nets.add(net)
        for instance, _ in graph.loads.get(net, []):
            if instance == "port" or instance in anchors or instance in seen:
                continue
            seen.add(instance)
            for pin in graph.cell_of(instance).outputs():
                downstream = graph.net_of(instance, pin)
                if downstream is not None:
                    stack.append(downstream)
    return seen


def data_pins(graph, names, anchors):
    """The pins whose fan-in is a register's or gate's logic"""
    pins = []
    for name in names:
        kind = anchors[name][0]
        inputs = graph.cell_of(name).inputs()
        if kind == "clock_gate":
            pins += [(name, pin) for pin in inputs if pin in GATE_ENABLE_PINS]
        elif kind == "latch":
            pins += [(name, pin) for pin in inputs if pin in LATCH_DATA_PINS]
        else:
            pins += [(name, pin) for pin in inputs if pin not in FLOP_SIDE_PINS]
    return pins


def cone_groups(graph):
    """Groups whose register or gate cones hold each combinational cell"""
    anchors = {}
    for name, instance in graph.instances.items():
        kind = graph.cells[instance.cell].kind
        if kind in ("flop", "latch", "clock_gate"):
            anchors[name] = (kind, group_of(verilog.display(name)))

    roots = defaultdict(list)
    for name, (_, group) in anchors.items():
        roots[group].append(name)
    roots = {group: data_pins(graph, names, anchors) for group, names in roots.items()}

    members = defaultdict(set)
    for group, pins in roots.items():
        for instance in fan_in(graph, pins, anchors):
            members[instance].add(group)

    floor_registers = [name for name, (_, group) in anchors.items() if group == CLAMP_FROM]
    clamp = fan_out(graph, floor_registers, anchors)
    for instance in clamp:
        if CLAMP_INTO in members[instance]:
            members[instance].discard(CLAMP_INTO)
            members[instance].add(CLAMP_FROM)
    return anchors, members


# ------------------------------------------------------------------------------
# Attribution
# ------------------------------------------------------------------------------
# Each cell gets a list of shares (class, group, kind, fraction). A cell in the
# cones of several classes is split evenly between them, and its class share
# evenly between that class's groups.

NO_CONE = "in no register's cone"


def prefix_of(name):
    if ANONYMOUS.fullmatch(name):
        return "_N_"
    return re.sub(r"_?\d.*$", "", name) or name


def attribute(cells, graph, anchors, members):
    by_display = {verilog.display(name): name for name in graph.instances}
    shares = {}
    for name, (master, _) in cells.items():
        netlist_name = by_display.get(name)
        if netlist_name in anchors:
            kind, group = anchors[netlist_name]
            if kind == "clock_gate":
                cls = ISOLATION if GROUP_CLASS[group] == ISOLATION else GATES
                shares[name] = [(cls, group, "gates", 1.0)]
            else:
                shares[name] = [(REGISTERS, group, "flops", 1.0)]
            continue
        if TIE_CELL.search(master):
            shares[name] = [(TIE, "tie cells", "logic", 1.0)]
            continue
        prefixed = next((cls for pattern, cls in PREFIXES if re.fullmatch(pattern, name)), None)
        if prefixed is not None:
            shares[name] = [(prefixed, prefix_of(name), "logic", 1.0)]
            continue
        groups = members.get(netlist_name, set())
        if not groups:
            shares[name] = [(OTHER, NO_CONE, "logic", 1.0)]
            continue
        by_class = defaultdict(list)
        for group in sorted(groups):
            by_class[GROUP_CLASS[group]].append(group)
        shares[name] = [(cls, group, "logic", 1.0 / len(by_class) / len(class_groups))
                        for cls, class_groups in by_class.items() for group in class_groups]
    return shares


def drive_of(master):
    match = DRIVE.match(master)
    return int(match.group(2)) if match else None


def weakest_area(master, macros):
    """Area of the same function at drive 0 or 1, where the kit has one"""
    match = DRIVE.match(master)
    areas = []
    for drive in (0, 1):
        twin = f"{match.group(1)}_{drive}" if match else None
        if twin in macros and macros[twin]["size"]:
            width, height = macros[twin]["size"]
            areas.append(width * height)
    return min(areas) if areas else None


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def table(headers, rows, aligns):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) if align == "<" else str(cell).rjust(width)
                         for cell, width, align in zip(cells, widths, aligns)).rstrip()

    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule])


def count_text(count):
    return f"{count:,.0f}" if abs(count - round(count)) < 1e-6 else f"{count:,.1f}"


def class_table(layout, cells, core_area, shares, macros):
    total_area = sum(area for _, area in cells.values())
    checked = outline.cell_areas(layout, macros)
    area = defaultdict(float)
    count = defaultdict(float)
    split = [0, 0.0]
    for name, parts in shares.items():
        if len({part[0] for part in parts}) > 1:
            split[0] += 1
            split[1] += cells[name][1]
        for cls, _, _, fraction in parts:
            area[cls] += cells[name][1] * fraction
            count[cls] += fraction

    # Every logic cell must land in exactly one class or be split whole.
    summed = sum(area.values())
    if abs(summed - total_area) > TOLERANCE_UM2 or abs(summed - checked["cells"]) > TOLERANCE_UM2 \
            or len(cells) != checked["count"] or abs(sum(count.values()) - checked["count"]) > 1e-6:
        raise Failure(f"the classes hold {summed:.6f} um2 in {sum(count.values()):.3f} cells, "
                      f"the layout {checked['cells']:.6f} um2 in {checked['count']} logic cells")

    rows = [[cls, count_text(count[cls]), f"{area[cls]:,.1f}", f"{100 * area[cls] / core_area:.2f}",
             f"{100 * area[cls] / total_area:.1f}"] for cls in CLASSES]
    rows.append(["total", f"{len(cells):,}", f"{total_area:,.1f}", f"{100 * total_area / core_area:.2f}", "100.0"])
    lines = [table(["Class", "Cells", "Area (um2)", "Core (%)", "Cells (%)"], rows, "<>>>>")]
    lines.append(f"{split[0]:,} cells ({split[1]:,.1f} um2) lie in the cones of more than one class "
                 f"and are split evenly between them.")
    return lines, area


def group_table(cells, shares):
    area = defaultdict(lambda: defaultdict(float))
    count = defaultdict(lambda: defaultdict(float))
    owner = {}
    for name, parts in shares.items():
        for cls, group, kind, fraction in parts:
            area[group][kind] += cells[name][1] * fraction
            count[group][kind] += fraction
            owner[group] = GROUP_CLASS.get(group, cls)
    order = [group for group, _, _ in GROUPS] + [UNNAMED]
    order += sorted(group for group in area if group not in order)
    rows = []
    for group in order:
        if group not in area:
            continue
        row = [group, owner[group]]
        for kind in ("flops", "gates", "logic"):
            row += [count_text(count[group][kind]), f"{area[group][kind]:,.1f}"]
        row.append(f"{sum(area[group].values()):,.1f}")
        rows.append(row)
    return [table(["Group", "Class", "Flops", "um2", "Gates", "um2", "Logic", "um2", "Total (um2)"],
                  rows, "<<>>>>>>>")]


def drive_table(cells, shares, macros, class_area):
    buckets = ["0 or 1", "2", "4", "6 and up"]
    area = defaultdict(lambda: defaultdict(float))
    weakest = defaultdict(float)
    buffers = defaultdict(float)
    buffer_area = defaultdict(float)
    for name, parts in shares.items():
        master, cell_area = cells[name]
        drive = drive_of(master)
        if drive is None or drive <= 1:
            bucket = buckets[0]
        else:
            bucket = str(drive) if str(drive) in buckets else buckets[3]
        twin = weakest_area(master, macros)
        for cls, _, _, fraction in parts:
            area[cls][bucket] += cell_area * fraction
            weakest[cls] += (cell_area if twin is None else twin) * fraction
            if BUFFER.search(master):
                buffers[cls] += fraction
                buffer_area[cls] += cell_area * fraction
    rows = []
    for cls in CLASSES:
        rows.append([cls] + [f"{area[cls][bucket]:,.1f}" for bucket in buckets]
                    + [f"{class_area[cls] - weakest[cls]:,.1f}", count_text(buffers[cls]), f"{buffer_area[cls]:,.1f}"])
    rows.append(["total"] + [f"{sum(area[cls][bucket] for cls in CLASSES):,.1f}" for bucket in buckets]
                + [f"{sum(class_area.values()) - sum(weakest.values()):,.1f}", count_text(sum(buffers.values())),
                   f"{sum(buffer_area.values()):,.1f}"])
    headers = ["Class"] + [f"Drive {bucket}" for bucket in buckets] + ["Over weakest", "Buffers", "um2"]
    return ["Areas in um2. Over weakest is the area above the same cells at drive 0 or 1.",
            table(headers, rows, "<>>>>>>>")]


def prefix_table(cells, shares):
    count = Counter()
    area = defaultdict(float)
    for name, parts in shares.items():
        if ANONYMOUS.fullmatch(name):
            key = ("_N_", "by cone" if parts[0][0] not in (TIE, OTHER) else parts[0][0])
        elif parts[0][2] in ("flops", "gates"):
            key = ("register or gate name", "by name")
        else:
            key = (prefix_of(name), parts[0][0])
        count[key] += 1
        area[key] += cells[name][1]
    rows = [[label, cls, f"{count[(label, cls)]:,}", f"{area[(label, cls)]:,.1f}"]
            for label, cls in sorted(count)]
    return [table(["Name prefix", "Class", "Cells", "Area (um2)"], rows, "<<>>")]


def cone_table(cells, graph, anchors, cones):
    """Registers and gates by name, the logic in their cones, and the part of
    it that no other register or gate reads, which would go with them"""
    by_netlist = {name: verilog.display(name) for name in graph.instances}
    rows = []
    for label, pattern in cones:
        chosen = {name for name in anchors if re.match(pattern, by_netlist[name])}
        if not chosen:
            raise Failure(f"cone {label}: no register or gate matches {pattern}")
        inside = fan_in(graph, data_pins(graph, chosen, anchors), anchors)
        outside = fan_in(graph, data_pins(graph, set(anchors) - chosen, anchors), anchors)
        own = inside - outside
        rows.append([label, f"{len(chosen):,}", f"{sum(cells[by_netlist[n]][1] for n in chosen):,.1f}",
                     f"{len(inside):,}", f"{sum(cells[by_netlist[n]][1] for n in inside):,.1f}",
                     f"{len(own):,}", f"{sum(cells[by_netlist[n]][1] for n in own):,.1f}"])
    return ["Own logic lies in no other register's or gate's cone.",
            table(["Cone", "Registers", "um2", "Logic", "um2", "Own logic", "um2"], rows, "<>>>>>>")]


def reach_table(cells, graph, anchors, reaches):
    """Logic that the outputs of the registers and gates by name reach before
    the next register or gate"""
    by_netlist = {name: verilog.display(name) for name in graph.instances}
    rows = []
    for label, pattern in reaches:
        chosen = {name for name in anchors if re.match(pattern, by_netlist[name])}
        if not chosen:
            raise Failure(f"reach {label}: no register or gate matches {pattern}")
        reached = fan_out(graph, chosen, anchors)
        rows.append([label, f"{len(chosen):,}", f"{len(reached):,}",
                     f"{sum(cells[by_netlist[n]][1] for n in reached):,.1f}"])
    return [table(["Reach", "Registers", "Logic", "um2"], rows, "<>>>")]


def named(items, option):
    pairs = []
    for item in items:
        label, separator, pattern = item.partition("=")
        if not separator or not pattern:
            raise Failure(f"{option} {item} is not LABEL=PATTERN")
        pairs.append((label, pattern))
    return pairs


def report(arguments, layout, cells, core_area, shares, absent, macros):
    total_area = sum(area for _, area in cells.values())
    lines = [f"DEF      {arguments.def_path}",
             f"netlist  {arguments.netlist}",
             f"core     {core_area:,.1f} um2 in {len(layout['rows'])} rows",
             f"cells    {len(cells):,} logic cells, {total_area:,.1f} um2, "
             f"utilization {100 * total_area / core_area:.2f}%", ""]
    classes, class_area = class_table(layout, cells, core_area, shares, macros)
    lines += classes
    no_cone = sum(1 for parts in shares.values() if parts[0][1] == NO_CONE)
    if no_cone:
        lines.append(f"{no_cone:,} cells lie in no register's or gate's cone and are counted as {OTHER}.")
    unnamed = sum(1 for parts in shares.values() if parts[0][1] == UNNAMED and parts[0][2] != "logic")
    if unnamed:
        lines.append(f"{unnamed:,} registers and gates match no group, and their cones are counted as {OTHER}.")
    for name in absent:
        lines.append(f"{name} ({cells[name][0]}) is not in the netlist and is counted as a tie cell.")
    if arguments.groups:
        lines += [""] + group_table(cells, shares)
    if arguments.drive:
        lines += [""] + drive_table(cells, shares, macros, class_area)
    lines += [""] + prefix_table(cells, shares)
    return "\n".join(lines) + "\n"


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Cell area of a lane layout by class")
    parser.add_argument("--def", dest="def_path", required=True, help="lane DEF with its components")
    parser.add_argument("--netlist", required=True, help="Verilog netlist of the same cells")
    parser.add_argument("--lef", action="append", default=[], help="technology and cell LEF files")
    parser.add_argument("--liberty", required=True, help="cell Liberty, for pin directions and cell kinds")
    parser.add_argument("--groups", action="store_true", help="also print the area of each register group")
    parser.add_argument("--drive", action="store_true", help="also print the area by drive strength")
    parser.add_argument("--cone", action="append", default=[], metavar="LABEL=PATTERN",
                        help="also print the logic in the cones of the registers and gates whose names match")
    parser.add_argument("--reach", action="append", default=[], metavar="LABEL=PATTERN",
                        help="also print the logic that the outputs of the matching registers and gates reach")
    parser.add_argument("--report", help="file that receives the tables as well")
    arguments = parser.parse_args()

    try:
        _, sites, macros = floorplan.read_lef(arguments.lef)
        layout = outline.read_def(arguments.def_path, placed=False)
        outline.check_masters(layout, macros)
        core_area, _ = outline.core_of(layout, sites)
        cells = logic_cells(layout, macros)
        physical = set(layout["components"]) - set(cells)

        library = {}
        verilog.read_liberty(arguments.liberty, library)
        modules = verilog.read_verilog(arguments.netlist)
        if len(modules) != 1:
            raise Failure(f"{arguments.netlist} holds {len(modules)} modules, not one")
        graph = verilog.Graph(next(iter(modules.values())), library)

        absent = match_netlist(cells, physical, graph, arguments.def_path, arguments.netlist)
        anchors, members = cone_groups(graph)
        shares = attribute(cells, graph, anchors, members)
        text = report(arguments, layout, cells, core_area, shares, absent, macros)
        if arguments.cone:
            text += "\n" + "\n".join(cone_table(cells, graph, anchors, named(arguments.cone, "--cone"))) + "\n"
        if arguments.reach:
            text += "\n" + "\n".join(reach_table(cells, graph, anchors, named(arguments.reach, "--reach"))) + "\n"
    except (Failure, floorplan.Unreadable, verilog.Unreadable) as error:
        print(f"area_by_class: FAIL {error}", file=sys.stderr)
        return 1
    except OSError as error:
        print(f"area_by_class: FAIL cannot read {error.filename}: {error.strerror}", file=sys.stderr)
        return 1

    sys.stdout.write(text)
    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
