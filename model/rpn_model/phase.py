# ============================================================================
# phase.py  Phase path, cycle-stepped and bit-exact with the RTL
# ============================================================================
"""PhasePath.step() takes one cycle's inputs under the RTL port names and
returns the outputs as they stand during that cycle."""
from collections import deque

AHEAD = 32
DEPTH = AHEAD + 4
EXIT = DEPTH - 1
RECORD_WORDS = 2048

MODE_NONE = 0
MODE_SHORT = 1
MODE_LONG = 2

RAMP_HALF = 1 << 20

REF_SHIFT = 8
REF_COUNT_MAX = 1 << REF_SHIFT
REF_READY = 64

M16 = 0xFFFF
M24 = 0xFFFFFF
M32 = 0xFFFFFFFF
WIDE_BITS = 44


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def reciprocal(length):
    """Rounded 2^21 / (length + 1), as the RTL table holds it."""
    if 1 <= length <= 31:
        return (2 * (1 << 21) + (length + 1)) // (2 * (length + 1))
    return 63550


def shift_of(decimation):
    """Shift that brings D to the power of two at or above it."""
    return ((decimation - 1) & 0x1FF).bit_length()


def word_scale(difference, shift):
    """Record word from a sum difference, rounded and saturated."""
    if shift <= 4:
        scaled = difference << (4 - shift)
    else:
        scaled = (difference + (1 << (shift - 5))) >> (shift - 4)
    return max(-32768, min(32767, scaled)) & M16


class PhasePath:
    """One rpn_phase_path instance."""

    def __init__(self):
        # Difference and unwrap step
        self.gate_1 = 0
        self.start_1 = 0
        self.difference_1 = 0
        self.last_difference = 0
        self.ref_estimate = 0
        self.ref_count = 1
        self.ref_ready = 0

        # Line and look-ahead
        self.line_gate = 0
        self.line_start = 0
        self.line_step = deque([0] * DEPTH, maxlen=DEPTH)
        self.short_1 = self.short_2 = self.short_3 = 0
        self.length_1 = 0
        self.delta_1 = 0
        self.reciprocal_2 = 0
        self.delta_2 = 0
        self.slope_3 = 0
        self.start_3 = 0

        # Fill
        self.unwrapped = 0
        self.mode = MODE_NONE
        self.started = 0
        self.ramp = 0
        self.slope = 0
        self.offset = 0
        self.fill = {"phase": 0, "start": 0, "held": 0, "offset": 0, "end": 0,
                     "delta": 0, "span": 0, "overflow": 0}

        # Framing
        self.active = 0
        self.position = 0
        self.word = 0
        self.tag = 0
        self.latched_decimation = 2
        self.latched_shift = 1

        # Integrate and dump
        self.quadrant_last = 0
        self.turns = 0
        self.sum = 0
        self.dump = {"valid": 0, "last": 0, "tag": 0, "index": 0,
                     "decimation": 2, "shift": 1, "abort": 0, "sum": 0}
        self.reference = 0
        self.format = {"valid": 0, "last": 0, "tag": 0, "index": 0,
                       "decimation": 2, "shift": 1, "abort": 0, "difference": 0}
        self.out_word = {"word_valid": 0, "word_last": 0, "word_tag": 0,
                         "word_index": 0, "word_data": 0,
                         "word_decimation": 2, "record_abort": 0}

        # Descriptors
        self.count = 0
        self.first_word = 0
        self.sum_current = 0
        self.touched = 0
        self.sum_zero = 0
        self.sum_one = 0
        self.sum_previous = 0
        self.out_gap = {"gap_valid": 0, "gap_tag": 0, "gap_delta": 0,
                        "gap_span": 0, "gap_first": 0, "gap_count": 0,
                        "gap_sum_first": 0, "gap_sum_second": 0,
                        "gap_sum_last": 0, "gap_decimation": 2,
                        "gap_lost": 0}

    # ========================================================================
    # One clock cycle
    # ========================================================================
    def step(self, in_gate, in_record_start, stim_phase, dut_phase,
             run, restart, decimation, loop_enable):
        outputs = {"ref_phase": self.ref_estimate >> 8, "ref_ready": self.ref_ready}
        outputs.update(self.out_word)
        outputs.update(self.out_gap)

        step = (self.difference_1 - self.last_difference) & M16
        fill_next = self._fill(self.gate_1, self.start_1, step)
        frame = self._frame(run & 1, restart & 1, decimation & 0x1FF)
        self._integrate(frame)
        self._track(frame)

        # Reference: running mean, then a fixed time constant
        if (restart & 1) or not (loop_enable & 1):
            self.ref_count = 1
            self.ref_ready = 0
        elif self.gate_1:
            shift = self.ref_count.bit_length() - 1
            bias = 128 if shift == 0 else 127 + (1 << (shift - 1))
            error = ((self.difference_1 << 8) + bias - self.ref_estimate) & M24
            self.ref_estimate = (self.ref_estimate + (signed(error, 24) >> shift)) & M24
            if self.ref_count == REF_READY:
                self.ref_ready = 1
            self.ref_count = min(self.ref_count + 1, REF_COUNT_MAX)

        # Difference and unwrap step
        if self.gate_1:
            self.last_difference = self.difference_1
        self.gate_1 = in_gate & 1
        self.start_1 = in_record_start & 1
        self.difference_1 = (dut_phase - stim_phase) & M16

        self.fill = fill_next
        return outputs

    # ========================================================================
    # Line, look-ahead and fill
    # ========================================================================
    def _fill(self, in_gate, in_start, in_step):
        gates = self.line_gate
        steps = self.line_step

        # Look-ahead stages
        head = (not (gates >> AHEAD) & 1) and ((gates >> (AHEAD + 1)) & 1)
        ahead = gates & ((1 << AHEAD) - 1)
        nearest = ahead.bit_length() - 1 if ahead else 0
        short_1 = 1 if (head and ahead) else 0
        length_1 = AHEAD - nearest
        delta_1 = steps[nearest]
        reciprocal_2 = reciprocal(self.length_1)
        slope_3 = signed(self.delta_2, 16) * self.reciprocal_2
        start_3 = signed(slope_3 + RAMP_HALF, 38)

        # Exit slot
        exit_gate = (gates >> EXIT) & 1
        exit_start = (self.line_start >> EXIT) & 1
        exit_step = steps[EXIT]

        unwrapped_next = self.unwrapped
        mode_next = self.mode
        started_next = self.started
        ramp_next = self.ramp
        slope_next = self.slope
        offset_next = self.offset
        phase_next = self.unwrapped
        held_next = 0
        end_next = 0

        if exit_gate:
            unwrapped_next = (self.unwrapped + signed(exit_step, 16)) & M32
            phase_next = unwrapped_next
            mode_next = MODE_NONE
            started_next = 1
            end_next = 1 if self.mode == MODE_LONG else 0
        elif self.started:
            if self.mode == MODE_NONE:
                if self.short_3:
                    # The ramp register runs one sample ahead
                    mode_next = MODE_SHORT
                    slope_next = self.slope_3
                    ramp_next = signed(self.start_3 + self.slope_3, 38)
                    phase_next = (self.unwrapped + (self.start_3 >> 21)) & M32
                else:
                    mode_next = MODE_LONG
                    offset_next = 1
                    held_next = 1
            elif self.mode == MODE_SHORT:
                ramp_next = signed(self.ramp + self.slope, 38)
                phase_next = (self.unwrapped + (self.ramp >> 21)) & M32
            else:
                if self.offset != M16:
                    offset_next = self.offset + 1
                held_next = 1

        fill_next = {
            "phase": phase_next,
            "start": exit_start,
            "held": held_next,
            "offset": offset_next,
            "end": end_next,
            "delta": exit_step,
            "span": (self.offset + 1) & M16,
            "overflow": 1 if self.offset == M16 else 0,
        }

        # Registers
        self.short_3 = self.short_2
        self.short_2 = self.short_1
        self.short_1 = short_1
        self.slope_3 = slope_3
        self.start_3 = start_3
        self.reciprocal_2 = reciprocal_2
        self.delta_2 = self.delta_1
        self.length_1 = length_1
        self.delta_1 = delta_1

        self.unwrapped = unwrapped_next
        self.mode = mode_next
        self.started = started_next
        self.ramp = ramp_next
        self.slope = slope_next
        self.offset = offset_next

        self.line_gate = ((gates << 1) | in_gate) & ((1 << DEPTH) - 1)
        self.line_start = ((self.line_start << 1) | in_start) & ((1 << DEPTH) - 1)
        steps.appendleft(in_step)
        return fill_next

    # ========================================================================
    # Record framing
    # ========================================================================
    def _frame(self, run, restart, decimation):
        fill = self.fill
        begin_now = (not self.active) and run and not restart and fill["start"]
        abort = self.active and (not run or restart)
        in_word = begin_now or (self.active and run and not restart)
        position_now = 0 if begin_now else self.position
        word_now = 0 if begin_now else self.word
        tag_now = (self.tag + 1) & 3 if begin_now else self.tag
        register_shift = shift_of(decimation)
        decimation_now = decimation if begin_now else self.latched_decimation
        shift_now = register_shift if begin_now else self.latched_shift
        word_end = in_word and position_now == ((decimation_now - 1) & 0x1FF)
        record_end = word_end and word_now == RECORD_WORDS - 1

        frame = {
            "in_word": 1 if in_word else 0,
            "first": 1 if position_now == 0 else 0,
            "word_end": 1 if word_end else 0,
            "record_end": 1 if record_end else 0,
            "abort": 1 if abort else 0,
            "word": word_now,
            "tag": tag_now,
            "decimation": decimation_now,
            "shift": shift_now,
        }

        if abort:
            self.active = 0
        elif in_word:
            self.active = 1
            self.tag = tag_now
            self.latched_decimation = decimation_now
            self.latched_shift = shift_now
            if word_end:
                self.position = 0
                self.word = (word_now + 1) & (RECORD_WORDS - 1)
            else:
                self.position = (position_now + 1) & 0xFF
                self.word = word_now
            if record_end:
                self.tag = (tag_now + 1) & 3
                self.latched_decimation = decimation
                self.latched_shift = register_shift
        return frame

    # ========================================================================
    # Integrate and dump, word format
    # ========================================================================
    def _integrate(self, frame):
        # The RTL counts wraps of the 32-bit fill in 12 bits and keeps the
        # sums in 44 bits. Here the count and sums are unbounded, and every
        # difference must fit the 44-bit range for the two to agree.
        phase = self.fill["phase"]
        quadrant = phase >> 30
        if self.quadrant_last == 3 and quadrant == 0:
            self.turns += 1
        elif self.quadrant_last == 0 and quadrant == 3:
            self.turns -= 1
        self.quadrant_last = quadrant
        unwrapped = (self.turns << 32) + phase
        sum_now = unwrapped if frame["first"] else self.sum + unwrapped

        dump = self.dump
        form = self.format
        self.out_word = {
            "word_valid": form["valid"],
            "word_last": form["last"],
            "word_tag": form["tag"],
            "word_index": form["index"],
            "word_data": word_scale(form["difference"], form["shift"]),
            "word_decimation": form["decimation"],
            "record_abort": form["abort"],
        }
        self.format = dict(dump)
        difference = dump["sum"] - self.reference
        if dump["valid"] and signed(difference, WIDE_BITS) != difference:
            raise ValueError(f"sum difference {difference} exceeds the {WIDE_BITS}-bit range")
        self.format["difference"] = difference
        del self.format["sum"]

        if frame["in_word"]:
            self.sum = sum_now
        if frame["word_end"] and frame["word"] == 0:
            self.reference = sum_now
        self.dump = {
            "valid": frame["word_end"],
            "last": frame["record_end"],
            "tag": frame["tag"],
            "index": frame["word"],
            "decimation": frame["decimation"],
            "shift": frame["shift"],
            "abort": frame["abort"],
            "sum": sum_now if frame["word_end"] else dump["sum"],
        }

    # ========================================================================
    # Long-gap descriptors
    # ========================================================================
    def _track(self, frame):
        fill = self.fill
        held_in_word = fill["held"] and frame["in_word"]
        sum_added = (self.sum_current + (fill["offset"] if held_in_word else 0)) & M24
        touched_now = 1 if (self.touched or held_in_word) else 0
        count_after = self.count + touched_now
        sum_last_now = sum_added if touched_now else self.sum_previous

        descriptor_now = 0
        lost_now = 0
        if frame["in_word"] and not frame["abort"] and fill["end"]:
            descriptor_now = 1 if (count_after and not fill["overflow"]) else 0
            lost_now = 1 if (count_after and fill["overflow"]) else 0

        gap = dict(self.out_gap)
        gap["gap_valid"] = descriptor_now
        gap["gap_lost"] = lost_now
        if descriptor_now:
            gap["gap_tag"] = frame["tag"]
            gap["gap_delta"] = fill["delta"]
            gap["gap_span"] = fill["span"]
            gap["gap_first"] = frame["word"] if self.count == 0 else self.first_word
            gap["gap_count"] = count_after
            gap["gap_sum_first"] = sum_last_now if self.count == 0 else self.sum_zero
            gap["gap_sum_second"] = self.sum_one
            gap["gap_sum_last"] = sum_last_now
            gap["gap_decimation"] = frame["decimation"]
        self.out_gap = gap

        if not frame["in_word"] or frame["abort"] or fill["end"]:
            self.count = 0
            self.sum_current = 0
            self.touched = 0
        elif frame["word_end"]:
            if touched_now:
                if self.count == 0:
                    self.sum_zero = sum_added
                    self.first_word = frame["word"]
                if self.count == 1:
                    self.sum_one = sum_added
                self.sum_previous = sum_added
            self.count = 0 if frame["record_end"] else count_after
            self.sum_current = 0
            self.touched = 0
        else:
            self.sum_current = sum_added
            self.touched = touched_now
