#!/usr/bin/env python3
# ============================================================================
# gen_lane_cases.py  Lane test vectors from the reference model
# ============================================================================
import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from rpn_model import cordic  # noqa: E402
from rpn_model import lane as model  # noqa: E402
from rpn_model import phase  # noqa: E402

GENERATOR = "tests/lane/gen_lane_cases.py"
CYCLES = 2500
LOOP_START = 24
SAMPLE = 4096
REACH = SAMPLE // 64
DRIFT_LIMIT = 64


# ============================================================================
# Stimulus
# ============================================================================
def envelope(time, period, on, rise):
    """Pulse envelope with raised-cosine edges; 0 before time 0."""
    phase = np.mod(time, period)
    rising = 0.5 - 0.5 * np.cos(np.pi * phase / rise)
    falling = 0.5 + 0.5 * np.cos(np.pi * (phase - (on - rise)) / rise)
    shape = np.where(phase < rise, rising,
                     np.where(phase < on - rise, 1.0,
                              np.where(phase < on, falling, 0.0)))
    return np.where(time < 0, 0.0, shape)


def multitone(rng, tones, amplitude, top_frequency):
    frequencies = rng.uniform(-top_frequency, top_frequency, tones)
    phases = rng.uniform(0.0, 2 * np.pi, tones)

    def signal(time):
        angles = 2 * np.pi * np.outer(time, frequencies) + phases
        return amplitude * np.exp(1j * angles).sum(axis=1)

    return signal


def carrier(amplitude, angle, frequency):
    def signal(time):
        return amplitude * np.exp(1j * (angle + 2 * np.pi * frequency * time))

    return signal


def quantize(values):
    i_part = np.clip(np.round(values.real), -32768, 32767).astype(np.int64)
    q_part = np.clip(np.round(values.imag), -32768, 32767).astype(np.int64)
    return [model.join_iq(int(i), int(q)) for i, q in zip(i_part, q_part)]


# ============================================================================
# Cases
# ============================================================================
# dut_delay is the DUT channel's lag behind the stimulus in samples, so the
# loop should settle at 8 - dut_delay samples. Closed cases take ref_phase
# and ref_ready from CORDIC and phase path models fed by the lane itself,
# from reset on; the others get the DUT phase as an ideal reference.
CASES = {
    "lane_delay_0p25": dict(
        note="DUT delay 0.25 sample, loop from 4.0 to 7.75",
        dut_delay=0.25, delay_init=0x4000),
    "lane_delay_4p5": dict(
        note="DUT delay 4.5 samples, loop from 6.0 to 3.5",
        dut_delay=4.5, delay_init=0x6000),
    "lane_delay_7p9": dict(
        note="DUT delay 7.9 samples, loop from 4.0 to 0.1",
        dut_delay=7.9, delay_init=0x4000),
    "lane_boundary": dict(
        note="DUT delay 3 + 1/128 samples with noise, loop dithers across 5.0",
        dut_delay=3 + 1 / 128, delay_init=0x5000, noise=300.0),
    "lane_clamp": dict(
        note="DUT leads by 0.4 sample, loop runs into the clamp at 8.0",
        dut_delay=-0.4, delay_init=0x6000),
    "lane_clamp_low": dict(
        note="DUT delay 8.3 samples, loop runs into the clamp at 0",
        dut_delay=8.3, delay_init=0x2000),
    "lane_phase_180": dict(
        note="DUT phase 180 degrees, reference rotated by 0x8000",
        dut_delay=2.3, delay_init=0x4000, dut_phase=0x8000),
    "lane_phase_90": dict(
        note="DUT phase 90 degrees, reference rotated by 0x4000",
        dut_delay=5.6, delay_init=0x4000, dut_phase=0x4000),
    "lane_no_drift": dict(
        note="constant carrier pulses, channels aligned from the start",
        dut_delay=3.5, delay_init=0x4800, signal="carrier",
        period=200, on=160, rise=8),
    "lane_cold_180": dict(
        note="DUT phase 180 degrees, reference acquired from reset",
        dut_delay=2.3, delay_init=0x4000, dut_phase=0x8000, guard=16, closed=True,
        cycles=5000, require="converge"),
    "lane_cold_90": dict(
        note="DUT phase 90 degrees, reference acquired from reset",
        dut_delay=5.6, delay_init=0x4000, dut_phase=0x4000, guard=16, closed=True,
        cycles=5000, require="converge"),
    "lane_carrier_offset": dict(
        note="constant carrier 0.02 cycle per sample off centre, aligned start, reference from reset",
        dut_delay=3.5, delay_init=0x4800, dut_phase=0x2AAB, signal="carrier",
        frequency=0.02, period=200, on=160, rise=8, guard=16, closed=True, loop_shift=4,
        cycles=8000, require="drift"),
    "lane_acquire": dict(
        note="loop enabled, disabled and enabled again, and a restart of the reference",
        dut_delay=4.5, delay_init=0x6000, dut_phase=0xC000, guard=16, closed=True,
        loop_windows=((LOOP_START, 900), (1100, CYCLES)), restarts=(1700,),
        require="hold"),
}


def build_case(name, settings):
    rng = np.random.default_rng(sum(name.encode()))
    cycles = settings.get("cycles", CYCLES)
    dut_delay = settings["dut_delay"]
    dut_phase = settings.get("dut_phase", 0)
    period = settings.get("period", 500)
    on = settings.get("on", 400)
    rise = settings.get("rise", 4)
    noise = settings.get("noise", 30.0)

    if settings.get("signal") == "carrier":
        source = carrier(16000.0, 0.7, settings.get("frequency", 0.0))
    else:
        source = multitone(rng, 6, 3500.0, 0.055)

    time = np.arange(cycles, dtype=float)
    rotation = np.exp(2j * np.pi * dut_phase / 65536)
    stim = source(time) * envelope(time, period, on, rise)
    dut = source(time - dut_delay) * envelope(time - dut_delay, period, on, rise) * rotation
    stim = stim + noise * 0.1 * (rng.standard_normal(cycles) + 1j * rng.standard_normal(cycles))
    dut = dut + noise * (rng.standard_normal(cycles) + 1j * rng.standard_normal(cycles))

    phase = np.mod(time, period)
    guard = settings.get("guard", 0)
    gate = ((phase >= guard) & (phase < on - guard)).astype(int)
    pulse_start = (phase == guard).astype(int)
    record_start = (np.mod(time, 4 * period) == 0).astype(int)

    windows = settings.get("loop_windows", ((LOOP_START, cycles),))
    restarts = settings.get("restarts", ())
    closed = settings.get("closed", False)
    controls = []
    for cycle in range(cycles):
        controls.append(dict(
            smp_valid=1,
            gate=int(gate[cycle]),
            pulse_start=int(pulse_start[cycle]),
            record_start=int(record_start[cycle]),
            loop_enable=int(any(begin <= cycle < end for begin, end in windows)),
            loop_shift=settings.get("loop_shift", 2),
            delay_init=settings["delay_init"],
            lock_level=256,
            ref_phase=None if closed else dut_phase,
            ref_ready=None if closed else 1,
            restart=int(any(begin <= cycle < begin + 2 for begin in restarts)),
        ))
    return controls, quantize(stim), quantize(dut), 8 - dut_delay


def build_control_case():
    """Controls and extreme samples: every quadrant, gain and clamp path."""
    rng = np.random.default_rng(7)
    cycles = 1500
    extremes = np.array([-32768, 32767, -32767, 0, 1, -1])
    stim, dut, controls = [], [], []
    delay_init = 0x4000
    loop_shift = 0
    lock_level = 0x0100
    for cycle in range(cycles):
        if cycle % 97 == 0:
            loop_shift = int(rng.integers(0, 16))
            lock_level = int(rng.choice([0, 0x10, 0x100, 0x1000, 0xFFFF,
                                         int(rng.integers(0, 0x10000))]))
        if cycle % 211 == 0:
            delay_init = int(rng.choice([0x0000, 0x1234, 0x7FFF, 0x8000, 0x8001, 0xFFFF,
                                         int(rng.integers(0, 0x10000))]))
        block = (cycle // 150) % 3
        if block == 0:
            values = rng.choice(extremes, 4)
        else:
            values = rng.integers(-32768, 32768, 4)
        valid = int(rng.random() > 0.05)
        stim.append(model.join_iq(int(values[0]), int(values[1])) if valid else 0)
        dut.append(model.join_iq(int(values[2]), int(values[3])) if valid else 0)
        controls.append(dict(
            smp_valid=valid,
            gate=int(valid and rng.random() > 0.3),
            pulse_start=int(rng.random() > 0.9),
            record_start=int(rng.random() > 0.97),
            loop_enable=int((cycle // 120) % 4 != 3),
            loop_shift=loop_shift,
            delay_init=delay_init,
            lock_level=lock_level,
            ref_phase=int(rng.integers(0, 0x10000)),
            ref_ready=int((cycle // 70) % 5 != 2),
            restart=0,
        ))
    return controls, stim, dut


# ============================================================================
# Trace
# ============================================================================
CONTROL_KEYS = ("loop_enable", "loop_shift", "delay_init", "lock_level", "ref_phase", "ref_ready")


class Reference:
    """CORDICs and phase path of the lane's receive path, as the top level wires them."""

    def __init__(self):
        self.stim_cordic = cordic.Cordic()
        self.dut_cordic = cordic.Cordic()
        self.path = phase.PhasePath()

    def step(self, lane, loop_enable, restart):
        out = lane.outputs()
        marks = (out["out_valid"], out["out_gate"], out["out_pulse_start"], out["out_record_start"])
        stim = self.stim_cordic.step(*marks, out["out_stim"] & 0xFFFF, out["out_stim"] >> 16)
        dut = self.dut_cordic.step(*marks, out["out_dut"] & 0xFFFF, out["out_dut"] >> 16)
        path = self.path.step(stim["out_gate"], stim["out_record_start"], stim["out_phase"],
                              dut["out_phase"], 0, restart, 2, loop_enable)
        return path["ref_phase"], path["ref_ready"]


def run_model(controls, stim, dut, reference_offset=0):
    lane = model.AlignLane()
    reference = Reference()
    rows, delays, locks, held = [], [], [], []
    previous = None
    for cycle, inputs in enumerate(controls):
        restart = inputs["restart"]
        inputs = {key: value for key, value in inputs.items() if key != "restart"}
        inputs.update(stim=stim[cycle], dut=dut[cycle])
        ref_phase, ref_ready = reference.step(lane, inputs["loop_enable"], restart)
        if inputs["ref_phase"] is None:
            inputs["ref_phase"] = (ref_phase + reference_offset) & 0xFFFF
            inputs["ref_ready"] = ref_ready
        setting = tuple(inputs[key] for key in CONTROL_KEYS)
        if setting != previous:
            rows.append("c " + " ".join(f"{value:x}" for value in setting))
            previous = setting
        waiting = inputs["loop_enable"] and not lane.ref_ready_q
        delay_before = lane.delay_q
        outputs = lane.step(inputs)
        if waiting:
            held.append(outputs["delay"] == delay_before)
        loop = lane.loop_registers()
        in_flags = (inputs["record_start"] << 3 | inputs["pulse_start"] << 2
                    | inputs["gate"] << 1 | inputs["smp_valid"])
        out_flags = (outputs["update_gate"] << 5 | outputs["lock"] << 4
                     | outputs["out_record_start"] << 3 | outputs["out_pulse_start"] << 2
                     | outputs["out_gate"] << 1 | outputs["out_valid"])
        rows.append(" ".join([
            "s",
            f"{in_flags:x}", f"{inputs['stim']:08x}", f"{inputs['dut']:08x}",
            f"{out_flags:02x}", f"{outputs['out_stim']:08x}", f"{outputs['out_dut']:08x}",
            f"{outputs['delay']:04x}",
            f"{loop['mu_e1']:06x}",
            f"{loop['mu_e2_i']:06x}", f"{loop['mu_e2_q']:06x}",
            f"{loop['mu_e3_i']:06x}", f"{loop['mu_e3_q']:06x}",
            f"{loop['mu_e4_i']:06x}", f"{loop['mu_e4_q']:06x}",
            f"{loop['sum_e6']:09x}", f"{loop['carry_e6']:09x}",
            f"{loop['step_e7']:03x}", f"{loop['error_e7']:07x}", f"{loop['gate_e7']:x}",
            f"{loop['lock_sum']:08x}", f"{loop['lock_samples']:x}",
        ]))
        delays.append(outputs["delay"])
        locks.append(outputs["lock"])
    return rows, np.array(delays), np.array(locks), held


def write_case(folder, name, note, rows):
    path = folder / f"{name}.txt"
    with open(path, "w") as handle:
        handle.write(f"# {name}.txt  generated by {GENERATOR}\n")
        handle.write(f"# {note}\n")
        handle.write("# c loop_enable loop_shift delay_init lock_level ref_phase ref_ready\n")
        handle.write("# s in_flags stim dut out_flags out_stim out_dut delay mu_e1 mu_e2_i mu_e2_q"
                     " mu_e3_i mu_e3_q mu_e4_i mu_e4_q sum_e6 carry_e6 step_e7 error_e7 gate_e7"
                     " lock_sum lock_samples\n")
        for row in rows:
            handle.write(row + "\n")


# ============================================================================
# Loop figures
# ============================================================================
def figures(name, delays, locks, target):
    target_code = min(max(target * SAMPLE, 0), model.DELAY_MAX)
    deviation = delays[LOOP_START:] - target_code
    inside = np.nonzero(np.abs(deviation) <= SAMPLE / 64)[0]
    reached = str(int(inside[0])) if len(inside) else "-"
    tail = deviation[-1000:]
    lock_cycles = np.nonzero(locks[LOOP_START:])[0]
    first_lock = str(int(lock_cycles[0])) if len(lock_cycles) else "-"
    crossings = int(np.count_nonzero(np.diff(delays[LOOP_START:] >> 12)))
    return (f"{name:22s} {target_code / SAMPLE:7.4f} {reached:>8s} {tail.mean():7.1f}"
            f" {tail.std():6.1f} {int(np.abs(tail).max()):6d} {first_lock:>6s}"
            f" {locks[-1000:].mean():5.2f} {crossings:6d}")


def requirement(settings, delays, locks, held, target):
    """The case's own pass rule, or None when it has none."""
    kind = settings.get("require")
    if kind == "converge":
        target_code = min(max(target * SAMPLE, 0), model.DELAY_MAX)
        offset = float(np.mean(delays[-1000:] - target_code))
        passed = abs(offset) <= REACH and locks[-1] == 1
        return passed, f"mean offset {offset:+.1f} of {REACH}, lock at the end {locks[-1]}"
    if kind == "drift":
        excursion = int(np.abs(delays - settings["delay_init"]).max())
        return excursion <= DRIFT_LIMIT, f"largest excursion {excursion} of {DRIFT_LIMIT}"
    if kind == "hold":
        moved = len(held) - sum(held)
        return bool(held) and moved == 0, f"{len(held)} cycles before ref_ready, {moved} updates in them"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--inject", choices=("target", "reference"),
                        help="check the cases against a wrong target or with a biased reference, "
                             "so that their rules are seen to fail; writes no file")
    args = parser.parse_args()
    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)

    print(f"{'case':22s} {'target':>7s} {'reached':>8s} {'offset':>7s} {'rms':>6s} {'peak':>6s}"
          f" {'lock':>6s} {'locked':>5s} {'cross':>6s}")
    failed = 0
    for name, settings in CASES.items():
        controls, stim, dut, target = build_case(name, settings)
        offset = 0x0E00 if args.inject == "reference" else 0
        rows, delays, locks, held = run_model(controls, stim, dut, offset)
        if args.inject == "target":
            target += 1 / 32
        if not args.inject:
            write_case(folder, name, settings["note"], rows)
        print(figures(name, delays, locks, target))
        outcome = requirement(settings, delays, locks, held, target)
        if outcome is not None:
            passed, detail = outcome
            print(f"  {'PASS' if passed else 'FAIL'} {settings['require']}: {detail}")
            failed += 0 if passed else 1

    if not args.inject:
        controls, stim, dut = build_control_case()
        rows, _, _, _ = run_model(controls, stim, dut)
        write_case(folder, "lane_controls", "control changes, invalid slots and extreme samples", rows)
        print("lane_controls          written")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
