#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# congestion_map.py: picture of global route congestion and select cells
# ------------------------------------------------------------------------------
"""Usage: congestion_map.py CONGESTION_RPT FLOORPLAN_RPT OUT.png [CELLS_TXT]

Draws the die at 5 um a pixel: the overflow that the global router reports
for each gcell (grey to red), the lanes and banks as outlines, and, from an
optional cell list of lines 'bank x y' in um, each north bank's write select
cells as coloured dots (bank 4 blue, 5 green, 6 purple, 7 orange, cells
that several banks share dark grey)."""

import re
import struct
import sys
import zlib

SCALE = 5.0
BANK_COLOURS = {4: (0, 60, 255), 5: (0, 150, 0), 6: (170, 0, 200), 7: (230, 140, 0)}
SHARED_COLOUR = (60, 60, 60)


def fail(message):
    sys.exit(f"congestion_map: {message}")


def read_floorplan(path):
    die = None
    macros = []
    sizes = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if line.startswith("die ") and "x" in words:
                die = (float(words[1]), float(words[3]))
            elif words and words[0] == "lane" and len(words) >= 4:
                sizes["lane"] = (float(words[1]), float(words[3]))
            elif len(words) == 4 and re.match(r"u_(lane|bank)\d", words[0]):
                macros.append((words[0], float(words[1]), float(words[2])))
    if die is None or "lane" not in sizes or len(macros) != 12:
        fail(f"{path} does not give the die, the lane size and 12 macros")
    return die, sizes["lane"], macros


def read_congestion(path):
    cells = []
    text = open(path).read()
    for block in text.split("violation type:")[1:]:
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        over = re.search(r"congestion:(\d+)", block)
        if not box or not over:
            fail(f"unparsed entry in {path}: {block[:80]!r}")
        cells.append(tuple(float(value) for value in box.groups()) + (int(over.group(1)),))
    if not cells:
        fail(f"{path} holds no congestion entries")
    return cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (4, 5):
        fail(__doc__)
    (die_width, die_height), lane_size, macros = read_floorplan(sys.argv[2])
    bank_size = (683.1, 416.54)
    width = int(die_width / SCALE) + 1
    height = int(die_height / SCALE) + 1
    pixels = bytearray([255] * (width * height * 3))

    def put(x, y, colour):
        column = int(x / SCALE)
        row = height - 1 - int(y / SCALE)
        if 0 <= column < width and 0 <= row < height:
            offset = (row * width + column) * 3
            pixels[offset:offset + 3] = bytes(colour)

    # Overflow by gcell
    load = {}
    for x1, y1, x2, y2, over in read_congestion(sys.argv[1]):
        for column in range(int(x1 / SCALE), int(x2 / SCALE) + 1):
            for row in range(int(y1 / SCALE), int(y2 / SCALE) + 1):
                load[(column, row)] = load.get((column, row), 0) + over
    for (column, row), over in load.items():
        level = min(1.0, over / 40.0)
        colour = (255, int(220 - 200 * level), int(220 - 200 * level)) if level > 0.3 else \
                 (int(230 - 60 * level), int(230 - 60 * level), int(230 - 60 * level))
        put(column * SCALE, row * SCALE, colour)

    # Macro outlines
    for name, x, y in macros:
        w, h = lane_size if name.startswith("u_lane") else bank_size
        for step in range(int(w / SCALE) + 1):
            put(x + step * SCALE, y, (0, 0, 0))
            put(x + step * SCALE, y + h, (0, 0, 0))
        for step in range(int(h / SCALE) + 1):
            put(x, y + step * SCALE, (0, 0, 0))
            put(x + w, y + step * SCALE, (0, 0, 0))

    # Select cells, grey where several banks share one
    if len(sys.argv) == 5:
        owners = {}
        for line in open(sys.argv[4]):
            words = line.split()
            if len(words) != 3 or int(words[0]) not in BANK_COLOURS:
                fail(f"unparsed line in {sys.argv[4]}: {line.strip()!r}")
            owners.setdefault((float(words[1]), float(words[2])), set()).add(int(words[0]))
        if not owners:
            fail(f"{sys.argv[4]} lists no cells")
        for (x, y), banks in owners.items():
            colour = BANK_COLOURS[min(banks)] if len(banks) == 1 else SHARED_COLOUR
            for dx in (-SCALE, 0.0, SCALE):
                for dy in (-SCALE, 0.0, SCALE):
                    put(x + dx, y + dy, colour)

    write_png(sys.argv[3], width, height, pixels)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        fail(str(error))
