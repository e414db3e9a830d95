#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spare_map.py: picture of a level's spare clusters
# ------------------------------------------------------------------------------
"""Usage: spare_map.py DEF OUT.png [--scale UM_PER_PIXEL] [--lef LEF ...]

Draws the die from a routed DEF: placed logic cells as grey dots, blocks and
banks as outlines, the cells of full spare clusters in red and of small ones
in blue, and spares that a fix has taken (an input off its cluster's tie) in
green, each as a 5 x 5 pixel mark. A spare flop counts as taken when its D
is off the tie, whatever its scan pins hold."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from congestion_map import write_png

GREY = (190, 190, 190)
OUTLINE = (0, 0, 0)
FULL = (220, 0, 0)
SMALL = (0, 60, 255)
USED = (0, 170, 0)
PHYSICAL = re.compile(r"__(fill|tapvpwrvgnd|decap|diode)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(?: \+ \S+)* \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) \S+")
SPARE = re.compile(r"^spare_([a-z]\d{3})_([a-z0-9]+)$")


def fail(message):
    sys.exit(f"spare_map: {message}")


def block_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defin")
    parser.add_argument("png")
    parser.add_argument("--scale", type=float, default=2.0, help="um a pixel")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the blocks and banks, for their outlines")
    arguments = parser.parse_args()
    scale = arguments.scale
    sizes = block_sizes(arguments.lef)
    text = Path(arguments.defin).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not units or not die:
        fail("no UNITS or DIEAREA in the DEF")
    dbu = int(units.group(1))
    width = int(int(die.group(3)) / dbu / scale) + 1
    height = int(int(die.group(4)) / dbu / scale) + 1

    # Components, and the masters that are blocks (no kit prefix)
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    cells = []
    for line in text[start:end].split(";"):
        match = COMPONENT.search(line.replace("\n", " "))
        if match:
            name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
            cells.append((name, master, x / dbu, y / dbu))
    if not cells:
        fail("no placed components")

    # Spares whose inputs are off their cluster's tie
    used = set()
    start = text.index("\nNETS ")
    for net in re.finditer(r"\n\s*- (\S+)(.*?);", text[start:], re.S):
        pins = re.findall(r"\( (\S+) (\S+) \)", net.group(2).split("+ ROUTED")[0])
        if net.group(1).endswith("_tie_lo"):
            continue
        for inst, pin in pins:
            match = SPARE.match(inst)
            if not match or match.group(2) == "tie":
                continue
            # A flop's scan pins are never on the tie; its D is, until taken
            if pin == "D" if match.group(2) == "flop" else pin not in ("X", "Y"):
                used.add(inst)

    pixels = bytearray([255]) * (width * height * 3)

    def mark(x, y, colour, size):
        px = int(x / scale)
        py = height - 1 - int(y / scale)
        for dx in range(size):
            for dy in range(size):
                if 0 <= px + dx < width and 0 <= py - dy < height:
                    index = ((py - dy) * width + px + dx) * 3
                    pixels[index:index + 3] = bytes(colour)

    full_clusters = {SPARE.match(name).group(1) for name, *_ in cells
                     if SPARE.match(name) and SPARE.match(name).group(2) == "buf"}
    for name, master, x, y in cells:
        if not master.startswith("sky130_fd_sc_hd__") or SPARE.match(name) or PHYSICAL.search(master):
            continue
        mark(x, y, GREY, 1)
    for name, master, x, y in cells:
        if master.startswith("sky130_fd_sc_hd__"):
            continue
        if master not in sizes:
            fail(f"no LEF size of {master}")
        w, h = sizes[master]
        if text.find(f"- {name} {master} ") >= 0 and re.search(rf"- {re.escape(name)} \S+ .*?\) (E|W|FE|FW) ;", text):
            w, h = h, w
        for step in range(int(max(w, h) / scale * 2) + 1):
            fraction = step / (max(w, h) / scale * 2)
            mark(x + fraction * w, y, OUTLINE, 1)
            mark(x + fraction * w, y + h, OUTLINE, 1)
            mark(x, y + fraction * h, OUTLINE, 1)
            mark(x + w, y + fraction * h, OUTLINE, 1)
    for name, master, x, y in cells:
        match = SPARE.match(name)
        if not match:
            continue
        colour = USED if name in used else FULL if match.group(1) in full_clusters else SMALL
        mark(x, y, colour, 5)
    write_png(arguments.png, width, height, pixels)
    print(f"spare_map: {arguments.png}, {width} x {height} pixels, {len(used)} spares taken by a fix")


if __name__ == "__main__":
    main()
