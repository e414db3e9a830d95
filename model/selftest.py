#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# selftest.py : checks of the reference model and the Cholesky program
# ---------------------------------------------------------------------------
"""Checks of the reference model, the Cholesky program, the diagonal floor,
the cycle model and the event logic.

    python3 model/selftest.py          # exit status 1 on any failure
    python3 model/selftest.py --quick  # fewer random cases
"""

import argparse
import ctypes
import ctypes.util
import math
import os
import random
import subprocess
import sys
import traceback
from fractions import Fraction

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import kcp_fp32 as fp
import kcp_model as km
import kcp_chol_gen as chol
import kcp_schedule as sched
import kcp_events as ke

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


# ---------------------------------------------------------------------------
# Exact reference for the multiply-add
# ---------------------------------------------------------------------------


def exact_value(bits):
    field = (bits >> 23) & 0xFF
    if field == 0:
        return Fraction(0)
    value = Fraction((1 << 23) | (bits & 0x7FFFFF)) * Fraction(2) ** (field - 150)
    return -value if bits >> 31 else value


def reference_fma(a, b, c):
    """The numerics rules written out with fractions, separately from kcp_fp32."""
    if any(fp.is_nan(x) for x in (a, b, c)):
        return fp.NAN
    zero_a = (a >> 23) & 0xFF == 0
    zero_b = (b >> 23) & 0xFF == 0
    product_sign = (a ^ b) >> 31
    if fp.is_inf(a) or fp.is_inf(b):
        if zero_a or zero_b:
            return fp.NAN
        if fp.is_inf(c) and c >> 31 != product_sign:
            return fp.NAN
        return fp.POS_INF | (product_sign << 31)
    if fp.is_inf(c):
        return c
    product = exact_value(a) * exact_value(b)
    total = product + exact_value(c)
    if total == 0:
        if product == 0 and exact_value(c) == 0 and product_sign and c >> 31:
            return fp.NEG_ZERO
        return fp.POS_ZERO
    sign = 1 if total < 0 else 0
    magnitude = abs(total)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    rounded = Fraction(whole) * Fraction(2) ** (exponent - 23)
    if rounded < Fraction(2) ** -126:
        return sign << 31
    if rounded >= Fraction(2) ** 128:
        return fp.POS_INF | (sign << 31)
    if whole == 1 << 24:
        whole >>= 1
        exponent += 1
    return (sign << 31) | ((exponent + 127) << 23) | (whole & 0x7FFFFF)


def random_word(rng):
    choice = rng.random()
    if choice < 0.05:
        return rng.choice([0, fp.NEG_ZERO, fp.POS_INF, 0xFF800000, fp.NAN,
                           0x7F800001, 0xFFC00001, 0x00000001, 0x807FFFFF,
                           0x00800000, 0x80800000, 0x7F7FFFFF, 0xFF7FFFFF, fp.ONE])
    if choice < 0.25:
        return rng.getrandbits(32)
    field = rng.randint(1, 254)
    return (rng.getrandbits(1) << 31) | (field << 23) | rng.getrandbits(23)


def near_triple(rng):
    # operands whose product and addend overlap, so cancellation and ties occur
    field_a = rng.randint(64, 190)
    field_b = rng.randint(64, 190)
    a = (rng.getrandbits(1) << 31) | (field_a << 23) | rng.getrandbits(23)
    b = (rng.getrandbits(1) << 31) | (field_b << 23) | rng.getrandbits(23)
    if rng.random() < 0.3:
        b = (b & 0xFF800000) | (rng.getrandbits(3) << 20)
    field_c = min(254, max(1, field_a + field_b - 127 + rng.randint(-26, 26)))
    c = (rng.getrandbits(1) << 31) | (field_c << 23) | rng.getrandbits(23)
    if rng.random() < 0.2:
        c = fp.negate(fp.fma(a, b, fp.POS_ZERO))
    return a, b, c


def underflow_triple(rng):
    field_a = rng.randint(1, 70)
    field_b = rng.randint(1, 70)
    a = (rng.getrandbits(1) << 31) | (field_a << 23) | rng.getrandbits(23)
    b = (rng.getrandbits(1) << 31) | (field_b << 23) | rng.getrandbits(23)
    c = rng.choice([0, fp.NEG_ZERO, 0x00800000, 0x80800000, rng.getrandbits(32) & 0x80FFFFFF])
    return a, b, c


# ---------------------------------------------------------------------------
# Multiply-add checks
# ---------------------------------------------------------------------------


FIXED_CASES = [
    # a, b, c, result
    (0x3FC00000, 0x40000000, 0xBE800000, 0x40300000),   # 1.5 * 2 - 0.25
    (0x00000000, 0x3F800000, 0x00000000, 0x00000000),
    (0x80000000, 0x3F800000, 0x80000000, 0x80000000),   # -0 * 1 + -0
    (0x80000000, 0x3F800000, 0x00000000, 0x00000000),
    (0x3F800000, 0x3F800000, 0xBF800000, 0x00000000),   # exact cancellation
    (0xBF800000, 0x3F800000, 0x3F800000, 0x00000000),
    (0x00000001, 0x3F800000, 0x80000000, 0x00000000),   # subnormal a is +0
    (0x80000001, 0x3F800000, 0x80000000, 0x80000000),   # subnormal a is -0
    (0x3F800000, 0x3F800000, 0x00400000, 0x3F800000),   # subnormal c is +0
    (0x0D800000, 0x32000000, 0x00000000, 0x00000000),   # 2^-100 * 2^-27 flushed
    (0x8D800000, 0x32000000, 0x00000000, 0x80000000),   # flushed with its sign
    (0x1FFFFFFE, 0x20000001, 0x00000000, 0x00800000),   # rounds up to 2^-126
    (0x7F000000, 0x40000000, 0x00000000, 0x7F800000),   # 2^127 * 2
    (0xFF7FFFFF, 0x40000000, 0x00000000, 0xFF800000),
    (0x7F7FFFFF, 0x3F800000, 0x73000000, 0x7F800000),   # tie to even overflows
    (0x7F7FFFFF, 0x3F800000, 0x72800000, 0x7F7FFFFF),
    (0x7FA00001, 0x3F800000, 0x3F800000, 0x7FC00000),   # NaN payload dropped
    (0xFFC00000, 0x3F800000, 0x3F800000, 0x7FC00000),
    (0x7F800000, 0x00000000, 0x3F800000, 0x7FC00000),   # inf * 0
    (0x7F800000, 0x00000001, 0x3F800000, 0x7FC00000),   # inf * subnormal
    (0x7F800000, 0x3F800000, 0xFF800000, 0x7FC00000),   # inf - inf
    (0x7F800000, 0x3F800000, 0x7F800000, 0x7F800000),
    (0x3F800000, 0x3F800000, 0xFF800000, 0xFF800000),
    (0xFF800000, 0xBF800000, 0x3F800000, 0x7F800000),
    (0x3F800001, 0x3F800001, 0xBF800002, 0x28800000),   # (1+u)^2 - (1+2u) = u^2
]


@check
def fma_fixed_cases():
    bad = []
    for a, b, c, want in FIXED_CASES:
        got = fp.fma(a, b, c)
        if got != want or reference_fma(a, b, c) != want:
            bad.append('fma(%08x, %08x, %08x) = %08x, reference %08x, expected %08x'
                       % (a, b, c, got, reference_fma(a, b, c), want))
    return bad


@check
def fma_random_against_fractions(count):
    rng = random.Random(11)
    bad = []
    for trial in range(count):
        kind = trial % 4
        if kind == 0:
            a, b, c = (random_word(rng) for _ in range(3))
        elif kind == 3:
            a, b, c = underflow_triple(rng)
        else:
            a, b, c = near_triple(rng)
        got = fp.fma(a, b, c)
        want = reference_fma(a, b, c)
        if got != want:
            bad.append('fma(%08x, %08x, %08x) = %08x, reference %08x' % (a, b, c, got, want))
            if len(bad) > 10:
                break
    return bad


@check
def fma_random_against_libm(count):
    # The C library's fmaf keeps subnormals, so only cases with normal inputs
    # and a result of exponent field 2 or more are compared.
    name = ctypes.util.find_library('m')
    if name is None:
        return ['the C math library was not found']
    libm = ctypes.CDLL(name)
    fmaf = libm.fmaf
    fmaf.argtypes = [ctypes.c_float] * 3
    fmaf.restype = ctypes.c_float
    rng = random.Random(12)
    bad = []
    compared = 0
    for trial in range(count):
        a, b, c = near_triple(rng)
        want = fp.to_bits(fmaf(fp.to_float(a), fp.to_float(b), fp.to_float(c)))
        if not fp.is_finite(want) or (want >> 23) & 0xFF < 2:
            continue
        compared += 1
        got = fp.fma(a, b, c)
        if got != want:
            bad.append('fma(%08x, %08x, %08x) = %08x, fmaf %08x' % (a, b, c, got, want))
            if len(bad) > 10:
                break
    if compared < count // 2:
        bad.append('only %d of %d cases compared' % (compared, count))
    return bad


@check
def conversions():
    bad = []
    for value, bits in ((1.0, 0x3F800000), (-2.5, 0xC0200000), (0.0, 0), (-0.0, 0x80000000)):
        if fp.to_bits(value) != bits or fp.to_float(bits) != value:
            bad.append('%r <-> %08x' % (value, bits))
    if km.to_bits_matrix([[1.0, 2.0]]) != [[0x3F800000, 0x40000000]]:
        bad.append('to_bits_matrix')
    return bad


# ---------------------------------------------------------------------------
# Reciprocal square root and Cholesky checks
# ---------------------------------------------------------------------------


@check
def rsqrt_table():
    bad = []
    for index in range(64):
        q, f = index >> 5, index & 31
        w = (2 - q) * (1 + (f + 0.5) / 32)
        exact = 512 / math.sqrt(w) + 0.5
        if abs(exact - round(exact)) < 1e-6:
            bad.append('entry %d is too close to a rounding boundary to check' % index)
        want = math.floor(exact) - 256
        if km.RSQRT_TABLE[index] != want or not 0 <= want <= 255:
            bad.append('T[%d] = %d, expected %d' % (index, km.RSQRT_TABLE[index], want))
    if km.RSQRT_TABLE[32] != 252 or km.RSQRT_TABLE[0] != 103:
        bad.append('T[0] or T[32] differs from the hand value')
    return bad


@check
def rsqrt_seed_fields():
    bad = []
    # d = 1.0: e = 127, K = 0, y0 = (1 + 252/256) / 2
    y0, h0, ok = km.rsqrt_seed(0x3F800000)
    if (y0, h0, ok) != (0x3F7E0000, 0x3EFE0000, True):
        bad.append('seed of 1.0 is %08x %08x %s' % (y0, h0, ok))
    # d = 2.0: e = 128, K = 0, table entry 103
    y0, h0, ok = km.rsqrt_seed(0x40000000)
    if (y0, h0, ok) != (0x3F338000, 0x3EB38000, True):
        bad.append('seed of 2.0 is %08x %08x %s' % (y0, h0, ok))
    for d in (0x00000000, 0x80000000, 0xBF800000, 0x7F800000, 0x7FC00000, 0x00000001):
        if km.rsqrt_seed(d)[2]:
            bad.append('pivot %08x accepted' % d)
    for d in (0x00800000, 0x7F7FFFFF):
        if not km.rsqrt_seed(d)[2]:
            bad.append('pivot %08x refused' % d)
    return bad


@check
def rsqrt_accuracy(count):
    rng = random.Random(13)
    bad = []
    for _ in range(count):
        d = (rng.randint(1, 254) << 23) | rng.getrandbits(23)
        r = fp.to_float(km.rsqrt(d))
        error = abs(r * math.sqrt(fp.to_float(d)) - 1.0)
        if error > 2.0 ** -22:
            bad.append('rsqrt(%08x) off by %.3g' % (d, error))
    return bad


def float_inverse(matrix):
    size = len(matrix)
    rows = [list(row) + [1.0 if i == j else 0.0 for j in range(size)]
            for i, row in enumerate(matrix)]
    for col in range(size):
        pivot = max(range(col, size), key=lambda r: abs(rows[r][col]))
        rows[col], rows[pivot] = rows[pivot], rows[col]
        scale = rows[col][col]
        rows[col] = [x / scale for x in rows[col]]
        for r in range(size):
            if r != col:
                factor = rows[r][col]
                rows[r] = [x - factor * y for x, y in zip(rows[r], rows[col])]
    return [row[size:] for row in rows]


@check
def cholesky_accuracy(count):
    rng = random.Random(14)
    bad = []
    for trial in range(count):
        m = 1 + trial % 8
        s8 = chol.random_spd(rng, m)
        inverse, error = km.cholesky_inverse(s8, m)
        if error:
            bad.append('trial %d: pivot error on a positive definite matrix' % trial)
            continue
        block = [[fp.to_float(s8[min(a, b)][max(a, b)]) for b in range(m)] for a in range(m)]
        want = float_inverse(block)
        norm = max(abs(x) for row in want for x in row)
        for a in range(8):
            for b in range(8):
                got = fp.to_float(inverse[a][b])
                if a < m and b < m:
                    expected = want[a][b]
                else:
                    expected = 1.0 if a == b else 0.0
                if abs(got - expected) > 1e-4 * norm:
                    bad.append('trial %d, m = %d: S inverse (%d, %d) = %g, expected %g'
                               % (trial, m, a, b, got, expected))
        if inverse != [list(row) for row in zip(*inverse)]:
            bad.append('trial %d: S inverse not symmetric' % trial)
    return bad[:10]


@check
def cholesky_pivot_errors():
    rng = random.Random(15)
    bad = []
    s8 = chol.random_spd(rng, 8)
    for a, value in ((0, 0xBF800000), (3, 0x00000000), (7, 0x7FC00000), (5, 0x7F800000)):
        broken = [list(row) for row in s8]
        broken[a][a] = value
        if not km.cholesky_inverse(broken, 8)[1]:
            bad.append('pivot %08x at %d not reported' % (value, a))
    # a broken element in the padding is never read
    padded = [list(row) for row in s8]
    padded[6][6] = 0xBF800000
    if km.cholesky_inverse(padded, 6)[1]:
        bad.append('padding read at m = 6')
    return bad


# ---------------------------------------------------------------------------
# Cholesky program checks
# ---------------------------------------------------------------------------


@check
def program_against_loops(count):
    program, info = chol.assemble()
    chol.check_symbolic(program, info)
    bad = []
    if info['operations'] != 400 or info['seeds'] != 8 or info['writes'] != 48:
        bad.append('program holds %d multiply-adds, %d seeds, %d writes'
                   % (info['operations'], info['seeds'], info['writes']))
    if info['registers'] > chol.REGISTERS or info['length'] > 512:
        bad.append('program of %d words uses %d registers'
                   % (info['length'], info['registers']))
    if info['last_seed'] >= info['first_write']:
        bad.append('an output write comes before the last seed step')
    passed, failed, messages = chol.compare(program, random.Random(16), count)
    return bad + messages[:10]


@check
def program_writes_each_word_once():
    program, _ = chol.assemble()
    indices = [chol.unpack(word)['out_index'] for word in program
               if chol.unpack(word)['out_valid']]
    if sorted(indices) != list(range(48)):
        return ['output indices are %s' % indices]
    return []


@check
def generated_files_current():
    program, _ = chol.assemble()
    bad = []
    rtl = os.path.join(HERE, '..', 'rtl')
    for name, text in (('kcp_chol_program.sv', chol.program_sv(program)),
                       ('kcp_rsqrt_seed.sv', chol.seed_sv())):
        path = os.path.join(rtl, name)
        if not os.path.isfile(path):
            bad.append('%s is missing' % name)
            continue
        with open(path) as handle:
            if handle.read() != text:
                bad.append('%s differs from the generator output' % name)
    return bad


# ---------------------------------------------------------------------------
# Step checks
# ---------------------------------------------------------------------------


def symmetric_read(matrix, r, c):
    return matrix[r][c] if r // 4 <= c // 4 else matrix[c][r]


def flat_step(F, P, Q, H, R, n, m):
    """The step element by element, from the product order of the spec."""
    big = 4 * km.ceil_tiles(n)
    small = 4 * km.ceil_tiles(m)
    fma = fp.fma

    def upper_pairs(size):
        return [(r, c) for r in range(size) for c in range(size) if r // 4 <= c // 4]

    def mirror(matrix, size):
        for r in range(size):
            for c in range(size):
                if r // 4 == c // 4 and r % 4 > c % 4:
                    matrix[r][c] = matrix[c][r]
                elif r // 4 > c // 4:
                    matrix[r][c] = matrix[c][r]

    A = [[None] * big for _ in range(big)]
    for r in range(big):
        for c in range(big):
            acc = 0
            for k in range(big):
                acc = fma(F[r][k], symmetric_read(P, k, c), acc)
            A[r][c] = acc
    Pp = [[None] * big for _ in range(big)]
    for r, c in upper_pairs(big):
        acc = Q[r][c]
        for k in range(big):
            acc = fma(A[r][k], F[c][k], acc)
        Pp[r][c] = acc
    mirror(Pp, big)
    U = [[None] * small for _ in range(big)]
    for r in range(big):
        for c in range(small):
            acc = 0
            for k in range(big):
                acc = fma(symmetric_read(Pp, r, k), H[c][k], acc)
            U[r][c] = acc
    S = [[None] * small for _ in range(small)]
    for r, c in upper_pairs(small):
        acc = R[r][c]
        for k in range(big):
            acc = fma(H[r][k], U[k][c], acc)
        S[r][c] = acc
    mirror(S, small)
    s8 = [[S[r][c] if r < small and c < small else 0 for c in range(8)] for r in range(8)]
    inverse, error = km.cholesky_inverse(s8, m)
    if error:
        return {'pivot_error': True}
    K = [[None] * small for _ in range(big)]
    for r in range(big):
        for c in range(small):
            acc = 0
            for k in range(small):
                acc = fma(U[r][k], inverse[k][c], acc)
            K[r][c] = acc
    new = [[None] * big for _ in range(big)]
    for r, c in upper_pairs(big):
        acc = Pp[r][c]
        for k in range(small):
            acc = fma(fp.negate(K[r][k]), U[c][k], acc)
        new[r][c] = acc
    mirror(new, big)
    return {'pivot_error': False, 'A': A, 'Pp': Pp, 'U': U, 'S': S, 'K': K, 'P': new}


def random_problem(rng, n, m, garbage=True):
    """Inputs with zero padding, garbage in the lower tiles of P, Q and R,
    and asymmetric diagonal tiles of P, which the hardware reads as stored."""
    def f32(value):
        return fp.to_bits(value)

    F = [[0] * 24 for _ in range(24)]
    P = [[0] * 24 for _ in range(24)]
    Q = [[0] * 24 for _ in range(24)]
    H = [[0] * 24 for _ in range(8)]
    R = [[0] * 8 for _ in range(8)]
    base = [[rng.uniform(-0.4, 0.4) for _ in range(n)] for _ in range(n)]
    for i in range(n):
        for j in range(n):
            F[i][j] = f32((1.0 if i == j else 0.0) + rng.uniform(-0.1, 0.1))
            value = sum(base[i][k] * base[j][k] for k in range(n)) + (1.0 if i == j else 0.0)
            P[i][j] = f32(value)
            Q[i][j] = f32(0.01 if i == j else 0.001 * (1 + ((i + j) * 3) % 5))
    for i in range(m):
        for j in range(n):
            H[i][j] = f32(rng.uniform(-1.0, 1.0))
        for j in range(m):
            R[i][j] = f32(0.5 if i == j else 0.01)
    if garbage:
        for matrix, size in ((P, 24), (Q, 24), (R, 8)):
            for i in range(size):
                for j in range(size):
                    if i // 4 > j // 4:
                        matrix[i][j] = rng.getrandbits(32)
        # asymmetric diagonal tile element of P
        P[1][0] = fp.to_bits(fp.to_float(P[0][1]) * 1.5)
    return F, P, Q, H, R


@check
def step_against_flat(count):
    rng = random.Random(17)
    bad = []
    cases = [(24, 8), (5, 3), (13, 6), (1, 1), (20, 4), (24, 1), (9, 8), (16, 5)]
    for n, m in cases[:max(2, count)]:
        F, P, Q, H, R = random_problem(rng, n, m)
        columns = 1 + (n + m) % 3
        got = km.step(F, P, Q, H, R, n, m, columns)
        want = flat_step(F, P, Q, H, R, n, m)
        if got['pivot_error'] or want['pivot_error']:
            bad.append('n = %d, m = %d: unexpected pivot error' % (n, m))
            continue
        big = 4 * km.ceil_tiles(n)
        small = 4 * km.ceil_tiles(m)
        for key, rows, cols in (('A', big, big), ('Pp', big, big), ('U', big, small),
                                ('S', small, small), ('K', big, small), ('P', big, big)):
            for r in range(rows):
                for c in range(cols):
                    if got[key][r][c] != want[key][r][c]:
                        bad.append('n = %d, m = %d: %s(%d, %d) = %08x, flat %08x'
                                   % (n, m, key, r, c, got[key][r][c], want[key][r][c]))
                        break
                else:
                    continue
                break
        for r in range(24):
            for c in range(24):
                if (r >= big or c >= big) and got['P'][r][c] != P[r][c]:
                    bad.append('n = %d: P(%d, %d) beyond the step changed' % (n, r, c))
                    break
    return bad


@check
def step_accuracy():
    rng = random.Random(18)
    n, m = 24, 8
    F, P, Q, H, R = random_problem(rng, n, m, garbage=False)
    got = km.step(F, P, Q, H, R, n, m)
    if got['pivot_error']:
        return ['pivot error']
    f = km.to_float_matrix

    def mul(x, y):
        return [[sum(x[i][k] * y[k][j] for k in range(len(y))) for j in range(len(y[0]))]
                for i in range(len(x))]

    def tr(x):
        return [list(row) for row in zip(*x)]

    def add(x, y, s=1.0):
        return [[a + s * b for a, b in zip(p, q)] for p, q in zip(x, y)]

    Fm, Pm, Qm, Hm, Rm = f(F), f(P), f(Q), f(H), f(R)
    Pp = add(mul(mul(Fm, Pm), tr(Fm)), Qm)
    S = add(mul(mul(Hm, Pp), tr(Hm)), Rm)
    K = mul(mul(Pp, tr(Hm)), float_inverse(S))
    new = add(Pp, mul(mul(K, Hm), Pp), -1.0)
    result = f(got['P'])
    worst = max(abs(result[i][j] - new[i][j]) for i in range(n) for j in range(n))
    scale = max(abs(x) for row in new for x in row)
    bad = []
    if worst > 1e-4 * scale:
        bad.append('P differs from double precision by %.3g (scale %.3g)' % (worst, scale))
    if any(got['P'][i][j] != got['P'][j][i] for i in range(24) for j in range(24)):
        bad.append('P not exactly symmetric')
    return bad


@check
def step_pivot_error():
    rng = random.Random(19)
    F, P, Q, H, R = random_problem(rng, 10, 5)
    R[2][2] = fp.to_bits(-1000.0)
    got = km.step(F, P, Q, H, R, 10, 5)
    bad = []
    if not got['pivot_error']:
        bad.append('no pivot error for an indefinite S')
    if got['P'] != P or got['K'] is not None or got['Sinv'] is not None:
        bad.append('P changed or K, S inverse present after a pivot error')
    return bad


@check
def job_counts():
    bad = []
    jobs = km.job_list(24, 8, 2)
    counts = [sum(1 for job in jobs if job.phase == phase) for phase in (1, 2, 3, 4, 6, 7)]
    if counts != [18, 12, 6, 2, 6, 12]:
        bad.append('phase job counts %s' % counts)
    lane_cycles = sum(job.ksteps * 64 for job in jobs)
    if lane_cycles != 14592 + 2304:
        bad.append('lane cycles %d' % lane_cycles)
    diagonal = [(job.phase, job.row) for job in jobs if job.diagonal]
    if len(diagonal) != 6 + 2 + 6:
        bad.append('%d diagonal jobs' % len(diagonal))
    for columns in (1, 3):
        tiles = sum(job.count for job in km.job_list(24, 8, columns))
        if tiles != 36 + 21 + 12 + 3 + 12 + 21:
            bad.append('COLUMNS = %d covers %d tiles' % (columns, tiles))
    return bad


# ---------------------------------------------------------------------------
# Diagonal floor checks
# ---------------------------------------------------------------------------

SPECIAL_WORDS = [fp.POS_ZERO, fp.NEG_ZERO, fp.POS_INF, 0xFF800000, fp.NAN, 0xFFC00000,
                 0x7F800001, 0x00000001, 0x007FFFFF, 0x80000001, 0x807FFFFF, 0x00800000,
                 0x80800000, 0x7F7FFFFF, 0xFF7FFFFF, fp.ONE, 0x3F7FFFFF, 0x3F800001,
                 0xBF800000, 0x40400000, 0xC0400000]

# x, floor as written, result
FLOOR_CASES = [
    (fp.POS_ZERO, fp.POS_ZERO, fp.POS_ZERO),
    (fp.NEG_ZERO, fp.POS_ZERO, fp.NEG_ZERO),          # -0 equals +0
    (fp.NEG_ZERO, fp.ONE, fp.ONE),
    (fp.POS_ZERO, fp.ONE, fp.ONE),
    (0x3F7FFFFF, fp.ONE, fp.ONE),
    (0x3F800001, fp.ONE, 0x3F800001),
    (fp.NAN, fp.ONE, fp.NAN),
    (0xFF800000, fp.POS_ZERO, fp.POS_ZERO),
    (0xFF800000, 0x7F7FFFFF, 0x7F7FFFFF),             # largest enabled floor
    (0x7F7FFFFE, 0x7F7FFFFF, 0x7F7FFFFF),
    (fp.POS_INF, 0x7F7FFFFF, fp.POS_INF),
    (fp.NAN, 0x7F7FFFFF, fp.NAN),
    (0x7F7FFFFF, fp.POS_INF, 0x7F7FFFFF),             # +infinity floor, so off
    (0xFF800000, fp.POS_INF, 0xFF800000),
    (fp.NEG_ZERO, fp.POS_INF, fp.NEG_ZERO),
    (fp.POS_INF, fp.POS_INF, fp.POS_INF),
    (fp.NAN, fp.POS_INF, fp.NAN),
    (0xC0400000, 0x00000001, fp.POS_ZERO),            # subnormal floor held as +0
    (0xC0400000, 0x807FFFFF, 0xC0400000),             # held as -0, so off
    (0xC0400000, fp.NEG_ZERO, 0xC0400000),
    (0xC0400000, 0x7F800001, 0xC0400000),             # NaN with sign bit 0
    (0xFF800000, 0xFF800000, 0xFF800000),             # reset value
    (0xC0400000, 0xBF800000, 0xC0400000),
]


def reference_clamp(x, floor):
    """The floor's comparison rules written out with Python floats."""
    limit = fp.to_float(floor)
    if (floor >> 23) & 0xFF == 0:
        limit = math.copysign(0.0, limit)
    if math.isnan(limit) or math.isinf(limit) or math.copysign(1.0, limit) < 0:
        return x
    value = fp.to_float(x)
    if math.isnan(value) or not value < limit:
        return x
    return fp.to_bits(limit)


@check
def floor_comparison(count):
    rng = random.Random(21)
    bad = []
    for x, floor, want in FLOOR_CASES:
        if km.clamp(x, floor) != want or reference_clamp(x, floor) != want:
            bad.append('clamp(%08x, %08x) = %08x, reference %08x, expected %08x'
                       % (x, floor, km.clamp(x, floor), reference_clamp(x, floor), want))
    pairs = [(x, floor) for x in SPECIAL_WORDS for floor in SPECIAL_WORDS]
    pairs += [(random_word(rng), random_word(rng)) for _ in range(count)]
    for x, floor in pairs:
        if km.clamp(x, floor) != reference_clamp(x, floor):
            bad.append('clamp(%08x, %08x) = %08x, reference %08x'
                       % (x, floor, km.clamp(x, floor), reference_clamp(x, floor)))
    return bad


# payload, held word, clamping enabled
FLOOR_TABLE = [
    (0x00000000, 0x00000000, True),
    (0x00000001, 0x00000000, True),
    (0x007FFFFF, 0x00000000, True),
    (0x00800000, 0x00800000, True),
    (0x7F7FFFFF, 0x7F7FFFFF, True),
    (0x7F800000, 0x7F800000, False),
    (0x7F800001, 0x7F800001, False),
    (0x7FFFFFFF, 0x7FFFFFFF, False),
    (0x80000000, 0x80000000, False),
    (0x80000001, 0x80000000, False),
    (0x807FFFFF, 0x80000000, False),
    (0x80800000, 0x80800000, False),
    (0xFF7FFFFF, 0xFF7FFFFF, False),
    (0xFF800000, 0xFF800000, False),
    (0xFF800001, 0xFF800001, False),
    (0xFFFFFFFF, 0xFFFFFFFF, False),
]


@check
def floor_table():
    bad = []
    for word, held, enabled in FLOOR_TABLE:
        got = km.held_floor(word)
        if (got, km.floor_enabled(got)) != (held, enabled):
            bad.append('FLOOR written with %08x holds %08x, enabled %s; expected %08x, %s'
                       % (word, got, km.floor_enabled(got), held, enabled))
    return bad


@check
def floor_register():
    bad = []
    lanes = km.LaneConfig()
    if (lanes.check, lanes.floor) != (0, 0xFF800000):
        bad.append('reset values %x and %08x' % (lanes.check, lanes.floor))
    for word, held in ((0x3F800000, 0x3F800000), (0x00000001, 0), (0x007FFFFF, 0),
                       (0x80000001, 0x80000000), (0x00800000, 0x00800000),
                       (0x7FC00000, 0x7FC00000)):
        lanes.packet([0x70000001, word])
        if lanes.floor != held:
            bad.append('FLOOR written with %08x holds %08x' % (word, lanes.floor))
    lanes.packet([0x70000001, 0x40000000, 0x3F800000])
    if lanes.floor != 0x40000000:
        bad.append('a LANE_CONFIG packet with an extra word did not write FLOOR')
    lanes.packet([0x70000001])
    lanes.packet([0x70000002, 0x3F800000])
    lanes.packet([0x10000001, 0x3F800000])
    lanes.packet([0x70000000, 0x00000001])
    if (lanes.check, lanes.floor) != (1, 0x40000000):
        bad.append('short, free-register or other packets changed FLOOR')
    lanes.reset()
    if (lanes.check, lanes.floor) != (0, 0xFF800000):
        bad.append('reset left %x and %08x' % (lanes.check, lanes.floor))
    return bad


@check
def floor_step():
    rng = random.Random(22)
    bad = []
    n, m = 13, 6
    F, P, Q, H, R = random_problem(rng, n, m)
    plain = km.step(F, P, Q, H, R, n, m)
    big = 4 * km.ceil_tiles(n)
    diagonal = sorted(plain['P'][r][r] for r in range(n))
    floor = diagonal[n // 2]

    got = km.step(F, P, Q, H, R, n, m, floor=floor)
    for key in ('A', 'Pp', 'U', 'S', 'Sinv', 'K'):
        if got[key] != plain[key]:
            bad.append('%s changed by the floor' % key)
    if got['unclamped'] != plain['P'] or plain['unclamped'] != plain['P']:
        bad.append('the unclamped P differs from the P of a step without floor')
    clamped = 0
    for r in range(24):
        for c in range(24):
            want = plain['P'][r][c]
            if r == c and r < big:
                want = km.clamp(want, floor)
            if got['P'][r][c] != want:
                bad.append('P(%d, %d) = %08x, expected %08x' % (r, c, got['P'][r][c], want))
            clamped += got['P'][r][c] != plain['P'][r][c]
    if not 0 < clamped < n:
        bad.append('%d elements clamped at the median floor' % clamped)
    for r in range(n, big):
        if got['P'][r][r] != floor:
            bad.append('padding element (%d, %d) is %08x, floor %08x' % (r, r, got['P'][r][r], floor))

    for off in (km.FLOOR_RESET, 0xBF800000, fp.NEG_ZERO, fp.NAN, 0x7F800001, 0x807FFFFF, fp.POS_INF):
        if km.step(F, P, Q, H, R, n, m, floor=off)['P'] != plain['P']:
            bad.append('floor %08x changed P' % off)

    R[2][2] = fp.to_bits(-1000.0)
    error = km.step(F, P, Q, H, R, n, m, floor=0x7F7FFFFF)
    if not error['pivot_error'] or error['P'] != P:
        bad.append('P changed by the floor after a pivot error')
    return bad


@check
def floor_jobs():
    bad = []
    for columns in (1, 2, 3):
        for n, m in ((24, 8), (5, 1)):
            jobs = km.job_list(n, m, columns)
            floor = [(job.phase, job.row, job.column) for job in jobs if job.floor]
            want = [(7, i, i) for i in range(km.ceil_tiles(n))]
            if floor != want:
                bad.append('COLUMNS = %d, n = %d: floor jobs %s' % (columns, n, floor))
    return bad


# ---------------------------------------------------------------------------
# Cycle model checks
# ---------------------------------------------------------------------------


@check
def cycle_model():
    info = sched.program_summary()
    counts = {}
    bad = []
    for columns in (1, 2, 3):
        step = sched.simulate(24, 8, columns, info)
        counts[columns] = step.irq
        if step.inverse_cycles() > sched.INVERSE_LIMIT:
            bad.append('COLUMNS = %d: inverse takes %d cycles'
                       % (columns, step.inverse_cycles()))
        if len(step.jobs) != len(km.job_list(24, 8, columns)):
            bad.append('COLUMNS = %d: job count' % columns)
    if counts[2] > sched.LIMIT_AT_TWO:
        bad.append('step takes %d cycles at COLUMNS = 2' % counts[2])
    if not counts[1] > counts[2] > counts[3]:
        bad.append('step counts not falling with columns: %s' % counts)
    if counts[2] < (14592 + 2304) // 4:
        bad.append('step shorter than the lane work: %d' % counts[2])
    small = sched.simulate(5, 2, 2, info)
    if not 0 < small.irq < counts[2]:
        bad.append('n = 5, m = 2 step takes %d cycles' % small.irq)
    return bad


@check
def cycle_model_pivot():
    info = sched.program_summary()
    bad = []
    for n, m in ((24, 8), (12, 4), (8, 2)):
        normal = sched.simulate(n, m, 2, info)
        errors = []
        for pivot in range(m):
            name = 'n = %d, m = %d, pivot %d' % (n, m, pivot)
            step = sched.simulate(n, m, 2, info, pivot)
            issued = step.jobs[:step.next_job]
            if step.error <= step.chol['s_written']:
                bad.append('%s: error cycle %d before the last S word' % (name, step.error))
            if any(job.issued >= step.error for job in issued):
                bad.append('%s: a job issued from the error cycle on' % name)
            end = max(max(job.done for job in issued) + 1, step.error + sched.ABORT_CYCLES)
            if step.end != end:
                bad.append('%s: step end %d, expected %d' % (name, step.end, end))
            if step.irq - step.end != normal.irq - normal.end:
                bad.append('%s: step end to irq %d cycles' % (name, step.irq - step.end))
            if not step.error < step.irq < normal.irq:
                bad.append('%s: error cycle %d, step %d cycles, normal step %d'
                           % (name, step.error, step.irq, normal.irq))
            errors.append(step.error)
        if errors != sorted(set(errors)):
            bad.append('n = %d, m = %d: error cycles %s' % (n, m, errors))
    return bad


# ---------------------------------------------------------------------------
# Event, flag and overrun checks
# ---------------------------------------------------------------------------

OVERRUN_BIT = 1 << ke.OVERRUN
CLASS_BIT = 1 << ke.CLASS
SHORT_BIT = 1 << ke.SHORT
LONG_BIT = 1 << ke.LONG
HANDLED_STARTS = (0, 1, 100, 254, 255)

# events of a cycle that reach the handled number, as (unhandled before, events)
REACHING = ((255, 1), (254, 2), (255, 2))


def prepared(handled, unhandled, overrun=True):
    """Event logic after an IRQ_CLEAR of `handled` and `unhandled` events,
    with every flag but CLASS clear."""
    logic = ke.EventLogic(overrun)
    for _ in range(handled):
        logic.clock(ke.Cycle(packet_error=ke.CLASS))
    logic.clock(ke.Cycle(irq_clear=handled))
    logic.clock(ke.Cycle(error_write=0x7F))
    for _ in range(unhandled):
        logic.clock(ke.Cycle(packet_error=ke.CLASS))
    return logic


def event_cycle(events, **fields):
    """A cycle of one step end, or of a step end and a packet error. Beside
    an IRQ_CLEAR or ERROR write that error is the packet's own LONG."""
    second = ke.LONG if fields else ke.SHORT
    return ke.Cycle(step_end=True, packet_error=second if events == 2 else None, **fields)


def expect_state(bad, name, logic, unhandled, held, found=False, irq=None):
    """Counts after the last edge, OVERRUN as held and as found in the
    cycle that follows it."""
    if irq is None:
        irq = int(unhandled != 0)
    got = (logic.unhandled(), logic.flag(ke.OVERRUN), logic.found(), logic.irq)
    want = (unhandled, int(held), int(found), irq)
    if got != want:
        bad.append('%s: unhandled %d, OVERRUN %d, found %d, irq %d; expected %d, %d, %d, %d'
                   % ((name,) + got + want))


@check
def overrun_single_events():
    bad = []
    for start in HANDLED_STARTS:
        name = 'handled %d' % start
        logic = prepared(start, 254)
        expect_state(bad, name + ', 254 unhandled', logic, 254, False)
        logic.clock(ke.Cycle(packet_error=ke.CLASS))
        expect_state(bad, name + ', 255 unhandled', logic, 255, False)
        logic.clock(ke.Cycle(step_end=True))
        expect_state(bad, name + ', 256 unhandled', logic, 0, False, True)
        if logic.count != start:
            bad.append('%s: count %d after 256 events' % (name, logic.count))
        logic.clock(ke.Cycle())
        expect_state(bad, name + ', a cycle after the 256th', logic, 0, True)
        logic.clock(ke.Cycle(packet_error=ke.FIELD))
        expect_state(bad, name + ', 257 unhandled', logic, 1, True)

        # cleared with the events unhandled, set again 256 events later
        logic.clock(ke.Cycle(error_write=OVERRUN_BIT))
        expect_state(bad, name + ', cleared at 257', logic, 1, False)
        for _ in range(254):
            logic.clock(ke.Cycle(packet_error=ke.CLASS))
        expect_state(bad, name + ', 511 unhandled', logic, 255, False)
        logic.clock(ke.Cycle(packet_error=ke.CLASS))
        expect_state(bad, name + ', 512 unhandled', logic, 0, False, True)
        logic.clock(ke.Cycle())
        expect_state(bad, name + ', a cycle after the 512th', logic, 0, True)
    return bad


@check
def overrun_two_events():
    bad = []
    for start in HANDLED_STARTS:
        for unhandled, want in ((252, False), (253, False), (254, True), (255, True)):
            name = 'handled %d, two events at %d unhandled' % (start, unhandled)
            left = (unhandled + 2) % 256
            logic = prepared(start, unhandled)
            logic.clock(event_cycle(2))
            expect_state(bad, name, logic, left, False, want)
            if logic.count != (start + unhandled + 2) % 256:
                bad.append('%s: count %d' % (name, logic.count))
            logic.clock(ke.Cycle())
            expect_state(bad, name + ', a cycle later', logic, left, want)
    return bad


@check
def overrun_irq_clear_in_event_cycle():
    bad = []
    for start in HANDLED_STARTS:
        # The held number would set the flag, and the new number does not.
        for unhandled in (0, 10, 254, 255):
            name = 'handled %d, %d unhandled, clear with the count' % (start, unhandled)
            logic = prepared(start, unhandled)
            logic.clock(ke.Cycle(step_end=True, irq_clear=logic.count))
            expect_state(bad, name + ' at a step end', logic, 1, False)
            logic.clock(ke.Cycle())
            expect_state(bad, name + ' at a step end, a cycle later', logic, 1, False)
            logic = prepared(start, unhandled)
            logic.clock(ke.Cycle(packet_error=ke.LONG, irq_clear=logic.count))
            logic.clock(ke.Cycle())
            expect_state(bad, name + ' and its own LONG', logic, 1, False)
            if not logic.flag(ke.LONG):
                bad.append('%s: LONG not set' % name)

        # a number ahead, taken in the cycle of the events
        for ahead, events, left in ((1, 1, 0), (2, 2, 0), (1, 2, 1)):
            name = 'handled %d, clear %d ahead at %d events' % (start, ahead, events)
            logic = prepared(start, 3)
            logic.clock(event_cycle(events, irq_clear=(logic.count + ahead) % 256))
            expect_state(bad, name, logic, left, False, True)
            logic.clock(ke.Cycle())
            expect_state(bad, name + ', a cycle later', logic, left, True)
    return bad


@check
def overrun_irq_clear_next_cycle():
    bad = []
    for start in HANDLED_STARTS:
        for unhandled, events in REACHING:
            for shift in (0, 1, 2, 128, 255):
                name = ('handled %d, %d events at %d unhandled, clear of the count plus %d next'
                        % (start, events, unhandled, shift))
                logic = prepared(start, unhandled)
                logic.clock(event_cycle(events))
                left = logic.unhandled()
                number = (logic.count + shift) % 256
                expect_state(bad, name + ', before the clear', logic, left, False, True)
                logic.clock(ke.Cycle(irq_clear=number))
                expect_state(bad, name, logic, -shift % 256, True)

                # its own LONG is judged against the new number, for its own cycle
                logic = prepared(start, unhandled)
                logic.clock(event_cycle(events))
                logic.clock(ke.Cycle(packet_error=ke.LONG, irq_clear=number))
                expect_state(bad, name + ' and its own LONG', logic, (1 - shift) % 256, True, shift == 1)

        # a clear of the count after events that do not reach it sets nothing
        for unhandled in (0, 10, 253):
            name = 'handled %d, clear of the count after the event at %d unhandled' % (start, unhandled)
            logic = prepared(start, unhandled)
            logic.clock(ke.Cycle(step_end=True))
            logic.clock(ke.Cycle(irq_clear=logic.count))
            expect_state(bad, name, logic, 0, False)
            logic.clock(ke.Cycle())
            expect_state(bad, name + ', a cycle later', logic, 0, False)
    return bad


@check
def overrun_events_next_cycle():
    bad = []
    for start in HANDLED_STARTS:
        for unhandled, events in REACHING:
            for later in (1, 2):
                name = ('handled %d, %d events at %d unhandled, then %d'
                        % (start, events, unhandled, later))
                logic = prepared(start, unhandled)
                logic.clock(event_cycle(events))
                left = logic.unhandled()
                logic.clock(event_cycle(later))
                expect_state(bad, name, logic, (left + later) % 256, True)

        # the events of consecutive cycles are each judged for their own cycle
        name = 'handled %d, one event a cycle' % start
        logic = prepared(start, 254)
        logic.clock(ke.Cycle(packet_error=ke.CLASS))
        expect_state(bad, name + ', 255th', logic, 255, False)
        logic.clock(ke.Cycle(step_end=True))
        expect_state(bad, name + ', 256th', logic, 0, False, True)
        logic.clock(ke.Cycle(packet_error=ke.CLASS))
        expect_state(bad, name + ', 257th', logic, 1, True)
        logic = prepared(start, 253)
        logic.clock(event_cycle(2))
        expect_state(bad, name + ', two at 253', logic, 255, False)
        logic.clock(event_cycle(2))
        expect_state(bad, name + ', two more', logic, 1, False, True)
    return bad


@check
def overrun_error_write_in_event_cycle():
    bad = []
    for start in HANDLED_STARTS:
        name = 'handled %d' % start
        logic = prepared(start, 255)
        logic.clock(ke.Cycle(step_end=True, error_write=OVERRUN_BIT))
        expect_state(bad, name + ', clear in the cycle of the 256th event', logic, 0, False, True)
        logic.clock(ke.Cycle())
        expect_state(bad, name + ', a cycle after that clear', logic, 0, True)

        # the held flag is cleared, and the finding sets it again an edge later
        for _ in range(255):
            logic.clock(ke.Cycle(packet_error=ke.CLASS))
        expect_state(bad, name + ', 511 unhandled', logic, 255, True)
        logic.clock(ke.Cycle(step_end=True, error_write=OVERRUN_BIT))
        expect_state(bad, name + ', clear in the cycle of the 512th event', logic, 0, False, True)
        if not logic.status_word() & (1 << 14):
            bad.append('%s: status %08x after the clear in the cycle of the 512th event'
                       % (name, logic.status_word()))
        logic.clock(ke.Cycle())
        expect_state(bad, name + ', a cycle after the second clear', logic, 0, True)

        for unhandled, events in REACHING:
            label = '%s, full clear with its own LONG, %d events at %d unhandled' % (name, events, unhandled)
            logic = prepared(start, unhandled)
            step_end = events == 2
            logic.clock(ke.Cycle(step_end=step_end, packet_error=ke.LONG, error_write=0x7F))
            expect_state(bad, label, logic, (unhandled + events) % 256, False, True)
            logic.clock(ke.Cycle())
            if logic.flags != OVERRUN_BIT | LONG_BIT:
                bad.append('%s: flags %s a cycle later' % (label, format(logic.flags, '07b')))
    return bad


@check
def overrun_error_write_next_cycle():
    bad = []
    for start in HANDLED_STARTS:
        for unhandled, events in REACHING:
            name = 'handled %d, %d events at %d unhandled' % (start, events, unhandled)
            raised = CLASS_BIT | (SHORT_BIT if events == 2 else 0)
            for payload, left in ((OVERRUN_BIT, OVERRUN_BIT | raised), (0x7F, OVERRUN_BIT),
                                  (0xFFFFFFC0, OVERRUN_BIT | raised), (0xFFFFFFFF, OVERRUN_BIT)):
                logic = prepared(start, unhandled)
                logic.clock(event_cycle(events))
                logic.clock(ke.Cycle(error_write=payload))
                if logic.flags != left:
                    bad.append('%s: ERROR write %08x in the next cycle leaves %s, expected %s'
                               % (name, payload, format(logic.flags, '07b'), format(left, '07b')))

            # with its own LONG, and with an event in that cycle
            logic = prepared(start, unhandled)
            logic.clock(event_cycle(events))
            logic.clock(ke.Cycle(packet_error=ke.LONG, error_write=0x7F))
            if logic.flags != OVERRUN_BIT | LONG_BIT:
                bad.append('%s: full clear with its own LONG in the next cycle leaves %s'
                           % (name, format(logic.flags, '07b')))
            logic = prepared(start, unhandled)
            logic.clock(event_cycle(events))
            left = logic.unhandled()
            logic.clock(ke.Cycle(step_end=True, error_write=OVERRUN_BIT))
            expect_state(bad, name + ', clear with a step end in the next cycle', logic, left + 1, True)

            # one cycle later the write clears it, an event beside it or not
            logic.clock(ke.Cycle(step_end=True, error_write=OVERRUN_BIT))
            expect_state(bad, name + ', clear with a step end a cycle later', logic, left + 2, False)
            logic.clock(ke.Cycle(packet_error=ke.LONG, error_write=0xFFFFFFFF))
            if logic.flags != LONG_BIT:
                bad.append('%s: flags %s after a write of all ones with its own LONG'
                           % (name, format(logic.flags, '07b')))
    logic = prepared(0, 256)
    logic.clock(ke.Cycle())
    logic.clock(ke.Cycle(error_write=OVERRUN_BIT))
    expect_state(bad, 'clear without an event', logic, 0, False)
    return bad


def all_flags(overrun=True):
    logic = prepared(0, 255, overrun)
    logic.clock(ke.Cycle(step_end=True, pivot=True, packet_error=ke.FIELD, nonfinite=True))
    logic.clock(ke.Cycle(packet_error=ke.SHORT))
    logic.clock(ke.Cycle(packet_error=ke.LONG))
    return logic


@check
def overrun_error_write_bits():
    bad = []
    for payload, left in ((0xFFFFFFC0, 0x3F), (0x00000040, 0x3F), (0x0000003F, OVERRUN_BIT),
                          (0xFFFFFF80, 0x7F), (0x00000000, 0x7F), (0xFFFFFFFF, 0x00),
                          (0x80000001, 0x7E), (0x00000041, 0x3E)):
        logic = all_flags()
        if logic.flags != 0x7F:
            bad.append('flags %s before the write' % format(logic.flags, '07b'))
        logic.clock(ke.Cycle(error_write=payload))
        if logic.flags != left:
            bad.append('ERROR write %08x leaves %s, expected %s'
                       % (payload, format(logic.flags, '07b'), format(left, '07b')))
    return bad


@check
def overrun_handled_ahead():
    bad = []
    for start in (0, 7, 250):
        for ahead in (1, 2, 5, 128, 255):
            name = 'count %d, handled %d ahead' % (start, ahead)
            logic = prepared(start, 0)
            logic.clock(ke.Cycle(irq_clear=(start + ahead) % 256))
            expect_state(bad, name, logic, 256 - ahead, False)
            for _ in range(ahead - 1):
                logic.clock(ke.Cycle(step_end=True))
            expect_state(bad, name + ', one short', logic, 255, False)
            logic.clock(ke.Cycle(step_end=True))
            expect_state(bad, name + ', count reaches it', logic, 0, False, True)
            logic.clock(ke.Cycle())
            expect_state(bad, name + ', a cycle later', logic, 0, True)

            # two events a cycle reach it or step over it
            logic = prepared(start, 0)
            logic.clock(ke.Cycle(irq_clear=(start + ahead) % 256))
            for _ in range((ahead - 1) // 2):
                logic.clock(ke.Cycle(step_end=True, packet_error=ke.CLASS))
            odd = ahead % 2
            expect_state(bad, name + ', pairs, one short', logic, 254 + odd, False)
            logic.clock(ke.Cycle(step_end=True, packet_error=ke.CLASS))
            expect_state(bad, name + ', pairs, reached or passed', logic, odd, False, True)
            logic.clock(ke.Cycle())
            expect_state(bad, name + ', pairs, a cycle later', logic, odd, True)
    return bad


def zero_after_reset(bad, name, logic):
    state = (logic.count, logic.handled, logic.flags, logic.found(), logic.irq, logic.status_word())
    if state != (0, 0, 0, 0, 0, 0):
        bad.append('%s: count %d, handled %d, flags %s, found %d, irq %d, status %08x'
                   % ((name, state[0], state[1], format(state[2], '07b')) + state[3:]))


@check
def overrun_reset():
    bad = []
    logic = all_flags()
    logic.clock(ke.Cycle(irq_clear=77))
    logic.clock(ke.Cycle(reset=True))
    zero_after_reset(bad, 'after reset', logic)
    for _ in range(255):
        logic.clock(ke.Cycle(packet_error=ke.CLASS))
    expect_state(bad, '255 events after reset', logic, 255, False)
    logic.clock(ke.Cycle(packet_error=ke.CLASS))
    expect_state(bad, '256 events after reset', logic, 0, False, True)
    logic.clock(ke.Cycle())
    expect_state(bad, 'a cycle after the 256th event after reset', logic, 0, True)

    # a cycle in reset carries no event, so the events of its cycle are lost
    for word in ('reset step', 'reset clear=1', 'reset error=0x40', 'reset nonfinite', 'reset long'):
        try:
            ke.parse_line(word)
            bad.append('%r taken as a cycle' % word)
        except ValueError:
            pass
    return bad


@check
def overrun_reset_next_cycle():
    bad = []
    for start in HANDLED_STARTS:
        for unhandled, events in REACHING:
            name = 'handled %d, %d events at %d unhandled' % (start, events, unhandled)
            logic = prepared(start, unhandled)
            logic.clock(event_cycle(events))
            expect_state(bad, name, logic, (unhandled + events) % 256, False, True)
            logic.clock(ke.Cycle(reset=True))
            zero_after_reset(bad, name + ', reset in the next cycle', logic)
            for index in range(3):
                logic.clock(ke.Cycle())
                zero_after_reset(bad, '%s, cycle %d after reset' % (name, index + 1), logic)

            # two cycles of reset, as the pulse is longer than one
            logic = prepared(start, unhandled)
            logic.clock(event_cycle(events))
            logic.clock(ke.Cycle(reset=True))
            logic.clock(ke.Cycle(reset=True))
            logic.clock(ke.Cycle(step_end=True))
            expect_state(bad, name + ', a step end after reset', logic, 1, False)
    return bad


@check
def overrun_status_word():
    bad = []
    logic = all_flags()
    logic.clock(ke.Cycle(irq_clear=0x5A))
    want = (logic.count << 24) | (0x5A << 16) | (1 << 14) | (0x3F << 8) | 1
    if logic.status_word() != want:
        bad.append('status %08x, expected %08x' % (logic.status_word(), want))
    if logic.status_word(copy=1, running=1) != want | 6:
        bad.append('copy and running bits: %08x' % logic.status_word(copy=1, running=1))
    for flag in range(7):
        logic = ke.EventLogic()
        logic.flags = 1 << flag
        bit = 14 if flag == ke.OVERRUN else 8 + flag
        if logic.status_word() != 1 << bit:
            bad.append('flag %d alone gives status %08x' % (flag, logic.status_word()))
    return bad


@check
def overrun_status_event_and_next_cycle():
    bad = []
    for start in HANDLED_STARTS:
        for unhandled, events in REACHING:
            name = 'handled %d, %d events at %d unhandled' % (start, events, unhandled)
            logic = prepared(start, unhandled)
            count = logic.count
            flags = CLASS_BIT | (SHORT_BIT if events == 2 else 0)

            # decoded in the cycle of the events: the counts before them, the flag as held
            word = logic.status_word()
            want = (count << 24) | (start << 16) | (CLASS_BIT << 8) | 1
            if word != want:
                bad.append('%s: STATUS in the cycle of the events %08x, expected %08x' % (name, word, want))

            # decoded in the next cycle: the counts after them, and OVERRUN set
            logic.clock(event_cycle(events))
            count = (count + events) % 256
            word = logic.status_word()
            want = (count << 24) | (start << 16) | (1 << 14) | (flags << 8) | int(count != start)
            if word != want:
                bad.append('%s: STATUS in the next cycle %08x, expected %08x' % (name, word, want))
            if logic.flag(ke.OVERRUN):
                bad.append('%s: OVERRUN held in the cycle in which it is found' % name)

            # and held from the cycle after, the counts unchanged
            logic.clock(ke.Cycle())
            if logic.status_word() != want or not logic.flag(ke.OVERRUN):
                bad.append('%s: STATUS a cycle later %08x, expected %08x with OVERRUN held'
                           % (name, logic.status_word(), want))

            # a clear in the cycle of the events leaves the found term alone in bit 14
            logic = prepared(start, unhandled)
            logic.clock(ke.Cycle(packet_error=ke.LONG, step_end=events == 2, error_write=0x7F))
            word = logic.status_word()
            want = (count << 24) | (start << 16) | (1 << 14) | (LONG_BIT << 8) | int(count != start)
            if word != want or logic.flag(ke.OVERRUN):
                bad.append('%s: STATUS after a full clear in the cycle of the events %08x, expected %08x'
                           % (name, word, want))
    return bad


@check
def overrun_frozen_design():
    bad = []
    logic = all_flags(overrun=False)
    if logic.flags != 0x3F or logic.status_word() & 0xC000:
        bad.append('frozen design: flags %s, status %08x'
                   % (format(logic.flags, '07b'), logic.status_word()))
    logic.clock(ke.Cycle(error_write=0xFFFFFFC0))
    if logic.flags != 0x3F:
        bad.append('frozen design: ERROR write of ffffffc0 leaves %s' % format(logic.flags, '07b'))
    logic = prepared(0, 255, overrun=False)
    logic.clock(ke.Cycle(step_end=True))
    if logic.found() or logic.status_word() & 0xC000:
        bad.append('frozen design: found %d, status %08x after the 256th event'
                   % (logic.found(), logic.status_word()))

    rng = random.Random(31)
    eco = ke.EventLogic()
    frozen = ke.EventLogic(overrun=False)
    overruns = 0
    for index in range(6000):
        cycle = random_event_cycle(rng, eco.count)
        eco.clock(cycle)
        frozen.clock(cycle)
        overruns += eco.flag(ke.OVERRUN)
        if ((frozen.count, frozen.handled, frozen.irq, frozen.flags)
                != (eco.count, eco.handled, eco.irq, eco.flags & 0x3F)):
            bad.append('cycle %d: frozen %08x, ECO %08x' % (index, frozen.status_word(), eco.status_word()))
        if frozen.status_word() & (1 << 14) or frozen.found():
            bad.append('cycle %d: frozen status bit 14 set' % index)
    if not overruns:
        bad.append('the random cycles never set OVERRUN')
    return bad


def random_event_cycle(rng, count):
    """One random cycle. IRQ_CLEAR and reset are rare, so that runs of 256
    unhandled events are common."""
    if rng.random() < 0.001:
        return ke.Cycle(reset=True)
    step_end = rng.random() < 0.4
    fields = {'step_end': step_end, 'pivot': step_end and rng.random() < 0.2,
              'nonfinite': rng.random() < 0.05}
    if rng.random() < 0.5:
        fields['packet_error'] = rng.choice(ke.PACKET_ERRORS)
    decoded = rng.random()
    if decoded < 0.002:
        fields['irq_clear'] = rng.getrandbits(8)
    elif decoded < 0.005:
        fields['irq_clear'] = count
    elif decoded < 0.015:
        fields['error_write'] = rng.choice([0x40, 0x7F, 0xFFFFFFC0, rng.getrandbits(32)])
    if 'irq_clear' in fields or 'error_write' in fields:
        if 'packet_error' in fields:
            fields['packet_error'] = ke.LONG
    return ke.Cycle(**fields)


class ReferenceEvents:
    """The rule as the count stepping through each number up to its new
    value, with the finding kept for one edge, one flag a list entry and
    the status word built as text."""

    def __init__(self, overrun=True):
        self.overrun = overrun
        self.restart()

    def restart(self):
        self.count = 0
        self.handled = 0
        self.flags = [False] * 7
        self.reached = False

    def edge(self, cycle):
        if cycle.reset:
            self.restart()
            return
        events = int(cycle.step_end) + int(cycle.packet_error is not None)
        if cycle.irq_clear is not None:
            self.handled = cycle.irq_clear
        steps = [(self.count + k) % 256 for k in range(1, events + 1)]
        found = set()
        if cycle.step_end and cycle.pivot:
            found.add(0)
        if cycle.nonfinite:
            found.add(1)
        if cycle.packet_error is not None:
            found.add(cycle.packet_error)
        if self.reached:
            found.add(6)
        self.reached = self.overrun and self.handled in steps
        written = cycle.error_write if cycle.error_write is not None else 0
        for flag in range(7 if self.overrun else 6):
            if (written >> flag) & 1:
                self.flags[flag] = False
        for flag in found:
            self.flags[flag] = True
        self.count = (self.count + events) % 256

    def status(self):
        flags = ''.join('1' if self.flags[flag] else '0' for flag in range(5, -1, -1))
        overrun = self.flags[6] or self.reached
        text = '{:08b}{:08b}0{:d}{}00000{}{:d}'.format(self.count, self.handled, overrun, flags,
                                                       '00', self.count != self.handled)
        return int(text, 2)


@check
def overrun_random_against_reference(count):
    rng = random.Random(32)
    bad = []
    for overrun in (True, False):
        model = ke.EventLogic(overrun)
        reference = ReferenceEvents(overrun)
        sets = 0
        for index in range(count):
            cycle = random_event_cycle(rng, model.count)
            before = model.flag(ke.OVERRUN)
            model.clock(cycle)
            reference.edge(cycle)
            sets += model.flag(ke.OVERRUN) and not before
            if model.status_word() != reference.status() or model.flag(ke.OVERRUN) != reference.flags[6]:
                bad.append('overrun %s, cycle %d %r: status %08x, reference %08x, OVERRUN held %d, reference %d'
                           % (overrun, index, cycle, model.status_word(), reference.status(),
                              model.flag(ke.OVERRUN), reference.flags[6]))
                break
        if overrun and sets < count // 2000:
            bad.append('OVERRUN set only %d times in %d random cycles' % (sets, count))
    return bad


CYCLE_FILE = """# 256 unhandled events, then the cases of one cycle
254 class
step long            # two events at 254 unhandled
error=0x40           # clear in the cycle of the finding
error=0x40
2 step
clear=1 step         # clear with the count held
pivot field nonfinite
error=0xFFFFFFC0
reset
clear=1
class                # the count reaches the handled number
reset                # in the cycle of the finding
idle
"""


@check
def overrun_cycle_file():
    bad = []
    cycles = ke.read_cycles(CYCLE_FILE.splitlines())
    want = ([ke.Cycle(packet_error=ke.CLASS)] * 254 +
            [ke.Cycle(step_end=True, packet_error=ke.LONG), ke.Cycle(error_write=0x40),
             ke.Cycle(error_write=0x40), ke.Cycle(step_end=True), ke.Cycle(step_end=True),
             ke.Cycle(irq_clear=1, step_end=True),
             ke.Cycle(step_end=True, pivot=True, packet_error=ke.FIELD, nonfinite=True),
             ke.Cycle(error_write=0xFFFFFFC0), ke.Cycle(reset=True), ke.Cycle(irq_clear=1),
             ke.Cycle(packet_error=ke.CLASS), ke.Cycle(reset=True), ke.Cycle()])
    read = [repr(cycle) for cycle in cycles]
    listed = [repr(cycle) for cycle in want]
    if read != listed:
        first = next((i for i, (a, b) in enumerate(zip(read, listed)) if a != b), min(len(read), len(listed)))
        bad.append('cycle file read as %d cycles, expected %d, first difference at cycle %d'
                   % (len(read), len(listed), first))
    words = ke.status_words(cycles)
    expected = {253: 0xFE000401, 254: 0x00006400, 255: 0x00006400, 256: 0x00002400,
                257: 0x01002401, 258: 0x02002401, 259: 0x03012401, 260: 0x05012F01,
                261: 0x05012F01, 262: 0x00000000, 263: 0x00010001, 264: 0x01014400,
                265: 0x00000000, 266: 0x00000000}
    for index, word in expected.items():
        if index >= len(words) or words[index] != word:
            bad.append('cycle %d: status %s, expected %08x'
                       % (index, '%08x' % words[index] if index < len(words) else 'none', word))
    frozen = ke.status_words(cycles, overrun=False)
    if (frozen[254], frozen[255], frozen[261], frozen[264]) != (0x2400, 0x2400, 0x05012F01, 0x01010400):
        bad.append('frozen design: status %08x, %08x, %08x, %08x'
                   % (frozen[254], frozen[255], frozen[261], frozen[264]))

    script = os.path.join(HERE, 'kcp_events.py')
    for flags, reference in (([], words), (['--frozen'], frozen)):
        run = subprocess.run([sys.executable, script] + flags, input=CYCLE_FILE,
                             capture_output=True, text=True)
        printed = run.stdout.split()
        if run.returncode != 0 or printed != ['%08x' % word for word in reference]:
            bad.append('kcp_events.py %s: exit %d, %d lines, first difference at %s'
                       % (' '.join(flags), run.returncode, len(printed),
                          next((i for i, (a, b) in enumerate(zip(printed, reference))
                                if a != '%08x' % b), None)))
    for line in ('clear=3 error=1', 'class field', 'step pivot', 'short clear=0', 'bogus',
                 'clear=256', 'error=0x100000000'):
        try:
            ke.parse_line(line)
            bad.append('%r taken as a cycle' % line)
        except ValueError:
            pass
    run = subprocess.run([sys.executable, script], input='class\nclass field\n',
                         capture_output=True, text=True)
    if run.returncode == 0:
        bad.append('kcp_events.py passed a cycle with two packet errors')
    return bad


# ---------------------------------------------------------------------------
# Runner
# ---------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--quick', action='store_true')
    args = parser.parse_args()
    sizes = {
        'fma_random_against_fractions': 8000 if args.quick else 40000,
        'fma_random_against_libm': 5000 if args.quick else 40000,
        'rsqrt_accuracy': 500 if args.quick else 3000,
        'cholesky_accuracy': 40 if args.quick else 200,
        'program_against_loops': 40 if args.quick else 400,
        'step_against_flat': 3 if args.quick else 8,
        'floor_comparison': 2000 if args.quick else 20000,
        'overrun_random_against_reference': 20000 if args.quick else 200000,
    }
    passed = failed = 0
    for function in CHECKS:
        name = function.__name__
        try:
            if name in sizes:
                problems = function(sizes[name])
            else:
                problems = function()
        except Exception:
            problems = ['crashed:\n' + traceback.format_exc()]
        if problems:
            failed += 1
            print('FAIL %s' % name)
            for problem in problems[:10]:
                print('     %s' % problem)
        else:
            passed += 1
            print('pass %s' % name)
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
