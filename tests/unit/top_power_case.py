#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# top_power_case.py : packets and results of the top power bench
# ---------------------------------------------------------------------------
"""Writes the case that kcp_top_power_tb reads with $readmemh: one step of
n = 8 states and m = 1 measurement from the top-level testbench's inputs, and
the model's P after it, then a second step whose only non-finite result is
one padding element of S, then a third step whose last Cholesky pivot fails.
The output is a comment line that names the generator, then one hexadecimal
word per line:

  load count L, then L TILE_LOAD packets of 17 words (header, 16 elements)
  STEP_START header
  readback count B, then B pairs of a READBACK header and the 16 elements
  of the model's new P tile
  load count C, then C TILE_LOAD packets of the second step's H and R
  STEP_START header of the second step
  error flags expected after the second step
  load count D, then D TILE_LOAD packets of the third step's F, H and R
  STEP_START header of the third step
  error flags expected after the third step, NONFINITE aside

    python3 tests/unit/top_power_case.py tests/cases/top_power/top_power.hex
"""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / 'model'))
sys.path.insert(0, str(ROOT / 'tests'))

import kcp_model as km                       # noqa: E402
import gen_cases                             # noqa: E402
from kcp_fp32 import to_bits                 # noqa: E402

STATES = 8
MEASUREMENTS = 1

CODES = {'F': 0, 'Q': 1, 'H': 2, 'R': 3, 'P': 4}
SYMMETRIC = ('Q', 'R', 'P')

# Second step
# R holds +infinity at one padding diagonal element, which reaches only the
# same element of S. Element (2, 2) of S tile (1, 1) is in an even row, so it
# leaves on the south half of a beat whose north half is finite. With these
# inputs the sequencer gives that tile to lane 2, so the NONFINITE flag of
# the step rests on the south half of lane 2's non-finite test alone.
CHECK_MEASUREMENTS = 5
CHECK_ELEMENT = (6, 6)
NONFINITE = 0x02

# Third step
# S is built from all eight measurements and R(7, 7) is far below zero, so
# the factor passes pivots 0 to 6 and fails at pivot 7, late in the inverse.
# The phase 6 jobs are then waiting at the lanes and drain after the error.
# F is sent again because the bench's last load leaves one tile of F in the
# next step's buffer.
PIVOT_MEASUREMENTS = 8
PIVOT_NOISE = -64.0
PIVOT = 0x01


def header(kind, code, i, j):
    return (kind << 28) | (code << 24) | (i << 8) | j


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('output')
    args = parser.parse_args()

    rng = random.Random(args.seed)
    matrices = gen_cases.inputs(rng, STATES, MEASUREMENTS)
    result = km.step(matrices['F'], matrices['P'], matrices['Q'], matrices['H'],
                     matrices['R'], STATES, MEASUREMENTS)
    if result['pivot_error']:
        raise SystemExit('the step has a pivot error')

    state_tiles = km.ceil_tiles(STATES)
    measurement_tiles = km.ceil_tiles(MEASUREMENTS)
    rows = {'F': state_tiles, 'Q': state_tiles, 'H': measurement_tiles,
            'R': measurement_tiles, 'P': state_tiles}
    columns = {'F': state_tiles, 'Q': state_tiles, 'H': state_tiles,
               'R': measurement_tiles, 'P': state_tiles}

    words = []
    loads = []
    for name in ('F', 'Q', 'H', 'R', 'P'):
        for i in range(rows[name]):
            for j in range(i if name in SYMMETRIC else 0, columns[name]):
                loads.append([header(0x2, CODES[name], i, j)] + km.tile(matrices[name], i, j))
    words.append(len(loads))
    for packet in loads:
        words += packet

    words.append((0x3 << 28) | (STATES << 8) | MEASUREMENTS)

    readbacks = []
    for i in range(state_tiles):
        for j in range(i, state_tiles):
            readbacks.append([header(0x4, CODES['P'], i, j)] + km.tile(result['P'], i, j))
    words.append(len(readbacks))
    for packet in readbacks:
        words += packet

    check = gen_cases.inputs(rng, STATES, CHECK_MEASUREMENTS)
    row, column = CHECK_ELEMENT
    if row < CHECK_MEASUREMENTS and column < CHECK_MEASUREMENTS:
        raise SystemExit('the non-finite element of R is not padding')
    check['R'][row][column] = gen_cases.POS_INF
    second = km.step(matrices['F'], result['P'], matrices['Q'], check['H'], check['R'],
                     STATES, CHECK_MEASUREMENTS)
    if second['pivot_error']:
        raise SystemExit('the second step has a pivot error')
    # Lanes write the upper tiles of symmetric results only.
    flagged = []
    for name, width in (('A', STATES), ('Pp', STATES), ('U', CHECK_MEASUREMENTS),
                        ('S', CHECK_MEASUREMENTS), ('K', CHECK_MEASUREMENTS), ('P', STATES)):
        limit = 4 * km.ceil_tiles(width)
        height = limit if name == 'S' else 4 * state_tiles
        for r in range(height):
            for c in range(limit):
                upper = name not in ('Pp', 'S', 'P') or r // 4 <= c // 4
                if upper and second[name][r][c] & 0x7F800000 == 0x7F800000:
                    flagged.append((name, r, c))
    if flagged != [('S', row, column)]:
        raise SystemExit(f'non-finite elements {flagged} in the second step')

    check_tiles = km.ceil_tiles(CHECK_MEASUREMENTS)
    check_loads = []
    for i in range(check_tiles):
        for j in range(state_tiles):
            check_loads.append([header(0x2, CODES['H'], i, j)] + km.tile(check['H'], i, j))
    for i in range(check_tiles):
        for j in range(i, check_tiles):
            check_loads.append([header(0x2, CODES['R'], i, j)] + km.tile(check['R'], i, j))
    words.append(len(check_loads))
    for packet in check_loads:
        words += packet
    words.append((0x3 << 28) | (STATES << 8) | CHECK_MEASUREMENTS)
    words.append(NONFINITE)

    failing = gen_cases.inputs(rng, STATES, PIVOT_MEASUREMENTS)
    last = PIVOT_MEASUREMENTS - 1
    failing['R'][last][last] = to_bits(PIVOT_NOISE)
    third = km.step(matrices['F'], second['P'], matrices['Q'], failing['H'], failing['R'],
                    STATES, PIVOT_MEASUREMENTS)
    if not third['pivot_error']:
        raise SystemExit('the third step has no pivot error')
    s8 = [[km.POS_ZERO if w is None else w for w in row] for row in third['S']]
    if km.cholesky_inverse(s8, last)[1]:
        raise SystemExit('the third step fails before its last pivot')

    pivot_tiles = km.ceil_tiles(PIVOT_MEASUREMENTS)
    pivot_loads = []
    for i in range(state_tiles):
        for j in range(state_tiles):
            pivot_loads.append([header(0x2, CODES['F'], i, j)] + km.tile(matrices['F'], i, j))
    for i in range(pivot_tiles):
        for j in range(state_tiles):
            pivot_loads.append([header(0x2, CODES['H'], i, j)] + km.tile(failing['H'], i, j))
    for i in range(pivot_tiles):
        for j in range(i, pivot_tiles):
            pivot_loads.append([header(0x2, CODES['R'], i, j)] + km.tile(failing['R'], i, j))
    words.append(len(pivot_loads))
    for packet in pivot_loads:
        words += packet
    words.append((0x3 << 28) | (STATES << 8) | PIVOT_MEASUREMENTS)
    words.append(PIVOT)

    with open(args.output, 'w') as handle:
        handle.write(f'// Generated by tests/unit/top_power_case.py --seed {args.seed}; do not edit.\n')
        for word in words:
            handle.write(f'{word:08x}\n')


if __name__ == '__main__':
    main()
