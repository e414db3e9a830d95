#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_check.py: ECO moves, pins and untouched sources
# ------------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_def import DefError, Layout


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# Moves
def moves(arguments):
    figures = {}
    for line in Path(arguments.report).read_text().splitlines():
        match = re.match(r"^(moved and resized|limit, 2% of placed cells|placed cells at the start)\s+(\d+)\s*$", line)
        if match:
            figures[match.group(1)] = int(match.group(2))
    for name in ("placed cells at the start", "moved and resized", "limit, 2% of placed cells"):
        if name not in figures:
            fail(f"{arguments.report} has no line '{name}'")
    start = figures["placed cells at the start"]
    changed = figures["moved and resized"]
    limit = figures["limit, 2% of placed cells"]
    if limit != start * 2 // 100:
        fail(f"the limit {limit} is not 2% of the {start} placed cells")
    if changed > limit:
        fail(f"{changed} cells moved or resized, over the limit of {limit}")
    print(f"PASS  moves  {changed} of {start} placed cells moved or resized, limit {limit}")


# Pins
def die_and_pins(path):
    die = None
    pins = []
    inside = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("DIEAREA"):
            die = line.strip()
        elif line.startswith("PINS "):
            inside = True
        elif line.startswith("END PINS"):
            inside = False
        elif inside:
            pins.append(line.strip())
    if die is None or not pins:
        fail(f"{path} has no DIEAREA or no PINS section")
    return die, pins


def pins(arguments):
    start_die, start_pins = die_and_pins(arguments.start)
    eco_die, eco_pins = die_and_pins(arguments.eco)
    if start_die != eco_die:
        fail(f"die differs: {start_die} against {eco_die}")
    if start_pins != eco_pins:
        for index, (before, after) in enumerate(zip(start_pins, eco_pins)):
            if before != after:
                fail(f"pins differ from line {index + 1} of the section: '{before}' against '{after}'")
        fail(f"pins differ: {len(start_pins)} lines against {len(eco_pins)}")
    count = sum(1 for line in start_pins if line.startswith("- "))
    print(f"PASS  pins  die and {count} pins as in {arguments.start}")
    if Path(arguments.start).read_bytes() == Path(arguments.eco).read_bytes():
        print(f"note: {arguments.eco} equals {arguments.start} byte for byte")


# Untouched sources
def untouched(arguments):
    for name in arguments.files:
        original = Path(name)
        copy = Path(arguments.copy) / name
        if not copy.is_file():
            fail(f"{copy} is missing")
        if original.read_bytes() != copy.read_bytes():
            fail(f"{name} differs from its copy {copy}")
    print(f"PASS  untouched  {len(arguments.files)} files equal to their copies in {arguments.copy}")


# Spares
# The metal-only stage moves pins of spares and of the plan's endpoints alone,
# each patch cell sits on a spare of its own function, its count of changed
# cells is zero, and each rerouted net that it left on met4 or met5 is named
# with a reason.
SPARE = re.compile(r"^spare_([a-z]\d+)_([a-z0-9]+)$")
STAGE_FIGURES = ("cells added", "cells removed", "cells resized", "cells moved")


def function(master):
    return re.sub(r"_\d+$", "", master.split("__", 1)[-1])


def spares(arguments):
    binding = json.loads(Path(arguments.binding).read_text())
    try:
        layout = Layout(arguments.start)
    except (DefError, OSError) as error:
        fail(f"{arguments.start}: {error}")
    used = {}
    for cell, entry in binding["cells"].items():
        spare = entry["spare"]
        if not SPARE.match(spare) or spare not in layout.components:
            fail(f"patch cell {cell} sits on {spare}, which is no spare of {arguments.start}")
        if spare in used:
            fail(f"patch cells {used[spare]} and {cell} share the spare {spare}")
        used[spare] = cell
        master = layout.components[spare]["master"]
        if master != entry["spare_master"]:
            fail(f"spare {spare} is a {master}, not the {entry['spare_master']} that the patch took")
        if function(master) != function(entry["master"]):
            fail(f"patch cell {cell}, a {entry['master']}, sits on {spare}, a {master}")
    endpoints = set(binding["endpoints"])
    edits = 0
    for line in Path(arguments.edits).read_text().splitlines():
        words = line.split()
        if not words or words[0] == "net":
            continue
        if words[0] != "connect" or len(words) != 4:
            fail(f"unreadable edit: {line}")
        owner, pin = words[1], words[2]
        if owner not in used and f"{owner}/{pin}" not in endpoints:
            fail(f"the edit '{line}' moves a pin of {owner}, which is neither a spare taken nor a changed endpoint")
        edits += 1

    figures = {}
    reasons = []
    section = None
    for line in Path(arguments.report).read_text().splitlines():
        match = re.match(r"^(cells added|cells removed|cells resized|cells moved|nets with other met4, via4, met5)"
                         r"\s+(\d+)\s*$", line)
        if match:
            figures[match.group(1)] = int(match.group(2))
        if not line.startswith(" "):
            section = line.strip()
        elif section == "Nets on the held layers" and re.match(r"^    \S+: \S", line) and ": held, " not in line:
            reasons.append(line.strip())
    held = "nets with other met4, via4, met5"
    for name in STAGE_FIGURES + (held,):
        if name not in figures:
            fail(f"{arguments.report} has no line '{name}'")
    for name in STAGE_FIGURES:
        if figures[name]:
            fail(f"the stage counts {figures[name]} {name}")
    if figures[held] != len(reasons):
        fail(f"{figures[held]} nets have other shapes on met4, via4 or met5, and {len(reasons)} are named with a reason")
    print(f"PASS  spares  {len(used)} patch cells on spares of their function, {edits} pin moves on spares "
          f"and {len(endpoints)} endpoints, no cell changed, "
          f"{figures[held]} nets with other shapes on met4, via4 or met5, each named")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("moves", help="the stage's moved and resized cells against its limit")
    command.add_argument("--report", required=True)
    command.set_defaults(run=moves)

    command = commands.add_parser("pins", help="die and pins of an ECO layout against its start")
    command.add_argument("--start", required=True)
    command.add_argument("--eco", required=True)
    command.set_defaults(run=pins)

    command = commands.add_parser("spares", help="the metal-only stage's edits, spares and own counts")
    command.add_argument("--binding", required=True)
    command.add_argument("--edits", required=True)
    command.add_argument("--start", required=True, help="the signed-off DEF")
    command.add_argument("--report", required=True)
    command.set_defaults(run=spares)

    command = commands.add_parser("untouched", help="source files equal to their patched copies")
    command.add_argument("--copy", required=True)
    command.add_argument("files", nargs="+")
    command.set_defaults(run=untouched)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
