#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# outline_check.py: routed lane utilization, lane channels and die outline
# ------------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import floorplan_check as floorplan
from floorplan_check import LANE, LANE_MASTER, TOP, TURNED, Results, Unreadable

# Cells that the utilization leaves out: taps, fill and decap (CORE SPACER),
# end caps and antenna diodes
PHYSICAL = ("CORE WELLTAP", "CORE SPACER", "CORE ENDCAP", "ENDCAP", "CORE ANTENNACELL")
TAP = "CORE WELLTAP"
DIODE = "CORE ANTENNACELL"

TOLERANCE_UM = 1e-6


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
# Only the outline, the rows and the components are read. The nets are passed
# over, but the file must end with END DESIGN, so that a DEF cut short by a
# running flow stage fails.

def read_def(path, placed=True):
    try:
        stream = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read DEF {path}: {error.strerror}")

    layout = {"path": path, "units": None, "die": None, "rows": [], "components": {}}
    component_lines = []
    sections = set()
    section = None
    ended = False
    with stream:
        for line in stream:
            if section is not None:
                if line.lstrip().startswith("END "):
                    words = line.split()
                    if len(words) > 1 and words[1] == section:
                        section = None
                        continue
                if section == "COMPONENTS":
                    component_lines.append(line)
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "DESIGN":
                ended = True
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS",
                              "NONDEFAULTRULES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS"):
                section = words[0]
                sections.add(section)
            elif words[0] == "UNITS":
                layout["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                layout["die"] = list(zip(numbers[0::2], numbers[1::2]))
            elif words[0] == "ROW":
                layout["rows"].append(words)

    if not ended:
        raise Unreadable(f"{path} has no END DESIGN line: the file is incomplete")
    if layout["units"] is None or not layout["die"]:
        raise Unreadable(f"{path} has no UNITS or DIEAREA line")
    if "COMPONENTS" not in sections or not component_lines:
        raise Unreadable(f"{path} has no COMPONENTS section")

    for words in floorplan.statements(component_lines):
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"unparsed component in {path}: {' '.join(words[:6])}")
        component = {"master": words[2], "origin": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["origin"] = (int(words[index + 2]), int(words[index + 3]))
                component["orient"] = words[index + 5]
        layout["components"][floorplan.unescape(words[1])] = component

    # A routed layout places everything, and an unplaced cell can't be judged.
    unplaced = [name for name, component in layout["components"].items() if component["origin"] is None]
    if placed and unplaced:
        raise Unreadable(f"{path}: {len(unplaced)} components are not placed, first {unplaced[0]}")
    return layout


def die_box(layout):
    """Die rectangle in microns; a die of any other shape is unreadable here"""
    points = layout["die"]
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
        raise Unreadable(f"{layout['path']}: the die is not a rectangle ({len(points)} points)")
    units = layout["units"]
    return xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units


def check_masters(layout, macros):
    missing = sorted({c["master"] for c in layout["components"].values()} - set(macros))
    if missing:
        raise Unreadable(f"{layout['path']}: no LEF view of {', '.join(missing[:4])}")


def box(layout, macros, name):
    component = layout["components"][name]
    width, height = macros[component["master"]]["size"]
    if component["orient"] in TURNED:
        width, height = height, width
    x, y = (value / layout["units"] for value in component["origin"])
    return x, y, x + width, y + height


# ------------------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------------------

def core_of(layout, sites):
    if not layout["rows"]:
        raise Unreadable(f"{layout['path']} has no rows")
    area = 0.0
    for row in layout["rows"]:
        if row[2] not in sites or "DO" not in row or "BY" not in row:
            raise Unreadable(f"unparsed row in {layout['path']}: {' '.join(row[:12])}")
        width, height = sites[row[2]]
        area += int(row[row.index("DO") + 1]) * int(row[row.index("BY") + 1]) * width * height
    return area, area / len(layout["rows"])


def cell_areas(layout, macros):
    """Area of logic cells, antenna diodes and taps"""
    areas = {"cells": 0.0, "diodes": 0.0, "taps": 0.0, "count": 0}
    for component in layout["components"].values():
        macro = macros[component["master"]]
        width, height = macro["size"]
        if macro["class"] == TAP:
            areas["taps"] += width * height
        elif macro["class"] == DIODE:
            areas["diodes"] += width * height
        elif macro["class"] not in PHYSICAL and not macro["class"].startswith("BLOCK"):
            areas["cells"] += width * height
            areas["count"] += 1
    return areas


def check_lane(routed, swapped, sites, macros, results, listed):
    left, bottom, right, top = die_box(routed)
    width, height = right - left, top - bottom

    # Abstract
    misses = []
    if LANE_MASTER not in macros:
        raise Unreadable(f"no LEF view of {LANE_MASTER}")
    abstract = macros[LANE_MASTER]["size"]
    if abs(abstract[0] - width) > TOLERANCE_UM or abs(abstract[1] - height) > TOLERANCE_UM:
        misses.append(f"the abstract is {abstract[0]} x {abstract[1]} um, the routed lane {width:.3f} x {height:.3f} um")
    if abs(width - LANE["width_um"]) > 0.001:
        misses.append(f"the routed lane is {width:.3f} um wide, not {LANE['width_um']} um")
    results.record("lane abstract", misses, f"routed lane {width:.2f} x {height:.2f} um, abstract {abstract[0]} x {abstract[1]} um")

    # Utilization
    # The specification sizes the lane's core so that its cells after the scan
    # swap fill 60% of it, and rounds the core to whole rows. That figure is
    # judged: the scan-swap cell area over the routed core, whose area must lie
    # within half a row of the area at exactly 60%. The routed figures include
    # the clock tree, repair and hold cells added later, and are only reported.
    misses = []
    core_area, row_area = core_of(routed, sites)
    swap_core, _ = core_of(swapped, sites)
    if die_box(swapped) != (left, bottom, right, top) or abs(swap_core - core_area) > TOLERANCE_UM:
        misses.append(f"the scan-swap layout has a core of {swap_core:.1f} um2, the routed one {core_area:.1f} um2")
    at_swap = cell_areas(swapped, macros)
    after_route = cell_areas(routed, macros)
    target = LANE["utilization"]
    specified = at_swap["cells"] / core_area
    low = at_swap["cells"] / (at_swap["cells"] / target + row_area / 2)
    high = at_swap["cells"] / (at_swap["cells"] / target - row_area / 2)
    if not low <= specified <= high:
        misses.append(f"cells at the scan swap fill {100 * specified:.2f}% of the core, "
                      f"not {100 * target:.0f}% to within half a row ({100 * low:.2f}% to {100 * high:.2f}%)")
    summary = (f"{100 * specified:.2f}% by the specification ({at_swap['count']} cells at the scan swap, "
               f"{at_swap['cells']:.0f} of {core_area:.0f} um2), band {100 * low:.2f}% to {100 * high:.2f}%")
    if misses and "lane_utilization" in listed:
        results.lines.append(f"LISTED {'utilization':<13} {summary} (signoff/pending: lane_utilization)")
        for miss in misses:
            results.lines.append(f"      {'':<14} {miss}")
    else:
        results.record("utilization", misses, summary)

    logic = after_route["cells"] / core_area
    signoff = (after_route["cells"] + after_route["diodes"] + after_route["taps"]) / core_area
    results.lines.append(f"INFO  {'routed lane':<14} {100 * logic:.2f}% logic cells ({after_route['count']} cells, "
                         f"{after_route['cells']:.0f} um2), {100 * signoff:.2f}% with diodes and taps; not judged")


# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

def check_top(layout, macros, results):
    left, bottom, right, top = die_box(layout)
    width, height = right - left, top - bottom

    # Die
    # The requirement's "about 3:2" carries no figure; the aspect is held to
    # the same band as the placed die in the floorplan check.
    misses = []
    area = width * height / 1e6
    aspect = width / height
    if area >= TOP["area_mm2"]:
        misses.append(f"die area {area:.3f} mm2 is not under {TOP['area_mm2']} mm2")
    if not TOP["aspect"][0] <= aspect <= TOP["aspect"][1]:
        misses.append(f"aspect {aspect:.3f} is outside {TOP['aspect'][0]} to {TOP['aspect'][1]}")
    results.record("die", misses, f"{width:.2f} x {height:.2f} um, {area:.3f} mm2, {aspect:.3f}:1")

    # Lanes
    misses = []
    lanes = [name for name, c in layout["components"].items() if c["master"] == LANE_MASTER]
    if len(lanes) != TOP["lanes"]:
        raise Unreadable(f"{layout['path']} holds {len(lanes)} {LANE_MASTER} instances, not {TOP['lanes']}")
    lanes.sort(key=lambda name: layout["components"][name]["origin"])
    boxes = [box(layout, macros, name) for name in lanes]
    for name, lane in zip(lanes, boxes):
        if lane[0] < left or lane[1] < bottom or lane[2] > right or lane[3] > top:
            misses.append(f"{name} at ({lane[0]:.2f}, {lane[1]:.2f}) does not lie inside the die")
    if len({(lane[1], lane[3]) for lane in boxes}) != 1:
        misses.append("the lanes do not share one row: " +
                      ", ".join(f"{name} y {lane[1]:.2f}" for name, lane in zip(lanes, boxes)))
    results.record("lane row", misses, f"{', '.join(lanes)} at y {boxes[0][1]:.2f}")

    # Channels
    # Every cell kind counts here, fill and decap included, since the routed
    # layout holds them and the placed one that the floorplan check reads does not.
    misses = []
    channels = []
    for index, (west, east) in enumerate(zip(boxes, boxes[1:]), 1):
        gap = east[0] - west[2]
        channels.append((west[2], max(west[1], east[1]), east[0], min(west[3], east[3])))
        if gap > TOP["channel_um"] + TOLERANCE_UM:
            misses.append(f"channel {index} between {lanes[index - 1]} and {lanes[index]} is {gap:.2f} um, "
                          f"over {TOP['channel_um']} um")
        elif gap < 0:
            misses.append(f"{lanes[index - 1]} and {lanes[index]} overlap by {-gap:.2f} um")
    occupants = 0
    for name, component in layout["components"].items():
        if macros[component["master"]]["class"].startswith("BLOCK"):
            continue
        cell = box(layout, macros, name)
        for index, channel in enumerate(channels, 1):
            if floorplan.overlaps(cell, channel):
                occupants += 1
                if occupants <= 20:
                    misses.append(f"{name} ({component['master']}) lies in channel {index}")
    if occupants > 20:
        misses.append(f"and {occupants - 20} more cells in the channels")
    widths = ", ".join(f"{c[2] - c[0]:.2f}" for c in channels)
    results.record("channels", misses, f"{len(channels)} channels of {widths} um, {occupants} cells in them")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Lane utilization, lane channels and die outline of the routed levels")
    parser.add_argument("--lane-def", required=True, help="the routed lane")
    parser.add_argument("--lane-swap-def", required=True, help="the lane after the scan swap")
    parser.add_argument("--top-def", required=True, help="the routed top")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--report")
    parser.add_argument("--pending", help="the pending list, whose rows may list a miss of the lane's utilization")
    arguments = parser.parse_args()

    results = Results()
    listed = set()
    try:
        if arguments.pending:
            for line in Path(arguments.pending).read_text().splitlines():
                if line.strip():
                    listed.add(line.split()[0])
        _, sites, macros = floorplan.read_lef(arguments.lef)
        routed = read_def(arguments.lane_def)
        swapped = read_def(arguments.lane_swap_def, placed=False)
        top = read_def(arguments.top_def)
        for layout in (routed, swapped, top):
            check_masters(layout, macros)
        check_lane(routed, swapped, sites, macros, results, listed)
        check_top(top, macros, results)
    except Unreadable as error:
        results.failed += 1
        results.lines.append(f"FAIL  {'input':<14} {error}")
    except (KeyError, ValueError, IndexError, TypeError) as error:
        results.failed += 1
        results.lines.append(f"FAIL  {'input':<14} could not be read: {error!r}")

    verdict = "failed" if results.failed else "passed"
    results.lines.append(f"outline check {verdict}: {results.failed} items failed")
    text = "\n".join(results.lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        header = "".join(f"{path}\n" for path in (arguments.lane_def, arguments.lane_swap_def, arguments.top_def))
        Path(arguments.report).write_text(header + text)
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
