# ============================================================================
# readout.py  Readout scaling and result-stream frame rule
# ============================================================================
"""Bit-exact model of the readout.

Each accumulator part is scaled as saturate32(floor(acc * SCALE / 2^SHIFT + 1/2))
with SCALE and SHIFT taken when the frame starts at bin 0. A frame is 1,024
beats {im, re} in bin order with tlast on bin 1023.
"""

from .xspec import ACC_MAX, ACC_MIN, BINS, pack_acc

ABORT_BEAT = (0, 1, 1)


def scale_value(acc, scale, shift):
    """One scaled part: round half up, then saturate to 32 bits."""
    acc = int(acc)
    scale = int(scale) & 0xFFFF
    shift = int(shift) & 0x3F
    product = acc * scale
    if shift:
        product += 1 << (shift - 1)
    return min(max(product >> shift, ACC_MIN), ACC_MAX)


def frame_words(acc_re, acc_im, scale, shift):
    """The 1,024 data words of one frame."""
    return [pack_acc(scale_value(r, scale, shift), scale_value(i, scale, shift))
            for r, i in zip(acc_re, acc_im)]


def frame_beats(words):
    """(tdata, tlast, tuser) of a whole frame."""
    return [(w, int(k == BINS - 1), 0) for k, w in enumerate(words)]


class ResultStream:
    """What the host receives on the result stream, frame by frame.

    hold(words) is a finished spectrum held for readout; its frame starts at
    once if no other frame is on the stream. The host position is given with
    each reset: the beats taken so far in the current frame, and whether the
    next beat is already shown (tvalid high, tready low).

    - rst_n alone: the shown beat is still taken, then one closing beat of
      zeros with tlast and tuser ends the frame, and the spectrum is lost.
      A frame with no beat shown yet sends nothing.
    - rd_rst_n alone: the stream is cut after the beats already taken, and
      the held spectrum is sent again from bin 0.
    - both: the stream is cut and the spectrum is lost.
    A tready stall alone changes nothing: frames stay whole and in order.
    """

    def __init__(self):
        self.beats = []
        self.queue = []
        self.current = None

    def hold(self, words):
        self.queue.append(list(words))

    def _start(self):
        if self.current is None and self.queue:
            self.current = self.queue.pop(0)

    def _deliver(self, count):
        self._start()
        beats = frame_beats(self.current)
        self.beats.extend(beats[:count])

    def finish(self):
        """The current frame runs to its end."""
        self._start()
        if self.current is not None:
            self.beats.extend(frame_beats(self.current))
            self.current = None

    def core_reset(self, taken, shown):
        self._deliver(taken)
        if shown:
            self.beats.append(frame_beats(self.current)[taken])
            if taken == BINS - 1:
                self.current = None
                return
        if taken or shown:
            self.beats.append(ABORT_BEAT)
        self.current = None
        self.queue = []

    def read_reset(self, taken):
        self._deliver(taken)

    def both_reset(self, taken):
        self._deliver(taken)
        self.current = None
        self.queue = []
