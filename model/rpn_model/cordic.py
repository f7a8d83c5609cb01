# ============================================================================
# cordic.py  Vectoring CORDIC, bit-exact with the RTL
# ============================================================================
"""The RTL is a pure pipeline, so Cordic.step() computes the phase on entry
and delays it and the marks by LATENCY cycles."""
from collections import deque

import numpy as np

LATENCY = 17
ITERATIONS = 16
GUARD = 3
WIDTH = 18 + GUARD

# Arc tangent of 2^-i in units of 2^-20 turn
ARCTAN = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
          652, 326, 163, 81, 41, 20, 10, 5)


def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def phase(in_i, in_q):
    """Phase of one sample; in_i and in_q as 16-bit words or signed ints."""
    i_value = _signed(in_i, 16) << GUARD
    q_value = _signed(in_q, 16) << GUARD
    if i_value >= 0:
        x, y, angle = i_value, q_value, 0x0000
    elif q_value >= 0:
        x, y, angle = q_value, -i_value, 0x4000
    else:
        x, y, angle = -q_value, i_value, 0xC000
    z = (angle << 4) | 0x8
    for stage in range(ITERATIONS):
        if y < 0:
            x, y = x - (y >> stage), y + (x >> stage)
            z = z - ARCTAN[stage]
        else:
            x, y = x + (y >> stage), y - (x >> stage)
            z = z + ARCTAN[stage]
        x = _signed(x, WIDTH)
        y = _signed(y, WIDTH)
        z &= 0xFFFFF
    return z >> 4


def phase_array(in_i, in_q):
    """Vectorized phase for numpy arrays of signed 16-bit values."""
    i_value = np.asarray(in_i, dtype=np.int64) << GUARD
    q_value = np.asarray(in_q, dtype=np.int64) << GUARD
    right = i_value >= 0
    upper = q_value >= 0
    x = np.where(right, i_value, np.where(upper, q_value, -q_value))
    y = np.where(right, q_value, np.where(upper, -i_value, i_value))
    angle = np.where(right, 0x0000, np.where(upper, 0x4000, 0xC000))
    z = (angle.astype(np.int64) << 4) | 0x8
    for stage in range(ITERATIONS):
        toward = y < 0
        x_shift = x >> stage
        y_shift = y >> stage
        x_next = np.where(toward, x - y_shift, x + y_shift)
        y_next = np.where(toward, y + x_shift, y - x_shift)
        z = np.where(toward, z - ARCTAN[stage], z + ARCTAN[stage]) & 0xFFFFF
        x, y = x_next, y_next
    return (z >> 4).astype(np.int64)


class Cordic:
    """One rpn_cordic instance, stepped once a clock cycle."""

    def __init__(self):
        empty = (0, 0, 0, 0, 0)
        self.pipe = deque([empty] * LATENCY, maxlen=LATENCY)

    def step(self, in_valid, in_gate, in_pulse_start, in_record_start, in_i, in_q):
        valid, gate, pulse_start, record_start, value = self.pipe[-1]
        self.pipe.appendleft((in_valid & 1, in_gate & 1, in_pulse_start & 1,
                              in_record_start & 1, phase(in_i, in_q)))
        return {
            "out_valid": valid,
            "out_gate": gate,
            "out_pulse_start": pulse_start,
            "out_record_start": record_start,
            "out_phase": value,
        }
