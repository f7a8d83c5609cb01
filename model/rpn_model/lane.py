# ============================================================================
# lane.py  Cycle-exact model of the alignment lane
# ============================================================================
import math

# ============================================================================
# Sizes and formats
# ============================================================================
DELAY_MAX        = 0x8000
DELAY_RESET      = 0x4000
FRACTION_BITS    = 12
DUT_LINE         = 11
STIM_LINE        = 15
ROTATOR_DEPTH    = 6
ROTATOR_STAGES   = 7
CORDIC_GUARD     = 2
ANGLE_FRACTION   = 2
HORNER_WIDTH     = 21
DETECTOR_WIDTH   = 34
STEP_SHIFT_BASE  = 12
STEP_BITS        = 12
LOCK_SHIFT       = 8
LOCK_BLOCK       = 16
LOCK_SUM_BITS    = 30
ECO_HOLD         = 4
ECO_HALF_END     = 16
MU_DIGITS        = 7
REF_DIGITS       = 8

# atan(2^-i) in turns, scaled by 2^18
CORDIC_ANGLES = [32768, 19344, 10221, 5188, 2604, 1303, 652, 326,
                 163, 81, 41, 20, 10, 5]

_COMPUTED_ANGLES = [int(math.floor(math.atan(2.0 ** -i) * 2 ** 18 / (2 * math.pi) + 0.5))
                    for i in range(2 * ROTATOR_STAGES)]
assert CORDIC_ANGLES == _COMPUTED_ANGLES, _COMPUTED_ANGLES


# ============================================================================
# Bit helpers
# ============================================================================
def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def check_range(value, bits, name):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if not low <= value <= high:
        raise OverflowError(f"{name} = {value} exceeds {bits} bits")
    return value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def split_iq(word):
    return signed(word, 16), signed(word >> 16, 16)


def join_iq(i_part, q_part):
    return ((q_part & 0xFFFF) << 16) | (i_part & 0xFFFF)


# ============================================================================
# Radix-4 Booth recoding
# ============================================================================
# A digit is packed as {neg, two, one}. A zero digit is always 0, so a
# negated copy only flips neg where one or two is set.
def booth_digits(value, digits):
    packed = []
    extended = value << 1
    for index in range(digits):
        triple = (extended >> (2 * index)) & 7
        high = (triple >> 2) & 1
        middle = (triple >> 1) & 1
        low = triple & 1
        one = middle ^ low
        two = int(triple in (3, 4))
        neg = high & (1 - (middle & low))
        packed.append((neg << 2) | (two << 1) | one)
    return tuple(packed)


def booth_value(packed):
    total = 0
    for index, digit in enumerate(packed):
        magnitude = (digit & 1) + 2 * ((digit >> 1) & 1)
        total += (-magnitude if digit & 4 else magnitude) << (2 * index)
    return total


def booth_negate(packed):
    return tuple(digit ^ 4 if digit & 3 else digit for digit in packed)


def booth_pack(packed):
    word = 0
    for index, digit in enumerate(packed):
        word |= digit << (3 * index)
    return word


# Each row keeps only its own bits, with the sign bit inverted. The sign
# extension it leaves out is the constant -2^(width of row - 1) at the row's
# weight, and the sum of these constants goes into the last row beside the
# +1 of every negative digit.
def booth_rows(multiplicand, packed, width, multiplicand_bits):
    mask = (1 << width) - 1
    row_bits = multiplicand_bits + 1
    row_mask = (1 << row_bits) - 1
    top = 1 << (row_bits - 1)
    rows = []
    last = 0
    for index, digit in enumerate(packed):
        if digit & 1:
            selected = multiplicand
        elif digit & 2:
            selected = multiplicand << 1
        else:
            selected = 0
        if digit & 4:
            selected = ~selected
            last += 1 << (2 * index)
        rows.append((((selected & row_mask) ^ top) << (2 * index)) & mask)
        last -= top << (2 * index)
    rows.append(last & mask)
    return rows


# ============================================================================
# Carry-save reduction
# ============================================================================
# Rows are taken three at a time in order. Each group leaves its sum and its
# shifted carry, and the rows left over follow them, exactly as the RTL tree
# orders its outputs.
def csa_reduce(rows, width):
    mask = (1 << width) - 1
    rows = list(rows)
    while len(rows) > 2:
        groups = len(rows) // 3
        reduced = []
        for group in range(groups):
            a, b, c = rows[3 * group:3 * group + 3]
            reduced.append(a ^ b ^ c)
            reduced.append((((a & b) | (a & c) | (b & c)) << 1) & mask)
        reduced.extend(rows[3 * groups:])
        rows = reduced
    if len(rows) == 1:
        rows.append(0)
    return rows[0], rows[1]


# ============================================================================
# Filter arithmetic
# ============================================================================
def farrow_coefficients(taps):
    x0, x1, x2, x3 = taps
    coef0 = x1
    coef1 = check_range(x2 - x0, 17, "coef1")
    coef2 = check_range(2 * x0 - 5 * x1 + 4 * x2 - x3, 20, "coef2")
    coef3 = check_range(-x0 + 3 * x1 - 3 * x2 + x3, 19, "coef3")
    return coef0, coef1, coef2, coef3


def horner_step(multiplicand, mu, addend):
    half = 1 << (FRACTION_BITS - 1)
    result = addend + ((multiplicand * mu + half) >> FRACTION_BITS)
    return check_range(result, HORNER_WIDTH, "horner")


# ============================================================================
# Reference rotation
# ============================================================================
def rotator_entry(stim_word, angle):
    i_part, q_part = split_iq(stim_word)
    quadrant = ((angle >> 14) + ((angle >> 13) & 1)) & 3
    residual = signed(angle, 14)
    if quadrant == 0:
        x, y = i_part, q_part
    elif quadrant == 1:
        x, y = -q_part, i_part
    elif quadrant == 2:
        x, y = -i_part, -q_part
    else:
        x, y = q_part, -i_part
    return (x << CORDIC_GUARD, y << CORDIC_GUARD, residual << ANGLE_FRACTION)


def rotator_iterations(state, first):
    x, y, z = state
    for index in (first, first + 1):
        if z >= 0:
            x, y, z = x - (y >> index), y + (x >> index), z - CORDIC_ANGLES[index]
        else:
            x, y, z = x + (y >> index), y - (x >> index), z + CORDIC_ANGLES[index]
        check_range(x, 20, "rotator x")
        check_range(y, 20, "rotator y")
        check_range(z, 18, "rotator z")
    return x, y, z


def rotator_exit(state):
    x, y, _ = state
    shift = CORDIC_GUARD + 2
    ref_i = check_range(x >> shift, 16, "reference i")
    ref_q = check_range(y >> shift, 16, "reference q")
    return booth_digits(ref_i, REF_DIGITS), booth_digits(ref_q, REF_DIGITS)


# ============================================================================
# Detector
# ============================================================================
def detector_rows(y_now, y_prev, ref_now, ref_prev_negated):
    rows = []
    rows += booth_rows(y_prev[0], ref_now[0], DETECTOR_WIDTH, 16)
    rows += booth_rows(y_prev[1], ref_now[1], DETECTOR_WIDTH, 16)
    rows += booth_rows(y_now[0], ref_prev_negated[0], DETECTOR_WIDTH, 16)
    rows += booth_rows(y_now[1], ref_prev_negated[1], DETECTOR_WIDTH, 16)
    return rows


def loop_step(error, loop_shift):
    scaled = error >> (STEP_SHIFT_BASE - 1 + loop_shift)
    rounded = (scaled + 1) >> 1
    return saturate(rounded, STEP_BITS)


def block_locked(total, lock_level):
    magnitude = total if total >= 0 else ~total
    return int((magnitude >> 4) < lock_level)


def clamp_delay(value):
    return max(0, min(DELAY_MAX, value))


def half_step(step):
    """Half the step, rounded towards zero: +3 gives +1 and -3 gives -1."""
    return (step + (step < 0)) >> 1


# ============================================================================
# Lane
# ============================================================================
class AlignLane:
    """One alignment lane, advanced one clock edge per step() call."""

    INPUTS = ("smp_valid", "stim", "dut", "gate", "pulse_start", "record_start",
              "loop_enable", "loop_shift", "delay_init", "lock_level", "ref_phase",
              "ref_ready")

    def __init__(self, eco=False):
        self.eco = eco
        self.reset()

    def reset(self):
        zero_mu = booth_digits(0, MU_DIGITS)
        zero_ref = booth_digits(0, REF_DIGITS)
        self.ref_phase_q = 0
        self.ref_ready_q = 0
        # Line entry k holds the word that entered k + 1 edges ago
        self.stim_line = [0] * STIM_LINE
        self.mark_line = [(0, 0, 0, 0)] * STIM_LINE
        self.dut_line = [0] * DUT_LINE

        # E1
        self.taps_e1 = [(0, 0)] * 4
        self.mu_e1 = zero_mu

        # E2 to E5, one entry per component (I, Q)
        self.coef_e2 = [(0, 0, 0, 0), (0, 0, 0, 0)]
        self.mu_e2 = [zero_mu, zero_mu]
        self.v1_e3 = [0, 0]
        self.coef1_e3 = [0, 0]
        self.coef0_e3 = [0, 0]
        self.mu_e3 = [zero_mu, zero_mu]
        self.v2_e4 = [0, 0]
        self.coef0_e4 = [0, 0]
        self.mu_e4 = [zero_mu, zero_mu]
        self.y_e5 = [0, 0]

        # Reference rotation, stages R0 to R7 (R7 is level with E5)
        self.rot = [(0, 0, 0)] * ROTATOR_STAGES
        self.ref_e5 = (zero_ref, zero_ref)

        # E6 to E8
        self.y_e6 = [0, 0]
        self.ref_e6 = (zero_ref, zero_ref)
        self.sum_e6 = 0
        self.carry_e6 = 0
        self.step_e7 = 0
        self.error_e7 = 0
        self.gate_e7 = 0
        self.delay_q = DELAY_RESET
        self.update_gate_q = 0
        self.lock_sum = 0
        self.lock_samples = 0
        self.lock_q = 0
        self.pulse_count = 0

    # ------------------------------------------------------------------------
    def step(self, inputs):
        """Apply one rising edge with these inputs and return the outputs after it."""
        unknown = set(inputs) - set(self.INPUTS)
        if unknown:
            raise KeyError(f"not a lane input: {sorted(unknown)}")
        valid = int(inputs.get("smp_valid", 1)) & 1
        stim = int(inputs.get("stim", 0)) & 0xFFFFFFFF
        dut = int(inputs.get("dut", 0)) & 0xFFFFFFFF
        gate = int(inputs.get("gate", 0)) & 1
        pulse_start = int(inputs.get("pulse_start", 0)) & 1
        record_start = int(inputs.get("record_start", 0)) & 1
        loop_enable = int(inputs.get("loop_enable", 0)) & 1
        loop_shift = int(inputs.get("loop_shift", 0)) & 0xF
        delay_init = int(inputs.get("delay_init", DELAY_RESET)) & 0xFFFF
        lock_level = int(inputs.get("lock_level", 0)) & 0xFFFF
        ref_phase = int(inputs.get("ref_phase", 0)) & 0xFFFF
        ref_ready = int(inputs.get("ref_ready", 0)) & 1

        # Lines
        stim_line = [stim] + self.stim_line[:STIM_LINE - 1]
        mark_line = [(valid, gate, pulse_start, record_start)] + self.mark_line[:STIM_LINE - 1]
        window = [dut] + self.dut_line
        dut_line = window[:DUT_LINE]

        # E1: window and fraction, read once from the delay register
        whole = min(self.delay_q >> FRACTION_BITS, 8)
        mu_raw = self.delay_q & ((1 << FRACTION_BITS) - 1)
        taps_e1 = [split_iq(window[whole + index]) for index in range(4)]
        mu_e1 = booth_digits(mu_raw, MU_DIGITS)

        # E2 to E5 per component
        coef_e2, mu_e2 = [], []
        v1_e3, coef1_e3, coef0_e3, mu_e3 = [], [], [], []
        v2_e4, coef0_e4, mu_e4 = [], [], []
        y_e5 = []
        for part in range(2):
            coef_e2.append(farrow_coefficients([tap[part] for tap in self.taps_e1]))
            mu_e2.append(self.mu_e1)

            mu = booth_value(self.mu_e2[part])
            coef0, coef1, coef2, coef3 = self.coef_e2[part]
            v1_e3.append(horner_step(coef3, mu, coef2))
            coef1_e3.append(coef1)
            coef0_e3.append(coef0)
            mu_e3.append(self.mu_e2[part])

            mu = booth_value(self.mu_e3[part])
            v2_e4.append(horner_step(self.v1_e3[part], mu, self.coef1_e3[part]))
            coef0_e4.append(self.coef0_e3[part])
            mu_e4.append(self.mu_e3[part])

            mu = booth_value(self.mu_e4[part])
            doubled = horner_step(self.v2_e4[part], mu, 2 * self.coef0_e4[part] + 1)
            y_e5.append(saturate(doubled >> 1, 16))

        # Reference rotation
        rot = [rotator_entry(self.stim_line[ROTATOR_DEPTH - 1], self.ref_phase_q)]
        for stage in range(1, ROTATOR_STAGES):
            rot.append(rotator_iterations(self.rot[stage - 1], 2 * (stage - 1)))
        last = rotator_iterations(self.rot[ROTATOR_STAGES - 1], 2 * (ROTATOR_STAGES - 1))
        ref_e5 = rotator_exit(last)

        # E6: detector products in carry-save form
        ref_e6 = (booth_negate(self.ref_e5[0]), booth_negate(self.ref_e5[1]))
        rows = detector_rows(self.y_e5, self.y_e6, self.ref_e5, self.ref_e6)
        sum_e6, carry_e6 = csa_reduce(rows, DETECTOR_WIDTH)
        y_e6 = list(self.y_e5)

        # E7: carry-propagate sum, loop gain, saturation
        error = signed(self.sum_e6 + self.carry_e6, DETECTOR_WIDTH)
        step_e7 = loop_step(error, loop_shift)
        error_e7 = error >> LOCK_SHIFT
        gate_e7 = self.mark_line[STIM_LINE - 1][1]

        # E8: delay update, lock
        step = self.step_e7
        pulse_count = self.pulse_count
        if self.gate_e7:
            if self.eco and pulse_count < ECO_HOLD:
                step = 0
            elif self.eco and pulse_count < ECO_HALF_END:
                step = half_step(step)
            pulse_count = min(pulse_count + 1, ECO_HALF_END)
        else:
            pulse_count = 0

        delay_q = self.delay_q
        lock_sum = self.lock_sum
        lock_samples = self.lock_samples
        lock_q = self.lock_q
        if not loop_enable:
            delay_q = min(delay_init, DELAY_MAX)
            lock_sum = 0
            lock_samples = 0
            lock_q = 0
        elif not self.ref_ready_q:
            lock_sum = 0
            lock_samples = 0
            lock_q = 0
        elif self.gate_e7:
            delay_q = clamp_delay(self.delay_q + step)
            total = check_range(self.lock_sum + self.error_e7, LOCK_SUM_BITS, "lock sum")
            if self.lock_samples == LOCK_BLOCK - 1:
                lock_q = block_locked(total, lock_level)
                lock_sum = 0
                lock_samples = 0
            else:
                lock_sum = total
                lock_samples = self.lock_samples + 1
        update_gate_q = self.gate_e7

        # Commit
        self.ref_phase_q = ref_phase
        self.ref_ready_q = ref_ready
        self.stim_line = stim_line
        self.mark_line = mark_line
        self.dut_line = dut_line
        self.taps_e1 = taps_e1
        self.mu_e1 = mu_e1
        self.coef_e2 = coef_e2
        self.mu_e2 = mu_e2
        self.v1_e3 = v1_e3
        self.coef1_e3 = coef1_e3
        self.coef0_e3 = coef0_e3
        self.mu_e3 = mu_e3
        self.v2_e4 = v2_e4
        self.coef0_e4 = coef0_e4
        self.mu_e4 = mu_e4
        self.y_e5 = y_e5
        self.rot = rot
        self.ref_e5 = ref_e5
        self.y_e6 = y_e6
        self.ref_e6 = ref_e6
        self.sum_e6 = sum_e6
        self.carry_e6 = carry_e6
        self.step_e7 = step_e7
        self.error_e7 = error_e7
        self.gate_e7 = gate_e7
        self.delay_q = delay_q
        self.update_gate_q = update_gate_q
        self.lock_sum = lock_sum
        self.lock_samples = lock_samples
        self.lock_q = lock_q
        self.pulse_count = pulse_count
        return self.outputs()

    # ------------------------------------------------------------------------
    def outputs(self):
        valid, gate, pulse_start, record_start = self.mark_line[STIM_LINE - 1]
        return {
            "out_valid": valid,
            "out_gate": gate,
            "out_stim": self.stim_line[STIM_LINE - 1],
            "out_dut": join_iq(self.y_e6[0], self.y_e6[1]),
            "out_pulse_start": pulse_start,
            "out_record_start": record_start,
            "delay": self.delay_q,
            "lock": self.lock_q,
            "update_gate": self.update_gate_q,
        }

    def loop_registers(self):
        """Every register of the loop, as unsigned words, for a trace compare."""
        mask = (1 << DETECTOR_WIDTH) - 1
        values = {
            "delay": self.delay_q,
            "mu_e1": booth_pack(self.mu_e1),
            "mu_e2_i": booth_pack(self.mu_e2[0]),
            "mu_e2_q": booth_pack(self.mu_e2[1]),
            "mu_e3_i": booth_pack(self.mu_e3[0]),
            "mu_e3_q": booth_pack(self.mu_e3[1]),
            "mu_e4_i": booth_pack(self.mu_e4[0]),
            "mu_e4_q": booth_pack(self.mu_e4[1]),
            "sum_e6": self.sum_e6 & mask,
            "carry_e6": self.carry_e6 & mask,
            "step_e7": self.step_e7 & ((1 << STEP_BITS) - 1),
            "error_e7": self.error_e7 & ((1 << (DETECTOR_WIDTH - LOCK_SHIFT)) - 1),
            "gate_e7": self.gate_e7,
            "lock_sum": self.lock_sum & ((1 << LOCK_SUM_BITS) - 1),
            "lock_samples": self.lock_samples,
            "lock": self.lock_q,
            "update_gate": self.update_gate_q,
        }
        if self.eco:
            values["pulse_count"] = self.pulse_count
        return values

    def detector_error(self):
        """Detector error e held in the E6 registers (positive when y is late)."""
        return -signed(self.sum_e6 + self.carry_e6, DETECTOR_WIDTH)
