# ---------------------------------------------------------------------------
# kcp_model.py : bit-exact reference model of one step
# ---------------------------------------------------------------------------
"""Bit-exact reference model of one Azores-KCP step.

Matrices are lists of rows of 32-bit FP32 patterns (Python ints). F, P and Q
are 24x24, H is 8x24 and R is 8x8. Only the upper tiles (i <= j) of P, Q and
R are read; a lower tile is taken as the transpose of its upper partner, and
a diagonal tile is read as stored.

    import kcp_model as km
    result = km.step(F, P, Q, H, R, n=24, m=8)
    if not result['pivot_error']:
        new_p = result['P']              # 24x24, symmetric
        tile_words = km.tile(new_p, 0, 1)  # 16 words, row-major

step() returns a dict with 'P', 'pivot_error', 'A' (24x24), 'Pp' (P',
24x24), 'U' (24x8), 'S' (8x8), 'Sinv' (8x8), 'K' (24x8), 'unclamped' (the
new P before the diagonal floor, 24x24) and 'jobs' (the job list of the
step). Elements of tiles that the step does not write are None. After a
pivot error 'P' and 'unclamped' are the input P, and 'Sinv' and 'K' are
None. In 'P', tiles at or beyond ceil(n/4) are copied from the input P.

The floor argument of step() is the lanes' FLOOR register. LaneConfig holds
the lane configuration registers as LANE_CONFIG packets leave them:

    lanes = km.LaneConfig()
    lanes.packet([0x70000001, 0x3F800000])        # FLOOR = 1.0
    result = km.step(F, P, Q, H, R, n=24, m=8, floor=lanes.floor)

to_bits_matrix() and to_float_matrix() convert whole matrices, and
to_bits_list() and to_float_list() convert lists of words.
"""

from kcp_fp32 import (fma, negate, is_nan, to_bits, to_float, to_bits_list,
                      to_float_list, POS_ZERO, ONE, HALF, SIGN)

# ---------------------------------------------------------------------------
# Sizes
# ---------------------------------------------------------------------------

STATES = 24
MEASUREMENTS = 8
STATE_TILES = 6
MEASUREMENT_TILES = 2

# ---------------------------------------------------------------------------
# Matrix and tile helpers
# ---------------------------------------------------------------------------


def to_bits_matrix(rows):
    return [[to_bits(v) for v in row] for row in rows]


def to_float_matrix(rows):
    return [[None if w is None else to_float(w) for w in row] for row in rows]


def empty(rows, cols):
    return [[None] * cols for _ in range(rows)]


def tile(matrix, i, j):
    """Tile (i, j) of a full matrix as 16 words, row-major."""
    return [matrix[4 * i + r][4 * j + c] for r in range(4) for c in range(4)]


def put_tile(matrix, i, j, words):
    for r in range(4):
        for c in range(4):
            matrix[4 * i + r][4 * j + c] = words[4 * r + c]


def transpose(words):
    return [words[4 * c + r] for r in range(4) for c in range(4)]


def upper_read(matrix, i, j):
    """Tile (i, j) of a symmetric matrix as the hardware reads it."""
    if i <= j:
        return tile(matrix, i, j)
    return transpose(tile(matrix, j, i))


def mirror(words):
    """Diagonal tile with each lower element set to its upper partner."""
    out = list(words)
    for r in range(4):
        for c in range(r):
            out[4 * r + c] = words[4 * c + r]
    return out


def put_symmetric(matrix, i, j, words):
    put_tile(matrix, i, j, words)
    if i != j:
        put_tile(matrix, j, i, transpose(words))


def ceil_tiles(count):
    return (count + 3) // 4


# ---------------------------------------------------------------------------
# Job list
# ---------------------------------------------------------------------------


class Job:
    """One job of the step: up to COLUMNS result tiles of one tile row."""

    def __init__(self, phase, row, column, count, ksteps, init, negate, diagonal,
                 floor=False):
        self.phase = phase
        self.row = row
        self.column = column
        self.count = count
        self.ksteps = ksteps
        self.init = init
        self.negate = negate
        self.diagonal = diagonal
        self.floor = floor

    def tiles(self):
        return [(self.row, self.column + c) for c in range(self.count)]

    def __repr__(self):
        return ('Job(phase=%d, row=%d, column=%d, count=%d, ksteps=%d)'
                % (self.phase, self.row, self.column, self.count, self.ksteps))


# phase: (upper result, rows, columns, k steps, init, negate)
def _phase_shapes(state_tiles, measurement_tiles):
    big, small = state_tiles, measurement_tiles
    return {
        1: (False, big, big, big, False, False),
        2: (True, big, big, big, True, False),
        3: (False, big, small, big, False, False),
        4: (True, small, small, big, True, False),
        6: (False, big, small, small, False, False),
        7: (True, big, big, small, True, True),
    }


def job_list(n, m, columns=2):
    """Jobs of one step in issue order (phase 5 is the Cholesky unit)."""
    state_tiles = ceil_tiles(n)
    measurement_tiles = ceil_tiles(m)
    shapes = _phase_shapes(state_tiles, measurement_tiles)
    jobs = []
    for phase in (1, 2, 3, 4, 6, 7):
        upper, rows, cols, ksteps, init, neg = shapes[phase]
        for i in range(rows):
            j = i if upper else 0
            while j < cols:
                count = min(columns, cols - j)
                diagonal = upper and j == i
                jobs.append(Job(phase, i, j, count, ksteps, init, neg,
                                diagonal, diagonal and neg))
                j += count
    return jobs


# ---------------------------------------------------------------------------
# Tile product
# ---------------------------------------------------------------------------


def tile_product(x_tiles, y_tiles, init=None, negated=False, diagonal=False):
    """One result tile: the lane's multiply-add chain of each element."""
    out = []
    for r in range(4):
        for col in range(4):
            acc = POS_ZERO if init is None else init[4 * r + col]
            for x_tile, y_tile in zip(x_tiles, y_tiles):
                for t in range(4):
                    left = x_tile[4 * r + t]
                    if negated:
                        left = negate(left)
                    acc = fma(left, y_tile[4 * t + col], acc)
            out.append(acc)
    if diagonal:
        out = mirror(out)
    return out


# ---------------------------------------------------------------------------
# Reciprocal square root
# ---------------------------------------------------------------------------


def _table_entry(index):
    # T[i] = floor(512 / sqrt(w) + 1/2) - 256, found exactly as the largest
    # z with (z - 1/2)^2 * w <= 512^2, w = (2 - q)(65 + 2 f) / 64.
    q = index >> 5
    f = index & 31
    numerator = (2 - q) * (65 + 2 * f)
    z = 0
    while (2 * (z + 1) - 1) ** 2 * numerator <= 4 * 512 * 512 * 64:
        z += 1
    return z - 256


RSQRT_TABLE = [_table_entry(i) for i in range(64)]


def pivot_ok(d):
    field = (d >> 23) & 0xFF
    return d >> 31 == 0 and 1 <= field <= 254


def rsqrt_seed(d):
    """(y0, h0, ok) of the seed step for pivot d."""
    field = (d >> 23) & 0xFF
    q = field & 1
    index = 32 * q + ((d >> 18) & 31)
    half_exponent = (field - 127) // 2 if q else (field - 128) // 2
    fraction = RSQRT_TABLE[index] << 15
    y0 = ((126 - half_exponent) << 23) | fraction
    h0 = ((125 - half_exponent) << 23) | fraction
    return y0, h0, pivot_ok(d)


def rsqrt(d):
    """Reciprocal square root of a valid pivot (seed and two Newton steps)."""
    y0, h0, ok = rsqrt_seed(d)
    if not ok:
        raise ValueError('pivot 0x%08x is not a positive finite normal' % d)
    t = fma(d, y0, POS_ZERO)
    u = fma(negate(t), y0, ONE)
    y1 = fma(h0, u, y0)
    h1 = fma(y1, HALF, POS_ZERO)
    t = fma(d, y1, POS_ZERO)
    u = fma(negate(t), y1, ONE)
    return fma(h1, u, y1)


# ---------------------------------------------------------------------------
# Cholesky factor and inverse
# ---------------------------------------------------------------------------


def padded_s(s8, m):
    """s(a, b) for a <= b as the unit's read phase forms it."""
    s = {}
    for a in range(8):
        for b in range(a, 8):
            if a < m and b < m:
                s[a, b] = s8[a][b]
            else:
                s[a, b] = ONE if a == b else POS_ZERO
    return s


def cholesky_inverse(s8, m):
    """(S inverse as 8x8, pivot_error); only s8[a][b] with a <= b is read."""
    s = padded_s(s8, m)
    low = {}
    recip = {}

    # factor
    for j in range(8):
        d = s[j, j]
        for k in range(j):
            d = fma(negate(low[j, k]), low[j, k], d)
        if not pivot_ok(d):
            return None, True
        recip[j] = rsqrt(d)
        for i in range(j + 1, 8):
            x = s[j, i]
            for k in range(j):
                x = fma(negate(low[i, k]), low[j, k], x)
            low[i, j] = fma(x, recip[j], POS_ZERO)

    # inverse of the factor
    inv = {}
    for j in range(8):
        inv[j, j] = recip[j]
        for i in range(j + 1, 8):
            x = POS_ZERO
            for k in range(j, i):
                x = fma(low[i, k], inv[k, j], x)
            inv[i, j] = fma(negate(x), recip[i], POS_ZERO)

    # S inverse, upper and mirrored
    out = [[None] * 8 for _ in range(8)]
    for a in range(8):
        for b in range(a, 8):
            x = POS_ZERO
            for k in range(b, 8):
                x = fma(inv[k, a], inv[k, b], x)
            out[a][b] = x
            out[b][a] = x
    return out, False


# ---------------------------------------------------------------------------
# Lane configuration and diagonal floor
# ---------------------------------------------------------------------------

CHECK = 0
FLOOR = 1
LANE_CONFIG = 0x7
FLOOR_RESET = 0xFF800000


def held_floor(word):
    """FLOOR as the register holds a written word: a subnormal becomes a
    zero of its sign, like every subnormal input of the engine."""
    if (word >> 23) & 0xFF == 0:
        return word & SIGN
    return word


def floor_enabled(floor):
    """Only a finite floor with sign bit 0 clamps. +infinity, NaN and every
    word with sign bit 1 clamp nothing."""
    return floor >> 31 == 0 and (floor >> 23) & 0xFF != 0xFF


def compare_key(bits):
    # IEEE 754 order of a non-NaN pattern, with -0 equal to +0
    magnitude = bits & 0x7FFFFFFF
    return -magnitude if bits >> 31 else magnitude


def clamp(x, floor):
    """x, or the floor where x is below it; a NaN x is kept."""
    floor = held_floor(floor)
    if not floor_enabled(floor) or is_nan(x):
        return x
    return floor if compare_key(x) < compare_key(floor) else x


def clamp_diagonal(words, floor):
    """A diagonal tile with its four elements (r, r) clamped."""
    out = list(words)
    for r in range(4):
        out[5 * r] = clamp(out[5 * r], floor)
    return out


class LaneConfig:
    """The configuration registers that every lane holds alike."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.check = 0
        self.floor = FLOOR_RESET

    def write(self, register, word):
        if register == CHECK:
            self.check = word & 1
        elif register == FLOOR:
            self.floor = held_floor(word & 0xFFFFFFFF)

    def packet(self, words):
        """A LANE_CONFIG packet; words beyond the payload word are dropped,
        and a packet without one writes nothing."""
        header = words[0]
        if header >> 28 != LANE_CONFIG or len(words) < 2:
            return
        self.write(header & 7, words[1])


# ---------------------------------------------------------------------------
# Step
# ---------------------------------------------------------------------------


def step(F, P, Q, H, R, n, m, columns=2, floor=FLOOR_RESET):
    """One predict and update step, in the hardware's order."""
    if not (1 <= n <= STATES and 1 <= m <= MEASUREMENTS):
        raise ValueError('n must be 1..24 and m 1..8')
    big = ceil_tiles(n)
    small = ceil_tiles(m)
    jobs = job_list(n, m, columns)

    A = empty(STATES, STATES)
    Pp = empty(STATES, STATES)
    U = empty(STATES, MEASUREMENTS)
    S = empty(MEASUREMENTS, MEASUREMENTS)
    result = {'P': [list(row) for row in P], 'pivot_error': False,
              'A': A, 'Pp': Pp, 'U': U, 'S': S, 'Sinv': None, 'K': None,
              'unclamped': [list(row) for row in P], 'jobs': jobs}

    # phase 1: A = F P
    for i in range(big):
        for j in range(big):
            xs = [tile(F, i, k) for k in range(big)]
            ys = [upper_read(P, k, j) for k in range(big)]
            put_tile(A, i, j, tile_product(xs, ys))

    # phase 2: P' = A F^T + Q
    for i in range(big):
        for j in range(i, big):
            xs = [tile(A, i, k) for k in range(big)]
            ys = [transpose(tile(F, j, k)) for k in range(big)]
            words = tile_product(xs, ys, tile(Q, i, j), diagonal=i == j)
            put_symmetric(Pp, i, j, words)

    # phase 3: U = P' H^T
    for i in range(big):
        for j in range(small):
            xs = [upper_read(Pp, i, k) for k in range(big)]
            ys = [transpose(tile(H, j, k)) for k in range(big)]
            put_tile(U, i, j, tile_product(xs, ys))

    # phase 4: S = H U + R
    for i in range(small):
        for j in range(i, small):
            xs = [tile(H, i, k) for k in range(big)]
            ys = [tile(U, k, j) for k in range(big)]
            words = tile_product(xs, ys, tile(R, i, j), diagonal=i == j)
            put_symmetric(S, i, j, words)

    # phase 5: S inverse
    s8 = [[POS_ZERO if w is None else w for w in row] for row in S]
    inverse, pivot_error = cholesky_inverse(s8, m)
    if pivot_error:
        result['pivot_error'] = True
        return result
    Sinv = empty(MEASUREMENTS, MEASUREMENTS)
    for i in range(small):
        for j in range(small):
            put_tile(Sinv, i, j, tile(inverse, i, j))
    result['Sinv'] = Sinv

    # phase 6: K = U S^-1
    K = empty(STATES, MEASUREMENTS)
    for i in range(big):
        for j in range(small):
            xs = [tile(U, i, k) for k in range(small)]
            ys = [upper_read(Sinv, k, j) for k in range(small)]
            put_tile(K, i, j, tile_product(xs, ys))
    result['K'] = K

    # phase 7: P = P' - K U^T, in place over P'
    new_p = result['P']
    for i in range(big):
        for j in range(i, big):
            xs = [tile(K, i, k) for k in range(small)]
            ys = [transpose(tile(U, j, k)) for k in range(small)]
            words = tile_product(xs, ys, tile(Pp, i, j), negated=True,
                                 diagonal=i == j)
            put_symmetric(result['unclamped'], i, j, words)
            if i == j:
                words = clamp_diagonal(words, floor)
            put_symmetric(new_p, i, j, words)
    return result
