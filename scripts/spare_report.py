#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spare_report.py: spare cells of a routed level against their insertion
# ------------------------------------------------------------------------------

import argparse
import hashlib
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
import floorplan_check as floorplan
from floorplan_check import TURNED, Results, Unreadable


class NoPower(Exception):
    pass


# Cells that are no logic: taps, fill and decap, end caps and antenna diodes
PHYSICAL = ("CORE WELLTAP", "CORE SPACER", "CORE ENDCAP", "ENDCAP", "CORE ANTENNACELL")
FILL = "CORE SPACER"

SPARE = re.compile(r"^spare_(?P<cluster>(?P<region>[a-z])\d{3})_(?P<kind>[a-z0-9]+)$")
REGIONS = {"l": "lane core", "s": "south band", "n": "north band", "e": "edge strips",
           "c": "corridors and bank row ends", "g": "gaps between banks"}
FLOP_NETS = ("CLK", "SCD", "SCE", "Q")
CLOCK_CELL = re.compile(r"__clk(buf|inv)_\d+$")
TOLERANCE_UM = 1e-6


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_reach(settings):
    try:
        text = Path(settings).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read settings {settings}: {error.strerror}")
    match = re.search(r"^\s*set\s+spare_reach\s+([0-9.]+)\s*$", text, re.M)
    if not match:
        raise Unreadable(f"{settings} sets no spare_reach")
    return float(match.group(1))


def read_record(path):
    """Instances as inserted: {name: (master, x, y, orient)} in um"""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read the insertion record {path}: {error.strerror}")
    record = {}
    header = False
    for line in lines:
        words = line.split()
        if words[:2] == ["instance", "master"]:
            header = True
        elif header and words:
            if len(words) != 5 or not SPARE.match(words[0]):
                raise Unreadable(f"unparsed line in {path}: {line!r}")
            record[words[0]] = (words[1], float(words[2]), float(words[3]), words[4])
    if not header or not record:
        raise Unreadable(f"{path} lists no spare instance")
    return record


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_power(run, level, def_path):
    """{instance: watts} of the power check of a whole sign-off run on this DEF"""
    run = Path(run)
    try:
        report = json.loads((run / "report.json").read_text())
    except OSError as error:
        raise Unreadable(f"cannot read {run / 'report.json'}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Unreadable(f"{run / 'report.json'} is not JSON: {error}")
    if report.get("name") != level:
        raise Unreadable(f"{run} holds the run of {report.get('name')!r}, not {level}")
    if report.get("not_run") or report.get("verdict") == "PARTIAL":
        raise Unreadable(f"{run} holds a partial run ({report.get('verdict')}), not a whole sign-off")
    if (report.get("checks") or {}).get("power", {}).get("status") not in ("pass", "fail", "open"):
        raise Unreadable(f"the power check of {run} did not give figures")
    if digest(def_path) not in (report.get("inputs") or {}).values():
        raise Unreadable(f"the run in {run} was made on another layout than {def_path}")

    path = run / "power" / "instances.tsv"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read the power of each instance, {path}: {error.strerror}")
    if not lines or lines[0].split("\t")[:1] != ["instance"] or "total_w" not in lines[0].split("\t"):
        raise Unreadable(f"{path} has no header with instance and total_w")
    column = lines[0].split("\t").index("total_w")
    power = {}
    for line in lines[1:]:
        fields = line.split("\t")
        try:
            power[floorplan.unescape(fields[0])] = float(fields[column])
        except (IndexError, ValueError):
            raise Unreadable(f"unparsed line in {path}: {line!r}")
    return power, report.get("figures", {}).get("power_mw")


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

def cell_box(layout, macros, name):
    component = layout["components"][name]
    width, height = macros[component["master"]]["size"]
    if component["orient"] in TURNED:
        width, height = height, width
    x, y = (value / layout["units"] for value in component["origin"])
    return x, y, x + width, y + height


def cell_area(layout, macros, name):
    width, height = macros[layout["components"][name]["master"]]["size"]
    return width * height


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def row_area(layout, sites):
    area = 0.0
    for row in layout["rows"]:
        if row[2] not in sites or "DO" not in row or "BY" not in row:
            raise Unreadable(f"unparsed row: {' '.join(row[:12])}")
        width, height = sites[row[2]]
        area += int(row[row.index("DO") + 1]) * int(row[row.index("BY") + 1]) * width * height
    return area


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_places(layout, record, results):
    misses = []
    units = layout["units"]
    found = {name for name in layout["components"] if SPARE.match(name)}
    for name in sorted(set(record) - found):
        misses.append(f"{name} is missing")
    for name in sorted(found - set(record)):
        misses.append(f"{name} ({layout['components'][name]['master']}) was not inserted")
    unchanged = 0
    for name in sorted(found & set(record)):
        master, x, y, orient = record[name]
        component = layout["components"][name]
        before = len(misses)
        if component["master"] != master:
            misses.append(f"{name} is a {component['master']}, inserted as {master}")
        if component["origin"] is None:
            misses.append(f"{name} is not placed")
            continue
        origin = tuple(value / units for value in component["origin"])
        if abs(origin[0] - x) > TOLERANCE_UM or abs(origin[1] - y) > TOLERANCE_UM:
            misses.append(f"{name} moved from ({x:.3f}, {y:.3f}) to ({origin[0]:.3f}, {origin[1]:.3f}) um")
        if component["orient"] != {"R0": "N", "MX": "FS"}.get(orient, orient):
            misses.append(f"{name} is turned to {component['orient']}, inserted as {orient}")
        if component["status"] != "FIXED":
            misses.append(f"{name} is {component['status']}, not FIXED")
        unchanged += len(misses) == before
    results.record("places", misses, f"{unchanged} of {len(record)} inserted spares at their master, place "
                   "and orientation")


def check_connections(layout, macros, record, results):
    misses = []
    net_of = {}
    terms = defaultdict(list)
    for net, pins in layout["nets"].items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
            terms[net].append((instance, pin))

    for name in sorted(record):
        match = SPARE.match(name)
        if name not in layout["components"]:
            continue
        tie = f"spare_{match['cluster']}_tie_lo"
        kind = match["kind"]
        pins = macros[layout["components"][name]["master"]]["pins"]
        for pin, direction in sorted(pins.items()):
            net = net_of.get((name, pin))
            if pin in ("VPWR", "VGND", "VPB", "VNB"):
                continue
            if kind == "tie":
                wanted = tie if pin == "LO" else None
            elif kind == "flop" and pin in FLOP_NETS:
                if net is None:
                    misses.append(f"{name}/{pin} is unconnected")
                continue
            elif direction == "INPUT":
                wanted = tie
            else:
                wanted = None
            if net != wanted:
                misses.append(f"{name}/{pin} is on {net or 'no net'}, not {wanted or 'no net'}")

    # A tie drives its own cluster's spares and nothing else.
    ties = {name for name in record if name.endswith("_tie")}
    for tie in sorted(ties):
        net = f"{tie}_lo"
        cluster = SPARE.match(tie)["cluster"]
        for instance, pin in terms.get(net, []):
            owner = SPARE.match(instance)
            if not owner or owner["cluster"] != cluster:
                misses.append(f"{net} reaches {instance}/{pin}, outside its cluster")
    results.record("connections", misses, f"inputs of {len(ties)} clusters on their own ties, outputs open, "
                   "flops on clock and chain")


def check_ties(layout, macros, sites, results):
    """One site beside each spare tie holds fill or nothing"""
    misses = []
    site_width = min(width for width, _ in sites.values())
    rows = defaultdict(list)
    for name, component in layout["components"].items():
        if component["origin"] is None or macros[component["master"]]["class"].startswith("BLOCK"):
            continue
        rows[component["origin"][1]].append(name)
    checked = 0
    for name, component in layout["components"].items():
        if not (SPARE.match(name) and name.endswith("_tie")) or component["origin"] is None:
            continue
        checked += 1
        x1, y1, x2, y2 = cell_box(layout, macros, name)
        for other in rows[component["origin"][1]]:
            if other == name or macros[layout["components"][other]["master"]]["class"] == FILL:
                continue
            ox1, _, ox2, _ = cell_box(layout, macros, other)
            if ox1 < x2 + site_width - TOLERANCE_UM and ox2 > x1 - site_width + TOLERANCE_UM:
                misses.append(f"{other} ({layout['components'][other]['master']}) stands within a site of {name}")
    results.record("tie sites", misses, f"a free site or fill on each side of {checked} spare ties")


def check_reach(layout, macros, reach, results):
    flops = []
    logic = []
    for name, component in layout["components"].items():
        macro = macros[component["master"]]
        if component["origin"] is None or macro["class"] in PHYSICAL or macro["class"].startswith("BLOCK"):
            continue
        match = SPARE.match(name)
        if match and match["kind"] == "flop":
            flops.append(centre(cell_box(layout, macros, name)))
        elif not match:
            logic.append((name, centre(cell_box(layout, macros, name))))
    if not flops:
        raise Unreadable("the layout holds no spare flop")

    # Flops by bins of the reach, so that each cell looks at its own bin and
    # the eight around it; a cell with none there is over the reach.
    bins = defaultdict(list)
    for x, y in flops:
        bins[(int(x // reach), int(y // reach))].append((x, y))
    worst = (0.0, None)
    misses = []
    for name, (x, y) in logic:
        nearest = math.inf
        for i in (-1, 0, 1):
            for j in (-1, 0, 1):
                for fx, fy in bins.get((int(x // reach) + i, int(y // reach) + j), []):
                    nearest = min(nearest, math.hypot(fx - x, fy - y))
        if nearest > worst[0]:
            worst = (nearest, name)
        if nearest > reach:
            distance = f"over {reach:.0f} um" if nearest == math.inf else f"{nearest:.1f} um"
            misses.append(f"{name} at ({x:.1f}, {y:.1f}) um is {distance} from the nearest spare flop")
    distance = "over the reach" if worst[0] == math.inf else f"{worst[0]:.1f} um"
    results.record("reach", misses, f"{len(logic)} logic cells within {reach:.0f} um of {len(flops)} spare flops, "
                   f"farthest {distance} ({worst[1]})")
    return len(logic), worst


def spare_clock_cells(layout, macros):
    """Clock buffers and inverters whose tree below reaches spare flops alone"""
    net_of = {}
    loads = defaultdict(list)
    for net, pins in layout["nets"].items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
            if instance != "PIN" and macros[layout["components"][instance]["master"]]["pins"].get(pin) != "OUTPUT":
                loads[net].append(instance)
    clock = {name for name, c in layout["components"].items() if CLOCK_CELL.search(c["master"])}
    alone = {}

    def spares_alone(name):
        if name not in alone:
            alone[name] = False
            output = net_of.get((name, "X")) or net_of.get((name, "Y"))
            below = loads.get(output, [])
            alone[name] = bool(below) and all(
                (SPARE.match(load) and load.endswith("_flop")) or (load in clock and spares_alone(load))
                for load in below)
        return alone[name]

    return sorted(name for name in clock if spares_alone(name))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Spare cells of a routed level against their insertion")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the routed level")
    parser.add_argument("--record", required=True, help="the insertion record of the spare stage")
    parser.add_argument("--settings", required=True, help="the level's flow settings, which give the reach")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--signoff", help="the folder of the level's last whole sign-off run")
    group.add_argument("--no-power", action="store_true", help="leave the power out, for a layout with no sign-off run")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--report")
    arguments = parser.parse_args()

    results = Results()
    summary = []
    try:
        reach = read_reach(arguments.settings)
        record = read_record(arguments.record)
        _, sites, macros = floorplan.read_lef(arguments.lef)
        layout = floorplan.read_def(arguments.def_path)
        missing = sorted({c["master"] for c in layout["components"].values()} - set(macros))
        if missing:
            raise Unreadable(f"no LEF view of {', '.join(missing[:4])}")

        check_places(layout, record, results)
        check_connections(layout, macros, record, results)
        check_ties(layout, macros, sites, results)
        logic, worst = check_reach(layout, macros, reach, results)

        # Counts
        spares = {name: layout["components"][name] for name in record if name in layout["components"]}
        named = [SPARE.match(name)["kind"] for name in spares]
        kinds = Counter(kind[:-2] if re.search(r"x\d$", kind) and kind[:-2] in named else kind for kind in named)
        regions = Counter(SPARE.match(name)["region"] for name in spares if not name.endswith("_tie"))
        clusters = Counter(SPARE.match(name)["region"] for name in spares if name.endswith("_tie"))
        cells = sum(count for kind, count in kinds.items() if kind != "tie")
        summary.append(f"{sum(clusters.values())} clusters, {cells} spare cells and "
                       f"{kinds['tie']} ties beside {logic} logic cells: {100 * cells / logic:.2f}% "
                       f"({100 * (cells + kinds['tie']) / logic:.2f}% with the ties)")
        summary.append("")
        summary.append(f"{'kind':<10} {'cells':>6}")
        for kind, count in sorted(kinds.items(), key=lambda item: (-item[1], item[0])):
            summary.append(f"{kind:<10} {count:>6}")
        summary.append("")
        summary.append(f"{'region':<30} {'clusters':>8} {'cells':>6}")
        for region in sorted(clusters):
            summary.append(f"{region + ' ' + REGIONS.get(region, ''):<30} {clusters[region]:>8} {regions[region]:>6}")

        # Density
        core = row_area(layout, sites)
        placed = sum(cell_area(layout, macros, name) for name, c in layout["components"].items()
                     if c["origin"] is not None and macros[c["master"]]["class"] != FILL
                     and not macros[c["master"]]["class"].startswith("BLOCK"))
        spare_area = sum(cell_area(layout, macros, name) for name in spares)
        summary.append("")
        summary.append(f"placed density of the rows: {100 * placed / core:.2f}% with the spares "
                       f"({placed:.0f} of {core:.0f} um2, taps and diodes in, fill out), "
                       f"{100 * (placed - spare_area) / core:.2f}% without their {spare_area:.0f} um2")

        # Power
        # Without a sign-off run (the test command's layouts have none) the
        # power is left out, and the report says so.
        if arguments.no_power:
            summary.append("workload power of the spares: not read, since --no-power names no sign-off run")
            summary.append(f"farthest logic cell from a spare flop: {worst[1]} at {worst[0]:.1f} um")
            raise NoPower()
        power, level_mw = read_power(arguments.signoff, arguments.level, arguments.def_path)
        absent = sorted(name for name in spares if name not in power)
        if absent:
            raise Unreadable(f"the power file of {arguments.signoff} has no row for {absent[0]} "
                             f"and {len(absent) - 1} more spares")
        spare_mw = 1e3 * sum(power[name] for name in spares)
        flop_mw = 1e3 * sum(power[name] for name in spares if name.endswith("_flop"))
        level_text = f" of the level's {level_mw:.3f} mW" if level_mw else ""
        summary.append(f"workload power of the spares: {spare_mw:.4f} mW{level_text}, "
                       f"{flop_mw:.4f} mW of it in the flops (sign-off run {arguments.signoff})")
        tree = spare_clock_cells(layout, macros)
        tree_mw = 1e3 * sum(power.get(name, 0.0) for name in tree)
        summary.append(f"clock cells that drive spare flops alone: {len(tree)}, {tree_mw:.4f} mW")
        summary.append(f"farthest logic cell from a spare flop: {worst[1]} at {worst[0]:.1f} um")
    except NoPower:
        results.lines.append(f"NOTE  {'power':<14} not read: no sign-off run was named")
    except Unreadable as error:
        results.failed += 1
        results.lines.append(f"FAIL  {'input':<14} {error}")
    except (KeyError, ValueError, IndexError, TypeError) as error:
        results.failed += 1
        results.lines.append(f"FAIL  {'input':<14} could not be read: {error!r}")

    verdict = "failed" if results.failed else "passed"
    results.lines.append(f"spare report of {arguments.level} {verdict}: {results.failed} items failed")
    text = "\n".join(summary + [""] + results.lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text(f"{arguments.def_path}\n{arguments.record}\n{arguments.signoff}\n\n{text}")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
