# ============================================================================
# chain.py  Sample port to spectrum readout, cycle-stepped front end
# ============================================================================
from dataclasses import dataclass, field

import numpy as np

from . import cordic
from . import fft
from . import lane
from . import phase
from . import readout
from . import record
from . import xspec

RECORD_WORDS = 2048
SPECTRUM_BINS = 1024
PREAMBLE = 32


# ============================================================================
# Register settings and results
# ============================================================================

@dataclass
class Settings:
    """Register settings of one run, as the control unit presents them."""

    decimation: int = 2
    averages: int = 1
    loop_shift: int = 4
    lock_level: int = 0
    delay_init_a: int = 0x4000
    delay_init_b: int = 0x4000
    scale: int = 1
    scale_shift: int = 0
    run: int = 1
    loop_enable: int = 1
    butterflies: int = 1

    @property
    def control(self):
        return self.run | (self.loop_enable << 1)

    @property
    def delay_init(self):
        return (self.delay_init_b << 16) | self.delay_init_a

    @property
    def scale_register(self):
        return (self.scale_shift << 16) | self.scale


@dataclass
class Results:
    """What the ports and registers show after a run."""

    records: list = field(default_factory=list)      # buffer contents at each record_done
    record_done_cycles: list = field(default_factory=list)
    taken: list = field(default_factory=list)
    transformed: int = 0
    dropped: int = 0
    discarded: int = 0
    gap_lost: int = 0
    pulses: int = 0
    frames: list = field(default_factory=list)
    accumulators: list = field(default_factory=list)
    pulse_reports: list = field(default_factory=list)
    delay_a: int = 0
    delay_b: int = 0
    lock: int = 0
    phase_words: list = field(default_factory=list)
    loop_trace: list = field(default_factory=list)
    timing_settled: bool = True
    read_matches: bool = True


# ============================================================================
# Cycle-stepped front end
# ============================================================================

class FrontEnd:
    """Port registers, two lanes, four CORDICs, two phase paths, record buffer.

    Every unit model returns its outputs as they stand before the edge, so
    each is fed with values of the previous edge, as the RTL wires them.
    """

    def __init__(self, settings, eco=False):
        self.settings = settings
        self.lanes = [lane.AlignLane(eco), lane.AlignLane(eco)]
        self.cordics = [cordic.Cordic() for _ in range(4)]
        self.paths = [phase.PhasePath(), phase.PhasePath()]
        self.buffer = record.RecordBuf()
        self.port = (0, 0, 0, 0, (0, 0, 0, 0))
        self.read_enable = 0
        self.read_address = 0

    def step(self, valid, gate, pulse_start, record_start, words, run):
        """One clk edge. Returns the record buffer and phase path outputs before it."""
        settings = self.settings

        # CORDICs on the lane outputs
        converted = []
        for index, unit in enumerate(self.lanes):
            out = unit.outputs()
            marks = (out["out_valid"], out["out_gate"], out["out_pulse_start"], out["out_record_start"])
            stim = self.cordics[2 * index].step(*marks, out["out_stim"] & 0xFFFF, out["out_stim"] >> 16)
            dut = self.cordics[2 * index + 1].step(*marks, out["out_dut"] & 0xFFFF, out["out_dut"] >> 16)
            converted.append((stim, dut))

        # Phase paths on the CORDIC outputs
        paths = []
        for index, unit in enumerate(self.paths):
            stim, dut = converted[index]
            paths.append(unit.step(stim["out_gate"], stim["out_record_start"], stim["out_phase"],
                                   dut["out_phase"], run, 0, settings.decimation,
                                   settings.loop_enable))

        # Record buffer: framing and gap geometry from path A
        path_a, path_b = paths
        buffer = self.buffer.step(
            word_valid=path_a["word_valid"],
            word_last=path_a["word_last"],
            word_tag=path_a["word_tag"],
            word_index=path_a["word_index"],
            word_decimation=path_a["word_decimation"],
            record_abort=path_a["record_abort"],
            word_a=path_a["word_data"],
            word_b=path_b["word_data"],
            gap_valid=path_a["gap_valid"],
            gap_tag=path_a["gap_tag"],
            gap_delta_a=path_a["gap_delta"],
            gap_delta_b=path_b["gap_delta"],
            gap_span=path_a["gap_span"],
            gap_first=path_a["gap_first"],
            gap_count=path_a["gap_count"],
            gap_sum_first=path_a["gap_sum_first"],
            gap_sum_second=path_a["gap_sum_second"],
            gap_sum_last=path_a["gap_sum_last"],
            gap_decimation=path_a["gap_decimation"],
            gap_lost_in=path_a["gap_lost"],
            rb_rd_en=self.read_enable,
            rb_rd_addr=self.read_address)

        # Lanes on the port registers and the reference phase
        delay_init = (settings.delay_init_a, settings.delay_init_b)
        port_valid, port_gate, port_pulse, port_record, port_words = self.port
        for index, unit in enumerate(self.lanes):
            unit.step({
                "smp_valid": port_valid,
                "stim": port_words[2 * index],
                "dut": port_words[2 * index + 1],
                "gate": port_gate,
                "pulse_start": port_pulse,
                "record_start": port_record,
                "loop_enable": settings.loop_enable,
                "loop_shift": settings.loop_shift,
                "delay_init": delay_init[index],
                "lock_level": settings.lock_level,
                "ref_phase": paths[index]["ref_phase"],
                "ref_ready": paths[index]["ref_ready"],
            })

        # Port registers: a slot without tvalid carries zeros with the gate off
        if valid:
            self.port = (1, gate, pulse_start, record_start, tuple(words))
        else:
            self.port = (0, 0, pulse_start, record_start, (0, 0, 0, 0))
        return buffer, paths

    def loop_registers(self):
        """Every loop register of both lanes after the last edge."""
        values = {}
        for name, unit in zip(("lane_a", "lane_b"), self.lanes):
            for register, value in unit.loop_registers().items():
                values[f"{name}.{register}"] = value
        return values


# ============================================================================
# Stage 1 reads of the record buffer
# ============================================================================

class RecordReader:
    """The engine's stage 1 read port: a taken record is read from the next cycle.

    With two or more butterfly units all four macros are read at one address
    a cycle for 512 cycles; with one unit two macros for 1,024 cycles. Data
    arrives two cycles after its request.
    """

    def __init__(self, butterflies):
        self.butterflies = butterflies
        self.step = None
        self.requests = []
        self.words = None

    def start(self):
        self.step = 0
        self.words = [None] * RECORD_WORDS

    def request(self):
        """rb_rd_en and rb_rd_addr for the coming cycle."""
        self.requests = self.requests[-2:]
        if self.step is None:
            self.requests.append(None)
            return 0, 0
        step = self.step
        last = 1023 if self.butterflies == 1 else 511
        self.step = None if step == last else step + 1
        if self.butterflies == 1:
            enable = 0b1010 if step & 1 else 0b0101
            address = step >> 1
        else:
            enable = 0b1111
            address = step
        self.requests.append((enable, address))
        return enable, address | (address << 9) | (address << 18) | (address << 27)

    def collect(self, read_data):
        """Words of the request made two cycles ago; returns the record once complete."""
        if len(self.requests) < 3 or self.requests[-3] is None:
            return None
        enable, address = self.requests[-3]
        for macro in range(4):
            if (enable >> macro) & 1:
                word = ((macro >> 1) << 10) | (address << 1) | (macro & 1)
                self.words[word] = read_data[macro]
        if all(word is not None for word in self.words) and self.step is None:
            words, self.words = self.words, [None] * RECORD_WORDS
            return words
        return None


# ============================================================================
# Transaction-level back end
# ============================================================================

# Engine sequencing in clk cycles, counted from the record_done cycle
STAGE1_WAIT = 519
ISSUE_GAP = 8
SLOT_LEAD = 2
UNLOAD_TAIL = 12


class BackEnd:
    """Spectrum engine, cross-spectrum averaging and readout scaling.

    The transform and the products are bit-exact; only the timing decisions
    are estimated. A record is taken at record_done when the engine is free.
    Its unload is decided one cycle before the unload's first issue, and the
    spectrum is discarded when the cross-spectrum unit does not accept it
    then. The engine is busy until its last stage has issued, stage 2 of a
    record waits for the unload of the one before, and a finished average is
    held from the end of its unload for readout_hold cycles, the time the
    host takes to drain the frame. skew moves every estimated time, so that a
    caller can show that the decisions do not hang on the estimate.
    """

    def __init__(self, settings, readout_hold, skew=0):
        self.settings = settings
        self.readout_hold = readout_hold
        self.skew = skew
        self.steps = fft.stage_steps(2, settings.butterflies)
        self.twiddles = fft.twiddle_table()
        self.cross = xspec.CrossSpectrum(settings.averages)
        self.busy_until = -1
        self.unload_end = -1
        self.decision = None
        self.discarded = 0
        self.events = []
        self.held = []

    def _schedule(self, when, kind, payload):
        self.events.append((when, kind, payload))
        self.events.sort(key=lambda event: event[0])

    def advance(self, cycle):
        """Decisions, unloads and releases that happen before this cycle."""
        while self.events and self.events[0][0] < cycle:
            when, kind, payload = self.events.pop(0)
            if kind == "release":
                self.cross.release()
            elif kind == "decide":
                self.decision = None
                if self.cross.accepts():
                    self.unload_end = when + SPECTRUM_BINS
                    self._schedule(self.unload_end + UNLOAD_TAIL, "unload", payload)
                else:
                    self.cross.discard()
                    self.discarded += 1
            else:
                spectrum = fft.transform(payload["words"], self.twiddles)
                held = self.cross.unload(*xspec.unload_pairs(*spectrum))
                if held is not None:
                    self.held.append(held)
                    self._schedule(when + self.readout_hold, "release", None)

    def offer(self, cycle):
        """A record finished at this cycle: returns its slot if the engine takes it."""
        self.advance(cycle)
        if cycle <= self.busy_until:
            return None

        # The unload before is decided a few cycles after the engine frees
        if self.decision is not None:
            self.advance(self.decision + 1)
        self.cross.take()
        stage2 = max(cycle + STAGE1_WAIT, self.unload_end + 1) + self.skew
        last_issue = stage2 + (fft.STAGES - 1) * self.steps + (fft.STAGES - 2) * ISSUE_GAP - 1
        self.busy_until = last_issue + SLOT_LEAD
        self.decision = last_issue + ISSUE_GAP
        slot = {"words": None}
        self._schedule(self.decision, "decide", slot)
        return slot

    def finish(self):
        self.advance(1 << 62)
        return self.held


# ============================================================================
# Whole run
# ============================================================================

def preamble(front):
    """Idle slots with RUN and the loop off, as while the registers are written.

    The lanes load DELAY_INIT only while LOOP_ENABLE is 0, so the model
    starts the same way as the core after its register writes.
    """
    enable = front.settings.loop_enable
    front.settings.loop_enable = 0
    for _ in range(PREAMBLE):
        front.step(0, 0, 0, 0, (0, 0, 0, 0), 0)
    front.settings.loop_enable = enable


def run(settings, stimulus, tail=0, hold_range=(1300, 3000), skew=100, trace=False, eco=False,
        cordics=None):
    """Step the chain over a stimulus and an idle tail, then finish the averages.

    RUN is cleared after the last line. Two back ends run side by side at
    the two ends of the timing estimate, and the first one's decisions are
    used; timing_settled tells whether they agreed. eco selects the lanes of
    the ECO revision. cordics, a dict from index (0 path A stimulus, 1 path A
    DUT, 2 and 3 those of path B) to a CORDIC model, replaces those CORDICs,
    to see whether a case shows a fault in one of them.
    """
    front = FrontEnd(settings, eco)
    for index, model in (cordics or {}).items():
        front.cordics[index] = model
    preamble(front)
    results = Results()
    reader = RecordReader(settings.butterflies)
    backs = [BackEnd(settings, hold_range[0], -skew), BackEnd(settings, hold_range[1], skew)]
    slot = None
    cycles = len(stimulus["valid"])
    previous_update = 0
    drain = 2 * RECORD_WORDS // min(settings.butterflies, 2) + 8

    for cycle in range(cycles + max(tail, drain)):
        front.read_enable, front.read_address = reader.request()
        if cycle < cycles:
            words = [int(word) for word in stimulus["data"][cycle]]
            buffer, paths = front.step(int(stimulus["valid"][cycle]), int(stimulus["gate"][cycle]),
                                       int(stimulus["pulse_start"][cycle]),
                                       int(stimulus["record_start"][cycle]), words, settings.run)
        else:
            buffer, paths = front.step(0, 0, 0, 0, (0, 0, 0, 0), 0)
        if paths[0]["word_valid"]:
            results.phase_words.append((paths[0]["word_data"], paths[1]["word_data"]))
        results.gap_lost += buffer["gap_lost"]

        # Pulse report on the falling update gate
        update = front.lanes[0].outputs()["update_gate"]
        if previous_update and not update:
            results.pulse_reports.append(_pulse_report(front))
        previous_update = update
        if trace:
            results.loop_trace.append(front.loop_registers())

        # Stage 1 reads of a taken record
        words = reader.collect(buffer["rb_rd_data"])
        if words is not None:
            slot["words"] = words
            results.read_matches &= words == results.records[-1]
        if buffer["record_done"]:
            results.records.append(_snapshot(front.buffer))
            results.record_done_cycles.append(cycle)
            slots = [back.offer(cycle) for back in backs]
            results.taken.append(slots[0] is not None)
            results.timing_settled &= (slots[0] is None) == (slots[1] is None)
            if slots[0] is not None:
                slot = slots[0]
                if slots[1] is not None:
                    slot = _Shared(slots)
                reader.start()

    lane_a = front.lanes[0].outputs()
    lane_b = front.lanes[1].outputs()
    results.delay_a = lane_a["delay"]
    results.delay_b = lane_b["delay"]
    results.lock = lane_a["lock"] | (lane_b["lock"] << 1)
    results.pulses = int(np.sum(stimulus["pulse_start"]))

    # Engine, averaging and readout
    held = backs[0].finish()
    other = backs[1].finish()
    results.timing_settled &= len(held) == len(other)
    results.timing_settled &= backs[0].discarded == backs[1].discarded
    results.transformed = sum(results.taken)
    results.discarded = backs[0].discarded
    results.dropped = len(results.taken) - results.transformed + results.discarded
    results.accumulators = held
    results.frames = [readout.frame_words(acc_re, acc_im, settings.scale, settings.scale_shift)
                      for acc_re, acc_im in held]
    return results


class _Shared:
    """One record's words handed to both back ends."""

    def __init__(self, slots):
        self.slots = slots

    def __setitem__(self, key, value):
        for slot in self.slots:
            slot[key] = value


def _snapshot(buffer):
    """Record words held by the four macros."""
    words = [0] * RECORD_WORDS
    for word in range(RECORD_WORDS):
        macro = ((word >> 10) & 1) << 1 | (word & 1)
        words[word] = buffer.memory[macro][(word >> 1) & 0x1FF]
    return words


def _pulse_report(front):
    """{lock[1:0]} and {delay B integer, delay A integer} as pt_lock and pt_delay show them."""
    a = front.lanes[0].outputs()
    b = front.lanes[1].outputs()
    return (a["lock"] | (b["lock"] << 1), (a["delay"] >> 12) | ((b["delay"] >> 12) << 8))


def loop_trace(settings, stimulus, eco=False):
    """Every loop register of both lanes after each clk edge of the stimulus.

    Row n holds the registers after the edge that takes stimulus line n into
    the port registers, so the lanes have not seen that line yet.
    """
    return run(settings, stimulus, trace=True, eco=eco).loop_trace
