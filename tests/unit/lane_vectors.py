#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# lane_vectors.py : lane unit test vectors from exact arithmetic
# ---------------------------------------------------------------------------
"""Writes the job list and expected result tiles read by kcp_lane_tb.

Every multiply-add is computed exactly with fractions and rounded once, as
the specification's numerics section states. The output is a comment line
that names the generator, then one hexadecimal word per line:

  record count
  config record: 0x0000000R (R = register), data word
  pause record:  0x20000000, idle cycles before the next job
  early record:  0x30000000, idle cycles between the next job's first k
                 step of operands, which goes out first, and its JOB
  job record:    0x10000000, descriptor, then per k step X and Y of each
                 column used, I of each column used in the first k step of
                 an init job, then the expected tile of each column used
"""

import argparse
import random
from fractions import Fraction

NAN = 0x7FC00000
BIAS = 127

# A lane is idle 16 cycles after its last activity, so a pause of 80 cycles
# leaves more than 60 idle cycles for the clock gate checks.
PAUSE = 80

# Operands that wait in a full buffer for their JOB must leave the lane idle,
# so the quiet after them is long enough for 16 cycles of idle checks.
EARLY_QUIET = 40


# -----------------------------------------------------------------------------
# FP32 numerics
# -----------------------------------------------------------------------------

def decode(word):
    sign = word >> 31
    exponent = (word >> 23) & 0xFF
    fraction = word & 0x7FFFFF
    if exponent == 0xFF:
        return ("nan" if fraction else "inf"), sign, None
    if exponent == 0:
        return "zero", sign, Fraction(0)
    value = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return "number", sign, -value if sign else value


def encode(value):
    """Rounds a nonzero exact value to nearest even, flushing and saturating."""
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    whole, rest = divmod(scaled.numerator, scaled.denominator)
    remainder = Fraction(rest, scaled.denominator)
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and whole & 1):
        whole += 1
    if whole == 1 << 24:
        whole >>= 1
        exponent += 1
    if exponent + BIAS >= 255:
        return (sign << 31) | 0x7F800000
    if exponent + BIAS <= 0:
        return sign << 31
    return (sign << 31) | ((exponent + BIAS) << 23) | (whole & 0x7FFFFF)


def fma(a, b, c):
    kind_a, sign_a, value_a = decode(a)
    kind_b, sign_b, value_b = decode(b)
    kind_c, sign_c, value_c = decode(c)
    sign_p = sign_a ^ sign_b
    if "nan" in (kind_a, kind_b, kind_c):
        return NAN
    product_inf = "inf" in (kind_a, kind_b)
    if product_inf and "zero" in (kind_a, kind_b):
        return NAN
    if product_inf and kind_c == "inf" and sign_p != sign_c:
        return NAN
    if product_inf:
        return (sign_p << 31) | 0x7F800000
    if kind_c == "inf":
        return (sign_c << 31) | 0x7F800000
    product = value_a * value_b
    exact = product + value_c
    if exact == 0:
        if product == 0 and value_c == 0:
            return (sign_p & sign_c) << 31
        return 0
    return encode(exact)


# -----------------------------------------------------------------------------
# Jobs
# -----------------------------------------------------------------------------

def lane_job(x_tiles, y_tiles, initial, negate, diagonal):
    """Result tiles of one job, in the lane's product order."""
    results = []
    for column in range(len(y_tiles[0])):
        accumulator = list(initial[column]) if initial else [0] * 16
        for kstep in range(len(x_tiles)):
            for t in range(4):
                for element in range(16):
                    row, col = divmod(element, 4)
                    a = x_tiles[kstep][4 * row + t] ^ (negate << 31)
                    b = y_tiles[kstep][column][4 * t + col]
                    accumulator[element] = fma(a, b, accumulator[element])
        if diagonal and column == 0:
            for row in range(4):
                for col in range(row):
                    accumulator[4 * row + col] = accumulator[4 * col + row]
        results.append(accumulator)
    return results


def random_word(rng, low=118, high=136, specials=0.0):
    if rng.random() < specials:
        return rng.choice([
            0x00000000, 0x80000000,          # zeros
            0x00000001, 0x807FFFFF,          # subnormals
            0x7F800000, 0xFF800000,          # infinities
            0x7FC00000, 0x7F812345,          # NaNs
            0x7F7FFFFF, 0x00800000,          # largest and smallest normal
        ])
    sign = rng.getrandbits(1)
    exponent = rng.randint(low, high)
    return (sign << 31) | (exponent << 23) | rng.getrandbits(23)


def random_tile(rng, **kwargs):
    return [random_word(rng, **kwargs) for _ in range(16)]


def signed_zero(rng):
    return rng.choice([0x80000000, 0x80000000, 0x807FFFFF, 0x00000000])


def mostly_positive(rng):
    return random_word(rng) & (0xFFFFFFFF if rng.random() < 0.1 else 0x7FFFFFFF)


def either_zero(rng):
    return rng.choice([0x00000000, 0x80000000, 0x00000001, 0x80000001])


def make_job(rng, columns, slot, ksteps, init, negate=0, diagonal=0, draw=None, **kwargs):
    """A job from random tiles, or from the word functions that draw gives for X, Y and I."""
    draw = draw or {}

    def tile(kind):
        if kind in draw:
            return [draw[kind](rng) for _ in range(16)]
        return random_tile(rng, **kwargs)

    x_tiles = [tile("x") for _ in range(ksteps)]
    y_tiles = [[tile("y") for _ in range(columns)] for _ in range(ksteps)]
    initial = [tile("i") for _ in range(columns)] if init else None
    descriptor = (slot | (ksteps << 8) | ((columns - 1) << 11) | (init << 13)
                  | (negate << 14) | (diagonal << 15))
    words = [0x10000000, descriptor]
    for kstep in range(ksteps):
        words += x_tiles[kstep]
        for column in range(columns):
            words += y_tiles[kstep][column]
        if init and kstep == 0:
            for column in range(columns):
                words += initial[column]
    for tile in lane_job(x_tiles, y_tiles, initial, negate, diagonal):
        words += tile
    return words


def with_reserved(words, bits):
    """The same job with reserved descriptor bits set, and the same results."""
    copy = list(words)
    copy[1] |= bits
    return copy


def make_records(columns, seed):
    rng = random.Random(seed)
    wide = columns
    records = [
        make_job(rng, wide, 10, 1, 0),
        [0x20000000, PAUSE],
        make_job(rng, 1, 20, 1, 1),
        make_job(rng, wide, 30, 6, 1, negate=1),
        make_job(rng, wide, 40, 2, 1, diagonal=1),
        make_job(rng, wide, 50, 6, 0, diagonal=1, negate=1),
    ]

    # back-to-back jobs of mixed shape
    for index, ksteps in enumerate([1, 2, 1, 3, 1, 1]):
        shape = 1 + index % wide
        records.append(make_job(rng, shape, 100 + 4 * index, ksteps, index % 2,
                                negate=(index // 2) % 2, diagonal=(index == 4)))

    # non-finite results with the check on, then off
    records.append([0x00000000, 0x00000001])
    records.append(make_job(rng, wide, 200, 2, 1, specials=0.15))
    records.append(make_job(rng, wide, 210, 1, 0, low=180, high=200))
    records.append(make_job(rng, wide, 220, 1, 1, low=20, high=60))
    records.append([0x00000000, 0x00000000])
    records.append(make_job(rng, wide, 230, 2, 0, specials=0.15))

    # unused configuration register, then the highest slots
    records.append([0x00000005, 0xFFFFFFFF])
    records.append(make_job(rng, wide, 256 - wide, 3, 1, low=100, high=150,
                            specials=0.05))

    # reserved descriptor bits, each job first with them clear
    pairs = [
        (make_job(rng, wide, 60, 2, 1), 0xFFFF0000),
        (make_job(rng, 1, 70, 1, 0), 0x00010000),
        (make_job(rng, wide, 80, 3, 1, negate=1, diagonal=1), 0x80000000),
        (make_job(rng, wide, 90, 1, 0, diagonal=1), 0xA5A50000),
    ]
    for job, bits in pairs:
        records.append([0x20000000, PAUSE])
        records.append(job)
        records.append(with_reserved(job, bits))
    records.append([0x20000000, PAUSE])
    records.append(with_reserved(make_job(rng, wide, 120, 2, 0, negate=1),
                                 rng.getrandbits(16) << 16))

    # zero products on zero accumulators of both signs, in every column
    records.append(make_job(rng, wide, 130, 1, 1,
                            draw={"x": signed_zero, "y": mostly_positive, "i": either_zero}))

    # the first k step's operands ahead of their JOB
    records.append([0x30000000, EARLY_QUIET])
    records.append(make_job(rng, wide, 140, 2, 1))
    return records


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--columns", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("output")
    args = parser.parse_args()

    records = make_records(args.columns, args.seed)
    with open(args.output, "w") as handle:
        handle.write(f"// Generated by tests/unit/lane_vectors.py --columns {args.columns} "
                     f"--seed {args.seed}; do not edit.\n")
        handle.write(f"{len(records):08x}\n")
        for record in records:
            for word in record:
                handle.write(f"{word:08x}\n")


if __name__ == "__main__":
    main()
