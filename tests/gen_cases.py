#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_cases.py : case records of the top-level testbench
# ---------------------------------------------------------------------------
"""Writes tests/cases/NAME.hex, the inputs and model results that the runs of
tests/kcp_top_tb.sv read with $readmemh.

A file holds a word with 0x4B43 in its upper half and the record count in its
lower half, then the records. A record is a control word, then F, Q (24x24),
H (8x24), R (8x8), the P before the step and the model's P after it (24x24),
all row-major. The control word holds n in [4:0], m in [11:8], one bit per
matrix that the host loads before the step in [20:16] (F, Q, H, R, P), the
pivot error in [24] and a non-finite lane result in [25].

A chain that sets the lanes' FLOOR register also writes NAME_values.hex: a
word with 0x464C in its upper half and the record count in its lower half,
then for each record the FLOOR word that its step runs with. That is the
last word written ahead of its STEP_START in the input stream, or the reset
value 0xFF800000 where none was written since reset.

A chain of steps with pivot errors also writes NAME_cycles.hex: a word with
0x4359 in its upper half and the record count in its lower half, then for
each record the cycle model's count of its step in [31:16] and, for a step
with a pivot error, the model's error cycle in [15:0]. Both count from the
cycle in which the STEP_START header is accepted.

    python3 tests/gen_cases.py            # every file
    python3 tests/gen_cases.py pivots     # one file
"""

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / 'model'))

import kcp_model as km                       # noqa: E402
import kcp_schedule as sched                 # noqa: E402
from kcp_fp32 import to_bits, to_float       # noqa: E402

CASES = ROOT / 'tests' / 'cases'
MAGIC = 0x4B43
FLOOR_MAGIC = 0x464C
CYCLE_MAGIC = 0x4359
COLUMNS = 2
MATRICES = ('F', 'Q', 'H', 'R', 'P')
SHAPES = {'F': (24, 24), 'Q': (24, 24), 'H': (8, 24), 'R': (8, 8), 'P': (24, 24)}
MAX_RECORDS = 12

POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
POS_INF = 0x7F800000
NAN = 0x7FC00000
MIN_NORMAL = 0x00800000
MAX_FINITE = 0x7F7FFFFF
SUBNORMAL = 0x00000001
ONE = 0x3F800000
BELOW_ONE = 0x3F7FFFFF
ABOVE_ONE = 0x3F800001


# ---------------------------------------------------------------------------
# Matrices
# ---------------------------------------------------------------------------

def zeros(name):
    rows, cols = SHAPES[name]
    return [[POS_ZERO] * cols for _ in range(rows)]


def from_values(name, values):
    """Bit patterns of a matrix of Python floats, zero outside values."""
    out = zeros(name)
    for r, row in enumerate(values):
        for c, value in enumerate(row):
            out[r][c] = to_bits(value)
    return out


def symmetric(values):
    size = len(values)
    return [[values[min(r, c)][max(r, c)] for c in range(size)] for r in range(size)]


def transition(rng, n, spread=0.05):
    return from_values('F', [[(1.0 if r == c else 0.0) + rng.uniform(-spread, spread)
                              for c in range(n)] for r in range(n)])


def covariance(rng, name, size, scale, floor):
    """A symmetric positive definite matrix L L^T / size + floor I."""
    lower = [[rng.uniform(-1.0, 1.0) * scale for _ in range(size)] for _ in range(size)]
    values = [[sum(lower[r][k] * lower[c][k] for k in range(size)) / size
               + (floor if r == c else 0.0) for c in range(size)] for r in range(size)]
    return from_values(name, symmetric(values))


def measurement(rng, m, n):
    return from_values('H', [[rng.uniform(-1.0, 1.0) for _ in range(n)] for _ in range(m)])


def noise(rng, m, padding=False):
    """Measurement noise; with padding, the unread elements of its tiles hold junk."""
    out = covariance(rng, 'R', m, 0.3, 0.5)
    if padding:
        limit = 4 * ((m + 3) // 4)
        for r in range(limit):
            for c in range(limit):
                if r >= m or c >= m:
                    out[r][c] = to_bits(rng.uniform(-4.0, 4.0))
    return out


# ---------------------------------------------------------------------------
# Records
# ---------------------------------------------------------------------------

def tiles(count):
    return (count + 3) // 4


def finite_check(result, n, m):
    """True when a lane writes an infinite or NaN element in this step."""
    big, small = tiles(n), tiles(m)
    areas = [('A', big, big, False), ('Pp', big, big, True), ('U', big, small, False),
             ('S', small, small, True)]
    if not result['pivot_error']:
        areas += [('K', big, small, False), ('unclamped', big, big, True)]
    for name, rows, cols, upper in areas:
        matrix = result[name]
        for i in range(rows):
            for j in range(i if upper else 0, cols):
                for word in km.tile(matrix, i, j):
                    if word is not None and (word >> 23) & 0xFF == 0xFF:
                        return True
    return False


class Chain:
    """Steps run one after another, as the bench runs them."""

    def __init__(self):
        self.records = []
        self.current = {}
        self.loaded_for = {}
        self.p = None
        self.lanes = km.LaneConfig()
        self.floor = km.FLOOR_RESET
        self.floor_used = False
        self.cycles = None

    def reset(self):
        """Host reset: the lane registers return to their reset values, and
        the next step must load every matrix."""
        self.lanes.reset()
        self.floor = km.FLOOR_RESET
        self.current = {}
        self.loaded_for = {}
        self.p = None
        self.floor_used = True

    def preview(self, n, m, floor=km.FLOOR_RESET, **new):
        """The model's result of a step on these matrices, without a record."""
        matrices = dict(self.current)
        matrices.update(new)
        p_in = new['P'] if 'P' in new else self.p
        return km.step(matrices['F'], p_in, matrices['Q'], matrices['H'], matrices['R'], n, m,
                       floor=floor)

    def step(self, n, m, expect_pivot=False, expect_nonfinite=False, floor=None, **new):
        if floor is not None:
            self.lanes.write(km.FLOOR, floor)
            self.floor = floor
            self.floor_used = True
        loads = set(new)
        matrices = dict(self.current)
        matrices.update(new)
        p_in = new['P'] if 'P' in new else self.p

        # a kept matrix must hold the tiles and zero padding of this size
        for name in MATRICES:
            size = (n, m) if name in ('H', 'R') else n
            if name in loads:
                self.loaded_for[name] = size
            elif self.loaded_for.get(name) != size:
                raise ValueError('record %d keeps %s from a step of another size' % (len(self.records), name))

        result = km.step(matrices['F'], p_in, matrices['Q'], matrices['H'], matrices['R'], n, m,
                         floor=self.lanes.floor)
        if result['pivot_error'] != expect_pivot:
            raise ValueError('record %d: pivot error %s, expected %s'
                             % (len(self.records), result['pivot_error'], expect_pivot))
        nonfinite = finite_check(result, n, m)
        if expect_nonfinite is not None and nonfinite != expect_nonfinite:
            raise ValueError('record %d: non-finite lane result %s, expected %s'
                             % (len(self.records), nonfinite, expect_nonfinite))

        control = n | (m << 8) | (int(result['pivot_error']) << 24) | (int(nonfinite) << 25)
        for bit, name in enumerate(MATRICES):
            if name in loads:
                control |= 1 << (16 + bit)
        self.records.append((control, matrices, p_in, result['P'], self.floor))
        if self.cycles is not None:
            self.cycles.append(model_cycles(result, n, m))
        self.current = {k: v for k, v in matrices.items() if k != 'P'}
        self.p = result['P']
        self.loaded_for['P'] = n
        return result

    def count_cycles(self):
        """Records the cycle model's figures of every step from here on."""
        if self.records:
            raise ValueError('cycle figures must cover the whole chain')
        self.cycles = []

    def keep(self, n, m):
        """Takes the kept H and R as loaded for m measurements. The rows of H
        at and beyond m must be zero, and the padding of R finite."""
        for name, limit in (('H', 4 * tiles(m)), ('R', 4 * tiles(m))):
            if name not in self.current:
                raise ValueError('%s was never loaded' % name)
            matrix = self.current[name]
            for r in range(limit):
                for c in range(4 * tiles(n) if name == 'H' else limit):
                    word = matrix[r][c]
                    if name == 'H' and r >= m and word != POS_ZERO:
                        raise ValueError('H row %d is not zero for m = %d' % (r, m))
                    if name == 'R' and (word >> 23) & 0xFF == 0xFF:
                        raise ValueError('R(%d, %d) is not finite' % (r, c))
            self.loaded_for[name] = (n, m)

    def write(self, name):
        if not 1 <= len(self.records) <= MAX_RECORDS:
            raise ValueError('%s: %d records' % (name, len(self.records)))
        lines = ['// %s.hex: case records of the top-level testbench' % name,
                 '// generated by tests/gen_cases.py from the reference model; do not edit',
                 '%08x' % (MAGIC << 16 | len(self.records))]
        for control, matrices, p_in, p_out, _ in self.records:
            lines.append('%08x' % control)
            for matrix in (matrices['F'], matrices['Q'], matrices['H'], matrices['R'], p_in, p_out):
                for row in matrix:
                    lines.extend('%08x' % word for word in row)
        CASES.mkdir(parents=True, exist_ok=True)
        (CASES / (name + '.hex')).write_text('\n'.join(lines) + '\n')
        if self.floor_used:
            lines = ['// %s_values.hex: FLOOR word of each case record in %s.hex' % (name, name),
                     '// generated by tests/gen_cases.py; do not edit',
                     '%08x' % (FLOOR_MAGIC << 16 | len(self.records))]
            lines.extend('%08x' % record[4] for record in self.records)
            (CASES / (name + '_values.hex')).write_text('\n'.join(lines) + '\n')
        if self.cycles is not None:
            lines = ['// %s_cycles.hex: cycle model figures of each case record in %s.hex' % (name, name),
                     '// generated by tests/gen_cases.py from the cycle model; do not edit',
                     '%08x' % (CYCLE_MAGIC << 16 | len(self.records))]
            lines.extend('%08x' % word for word in self.cycles)
            (CASES / (name + '_cycles.hex')).write_text('\n'.join(lines) + '\n')


def failing_pivot(result, m):
    """Number of the first pivot that fails, or None."""
    if not result['pivot_error']:
        return None
    s8 = [[POS_ZERO if word is None else word for word in row] for row in result['S']]
    for size in range(1, m + 1):
        if km.cholesky_inverse(s8, size)[1]:
            return size - 1
    raise ValueError('no pivot below m = %d fails' % m)


PROGRAM = None


def model_cycles(result, n, m):
    """Cycle model word of one record: step count and error cycle."""
    global PROGRAM
    if PROGRAM is None:
        PROGRAM = sched.program_summary()
    pivot = failing_pivot(result, m)
    step = sched.simulate(n, m, COLUMNS, PROGRAM, pivot)
    error = 0 if pivot is None else step.error
    if not 0 < step.irq < 1 << 16 or not 0 <= error < step.irq:
        raise ValueError('cycle model: step %d cycles, error cycle %d' % (step.irq, error))
    return step.irq << 16 | error


def inputs(rng, n, m, padding=False):
    """A full set of matrices for a step of n states and m measurements."""
    return {'F': transition(rng, n), 'Q': covariance(rng, 'Q', n, 0.05, 0.01),
            'H': measurement(rng, m, n), 'R': noise(rng, m, padding),
            'P': covariance(rng, 'P', n, 1.0, 0.5)}


def infinite_inputs(rng):
    """n = 4, m = 1: P = Q - K U^T overflows to -inf in element (1, 1)."""
    values = [[1.0, -3.0e38, 0.0, 0.0], [-3.0e38, 1.0, 0.0, 0.0], [0.0, 0.0, 1.0, 0.0], [0.0, 0.0, 0.0, 1.0]]
    return {'F': zeros('F'), 'Q': from_values('Q', values), 'H': from_values('H', [[1.0, 0.0, 0.0, 0.0]]),
            'R': from_values('R', [[1.0]]), 'P': covariance(rng, 'P', 4, 1.0, 0.5)}


def rounding_inputs():
    """n = 24, m = 1, F = I, Q = 0, H picking state 0 and S = 1, so that the
    update gives P(r, c) = fma(-v(r), v(c), P(r, c)) for v the first column
    of P, in the first multiply-add of each element.

    v(x) is 1 + 2^-23 for odd x and 1.5 + 2^-q(x) for even x, times a power of
    two. Where r and c differ in parity, the addend's leading one lies 50 + q
    bits below the product's and its only other bit lies just past the sum's
    window. The exact result is then just below a tie and rounds down, while
    dropping that bit gives a tie that rounds up. Where r and c are both 3
    modulo 4 the product overflows to -inf, and the three multiply-adds that
    follow have zero products and must keep that sign. Elsewhere the addend
    is the rounded product, which leaves its rounding error.
    """
    shifts = [2, 5, 8, 12, 16, 19, 22]

    def significand(x):
        return 1.0 + 2.0 ** -23 if x % 2 else 1.5 + 2.0 ** -shifts[x // 2 % 7]

    def scale(x):
        return 66 if x % 4 == 3 else x % 5 - 2

    values = [0.5] + [significand(x) * 2.0 ** scale(x) for x in range(1, 24)]
    p = [[0.0] * 24 for _ in range(24)]
    for x in range(24):
        p[0][x] = p[x][0] = values[x]
    for r in range(1, 24):
        for c in range(r, 24):
            if r % 4 == 3 and c % 4 == 3:
                p[r][c] = 1.0
            elif (r + c) % 2:
                q = shifts[(r if r % 2 == 0 else c) // 2 % 7]
                p[r][c] = (1.0 + 2.0 ** (q - 24)) * 2.0 ** (scale(r) + scale(c) - 23 - q)
            else:
                p[r][c] = to_float(to_bits(values[r] * values[c]))
            p[c][r] = p[r][c]
    identity = [[1.0 if r == c else 0.0 for c in range(24)] for r in range(24)]
    return {'F': from_values('F', identity), 'Q': zeros('Q'), 'H': from_values('H', [[1.0]]),
            'R': from_values('R', [[0.5]]), 'P': from_values('P', p)}


def check_rounding(result, inputs):
    """The step must reach phase 7 with K and U equal to the first column of P."""
    first = [row[0] for row in inputs['P']]
    if result['Pp'] != inputs['P']:
        raise ValueError('rounding record: P\' differs from P')
    if [row[0] for row in result['U']] != first or [row[0] for row in result['K']] != first:
        raise ValueError('rounding record: K or U differs from the first column of P')


def pivot_noise(value, m=1, off_diagonal=None):
    out = zeros('R')
    for r in range(m):
        out[r][r] = to_bits(1.0)
    out[0][0] = value
    if off_diagonal is not None:
        out[0][1] = out[1][0] = to_bits(off_diagonal)
    return out


# ---------------------------------------------------------------------------
# Diagonal floor
# ---------------------------------------------------------------------------

# Rows whose update overflows, as u(r, 0), u(r, 1) and P'(r, r). With
# S^-1 close to 16 [[1, -1], [-1, 2]] the update adds -K(r, 0) u(r, 0) and
# then -K(r, 1) u(r, 1).
OVERFLOWS = {
    # +1.4e34 takes the largest finite number past the rounding limit
    'pinf': (1.0e16, 1.0e17, MAX_FINITE),
    # -1.6e41, then a zero product
    'ninf': (1.0e20, 0.0, ONE),
    # K(r, 0) and K(r, 1) overflow, and K(r, 1) meets u(r, 1) = 0
    'nan': (1.0e38, 0.0, ONE),
}
OVERFLOW_RESULTS = {'pinf': POS_INF, 'ninf': 0xFF800000, 'nan': NAN}

# Diagonal before the floor, by row. Rows 0 and 1 are the measured states,
# which update to +0; every other row is set alone.
FLOOR_ROWS = {
    22: {4: BELOW_ONE, 8: ONE, 12: ABOVE_ONE, 16: 'pinf', 20: MAX_FINITE,
         5: ONE, 9: ABOVE_ONE, 13: BELOW_ONE, 17: 'ninf', 21: 0xC0400000,
         2: ABOVE_ONE, 6: BELOW_ONE, 10: ONE, 14: 'nan', 18: MIN_NORMAL,
         3: NEG_ZERO, 7: ABOVE_ONE, 11: BELOW_ONE, 15: ONE, 19: POS_ZERO},
    10: {2: 0xC0400000, 3: NEG_ZERO, 4: 'ninf', 5: BELOW_ONE, 6: POS_ZERO, 7: MIN_NORMAL,
         8: 'pinf', 9: 'nan'},
}


def floor_inputs(rng, n, rows=None):
    """n states and m = 2, with F = 0, H picking states 0 and 1 and S = R.

    The update of row r is then P(r, r) = P'(r, r) - K(r, :) u(r, :) with
    P' = Q and u(r, c) = Q(r, c), so Q sets every diagonal element of the
    new P. A -0 survives the predict only where F's row holds -0 throughout.
    Each row that the update leaves alone gets a negative element, below
    every floor, in the column of the next such row.
    """
    F = zeros('F')
    Q = zeros('Q')
    H = from_values('H', [[1.0], [0.0, 1.0]])
    R = from_values('R', [[0.125, 0.0625], [0.0625, 0.0625]])
    rows = FLOOR_ROWS[n] if rows is None else rows
    for r, kind in rows.items():
        if kind in OVERFLOWS:
            first, second, start = OVERFLOWS[kind]
            Q[r][0] = Q[0][r] = to_bits(first)
            Q[r][1] = Q[1][r] = to_bits(second)
            Q[r][r] = start
        else:
            Q[r][r] = kind
            if kind == NEG_ZERO:
                F[r] = [NEG_ZERO] * (4 * tiles(n)) + [POS_ZERO] * (24 - 4 * tiles(n))
    direct = [r for r in sorted(rows) if rows[r] not in OVERFLOWS]
    for first, second in zip(direct, direct[1:]):
        Q[first][second] = Q[second][first] = to_bits(-0.5 - first)
    return {'F': F, 'Q': Q, 'H': H, 'R': R, 'P': covariance(rng, 'P', n, 1.0, 0.5)}


def check_floor_rows(result, n, rows=None):
    """The new P before the floor must hold the diagonal that FLOOR_ROWS sets."""
    rows = FLOOR_ROWS[n] if rows is None else rows
    for r in range(4 * tiles(n)):
        want = rows.get(r, POS_ZERO)
        want = OVERFLOW_RESULTS.get(want, want)
        if result['unclamped'][r][r] != want:
            raise ValueError('floor rows, n = %d: P(%d, %d) = %08x before the floor, expected %08x'
                             % (n, r, r, result['unclamped'][r][r], want))


def clamped_count(result):
    return sum(1 for new, old in zip(sum(result['P'], []), sum(result['unclamped'], []))
               if new != old)


def check_levels(result, n, floor):
    """Every diagonal position r mod 4 has an element below, at and above the floor."""
    for position in range(4):
        seen = set()
        for r in range(position, n, 4):
            x = result['unclamped'][r][r]
            if not km.is_nan(x):
                order = km.compare_key(x) - km.compare_key(floor)
                seen.add((order > 0) - (order < 0))
        if seen != {-1, 0, 1}:
            raise ValueError('diagonal position %d: relations %s to floor %08x' % (position, seen, floor))


def exposed_phases(result, floor):
    """Phases besides the update in which a clamp of the diagonal tiles (2, 4)
    or of any job's column 0 (1, 3, 6) would change an element."""
    names = {1: 'A', 2: 'Pp', 3: 'U', 4: 'S', 6: 'K'}
    found = set()
    for job in result['jobs']:
        if job.phase not in names or (job.phase in (2, 4) and not job.diagonal):
            continue
        words = km.tile(result[names[job.phase]], job.row, job.column)
        if any(km.clamp(words[5 * r], floor) != words[5 * r] for r in range(4)):
            found.add(job.phase)
    return found


def median_diagonal(result, n):
    values = sorted((result['unclamped'][r][r] for r in range(n)), key=to_float)
    return values[n // 2]


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def workload(rng):
    chain = Chain()
    chain.step(24, 8, **inputs(rng, 24, 8))
    for _ in range(2):
        chain.step(24, 8, F=transition(rng, 24), Q=covariance(rng, 'Q', 24, 0.05, 0.01))
    return chain


def measurements(rng):
    chain = Chain()
    chain.step(22, 1, **inputs(rng, 22, 1, padding=True))
    chain.step(22, 4, F=transition(rng, 22), Q=covariance(rng, 'Q', 22, 0.05, 0.01),
               H=measurement(rng, 4, 22), R=noise(rng, 4))
    chain.step(22, 5, H=measurement(rng, 5, 22), R=noise(rng, 5, padding=True))
    chain.step(22, 8, F=transition(rng, 22), Q=covariance(rng, 'Q', 22, 0.05, 0.01),
               H=measurement(rng, 8, 22), R=noise(rng, 8))
    return chain


def pivots(rng):
    chain = Chain()
    start = inputs(rng, 8, 1)
    start['H'] = zeros('H')
    chain.step(8, 1, expect_pivot=True, expect_nonfinite=False, **dict(start, R=pivot_noise(POS_ZERO)))
    chain.step(8, 1, expect_pivot=True, expect_nonfinite=False, R=pivot_noise(to_bits(-1.0)))
    chain.step(8, 1, expect_pivot=True, expect_nonfinite=True, R=pivot_noise(POS_INF))
    chain.step(8, 1, expect_pivot=True, expect_nonfinite=True, R=pivot_noise(NAN))
    chain.step(8, 1, expect_pivot=True, expect_nonfinite=False, R=pivot_noise(SUBNORMAL))
    chain.step(8, 1, expect_pivot=True, expect_nonfinite=False, R=pivot_noise(NEG_ZERO))
    chain.step(8, 2, expect_pivot=True, expect_nonfinite=False, H=zeros('H'),
               R=pivot_noise(to_bits(1.0), 2, 2.0))
    chain.step(8, 1, H=zeros('H'), R=pivot_noise(MIN_NORMAL))
    chain.step(8, 1, R=pivot_noise(MAX_FINITE))
    chain.step(8, 1, H=measurement(rng, 1, 8), R=noise(rng, 1))
    return chain


def single(rng, n, m):
    chain = Chain()
    chain.step(n, m, **inputs(rng, n, m))
    return chain


def meetings(rng):
    chain = Chain()
    chain.step(12, 4, **inputs(rng, 12, 4))
    chain.step(12, 4, F=transition(rng, 12), Q=covariance(rng, 'Q', 12, 0.05, 0.01),
               H=measurement(rng, 4, 12), R=noise(rng, 4))
    chain.step(8, 3, **inputs(rng, 8, 3))
    chain.step(8, 3, F=transition(rng, 8))
    infinite = infinite_inputs(rng)
    chain.step(4, 1, expect_nonfinite=True, **infinite)
    chain.step(4, 1, expect_nonfinite=True, P=infinite['P'])
    chain.step(8, 2, **inputs(rng, 8, 2))
    for _ in range(3):
        chain.step(8, 2, F=transition(rng, 8))
    return chain


def backpressure(rng):
    chain = Chain()
    chain.step(12, 3, **inputs(rng, 12, 3))
    chain.step(12, 3, F=transition(rng, 12), Q=covariance(rng, 'Q', 12, 0.05, 0.01))
    return chain


def malformed(rng):
    chain = Chain()
    chain.step(24, 8, **inputs(rng, 24, 8))
    chain.step(8, 2, **inputs(rng, 8, 2))
    return chain


def small(rng):
    chain = Chain()
    chain.step(1, 1, **inputs(rng, 1, 1))
    chain.step(4, 1, **inputs(rng, 4, 1))
    chain.step(4, 1, F=transition(rng, 4))
    chain.step(5, 1, **inputs(rng, 5, 1))
    chain.step(24, 1, **inputs(rng, 24, 1))
    chain.step(1, 8, **inputs(rng, 1, 8))
    chain.step(6, 3, **inputs(rng, 6, 3))
    rounding = rounding_inputs()
    check_rounding(chain.step(24, 1, expect_nonfinite=True, **rounding), rounding)
    return chain


def config(rng):
    chain = Chain()
    chain.step(4, 1, expect_nonfinite=True, **infinite_inputs(rng))
    chain.step(8, 2, **inputs(rng, 8, 2))
    return chain


def limits(rng):
    chain = Chain()
    infinite = infinite_inputs(rng)
    chain.step(4, 1, expect_nonfinite=True, **infinite)
    chain.step(4, 1, expect_nonfinite=True, P=infinite['P'])
    chain.step(4, 1, **inputs(rng, 4, 1))
    for _ in range(5):
        chain.step(4, 1, F=transition(rng, 4))
    return chain


# Diagonal after the floor, by floor and row, for the rows of FLOOR_ROWS[22]
FLOOR_OUTCOMES = {
    ONE: {3: ONE, 19: ONE, 17: ONE, 21: ONE, 4: ONE, 8: ONE, 12: ABOVE_ONE, 16: POS_INF, 14: NAN},
    POS_ZERO: {3: NEG_ZERO, 19: POS_ZERO, 17: POS_ZERO, 21: POS_ZERO, 18: MIN_NORMAL},
    SUBNORMAL: {3: NEG_ZERO, 19: POS_ZERO, 17: POS_ZERO, 21: POS_ZERO, 18: MIN_NORMAL},
    MAX_FINITE: {3: MAX_FINITE, 17: MAX_FINITE, 20: MAX_FINITE, 12: MAX_FINITE, 16: POS_INF, 14: NAN},
    MIN_NORMAL: {3: MIN_NORMAL, 19: MIN_NORMAL, 17: MIN_NORMAL, 18: MIN_NORMAL, 4: BELOW_ONE},
}


def floor_rules(rng):
    chain = Chain()
    wide = floor_inputs(rng, 22)
    check_floor_rows(chain.step(22, 2, expect_nonfinite=True, **wide), 22)
    for floor in (ONE, POS_ZERO, SUBNORMAL, POS_INF, MAX_FINITE, MIN_NORMAL):
        result = chain.step(22, 2, expect_nonfinite=True, floor=floor, P=wide['P'])
        if floor == ONE:
            check_levels(result, 22, floor)
        for r, want in FLOOR_OUTCOMES.get(floor, {}).items():
            if result['P'][r][r] != want:
                raise ValueError('floor %08x: P(%d, %d) = %08x, expected %08x'
                                 % (floor, r, r, result['P'][r][r], want))
        # +infinity is not finite, so it clamps nothing, although every
        # diagonal element but +infinity and NaN lies below it
        if floor == POS_INF:
            below = [r for r in range(24) if not km.is_nan(result['unclamped'][r][r])
                     and result['unclamped'][r][r] != POS_INF]
            if clamped_count(result) != 0 or len(below) < 20:
                raise ValueError('floor +infinity: %d clamped, %d below' % (clamped_count(result), len(below)))
        elif clamped_count(result) == 0:
            raise ValueError('floor %08x clamps nothing' % floor)

    narrow = floor_inputs(rng, 10)
    for number, floor in enumerate((0x807FFFFF, NEG_ZERO, 0x7F800001, 0x40000000, 0xFF800000)):
        new = narrow if number == 0 else {'P': narrow['P']}
        result = chain.step(10, 2, expect_nonfinite=True, floor=floor, **new)
        check_floor_rows(result, 10)
        if (clamped_count(result) > 0) != (floor == 0x40000000):
            raise ValueError('floor %08x clamps %d elements' % (floor, clamped_count(result)))
    return chain


def floor_steps(rng):
    chain = Chain()

    # written before and between steps; the second floor is one unit in the
    # last place above the smallest diagonal element of S
    start = inputs(rng, 24, 8)
    floor = median_diagonal(chain.preview(24, 8, **start), 24)
    first = chain.step(24, 8, floor=floor, **start)
    exposed = exposed_phases(first, floor)
    kept = {'F': transition(rng, 24), 'Q': covariance(rng, 'Q', 24, 0.05, 0.01)}
    preview = chain.preview(24, 8, **kept)
    floor = min((preview['S'][r][r] for r in range(8)), key=to_float) + 1
    second = chain.step(24, 8, floor=floor, **kept)
    exposed |= exposed_phases(second, floor)
    if exposed != {1, 2, 3, 4, 6}:
        raise ValueError('a clamp in phases %s would go unseen' % ({1, 2, 3, 4, 6} - exposed))

    # the packet for record 3 arrives while record 2 runs
    during = inputs(rng, 8, 2)
    old = chain.step(8, 2, **during)
    after = {'F': transition(rng, 8)}
    floor = median_diagonal(chain.preview(8, 2, **after), 8)
    if chain.preview(8, 2, floor=floor, **during)['P'] == old['P']:
        raise ValueError('record 2 gives the same P under the floor of record 3')
    chain.step(8, 2, floor=floor, **after)

    # reset returns FLOOR to its reset value
    again = inputs(rng, 8, 2)
    floor = median_diagonal(chain.preview(8, 2, **again), 8)
    previous = chain.floor
    clamped = chain.step(8, 2, floor=floor, **again)
    if clamped_count(clamped) == 0 or floor == previous:
        raise ValueError('the floor before the reset test is not new or clamps nothing')
    chain.reset()
    if chain.step(8, 2, **again)['P'] == clamped['P']:
        raise ValueError('the step after reset gives the clamped P')
    if chain.step(8, 2, floor=floor, P=again['P'])['P'] != clamped['P']:
        raise ValueError('the floor written after reset gives another P')

    # a clamped -inf, as the lanes' non-finite check sees it
    infinite = infinite_inputs(rng)
    for number, floor in enumerate((ONE, 0x007FFFFF, NAN)):
        new = infinite if number == 0 else {'P': infinite['P']}
        result = chain.step(4, 1, expect_nonfinite=True, floor=floor, **new)
        if result['unclamped'][1][1] != 0xFF800000:
            raise ValueError('infinite inputs: P(1, 1) is %08x before the floor' % result['unclamped'][1][1])
        # The clamped element must be the step's only non-finite result, so
        # that NONFINITE shows the check reading it before the floor.
        if floor == ONE and finite_check(dict(result, unclamped=result['P']), 4, 1):
            raise ValueError('infinite inputs: a non-finite result is left after the floor')
        want = {ONE: ONE, 0x007FFFFF: POS_ZERO, NAN: 0xFF800000}[floor]
        if result['P'][1][1] != want:
            raise ValueError('floor %08x: P(1, 1) = %08x' % (floor, result['P'][1][1]))

    # a pivot error writes no P, so nothing is clamped
    start = inputs(rng, 8, 1)
    start['H'] = zeros('H')
    start['R'] = pivot_noise(POS_ZERO)
    floor = to_bits(2.0)
    if all(to_float(start['P'][r][r]) >= 2.0 for r in range(8)):
        raise ValueError('pivot record: no diagonal element of P below the floor')
    chain.step(8, 1, expect_pivot=True, floor=floor, **start)

    # a negative floor
    result = chain.step(4, 1, expect_nonfinite=True, floor=0xBF800000, **infinite_inputs(rng))
    if clamped_count(result) != 0:
        raise ValueError('a negative floor clamped %d elements' % clamped_count(result))
    return chain


# Written by the bench where the record's step must not see it: first of two
# floor packets, and the floor that a reset clears
DECOY_FLOOR = MAX_FINITE


def changes(chain, result, n, m, floor, **new):
    """True when the step that gave result would give another P under floor."""
    return chain.preview(n, m, floor=floor, **new)['P'] != result['P']


def floor_order(rng):
    chain = Chain()

    # the packet for record 2 waits behind the STEP_START of record 1
    start = inputs(rng, 8, 2)
    first = median_diagonal(chain.preview(8, 2, **start), 8)
    chain.step(8, 2, floor=first, **start)
    queued = {'F': transition(rng, 8)}
    second = to_bits(to_float(first) * 1.5)
    if not changes(chain, chain.preview(8, 2, floor=first, **queued), 8, 2, second, **queued):
        raise ValueError('record 1 gives the same P under the floor of record 2')
    chain.step(8, 2, **queued)
    after = {'F': transition(rng, 8)}
    if not changes(chain, chain.preview(8, 2, floor=second, **after), 8, 2, first, **after):
        raise ValueError('record 2 gives the same P under the floor of record 1')
    chain.step(8, 2, floor=second, **after)

    # STEP_START right behind the floor packet
    direct = {'F': transition(rng, 8)}
    floor = median_diagonal(chain.preview(8, 2, **direct), 8)
    if floor == second or not changes(chain, chain.preview(8, 2, floor=floor, **direct), 8, 2, second, **direct):
        raise ValueError('record 3 gives the same P under the floor of record 2')
    chain.step(8, 2, floor=floor, **direct)

    # two floor packets before a step, then a CHECK packet
    twice = {'F': transition(rng, 8)}
    floor = median_diagonal(chain.preview(8, 2, **twice), 8)
    result = chain.preview(8, 2, floor=floor, **twice)
    for other in (DECOY_FLOOR, km.FLOOR_RESET, chain.floor):
        if floor == other or not changes(chain, result, 8, 2, other, **twice):
            raise ValueError('record 4 gives the same P under floor %08x' % other)
    chain.step(8, 2, floor=floor, **twice)

    # reset in a floor write, after it and in a step; nothing is clamped
    chain.reset()
    cleared = inputs(rng, 4, 1)
    if not changes(chain, chain.preview(4, 1, **cleared), 4, 1, DECOY_FLOOR, **cleared):
        raise ValueError('record 5 gives the same P under the floor that reset clears')
    chain.step(4, 1, **cleared)

    # The padding diagonal holds the floor, and the next step reads it as
    # zero would be read, since the padding of F is zero.
    padded = inputs(rng, 10, 2)
    floor = median_diagonal(chain.preview(10, 2, **padded), 10)
    result = chain.step(10, 2, floor=floor, **padded)
    if result['P'][10][10] != floor or result['P'][11][11] != floor:
        raise ValueError('record 6: the padding diagonal does not hold the floor')
    kept = {'F': transition(rng, 10)}
    zeroed = [list(row) for row in result['P']]
    zeroed[10][10] = zeroed[11][11] = POS_ZERO
    if chain.preview(10, 2, P=zeroed, **kept)['P'] != chain.preview(10, 2, **kept)['P']:
        raise ValueError('record 7 depends on the padding of its P')
    chain.step(10, 2, floor=km.FLOOR_RESET, **kept)

    # a NaN floor with sign bit 1
    infinite = infinite_inputs(rng)
    if not changes(chain, chain.preview(4, 1, **infinite), 4, 1, ONE, **infinite):
        raise ValueError('record 8 gives the same P under an enabled floor')
    result = chain.step(4, 1, expect_nonfinite=True, floor=0xFFFFFFFF, **infinite)
    if clamped_count(result) != 0:
        raise ValueError('floor ffffffff clamps %d elements' % clamped_count(result))

    # -inf, then NaN, on every diagonal position of every diagonal tile
    # The lanes write no NaN but 0x7FC00000, so a NaN with sign bit 1 never
    # reaches the comparison and no record can hold one.
    size = 16
    for kind, floor in (('ninf', ONE), ('nan', ONE), ('ninf', POS_ZERO)):
        rows = dict.fromkeys(range(2, size), kind)
        new = floor_inputs(rng, size, rows)
        if kind != 'ninf' or floor != ONE:
            new = {'Q': new['Q'], 'P': new['P']}
        result = chain.step(size, 2, expect_nonfinite=True, floor=floor, **new)
        check_floor_rows(result, size, rows)
        want = {'ninf': floor, 'nan': NAN}[kind]
        for r in range(2, size):
            if result['P'][r][r] != want:
                raise ValueError('floor %08x: P(%d, %d) = %08x, expected %08x'
                                 % (floor, r, r, result['P'][r][r], want))
    return chain


# ---------------------------------------------------------------------------
# Step end after a pivot error
# ---------------------------------------------------------------------------

def drain_inputs(rng):
    """n = 8, m = 2, with row 1 of H zero, so S(0, 1) = R(0, 1) = 100 and
    S(1, 1) = 1. Pivot 1 is then 1 - 10^4 / S(0, 0), which fails while S(0, 0)
    stays below 10^4. At m = 1 row 1 of H is padding and R(0, 1) and R(1, 1)
    are finite padding of R, so the same buffers give a normal step."""
    start = inputs(rng, 8, 2)
    start['H'] = measurement(rng, 1, 8)
    start['R'] = pivot_noise(to_bits(0.8), 2, 100.0)
    return start


def failing_step(chain, **new):
    if 'H' not in new:
        chain.keep(8, 2)
    result = chain.step(8, 2, expect_pivot=True, expect_nonfinite=None, **new)
    if failing_pivot(result, 2) != 1:
        raise ValueError('pivot %s fails, expected pivot 1' % failing_pivot(result, 2))
    return result


def normal_step(chain, **new):
    if 'H' not in new:
        chain.keep(8, 1)
    return chain.step(8, 1, **new)


def pivot_drain(rng):
    chain = Chain()
    chain.count_cycles()
    failing_step(chain, **drain_inputs(rng))
    normal_step(chain)
    return chain


def pivot_reset(rng):
    chain = Chain()
    chain.count_cycles()
    failing_step(chain, **drain_inputs(rng))
    # The bench resets the block in the drain, so the next step loads all
    chain.step(8, 1, **inputs(rng, 8, 1))
    return chain


def pivot_wait(rng):
    chain = Chain()
    chain.count_cycles()
    failing_step(chain, **drain_inputs(rng))
    normal_step(chain)
    failing_step(chain)
    normal_step(chain, P=covariance(rng, 'P', 8, 1.0, 0.5))
    return chain


FILES = {
    'workload': workload,
    'measurements': measurements,
    'pivots': pivots,
    'random_reset': lambda rng: single(rng, 8, 2),
    'meetings': meetings,
    'reset_beat': lambda rng: single(rng, 8, 2),
    'backpressure': backpressure,
    'malformed': malformed,
    'small': small,
    'config': config,
    'limits': limits,
    'floor': floor_rules,
    'floor_steps': floor_steps,
    'floor_order': floor_order,
    'pivot_drain': pivot_drain,
    'pivot_reset': pivot_reset,
    'pivot_wait': pivot_wait,
}


def main(names):
    for number, (name, build) in enumerate(FILES.items()):
        if names and name not in names:
            continue
        chain = build(random.Random(1000 + number))
        chain.write(name)
        print('%-13s %2d records' % (name, len(chain.records)))


if __name__ == '__main__':
    main(sys.argv[1:])
