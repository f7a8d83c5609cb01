# ============================================================================
# fft.py  Bit-exact model of the spectrum engine
# ============================================================================
import functools
import math

import numpy as np

POINTS = 2048
HALF = 1024
STAGES = 11
DATA_BITS = 24
TWIDDLE_ONE = 1 << 15
DIAGONAL = 0x5A82
SCALED_STAGES = (8, 9, 10, 11)

# Bank bit j is the parity of the index bits whose column has bit j set.
# Bit 5 feeds bank bits 1 and 2, which keeps bins k and 2048 - k apart.
BANK_COLUMNS = (1, 2, 4, 1, 2, 6, 1, 2, 4, 1, 2)

# Slot timing in cycles, counted from the request cycle of a slot
WRITE_AT = 8
UNLOAD_AT = 3
STAGE_GAP = 8

# First unload bin on the port, in cycles after the engine frees
UNLOAD_DELAY = STAGE_GAP + UNLOAD_AT

# The unload is decided one cycle before its first issue, four cycles before
# its first request and seven before bin 0 reaches the port
DECISION_AHEAD = 4
DECISION_LEAD = DECISION_AHEAD + UNLOAD_AT

# Cycles from the first edge out of reset until twiddle_ready is high
TWIDDLE_CYCLES = 6402

# Twiddle generator
CORDIC_ITERATIONS = 24
CORDIC_GUARD = 8
CORDIC_ANGLE_BITS = 26


# ============================================================================
# Number formats
# ============================================================================

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_word(word):
    """Record word {path B, path A} to one complex input (re, im)."""
    return signed(word, 16), signed(word >> 16, 16)


def pack_bin(re, im):
    """One bin as 48 bits {im[23:0], re[23:0]}."""
    mask = (1 << DATA_BITS) - 1
    return ((im & mask) << DATA_BITS) | (re & mask)


def bit_reverse(value, bits=STAGES):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# ============================================================================
# Bank mapping
# ============================================================================

def bank_of(index, columns=BANK_COLUMNS):
    bank = 0
    for bit, column in enumerate(columns):
        if (index >> bit) & 1:
            bank ^= column
    return bank


def address_of(index):
    return index & 0xFF


def stage_bits(stage):
    """Butterfly bit p and the two partner bits that share a cycle."""
    p = STAGES - stage
    low = max(p - 1, 0)
    partners = [bit for bit in (low, low + 1, low + 2) if bit != p]
    return p, low, partners[0], partners[1]


def _solve3(columns, target):
    """Coordinates of target in the basis of three bank columns."""
    for mask in range(8):
        value = 0
        for bit in range(3):
            if (mask >> bit) & 1:
                value ^= columns[bit]
        if value == target:
            return mask
    raise ValueError("bank columns are not a basis")


def class_matrix(stage, columns=BANK_COLUMNS):
    """For each bank, its pair class in this stage (two bits)."""
    p, _, q1, q2 = stage_bits(stage)
    basis = (columns[p], columns[q1], columns[q2])
    return [(_solve3(basis, bank) >> 1) & 3 for bank in range(8)]


def coset_base(stage, coset):
    """Lower index with the three cycle bits cleared, from an 8-bit coset."""
    _, low, _, _ = stage_bits(stage)
    keep = coset & ((1 << low) - 1)
    return keep | ((coset >> low) << (low + 3))


def member(stage, coset, cls, columns=BANK_COLUMNS):
    """Lower index of the butterfly of pair class cls in a coset."""
    p, _, q1, q2 = stage_bits(stage)
    base = coset_base(stage, coset)
    flip = cls ^ class_matrix(stage, columns)[bank_of(base, columns)]
    return base | ((flip & 1) << q1) | (((flip >> 1) & 1) << q2)


def exponent(stage, lower):
    """Twiddle exponent of the butterfly whose lower index is given."""
    p = STAGES - stage
    return (lower & ((1 << p) - 1)) << (STAGES - 1 - p)


# ============================================================================
# Schedule
# ============================================================================

def stage_steps(stage, butterflies):
    if stage == 1:
        return HALF // min(butterflies, 2)
    return -(-HALF // butterflies)


def table_of_unit(unit, butterflies):
    return unit >> 1 if butterflies >= 3 else unit


def stage1_units(butterflies):
    if butterflies == 1:
        return (0,)
    if butterflies == 2:
        return (0, 1)
    return (0, 2)


def step_slots(stage, step, butterflies, columns=BANK_COLUMNS):
    """Butterflies of one issue cycle: a list of (unit, lower index)."""
    if stage == 1:
        if butterflies == 1:
            return [(0, step)]
        first, second = stage1_units(butterflies)
        return [(first, 2 * step), (second, 2 * step + 1)]

    def pick(unit, coset, cls):
        return (unit, member(stage, coset, cls, columns))

    if butterflies == 4:
        return [pick(unit, step, unit) for unit in range(4)]
    if butterflies == 2:
        return [pick(unit, step >> 1, ((step & 1) << 1) | unit) for unit in range(2)]
    if butterflies == 1:
        return [pick(0, step >> 2, step & 3)]

    # Three units: frames of four cycles over three cosets
    base = 3 * (step >> 2)
    phase = step & 3
    slots = []
    for unit in range(2):
        if base == 255 and phase == 1 and unit == 0:
            continue
        slots.append(pick(unit, base + (phase >> 1), ((phase & 1) << 1) | unit))
    if base < 255:
        slots.append(pick(2, base + 2, (2, 0, 3, 1)[phase]))
    elif phase == 0:
        slots.append(pick(2, base, 2))
    return slots


def schedule(butterflies, columns=BANK_COLUMNS):
    """Every stage as a list of issue cycles of (unit, lower index)."""
    return [[step_slots(stage, step, butterflies, columns)
             for step in range(stage_steps(stage, butterflies))]
            for stage in range(1, STAGES + 1)]


def record_cycles(butterflies, back_to_back=True):
    """Cycles from record_done of a taken record until the engine frees.

    Back to back, stage 2 also waits for the unload of the spectrum before.
    """
    steps = stage_steps(2, butterflies)
    stage2 = stage_steps(1, butterflies) + STAGE_GAP + 1
    if back_to_back:
        stage2 = max(stage2, HALF + STAGE_GAP)
    return stage2 + (STAGES - 2) * (steps + STAGE_GAP) + steps


class Engine:
    """Record acceptance, unload decisions and unload timing, cycle for cycle.

    Cycles count record_done cycles. A record is taken when the engine is
    free; twiddle_ready is the caller's to check. When a spectrum's unload is
    due, accept(cycle) gives xs_accept in that cycle, and a refused spectrum
    is discarded without an unload.
    """

    def __init__(self, butterflies, accept=None):
        self.butterflies = butterflies
        self.accept = accept if accept is not None else (lambda cycle: True)
        self.ready = 0
        self.unload_last = None

    def busy(self, cycle):
        return cycle < self.ready

    def offer(self, cycle):
        """record_done in this cycle: None when dropped, else the record's unload.

        The unload is a dict with the decision cycle, the port cycle of bin 0
        or of the discard mark, and whether xs_accept let it through.
        """
        if self.busy(cycle):
            return None
        steps = stage_steps(2, self.butterflies)
        stage2 = cycle + stage_steps(1, self.butterflies) + STAGE_GAP + 1
        if self.unload_last is not None:
            stage2 = max(stage2, self.unload_last + 1)
        last = stage2 + (STAGES - 2) * (steps + STAGE_GAP) + steps - 1
        self.ready = last + 1
        unload_first = last + STAGE_GAP + 1
        decision = unload_first - DECISION_AHEAD
        accepted = bool(self.accept(decision))
        if accepted:
            self.unload_last = unload_first + HALF - 1
        return {"decision": decision, "port": unload_first + UNLOAD_AT, "accepted": accepted}


# ============================================================================
# Twiddles
# ============================================================================

def cordic_constants():
    atan = [round(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << CORDIC_ANGLE_BITS))
            for i in range(CORDIC_ITERATIONS)]
    gain = 1.0
    for i in range(CORDIC_ITERATIONS):
        gain *= math.sqrt(1.0 + 2.0 ** (-2 * i))
    start = round((1 << (15 + CORDIC_GUARD)) / gain)
    return start, atan


@functools.lru_cache(maxsize=1)
def twiddle_table():
    """Octant table as the generator writes it: (cos, sin) per entry."""
    start, atan = cordic_constants()
    half = 1 << (CORDIC_GUARD - 1)
    table = []
    for entry in range(256):
        x, y, z = start, 0, entry << (CORDIC_ANGLE_BITS - STAGES)
        for i in range(CORDIC_ITERATIONS):
            if z >= 0:
                x, y, z = x - (y >> i), y + (x >> i), z - atan[i]
            else:
                x, y, z = x + (y >> i), y - (x >> i), z + atan[i]
        table.append(((x + half) >> CORDIC_GUARD, (y + half) >> CORDIC_GUARD))
    return tuple(table)


def table_address(e):
    """Table entry of exponent e, or None for the 45 degree constant."""
    r = e & 0xFF
    if (e >> 8) & 1:
        return None if r == 0 else 256 - r
    return r


def twiddle(e, table):
    """W^e = c - j s as signed Q15 (c, s), from the octant table."""
    entry = table_address(e)
    if entry is None:
        cos, sin = DIAGONAL, DIAGONAL
    else:
        cos, sin = table[entry]
    block = (e >> 8) & 3
    if block == 0:
        return cos, sin
    if block == 1:
        return sin, cos
    if block == 2:
        return -sin, cos
    return -cos, sin


# ============================================================================
# Transform
# ============================================================================

def butterfly(a, b, c, s, scale):
    """One radix-2 DIF butterfly with the engine's rounding."""
    limit = 1 << (DATA_BITS - 1)
    sum_re = a[0] + b[0]
    sum_im = a[1] + b[1]
    diff_re = a[0] - b[0]
    diff_im = a[1] - b[1]
    if scale:
        upper = ((sum_re + 1) >> 1, (sum_im + 1) >> 1)
    else:
        upper = (sum_re, sum_im)
    half = 1 << (14 + scale)
    product_re = diff_re * c + diff_im * s
    product_im = diff_im * c - diff_re * s
    lower = ((product_re + half) >> (15 + scale), (product_im + half) >> (15 + scale))
    for value in upper + lower:
        assert -limit <= value < limit, "FFT data overflow"
    return upper, lower


def transform(words, table=None):
    """One record of 2048 words to its spectrum (re, im), in bin order."""
    if table is None:
        table = twiddle_table()
    data = [unpack_word(int(word)) for word in words]
    for stage in range(1, STAGES + 1):
        span = 1 << (STAGES - stage)
        scale = 1 if stage in SCALED_STAGES else 0
        for lower in range(POINTS):
            if lower & span:
                continue
            c, s = twiddle(exponent(stage, lower), table)
            data[lower], data[lower | span] = butterfly(data[lower], data[lower | span], c, s, scale)
    re = np.array([data[bit_reverse(k)][0] for k in range(POINTS)], dtype=np.int64)
    im = np.array([data[bit_reverse(k)][1] for k in range(POINTS)], dtype=np.int64)
    return re, im


def unload(spectrum):
    """Unload order: (k, X[k], X[(2048 - k) mod 2048]) for k = 0..1023."""
    re, im = spectrum
    sequence = []
    for k in range(HALF):
        mirror = (POINTS - k) % POINTS
        sequence.append((k, (int(re[k]), int(im[k])), (int(re[mirror]), int(im[mirror]))))
    return sequence


def unload_indices(k):
    """Storage indices read for unload bin k (one read for k = 0)."""
    if k == 0:
        return (bit_reverse(0),)
    return bit_reverse(k), bit_reverse(POINTS - k)
