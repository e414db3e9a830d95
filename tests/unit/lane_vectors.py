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
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import kcp_fp32  # noqa: E402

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
    return job_words(slot, x_tiles, y_tiles, initial, negate, diagonal)


def job_words(slot, x_tiles, y_tiles, initial, negate=0, diagonal=0):
    """The record of a job with the given tiles, and its expected results."""
    ksteps = len(x_tiles)
    columns = len(y_tiles[0])
    init = 1 if initial else 0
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


# -----------------------------------------------------------------------------
# Sticky cases
# -----------------------------------------------------------------------------
# The multiply-add sums in a 74-bit window whose bit 0 is the product's last
# bit. Addend bits below the window reach the rounding only through c_lost,
# and magnitude bits below the top 32 of the coarse normalization only
# through the stage 4 sticky bit. In each case the kept bits stop exactly
# half way to the next result, so one of the two alone decides the rounding.

WINDOW_MSB = 73
COARSE_KEPT = 32

# floor(sqrt(2) * 2^23): two significands below it give a product below 2
SHORT_LIMIT = 11863283


def significand(word):
    return (1 << 23) | (word & 0x7FFFFF)


def biased_exponent(word):
    return (word >> 23) & 0xFF


def exact_word(sign, whole, scale):
    """The normal word equal to whole * 2^scale, which must be exact."""
    while whole >= 1 << 24:
        if whole & 1:
            raise ValueError("addend needs more than 24 bits")
        whole >>= 1
        scale += 1
    while whole < 1 << 23:
        whole <<= 1
        scale -= 1
    if not 1 <= scale + 150 <= 254:
        raise ValueError("addend out of range")
    return (sign << 31) | ((scale + 150) << 23) | (whole & 0x7FFFFF)


def window_sum(a, b, c):
    """|a*b + c| of normal words, in units of the product's last bit."""
    product = significand(a) * significand(b)
    scale = biased_exponent(c) - biased_exponent(a) - biased_exponent(b) + 150
    addend = Fraction(significand(c)) * Fraction(2) ** scale
    if (a ^ b ^ c) >> 31:
        return abs(product - addend)
    return product + addend


def round_even(magnitude):
    """A magnitude of 2^24 or more rounded to 24 bits, ties to even."""
    unit = 1 << (int(magnitude).bit_length() - 24)
    whole = int(magnitude // unit)
    rest = magnitude - whole * unit
    if 2 * rest > unit or (2 * rest == unit and whole & 1):
        whole += 1
    return whole * unit


def decided_by_lost_addend(a, b, c):
    total = window_sum(a, b, c)
    if total.denominator == 1:
        return False
    return round_even(total) != round_even(total.numerator // total.denominator)


def coarse_low_bits(magnitude):
    leading_byte = (WINDOW_MSB + 1 - magnitude.bit_length()) // 8
    return WINDOW_MSB + 1 - COARSE_KEPT - 8 * leading_byte


def decided_by_low_coarse(a, b, c):
    total = window_sum(a, b, c)
    if total.denominator != 1:
        return False
    magnitude = int(total)
    low = coarse_low_bits(magnitude)
    return round_even(magnitude) != round_even(magnitude >> low << low)


def even_ties(product, offset):
    """Ties to an even significand next to the product, plus offset."""
    dropped = product.bit_length() - 24
    for kept in range((product >> dropped) - 1, (product >> dropped) + 2):
        if not kept & 1 and (1 << 23) <= kept < (1 << 24):
            yield (kept << dropped) + (1 << (dropped - 1)) + offset


def one_and_half(rng):
    return (rng.getrandbits(1) << 31) | (rng.randint(118, 136) << 23) | 0x400000


def short_word(rng):
    return (rng.getrandbits(1) << 31) | (rng.randint(118, 136) << 23) | rng.randrange(SHORT_LIMIT - (1 << 23))


def even_tie_factor(rng):
    """A word whose product with 1.5 is an exact tie to an even significand."""
    while True:
        word = random_word(rng)
        product = significand(word) * 3 << 22
        if product in even_ties(product, 0):
            return word


def lost_addend(rng, a, b):
    """A word of the product's sign wholly below the window, up to 80 bits down."""
    top = biased_exponent(a) + biased_exponent(b) - 174
    exponent = top - rng.randint(0, min(80, top - 1))
    return ((a ^ b) & 0x80000000) | (exponent << 23) | rng.getrandbits(23)


def tie_addend(rng, a, b):
    """A word that brings the window to an even tie, with bits below the window.

    For a subtraction the window holds the floor of the difference, so the
    tie is one unit below the difference cut at the window.
    """
    product = significand(a) * significand(b)
    choices = []
    for tie in even_ties(product, 0):
        whole = tie - product if tie >= product else product - tie - 1
        if 0 <= whole < 1 << 23:
            choices.append((whole, tie < product))
    whole, opposite = rng.choice(choices)
    depth = rng.randint(1, 24 - whole.bit_length())
    addend = (whole << depth) | rng.randrange(1, 1 << depth)
    sign = ((a ^ b) >> 31) ^ opposite
    return exact_word(sign, addend, biased_exponent(a) + biased_exponent(b) - 300 - depth)


def low_coarse_addend(rng, a, b):
    """A word that brings the window to an even tie plus bits below the top 32
    of the coarse normalization."""
    product = significand(a) * significand(b)
    low = coarse_low_bits(product)
    for _ in range(8):
        breaker = rng.choice([1, 1 << (low - 1), rng.randrange(1, 1 << low)])
        choices = [target - product for target in even_ties(product, breaker)
                   if 0 < abs(target - product) < 1 << 24]
        if choices:
            difference = rng.choice(choices)
            sign = ((a ^ b) >> 31) ^ (difference < 0)
            return exact_word(sign, abs(difference), biased_exponent(a) + biased_exponent(b) - 300)
    raise ValueError("no addend for the coarse sticky case")


def sticky_job(rng, columns, slot, row_word, column_word, addend, decided, negate=0):
    """A job whose first multiply-add of each element takes an addend made for
    it from the initial tile. The other x words are zeros, so each result is
    that multiply-add alone."""
    rows = [row_word(rng) for _ in range(4)]
    x_tile = []
    for row in range(4):
        x_tile.append(rows[row] ^ (negate << 31))
        x_tile += [rng.choice([0x00000000, 0x80000000, 0x00000001, 0x807FFFFF]) for _ in range(3)]
    y_tiles = []
    initial = []
    for _ in range(columns):
        first = [column_word(rng) for _ in range(4)]
        y_tiles.append(first + [random_word(rng) for _ in range(12)])
        tile = []
        for element in range(16):
            a = rows[element // 4]
            b = first[element % 4]
            c = addend(rng, a, b)
            if not decided(a, b, c):
                raise ValueError(f"{a:08x} {b:08x} {c:08x}: rounding not decided by the sticky")
            if kcp_fp32.fma(a, b, c) != fma(a, b, c):
                raise ValueError(f"{a:08x} {b:08x} {c:08x}: reference model disagrees")
            tile.append(c)
        initial.append(tile)
    return job_words(slot, [x_tile], [y_tiles], initial, negate)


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

    # roundings decided by addend bits below the window, then by magnitude
    # bits below the top 32 of the coarse normalization
    sticky = random.Random(f"sticky {seed}")
    records.append(sticky_job(sticky, wide, 150, even_tie_factor, one_and_half,
                              lost_addend, decided_by_lost_addend))
    records.append(sticky_job(sticky, wide, 154, even_tie_factor, one_and_half,
                              lost_addend, decided_by_lost_addend, negate=1))
    records.append(sticky_job(sticky, wide, 158, short_word, short_word,
                              tie_addend, decided_by_lost_addend))
    records.append(sticky_job(sticky, wide, 162, short_word, short_word,
                              tie_addend, decided_by_lost_addend, negate=1))
    records.append(sticky_job(sticky, wide, 166, random_word, random_word,
                              low_coarse_addend, decided_by_low_coarse))
    records.append(sticky_job(sticky, wide, 170, random_word, random_word,
                              low_coarse_addend, decided_by_low_coarse, negate=1))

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
