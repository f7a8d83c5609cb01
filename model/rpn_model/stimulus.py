# ============================================================================
# stimulus.py  Pulsed stimulus and DUT output samples
# ============================================================================
from dataclasses import dataclass, field

import numpy as np

FULL_SCALE = 32767
INTERPOLATOR_HALF_TAPS = 48
INTERPOLATOR_BETA = 10.0


# ============================================================================
# Scenario description
# ============================================================================

@dataclass
class Path:
    """One receive path: signal source, DUT and receiver noise."""

    # Source, in LSB, cycles per sample and rad
    amplitude: float = 11000.0
    carrier: float = 0.0125
    sweep: float = 0.12
    sweep_period: int = 128
    source_noise: float = 0.002

    # DUT, in samples, degrees and rad
    delay: float = 2.3
    gain: float = 0.8
    phase_deg: float = 30.0
    tones: list = field(default_factory=list)
    tone_start: int = 0
    white: float = 0.003
    drift_slope: float = 0.0
    drift_amplitude: float = 0.0
    drift_period: float = 1.0
    bursts: list = field(default_factory=list)

    # Receiver, LSB rms per component
    noise: float = 12.0


@dataclass
class Scenario:
    """Pulse timing of one run and the two paths."""

    cycles: int
    gates: list
    record_start: int
    path_a: Path
    path_b: Path
    guard: int = 24
    ramp: int = 6
    invalid: list = field(default_factory=list)
    seed: int = 1


# ============================================================================
# Helpers
# ============================================================================

def fractional_delay(signal, delay):
    """Delay a complex sequence by a fractional number of samples."""
    whole = int(np.floor(delay))
    fraction = delay - whole
    taps = np.arange(-INTERPOLATOR_HALF_TAPS + 1, INTERPOLATOR_HALF_TAPS + 1)
    window = np.kaiser(2 * INTERPOLATOR_HALF_TAPS, INTERPOLATOR_BETA)
    kernel = np.sinc(taps - fraction) * window
    kernel /= kernel.sum()

    # y[n] = sum over k of kernel[k] x[n - whole - k]
    length = len(signal)
    output = np.zeros(length, dtype=complex)
    for tap, weight in zip(taps, kernel):
        shift = whole + tap
        if shift >= 0:
            output[shift:] += weight * signal[:length - shift]
        else:
            output[:length + shift] += weight * signal[-shift:]
    return output


def envelope(scenario):
    """RF on-off envelope: each gate window plus guards, raised-cosine edges."""
    n = np.arange(scenario.cycles)
    level = np.zeros(scenario.cycles)
    for start, length in scenario.gates:
        rise_end = start - scenario.guard
        fall_start = start + length + scenario.guard
        rise = 0.5 - 0.5 * np.cos(np.pi * np.clip((n - rise_end + scenario.ramp) / scenario.ramp, 0.0, 1.0))
        fall = 0.5 - 0.5 * np.cos(np.pi * np.clip((fall_start + scenario.ramp - n) / scenario.ramp, 0.0, 1.0))
        level = np.maximum(level, np.minimum(rise, fall))
    return level


def dut_modulation(path, time, white):
    """Residual phase of the DUT in radians at the given output times, without its insertion phase."""
    index = np.clip(np.round(time).astype(np.int64), 0, len(white) - 1)
    phase = white[index].copy()
    for frequency, amplitude, offset in path.tones:
        tone = amplitude * np.cos(2 * np.pi * frequency * time + offset)
        phase += np.where(time >= path.tone_start, tone, 0.0)
    phase += path.drift_slope * time
    if path.drift_amplitude:
        phase += path.drift_amplitude * np.sin(2 * np.pi * time / path.drift_period)
    for start, length, amplitude in path.bursts:
        phase += np.where((time >= start) & (time < start + length), amplitude, 0.0)
    return phase


def source_phase(path, cycles, rng, delay=0.0):
    """Stimulus phase: carrier, sinusoidal frequency sweep and source noise."""
    time = np.arange(cycles, dtype=float) - delay
    deviation = 0.5 * path.sweep * path.sweep_period / (2 * np.pi)
    sweep = -deviation * np.cos(2 * np.pi * time / path.sweep_period)
    return 2 * np.pi * (path.carrier * time + sweep) + path.source_noise * rng.standard_normal(cycles)


def quantize(signal):
    i = np.clip(np.round(signal.real), -FULL_SCALE, FULL_SCALE).astype(np.int64)
    q = np.clip(np.round(signal.imag), -FULL_SCALE, FULL_SCALE).astype(np.int64)
    return i, q


def pack(i, q):
    """Sample word {Q[15:0], I[15:0]}."""
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


# ============================================================================
# Generation
# ============================================================================

def generate(scenario):
    """Per-cycle port values of one run, with the ideal DUT phase for checks."""
    rng = np.random.default_rng(scenario.seed)
    cycles = scenario.cycles
    level = envelope(scenario)

    # Control strobes
    valid = np.ones(cycles, dtype=np.int64)
    valid[list(scenario.invalid)] = 0
    gate = np.zeros(cycles, dtype=np.int64)
    pulse_start = np.zeros(cycles, dtype=np.int64)
    for start, length in scenario.gates:
        gate[start:start + length] = 1
        pulse_start[start] = 1
    record_start = np.zeros(cycles, dtype=np.int64)
    record_start[scenario.record_start] = 1
    if np.any((valid == 0) & ((pulse_start == 1) | (record_start == 1))):
        raise ValueError("a pulse or record mark falls on a slot without tvalid")

    # Channels
    words = []
    ideal = []
    for path in (scenario.path_a, scenario.path_b):
        stimulus = path.amplitude * level * np.exp(1j * source_phase(path, cycles, rng))
        white = path.white * rng.standard_normal(cycles)
        time = np.arange(cycles, dtype=float)
        rotation = np.deg2rad(path.phase_deg) + dut_modulation(path, time, white)
        dut = path.gain * fractional_delay(stimulus, path.delay) * np.exp(1j * rotation)
        for channel in (stimulus, dut):
            noisy = channel + path.noise * (rng.standard_normal(cycles) + 1j * rng.standard_normal(cycles))
            words.append(pack(*quantize(noisy)))

        # DUT phase seen beside stimulus sample n once the two are aligned
        ideal.append(np.deg2rad(path.phase_deg) + dut_modulation(path, time + path.delay, white))

    data = np.stack(words, axis=1)
    return {
        "valid": valid,
        "gate": gate,
        "pulse_start": pulse_start,
        "record_start": record_start,
        "data": data,
        "envelope": level,
        "aligned_phase": np.stack(ideal, axis=1),
    }
