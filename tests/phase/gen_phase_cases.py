#!/usr/bin/env python3
# ============================================================================
# gen_phase_cases.py  Phase path and record buffer vectors from the model
# ============================================================================
"""Writes tests/cases/phase_*.hex.

The stimulus uses integer steps only (xorshift32 noise and a sine table with
linear interpolation) because phase_tb.sv rebuilds it from the parameters.
"""
import argparse
import math
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from rpn_model import cordic, phase, record  # noqa: E402

GENERATOR = "tests/phase/gen_phase_cases.py"
SINE_POINTS = 4096
AMPLITUDE = 24000
RECORD_WORDS = 2048
NEVER = 0xFFFFFFFF

# ============================================================================
# Parameter file layout, as phase_tb.sv reads it
# ============================================================================
P_CYCLES = 0
P_DECIMATION = 1
P_READ_WORDS = 2
P_RUN_ON = 3
P_RUN_OFF = 4
P_SEED = 5
P_STIM_STEP_A = 6
P_STIM_STEP_B = 7
P_DRIFT_A = 8
P_DRIFT_B = 9
P_OFFSET_A = 10
P_OFFSET_B = 11
P_NOISE_A = 12
P_NOISE_B = 13
P_QUIET = 14
P_SEGMENTS = 15
P_RESTARTS = 16
P_INTERVAL = 17
P_RUN_ON_2 = 18
P_LOOP_ON = 19
P_LOOP_OFF = 20
P_LOOP_ON_2 = 21
P_BEND_BASE = 22
BENDS = 3
P_SEGMENT_BASE = 32
P_RESTART_BASE = 96
PARAM_WORDS = 128
NO_NOISE = 0xFF

# ============================================================================
# Cases
# ============================================================================
# Drift figures are per sample in units of 2^-32 turn. A drift of 9,000 is
# about 0.19 rad over a 14,336-sample record, and one of 200 about 0.15 rad
# over a 524,288-sample record.
CASES = {
    # Random I/Q in every gap, gaps of 1, 32, 33 and 1,000 samples
    "gaps_d2": dict(decimation=2, read_words=4, quiet=300, run_on=50,
                    segments=[(60, 1), (45, 32), (70, 33), (50, 1000),
                              (40, 5), (33, 17), (90, 31), (20, 2)],
                    drift=(20000, -12000), noise=(14, 15), records=3),
    # Slow drift through 1,125-sample gaps at the three decimations
    "drift_d2": dict(decimation=2, read_words=4, quiet=200, run_on=20,
                     segments=[(125, 1125)], drift=(9000, -6000),
                     noise=(10, NO_NOISE), records=3),
    "drift_d7": dict(decimation=7, read_words=2, quiet=200, run_on=20,
                     segments=[(125, 1125)], drift=(9000, -6000),
                     noise=(10, 11), records=2),
    "drift_d256": dict(decimation=256, read_words=4, quiet=200, run_on=20,
                       segments=[(125, 1125)], drift=(200, -130),
                       noise=(10, 11), records=1, interval=1024),
    # Long gaps closer than the sweep takes, at a decimation of 3
    "dense_d3": dict(decimation=3, read_words=2, quiet=180, run_on=20,
                     segments=[(20, 40), (25, 34), (15, 60), (40, 120)],
                     drift=(15000, 9000), noise=(12, 13), records=2),
    # A gap beyond the 65,534-sample limit inside a record of D = 64
    "overlong_d64": dict(decimation=64, read_words=4, quiet=200, run_on=20,
                         segments=[(300, 70000), (300, 2000)], drift=(300, -200),
                         noise=(11, 11), records=1),
    # A long gap across the record end, then RESTART, RUN low and RUN again
    "record_end": dict(decimation=2, read_words=2, quiet=150, run_on=20,
                       segments=[(100, 2000), (80, 40), (60, 300)],
                       drift=(20000, 12000), noise=(12, 12), records=3,
                       restarts=[6000], run_off=11000, run_on_2=11800),
    # Reference acquisition: LOOP_ENABLE rising twice and a RESTART, with
    # ref_phase compared in every cycle
    "acquire_d2": dict(decimation=2, read_words=4, quiet=150, run_on=20,
                       segments=[(40, 60), (100, 900), (30, 20)],
                       drift=(60000, -45000), noise=(12, 13), records=2,
                       offset=(0x9C000000, 0x41000000),
                       loop_on=300, loop_off=3000, loop_on_2=3500,
                       restarts=[5200], interval=1, extra=3000),
    # Frequency offsets far beyond the word range at D = 16: path A at
    # +0.1 and path B at -0.07 cycle per sample for a whole record
    "offset_d16": dict(decimation=16, read_words=4, quiet=200, run_on=20,
                       segments=[(1 << 20, 0)], drift=(0x1999999A, -0x11EB851F),
                       noise=(10, 11), records=1, stim_step=(0x028F5C29, 0x028F5C29)),
    # Still through word 0, then path A out at +0.3 and path B at -0.22
    # cycle per sample, both back to the phase of word 0 at word 1,500 and
    # still from there on
    "slew_d16": dict(decimation=16, read_words=2, quiet=200, run_on=20,
                     segments=[(1 << 20, 0)], drift=(0, 0),
                     bends=[(216, 0x4CCCCCCD, -0x3851EB85),
                            (12216, -2 * 0x4CCCCCCD, 2 * 0x3851EB85),
                            (24216, 0x4CCCCCCD, -0x3851EB85)],
                     noise=(10, 11), records=1),
    # The 32-bit unwrapped phase crosses 2^31 on path A and 0 on path B in
    # the middle of the record, 750 LSB either side. Path A gets there at
    # 0.484 cycle per sample before the record begins at the second mark.
    "cross_d2": dict(decimation=2, read_words=4, quiet=200, run_on=1200,
                     segments=[(67650, 0), (1 << 20, 0)], drift=(0x7C000000, 0),
                     offset=(0x25120000, 750 << 16),
                     bends=[(67850, 24000 - 0x7C000000, -24000)],
                     noise=(10, 11), records=1, extra=67650),
}


# ============================================================================
# Integer stimulus
# ============================================================================
def sine_table():
    return [round(AMPLITUDE * math.sin(2 * math.pi * k / SINE_POINTS)) for k in range(SINE_POINTS)]


def xorshift_stream(seed, count):
    """count draws of xorshift32, as a numpy array."""
    values = np.empty(count, dtype=np.int64)
    state = seed & 0xFFFFFFFF
    for index in range(count):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        values[index] = state
    return values


def signed32(value):
    return value - ((value & 0x80000000) << 1)


def interpolate(table, angle):
    index = (angle >> 20) & 0xFFF
    fraction = (angle >> 8) & 0xFFF
    low = table[index]
    high = table[(index + 1) & 0xFFF]
    return low + (((high - low) * fraction) >> 12)


def schedule(params, cycles):
    """Gate and pulse-start marks: quiet cycles first, then on/off segments."""
    gate = np.zeros(cycles, dtype=np.int64)
    pulse_start = np.zeros(cycles, dtype=np.int64)
    pairs = [(params[P_SEGMENT_BASE + 2 * k], params[P_SEGMENT_BASE + 2 * k + 1])
             for k in range(params[P_SEGMENTS])]
    time = params[P_QUIET]
    segment = 0
    while time < cycles:
        on, off = pairs[segment % len(pairs)]
        gate[time:time + on] = 1
        pulse_start[time] = 1
        time += on + off
        segment += 1
    return gate, pulse_start


def stimulus(params, table):
    cycles = params[P_CYCLES]
    time = np.arange(cycles, dtype=np.int64)
    gate, pulse_start = schedule(params, cycles)

    draws = xorshift_stream(params[P_SEED], 4 * cycles).reshape(cycles, 4)
    table = np.asarray(table, dtype=np.int64)

    def iq(angle):
        sine = interpolate(table, angle)
        cosine = interpolate(table, (angle + 0x40000000) & 0xFFFFFFFF)
        return cosine, sine

    def noise(shift, draw):
        if shift == NO_NOISE:
            return np.zeros(cycles, dtype=np.int64)
        small = (draw & 0xFF) - ((draw & 0x80) << 1)
        return (small << shift) & 0xFFFFFFFF

    channels = {}
    truth = {}
    for path, step_key, drift_key, offset_key, noise_key, column, draw in (
            ("a", P_STIM_STEP_A, P_DRIFT_A, P_OFFSET_A, P_NOISE_A, 1, draws[:, 0]),
            ("b", P_STIM_STEP_B, P_DRIFT_B, P_OFFSET_B, P_NOISE_B, 2, draws[:, 2])):
        stim_angle = (time * params[step_key]) & 0xFFFFFFFF
        bends = sum(signed32(params[P_BEND_BASE + 3 * index + column])
                    * np.maximum(time - params[P_BEND_BASE + 3 * index], 0)
                    for index in range(BENDS))
        difference = (params[offset_key] + time * params[drift_key] + bends
                      + noise(params[noise_key], draw)) & 0xFFFFFFFF
        dut_angle = (stim_angle + difference) & 0xFFFFFFFF
        channels[path + "_stim"] = iq(stim_angle)
        channels[path + "_dut"] = iq(dut_angle)
        truth[path] = difference

    # Off-pulse slots carry noise, and some carry no sample at all
    valid = np.where(gate == 1, 1, 1 - ((draws[:, 3] >> 31) & 1))
    for index, name in enumerate(("a_stim", "a_dut", "b_stim", "b_dut")):
        draw = draws[:, index]
        i_part = np.where(gate == 1, channels[name][0],
                          np.where(valid == 1, draw & 0xFFFF, 0))
        q_part = np.where(gate == 1, channels[name][1],
                          np.where(valid == 1, (draw >> 16) & 0xFFFF, 0))
        channels[name] = (i_part & 0xFFFF, q_part & 0xFFFF)

    run = ((time >= params[P_RUN_ON]) & (time < params[P_RUN_OFF])).astype(np.int64)
    if params[P_RUN_ON_2] != NEVER:
        run |= (time >= params[P_RUN_ON_2]).astype(np.int64)
    restart = np.zeros(cycles, dtype=np.int64)
    for index in range(params[P_RESTARTS]):
        start = params[P_RESTART_BASE + index]
        restart[start:start + 2] = 1
    loop_enable = ((time >= params[P_LOOP_ON]) & (time < params[P_LOOP_OFF])).astype(np.int64)
    if params[P_LOOP_ON_2] != NEVER:
        loop_enable |= (time >= params[P_LOOP_ON_2]).astype(np.int64)

    return {"gate": gate, "pulse_start": pulse_start, "valid": valid,
            "channels": channels, "truth": truth, "run": run, "restart": restart,
            "loop_enable": loop_enable}


# ============================================================================
# Emulated FFT stage 1 reader
# ============================================================================
class Reader:
    """Reads a whole record in the cycles after record_done.

    Four words a cycle read words 2c, 2c + 1, 1024 + 2c and 1025 + 2c in
    cycle c. Two words a cycle read c and 1024 + c.
    """

    def __init__(self, words_per_cycle):
        self.words_per_cycle = words_per_cycle
        self.cycle = None

    def start(self):
        self.cycle = 0

    def request(self):
        """Enables, packed addresses and the words read, for this cycle."""
        if self.cycle is None:
            return 0, 0, []
        count = self.cycle
        if self.words_per_cycle == 4:
            words = [2 * count, 2 * count + 1, 1024 + 2 * count, 1025 + 2 * count]
            last = 511
        else:
            words = [count, 1024 + count]
            last = 1023
        enable = 0
        address = 0
        for word in words:
            macro = ((word >> 10) & 1) << 1 | (word & 1)
            enable |= 1 << macro
            address |= ((word >> 1) & 0x1FF) << (9 * macro)
        self.cycle = None if count == last else count + 1
        return enable, address, words


# ============================================================================
# Chain of models
# ============================================================================
def run_chain(params, stim):
    cycles = params[P_CYCLES]
    decimation = params[P_DECIMATION]
    interval = params[P_INTERVAL]
    latency = cordic.LATENCY

    phases = {}
    for name, (i_part, q_part) in stim["channels"].items():
        signed_i = i_part - ((i_part & 0x8000) << 1)
        signed_q = q_part - ((q_part & 0x8000) << 1)
        phases[name] = cordic.phase_array(signed_i, signed_q)

    # The stepped CORDIC model must agree with the vectorized phase
    unit = cordic.Cordic()
    i_part, q_part = stim["channels"]["a_dut"]
    for time in range(min(cycles, 1000)):
        out = unit.step(1, int(stim["gate"][time]), 0, 0, int(i_part[time]), int(q_part[time]))
        if time >= latency:
            assert out["out_phase"] == phases["a_dut"][time - latency]
            assert out["out_gate"] == stim["gate"][time - latency]

    path_a = phase.PhasePath()
    path_b = phase.PhasePath()
    sweep_log = []
    swept = []
    buffer = record.RecordBuf(sweep_log)
    reader = Reader(params[P_READ_WORDS])

    records = []
    current = None
    pending_reads = {}
    lost = []
    checkpoints = []
    ready_events = []
    ready_before = 0
    sample_records = []

    for time in range(cycles):
        source = time - latency
        if source >= 0:
            gate = int(stim["gate"][source])
            mark = int(stim["pulse_start"][source])
            inputs = {name: int(phases[name][source]) for name in phases}
        else:
            gate = mark = 0
            inputs = {name: 0 for name in phases}
        run = int(stim["run"][time])
        restart = int(stim["restart"][time])
        loop_enable = int(stim["loop_enable"][time])

        out_a = path_a.step(gate, mark, inputs["a_stim"], inputs["a_dut"], run, restart, decimation,
                            loop_enable)
        out_b = path_b.step(gate, mark, inputs["b_stim"], inputs["b_dut"], run, restart, decimation,
                            loop_enable)
        assert out_a["word_valid"] == out_b["word_valid"]
        assert out_a["word_index"] == out_b["word_index"]
        assert out_a["gap_valid"] == out_b["gap_valid"]

        if out_a["word_valid"] and out_a["word_index"] == 0:
            sample_records.append(time)

        enable, address, words = reader.request()
        out = buffer.step(
            out_a["word_valid"], out_a["word_last"], out_a["word_tag"],
            out_a["word_index"], out_a["word_decimation"], out_a["record_abort"],
            out_a["word_data"], out_b["word_data"],
            out_a["gap_valid"], out_a["gap_tag"], out_a["gap_delta"],
            out_b["gap_delta"], out_a["gap_span"], out_a["gap_first"],
            out_a["gap_count"], out_a["gap_sum_first"], out_a["gap_sum_second"],
            out_a["gap_sum_last"], out_a["gap_decimation"], out_a["gap_lost"],
            enable, address)

        while sweep_log:
            swept.append((time,) + sweep_log.pop())
        if words:
            pending_reads[time + 2] = words
        if time in pending_reads:
            for word in pending_reads.pop(time):
                macro = ((word >> 10) & 1) << 1 | (word & 1)
                current["words"][word] = out["rb_rd_data"][macro]
        if out["record_done"]:
            current = {"done": time, "words": [None] * RECORD_WORDS}
            records.append(current)
            reader.start()
        if out["gap_lost"]:
            lost.append(time)
        if time % interval == 0:
            checkpoints.append((out_b["ref_phase"] << 16) | out_a["ref_phase"])
        ready = (out_b["ref_ready"] << 1) | out_a["ref_ready"]
        if ready != ready_before:
            ready_events.append((time << 2) | ready)
            ready_before = ready

    for entry in records:
        if None in entry["words"]:
            raise RuntimeError(f"record done at {entry['done']} is not read out before the end")
    # Sweep writes belong to the record that is done next
    by_record = [[] for _ in records]
    for time, tag, word in swept:
        index = sum(1 for entry in records if entry["done"] < time)
        if index < len(records):
            by_record[index].append((tag, word))
    return records, lost, checkpoints, ready_events, by_record


# ============================================================================
# Ideal fill, for the linear-fill check
# ============================================================================
def ideal_sums(stim, path, start, decimation, count, hold=False):
    """Word sums from the true phase difference, in record word LSBs.

    Gaps are filled by the exact straight line, or with hold set, long gaps
    keep the last on-pulse value as the stored words do before correction.
    """
    gate = stim["gate"]
    truth = stim["truth"][path].astype(np.float64) / 2 ** 32
    on = np.flatnonzero(gate)
    unwrapped = np.unwrap(truth[on] * 2 * np.pi) / (2 * np.pi)
    span = np.arange(start, start + decimation * count)
    filled = np.interp(span, on, unwrapped)
    if hold:
        before = np.clip(np.searchsorted(on, span, side="right") - 1, 0, len(on) - 1)
        after = np.clip(before + 1, 0, len(on) - 1)
        long_gap = (gate[span] == 0) & (on[after] - on[before] - 1 > 32)
        filled = np.where(long_gap, unwrapped[before], filled)
    sums = filled.reshape(count, decimation).mean(axis=1)
    gain = decimation / 2 ** phase.shift_of(decimation)
    return sums * 2 ** 20 * gain


def long_gap_map(gate):
    """Index of the long gap that holds each sample, or -1."""
    held = np.full(len(gate), -1, dtype=np.int64)
    on = np.flatnonzero(gate)
    for index, (last, following) in enumerate(zip(on[:-1], on[1:])):
        if following - last - 1 > 32:
            held[last + 1:following] = index
    return held


def linear_check(name, params, stim, records, sweep_log):
    """Record words against the exact linear fill.

    Words whose long gaps were all swept must match the straight-line fill,
    and words whose correction was lost must match the held fill.
    """
    decimation = params[P_DECIMATION]
    starts = np.flatnonzero(stim["pulse_start"][params[P_RUN_ON]:]) + params[P_RUN_ON]
    first = int(starts[0])
    held_map = long_gap_map(stim["gate"])
    worst = 0.0
    for index, entry in enumerate(records):
        start = first + index * RECORD_WORDS * decimation
        tag = (index + 1) & 3
        touches = np.array([len(set(held_map[start + word * decimation:
                                             start + (word + 1) * decimation]) - {-1})
                            for word in range(RECORD_WORDS)])
        writes = np.zeros(RECORD_WORDS, dtype=np.int64)
        for entry_tag, word in sweep_log[index]:
            if entry_tag == tag:
                writes[word] += 1
        corrected = touches == writes
        held = (writes == 0) & (touches > 0)
        words = np.array(entry["words"], dtype=np.int64)
        for path, column in (("a", 0), ("b", 16)):
            measured = (words >> column) & 0xFFFF
            measured = measured - ((measured & 0x8000) << 1)
            exact = ideal_sums(stim, path, start, decimation, RECORD_WORDS)
            kept = ideal_sums(stim, path, start, decimation, RECORD_WORDS, hold=True)
            line = np.clip(exact - kept[0], -32768, 32767)
            hold = np.clip(kept - kept[0], -32768, 32767)
            error = np.abs(measured - line)[corrected].max()
            held_error = np.abs(measured - hold)[held].max() if held.any() else 0.0
            staircase = np.abs(kept - exact)[touches > 0].max() if touches.any() else 0.0
            worst = max(worst, error, held_error)
            print(f"  {name} record {index} path {path}: {int(corrected.sum())} words on the "
                  f"line within {error:.1f} LSB, {int(held.sum())} held within {held_error:.1f} LSB, "
                  f"{int((~corrected & ~held).sum())} partly swept; held fill is off by up to "
                  f"{staircase:.1f} LSB")
    return worst


# ============================================================================
# Files
# ============================================================================
def params_for(case):
    params = [0] * PARAM_WORDS
    decimation = case["decimation"]
    quiet = case["quiet"]
    records = case["records"]
    params[P_DECIMATION] = decimation
    params[P_READ_WORDS] = case["read_words"]
    params[P_RUN_ON] = case["run_on"]
    params[P_RUN_OFF] = case.get("run_off", NEVER)
    params[P_RUN_ON_2] = case.get("run_on_2", NEVER)
    params[P_LOOP_ON] = case.get("loop_on", 0)
    params[P_LOOP_OFF] = case.get("loop_off", NEVER)
    params[P_LOOP_ON_2] = case.get("loop_on_2", NEVER)
    params[P_SEED] = case.get("seed", 0x2545F491)
    params[P_STIM_STEP_A] = case.get("stim_step", (0x0A3D70A3, 0x051EB851))[0]
    params[P_STIM_STEP_B] = case.get("stim_step", (0x0A3D70A3, 0x051EB851))[1]
    params[P_DRIFT_A] = case["drift"][0] & 0xFFFFFFFF
    params[P_DRIFT_B] = case["drift"][1] & 0xFFFFFFFF
    params[P_OFFSET_A] = case.get("offset", (0x31000000, 0xE2000000))[0]
    params[P_OFFSET_B] = case.get("offset", (0x31000000, 0xE2000000))[1]
    params[P_NOISE_A] = case["noise"][0]
    params[P_NOISE_B] = case["noise"][1]
    params[P_QUIET] = quiet
    params[P_SEGMENTS] = len(case["segments"])
    params[P_INTERVAL] = case.get("interval", 64)
    for index, (cycle, change_a, change_b) in enumerate(case.get("bends", [])):
        params[P_BEND_BASE + 3 * index] = cycle
        params[P_BEND_BASE + 3 * index + 1] = change_a & 0xFFFFFFFF
        params[P_BEND_BASE + 3 * index + 2] = change_b & 0xFFFFFFFF
    for index, (on, off) in enumerate(case["segments"]):
        params[P_SEGMENT_BASE + 2 * index] = on
        params[P_SEGMENT_BASE + 2 * index + 1] = off
    restarts = case.get("restarts", [])
    params[P_RESTARTS] = len(restarts)
    for index, cycle in enumerate(restarts):
        params[P_RESTART_BASE + index] = cycle
    extra = case.get("extra", 6000 if "run_on_2" in case else 0)
    params[P_CYCLES] = quiet + records * RECORD_WORDS * decimation + 2000 + extra
    return params


def write_hex(path, header, values, digits):
    with open(path, "w") as handle:
        handle.write(f"// {header}\n")
        handle.write(f"// generated by {GENERATOR}; do not edit\n")
        for value in values:
            handle.write(f"{value & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def write_case(folder, name, params, records, lost, checkpoints, ready_events):
    write_hex(folder / f"phase_{name}.params.hex", f"phase_{name} stimulus parameters",
              params, 8)
    values = [len(records), len(lost), len(checkpoints), params[P_INTERVAL], len(ready_events)]
    for entry in records:
        values.append(entry["done"])
        values.extend(entry["words"])
    values.extend(lost)
    values.extend(checkpoints)
    values.extend(ready_events)
    write_hex(folder / f"phase_{name}.expect.hex", f"phase_{name} expected records and events",
              values, 8)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)

    table = sine_table()
    write_hex(folder / "phase_sine.hex", "phase_sine: sine table for the phase bench stimulus",
              table, 4)

    status = 0
    for name in arguments.cases:
        params = params_for(CASES[name])
        stim = stimulus(params, table)
        records, lost, checkpoints, ready_events, sweep_log = run_chain(params, stim)
        print(f"phase_{name}: {params[P_CYCLES]} cycles, {len(records)} records, "
              f"done at {[entry['done'] for entry in records]}, "
              f"{len(lost)} gap_lost cycles, ref_ready changes "
              f"{[(event >> 2, event & 3) for event in ready_events]}")
        if "restarts" not in CASES[name]:
            if linear_check(name, params, stim, records, sweep_log) > 64:
                print(f"  {name}: record words are off the linear fill")
                status = 1
        write_case(folder, name, params, records, lost, checkpoints, ready_events)
    return status


if __name__ == "__main__":
    sys.exit(main())
