#!/usr/bin/env python3
# ============================================================================
# gen_lane_cases.py  Lane test vectors from the reference model
# ============================================================================
import argparse
import filecmp
import pathlib
import sys
import tempfile

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from rpn_model import cordic  # noqa: E402
from rpn_model import lane as model  # noqa: E402
from rpn_model import phase  # noqa: E402

GENERATOR = "tests/lane/gen_lane_cases.py"
ECO_GENERATOR = "tests/lane/gen_lane_cases.py --eco"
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
        cycles=8000, eco_cycles=24000, require="drift"),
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
# Directed cases of the ECO revision
# ============================================================================
# Gates, controls and resets are placed by the count that the pulse has at
# E8, which takes the gate of the lane's input 16 edges later.
E8_DELAY = 16
TONE_AMPLITUDE = 3500.0


class Script:
    """Inputs of a directed case, appended slot by slot."""

    def __init__(self, seed):
        self.rng = np.random.default_rng(seed)
        self.source = multitone(self.rng, 6, TONE_AMPLITUDE, 0.055)
        self.controls, self.stim, self.dut = [], [], []
        self.state = dict(loop_enable=1, loop_shift=2, delay_init=0x4000, lock_level=256,
                          ref_phase=0, ref_ready=1)
        self.signal = ("tones", 2.3)
        self.previous_gate = 0

    def set(self, **changes):
        self.state.update(changes)

    def slots(self, count, gate=0):
        for _ in range(count):
            self.slot(gate)

    def slot(self, gate, valid=1, reset=0):
        time = len(self.controls)
        kind, parameter = self.signal
        if kind == "tones":
            stim = self.source(np.array([time], dtype=float))
            dut = self.source(np.array([time - parameter], dtype=float))
            noise = self.rng.standard_normal(4)
            stim_word = quantize(stim + 3.0 * (noise[0] + 1j * noise[1]))[0]
            dut_word = quantize(dut + 30.0 * (noise[2] + 1j * noise[3]))[0]
        else:
            values = self.rng.integers(-32768, 32768, 4)
            stim_word = model.join_iq(int(values[0]), int(values[1]))
            dut_word = model.join_iq(int(values[2]), int(values[3]))
        if not valid:
            stim_word = dut_word = 0
        self.stim.append(stim_word)
        self.dut.append(dut_word)
        self.controls.append(dict(
            smp_valid=valid,
            gate=gate,
            pulse_start=int(gate and not self.previous_gate),
            record_start=int(time % 1000 == 0),
            restart=0,
            reset=reset,
            **self.state))
        self.previous_gate = gate

    def pulse(self, length, gap, events=None):
        """A pulse and its gap. events maps an E8 count to a callable run on that slot."""
        events = events or {}
        for offset in range(length + gap):
            action = events.get(offset - E8_DELAY)
            settings = action(self) if action else None
            self.slot(int(offset < length), **(settings or {}))


def build_eco_pulses():
    """Pulse lengths 1 to 20, single gate-0 slots, invalid gated slots, lock in short pulses."""
    script = Script(101)
    script.set(loop_enable=0)
    script.slots(24)
    script.set(loop_enable=1)

    # Every pulse length, with gaps of one slot and more
    for loop_shift in (2, 3):
        script.set(loop_shift=loop_shift)
        for length in range(1, 21):
            script.pulse(length, (1, 2, 7, 24)[length % 4])

    # One gate-0 slot inside a pulse, at each count
    for position in (1, 2, 3, 4, 5, 9, 15, 16, 17, 30):
        for offset in range(60):
            script.slot(int(offset != position))
        script.slots(20)

    # smp_valid 0 with the gate at 1
    for positions in ((0, 1), (2, 3), (5, 6), (10, 11), (14, 15, 16), (20, 21, 22)):
        for offset in range(40):
            script.slot(1, valid=int(offset not in positions))
        script.slots(20)

    # Pulses of 4, 5, 16 and 17 samples, with a lock level that sets and clears the flag
    script.signal = ("tones", 3.5)
    script.set(delay_init=0x4800, loop_enable=0)
    script.slots(24)
    script.set(loop_enable=1)
    for length in (4, 5, 16, 17):
        for round_number in range(4):
            script.set(lock_level=(0xFFFF, 0x0000)[round_number % 2])
            for _ in range(8):
                script.pulse(length, 20)
    return script


def build_eco_controls():
    """loop_enable, ref_ready and rst_n changing inside pulses."""
    script = Script(102)
    script.set(loop_enable=0, loop_shift=2)
    script.slots(24)
    script.set(loop_enable=1)

    def setting(**changes):
        return lambda target: target.set(**changes)

    def reset(target):
        return dict(reset=1)

    # loop_enable falls and rises at E8 counts in each window
    for fall, rise in ((0, 2), (1, 3), (4, 6), (8, 14), (15, 17), (18, 24), (3, 12), (12, 30)):
        script.pulse(40, 30, {fall: setting(loop_enable=0, delay_init=0x4400),
                              rise: setting(loop_enable=1)})

    # ref_ready is registered in the lane, so it is changed one slot ahead
    for fall, rise in ((0, 2), (1, 3), (4, 6), (8, 14), (15, 17), (18, 24), (3, 12), (12, 30)):
        script.pulse(40, 30, {fall - 1: setting(ref_ready=0), rise - 1: setting(ref_ready=1)})

    # Lane reset inside a pulse
    for count in (0, 2, 3, 5, 9, 15, 16, 25):
        script.pulse(60, 40, {count: reset})
    return script


def build_eco_steps():
    """Steps of +-1 and +-3 near lock, saturated steps, and both clamps."""
    script = Script(103)

    # Small steps around the aligned delay
    script.signal = ("tones", 3.5)
    script.set(loop_enable=0, delay_init=0x4800, loop_shift=7)
    script.slots(24)
    script.set(loop_enable=1)
    for number in range(60):
        script.set(loop_shift=(6, 7, 8)[number % 3])
        script.pulse(30, 10)

    # Saturated steps on full-scale noise, from each clamp and from the middle
    script.signal = ("noise", None)
    for start in (0x0000, 0x8000, 0x4000, 0x0000, 0x8000):
        script.set(loop_enable=0, delay_init=start, loop_shift=0)
        script.slots(4)
        script.set(loop_enable=1)
        for length in (6, 12, 20, 24):
            script.pulse(length, 6)
    return script


ECO_DIRECTED = {
    "lane_eco_pulses": ("ECO: pulse lengths 1 to 20, single gate-0 slots, smp_valid 0 with the gate"
                        " at 1, pulses of 4, 5, 16 and 17 with the lock flag", build_eco_pulses),
    "lane_eco_controls": ("ECO: loop_enable, ref_ready and rst_n changing inside pulses",
                          build_eco_controls),
    "lane_eco_steps": ("ECO: steps of +-1, +-3, -2048 and +2047 in every window, clamps at 0x0000"
                       " and 0x8000", build_eco_steps),
}


# ============================================================================
# ECO update rule
# ============================================================================
HOLD_END = 4
HALF_END = 16
DIRECTED_STEPS = (1, -1, 3, -3, -2048, 2047)
WINDOWS = ("hold", "half", "full")
LOCK_PULSES = (4, 5, 16, 17)

REQUIRED = (
    [f"hold of a nonzero step at count {count}" for count in range(HOLD_END)]
    + [f"step {value:+d} in {window}" for window in WINDOWS for value in DIRECTED_STEPS]
    + [f"clamp at {limit:#06x} in {window}" for window in WINDOWS[1:] for limit in (0, model.DELAY_MAX)]
    + [f"counter cleared at {count}" for count in range(1, HALF_END + 1)]
    + [f"smp_valid 0 with gate 1 in {window}" for window in WINDOWS]
    + [f"loop_enable {edge} in {window}" for edge in ("rise", "fall") for window in WINDOWS]
    + [f"ref_ready {edge} in {window}" for edge in ("rise", "fall") for window in WINDOWS]
    + [f"reset in {window}" for window in WINDOWS]
    + [f"pulse of {length}" for length in range(1, 21)]
    + [f"lock change in a pulse of {length}" for length in LOCK_PULSES]
)


def window_of(count):
    return WINDOWS[0] if count < HOLD_END else WINDOWS[1] if count < HALF_END else WINDOWS[2]


class EcoRules:
    """The update table of the ECO revision, restated and checked at every edge of
    the model, and the events that the cases reach."""

    def __init__(self, floor=False):
        self.floor = floor
        self.errors = []
        self.events = {}
        self.edge = 0
        self.enable = None
        self.ready = None
        self.valid_e7 = 0
        self.run = []

    def note(self, name):
        self.events[name] = self.events.get(name, 0) + 1

    def reset(self, lane):
        if lane.gate_e7:
            self.note(f"reset in {window_of(lane.pulse_count)}")
        self.valid_e7 = 0
        self.run = []

    # smp_valid of the slot at E8 left the mark line an edge before its gate reached E8
    def before(self, lane, inputs):
        return dict(count=lane.pulse_count, gate=lane.gate_e7, step=lane.step_e7,
                    ready=lane.ref_ready_q, delay=lane.delay_q, enable=inputs["loop_enable"],
                    init=inputs["delay_init"], valid=self.valid_e7,
                    entering=lane.mark_line[model.STIM_LINE - 1][0], lock=lane.lock_q)

    def after(self, lane, state):
        count, gate, step = state["count"], state["gate"], state["step"]
        window = window_of(count)
        updated = state["enable"] and state["ready"] and gate

        # Expected registers
        if count < HOLD_END:
            change = 0
        elif count < HALF_END:
            change = step // 2 if self.floor else int(step / 2)
        else:
            change = step
        if not state["enable"]:
            delay = min(state["init"], model.DELAY_MAX)
        elif updated:
            delay = max(0, min(model.DELAY_MAX, state["delay"] + change))
        else:
            delay = state["delay"]
        count_next = min(count + 1, HALF_END) if gate else 0
        if (lane.delay_q, lane.pulse_count) != (delay, count_next):
            self.errors.append(f"edge {self.edge}: delay {lane.delay_q:04x} count {lane.pulse_count},"
                               f" the rule gives {delay:04x} and {count_next}")

        # Events
        if updated and count < HOLD_END and step:
            self.note(f"hold of a nonzero step at count {count}")
        if updated and step in DIRECTED_STEPS:
            self.note(f"step {step:+d} in {window}")
        if updated and count >= HOLD_END:
            if state["delay"] + change < 0:
                self.note(f"clamp at 0x0000 in {window}")
            if state["delay"] + change > model.DELAY_MAX:
                self.note(f"clamp at {model.DELAY_MAX:#06x} in {window}")
        if not gate and count:
            self.note(f"counter cleared at {count}")
        if gate and not state["valid"]:
            self.note(f"smp_valid 0 with gate 1 in {window}")
        if gate and self.enable is not None and state["enable"] != self.enable:
            self.note(f"loop_enable {'rise' if state['enable'] else 'fall'} in {window}")
        if gate and self.ready is not None and state["ready"] != self.ready:
            self.note(f"ref_ready {'rise' if state['ready'] else 'fall'} in {window}")

        # Pulses seen whole at E8 with the loop running, and lock changes in them
        if gate:
            self.run.append((updated, lane.lock_q != state["lock"]))
        elif self.run:
            if all(running for running, _ in self.run):
                self.note(f"pulse of {len(self.run)}")
                if any(changed for _, changed in self.run):
                    self.note(f"lock change in a pulse of {len(self.run)}")
            self.run = []
        self.enable = state["enable"]
        self.ready = state["ready"]
        self.valid_e7 = state["entering"]
        self.edge += 1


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


def run_model(controls, stim, dut, reference_offset=0, eco=False, rules=None):
    lane = model.AlignLane(eco)
    reference = Reference()
    rows, delays, locks, held = [], [], [], []
    previous = None
    for cycle, inputs in enumerate(controls):
        restart = inputs["restart"]
        if inputs.get("reset"):
            if inputs["ref_phase"] is None:
                raise ValueError("a lane reset in a case whose reference comes from the phase path")
            if rules is not None:
                rules.reset(lane)
            rows.append("r")
            lane.reset()
        inputs = {key: value for key, value in inputs.items() if key not in ("restart", "reset")}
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
        before = rules.before(lane, inputs) if rules is not None else None
        outputs = lane.step(inputs)
        if rules is not None:
            rules.after(lane, before)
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
        ] + ([f"{loop['pulse_count']:02x}"] if eco else [])))
        delays.append(outputs["delay"])
        locks.append(outputs["lock"])
    return rows, np.array(delays), np.array(locks), held


def write_case(folder, name, note, rows, eco=False):
    path = folder / f"{name}.txt"
    with open(path, "w") as handle:
        handle.write(f"# {name}.txt  generated by {ECO_GENERATOR if eco else GENERATOR}\n")
        handle.write(f"# {note}\n")
        handle.write("# c loop_enable loop_shift delay_init lock_level ref_phase ref_ready\n")
        if eco:
            handle.write("# r rst_n low for one clock edge\n")
        handle.write("# s in_flags stim dut out_flags out_stim out_dut delay mu_e1 mu_e2_i mu_e2_q"
                     " mu_e3_i mu_e3_q mu_e4_i mu_e4_q sum_e6 carry_e6 step_e7 error_e7 gate_e7"
                     " lock_sum lock_samples" + (" pulse_count" if eco else "") + "\n")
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


def compare(written, folder):
    """Names of the files that differ from, or are missing in, the committed folder."""
    stale = []
    for path in sorted(written.iterdir()):
        committed = folder / path.name
        if not committed.is_file() or not filecmp.cmp(path, committed, shallow=False):
            stale.append(path.name)
    return stale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", help="default tests/cases, or tests/cases/eco with --eco")
    parser.add_argument("--inject", choices=("target", "reference", "rounding"),
                        help="check the cases against a wrong target, with a biased reference, or "
                             "against a half step rounded down, so that their rules are seen to "
                             "fail; writes no file")
    parser.add_argument("--eco", action="store_true",
                        help="the lane of the ECO revision, and its directed cases")
    parser.add_argument("--check", action="store_true",
                        help="write nothing, fail if a committed case differs from the model's")
    args = parser.parse_args()
    if args.inject == "rounding" and not args.eco:
        parser.error("--inject rounding needs --eco")
    cases = ROOT / "tests" / "cases"
    folder = pathlib.Path(args.out) if args.out else cases / "eco" if args.eco else cases
    scratch = tempfile.TemporaryDirectory()
    destination = pathlib.Path(scratch.name) if args.check else folder
    destination.mkdir(parents=True, exist_ok=True)
    write = not args.inject
    rules = EcoRules(floor=args.inject == "rounding") if args.eco else None

    print(f"{'case':22s} {'target':>7s} {'reached':>8s} {'offset':>7s} {'rms':>6s} {'peak':>6s}"
          f" {'lock':>6s} {'locked':>5s} {'cross':>6s}")
    failed = 0
    for name, settings in CASES.items():
        if args.eco and "eco_cycles" in settings:
            settings = dict(settings, cycles=settings["eco_cycles"])
        controls, stim, dut, target = build_case(name, settings)
        offset = 0x0E00 if args.inject == "reference" else 0
        rows, delays, locks, held = run_model(controls, stim, dut, offset, args.eco, rules)
        if args.inject == "target":
            target += 1 / 32
        if write:
            write_case(destination, name, settings["note"], rows, args.eco)
        print(figures(name, delays, locks, target))
        outcome = requirement(settings, delays, locks, held, target)
        if outcome is not None:
            passed, detail = outcome
            print(f"  {'PASS' if passed else 'FAIL'} {settings['require']}: {detail}")
            failed += 0 if passed else 1

    if write:
        controls, stim, dut = build_control_case()
        rows, _, _, _ = run_model(controls, stim, dut, eco=args.eco, rules=rules)
        write_case(destination, "lane_controls", "control changes, invalid slots and extreme samples",
                   rows, args.eco)
        print("lane_controls          written")

    # Directed cases and the update rule of the ECO revision
    if args.eco:
        for name, (note, build) in ECO_DIRECTED.items():
            script = build()
            rows, _, _, _ = run_model(script.controls, script.stim, script.dut, eco=True, rules=rules)
            if write:
                write_case(destination, name, note, rows, eco=True)
            print(f"{name:22s} {len(script.controls):7d} cycles")
        missing = [event for event in REQUIRED if event not in rules.events]
        for event in REQUIRED:
            print(f"  {rules.events.get(event, 0):6d}  {event}")
        print(f"  {'PASS' if not rules.errors else 'FAIL'} update rule: {len(rules.errors)} edges"
              f" of {rules.edge} differ from the table" + "".join(f"\n    {error}" for error in rules.errors[:5]))
        print(f"  {'PASS' if not missing else 'FAIL'} events: {len(REQUIRED) - len(missing)} of"
              f" {len(REQUIRED)} reached" + (f", not {', '.join(missing)}" if missing else ""))
        failed += bool(rules.errors) + bool(missing)

    # Check mode compares with the committed folder
    if args.check and write:
        stale = compare(destination, folder)
        print(f"  {'PASS' if not stale else 'FAIL'} {folder}: "
              + (f"differs in {', '.join(stale)}" if stale else "every case is the model's"))
        failed += bool(stale)
    scratch.cleanup()
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
