# ============================================================================
# xspec.py  Cross-spectrum unpacking, product and accumulation
# ============================================================================
"""Bit-exact model of the cross-spectrum unit.

The engine unloads bin k = 0..1023 as X[k] and X[(2048-k) mod 2048], each
24-bit re and im. The unit forms 4 A conj(B) = (X + conj Y)(j conj(X - conj Y))
exactly, rounds it to the record word and adds the words of AVERAGES records
into 32-bit saturating accumulators.
"""

import numpy as np

BINS = 1024
POINTS = 2048
DATA_BITS = 24
ACC_MAX = (1 << 31) - 1
ACC_MIN = -(1 << 31)

# Restart pulse in clk cycles, and the cycles after it in which a last word
# that reaches the record buffer still counts as framed before it
RESTART_CYCLES = 2
FRAMED_WINDOW = 7


# ----------------------------------------------------------------------------
# Word formats
# ----------------------------------------------------------------------------
def sign_extend(value, bits):
    """Two's complement value of the low bits of an integer or array."""
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >= (1 << (bits - 1)), value - (1 << bits), value)


def pack_bin(re, im):
    """48-bit engine word {im[23:0], re[23:0]}."""
    mask = (1 << DATA_BITS) - 1
    return ((int(im) & mask) << DATA_BITS) | (int(re) & mask)


def pack_acc(re, im):
    """64-bit bank or stream word {im[31:0], re[31:0]}."""
    return ((int(im) & 0xFFFFFFFF) << 32) | (int(re) & 0xFFFFFFFF)


def unpack_acc(word):
    """Signed (re, im) of a 64-bit word."""
    word = int(word)
    return int(sign_extend(word & 0xFFFFFFFF, 32)), int(sign_extend(word >> 32, 32))


def saturate32(value):
    return np.clip(np.asarray(value, dtype=np.int64), ACC_MIN, ACC_MAX)


# ----------------------------------------------------------------------------
# Unload order
# ----------------------------------------------------------------------------
def unload_pairs(spectrum_re, spectrum_im):
    """X[k] and X[(2048-k) mod 2048] for k = 0..1023 from a 2048-point spectrum."""
    spectrum_re = np.asarray(spectrum_re, dtype=np.int64)
    spectrum_im = np.asarray(spectrum_im, dtype=np.int64)
    k = np.arange(BINS)
    mirror = (POINTS - k) % POINTS
    return spectrum_re[k], spectrum_im[k], spectrum_re[mirror], spectrum_im[mirror]


# ----------------------------------------------------------------------------
# Record word
# ----------------------------------------------------------------------------
def average_log(averages):
    """Product shift L = ceil(log2(AVERAGES)); AVERAGES of 0 counts as 1."""
    averages = max(int(averages), 1)
    return (averages - 1).bit_length()


def record_words(x_re, x_im, y_re, y_im, log):
    """Record words round(A conj(B) / 2^(15+L)), round half up.

    4 A conj(B) is taken exactly as (sr + j di)(si + j dr); dropping 17+L
    bits after adding half of the last kept bit gives the word, which needs
    33 bits before the accumulator saturates it.
    """
    x_re = np.asarray(x_re, dtype=np.int64)
    x_im = np.asarray(x_im, dtype=np.int64)
    y_re = np.asarray(y_re, dtype=np.int64)
    y_im = np.asarray(y_im, dtype=np.int64)
    sum_re = x_re + y_re
    diff_re = x_re - y_re
    sum_im = x_im + y_im
    diff_im = x_im - y_im
    q_re = sum_re * sum_im - diff_im * diff_re
    q_im = sum_re * diff_re + sum_im * diff_im
    shift = 17 + log
    half = 1 << (shift - 1)
    return (q_re + half) >> shift, (q_im + half) >> shift


# ----------------------------------------------------------------------------
# Accumulation
# ----------------------------------------------------------------------------
def accumulate(records, averages):
    """Accumulators after one average of records (x_re, x_im, y_re, y_im)."""
    log = average_log(averages)
    acc_re = None
    acc_im = None
    for record in records:
        word_re, word_im = record_words(*record, log)
        if acc_re is None:
            acc_re = saturate32(word_re)
            acc_im = saturate32(word_im)
        else:
            acc_re = saturate32(acc_re + word_re)
            acc_im = saturate32(acc_im + word_im)
    return acc_re, acc_im


class CrossSpectrum:
    """Record and average sequence of the unit, for a chain model.

    take() is the engine taking a record, whatever xs_accept shows. Every
    taken record then reaches the unit in order, as unload() with its 1,024
    bins when the engine found xs_accept high (accepts()) as the unload was
    due, or as discard() when it found it low. The first record of an average
    writes, the others add. A finished average is held until release(), and
    xs_accept is low meanwhile. restart() drops the partial average and every
    record collected before it that is not yet accumulated: those taken, and
    one whose last word is in the record buffer (framed() to take() or
    drop(), the engine's answer to record_done). reset() is the clk-domain
    reset. Cycles are those of the record_taken and unload ports.
    """

    def __init__(self, averages=1):
        self.averages = averages
        self.reset()

    def reset(self):
        self.pending = 0
        self.stale = 0
        self.buffered = False
        self.buffered_stale = False
        self.restart_cycle = None
        self.started = 0
        self.target = 1
        self.log = 0
        self.acc_re = None
        self.acc_im = None
        self.held = None

    def accepts(self):
        return self.held is None and self.started < self.target

    def framed(self, cycle):
        """The last word of a record reaches the record buffer."""
        self.buffered = True
        if self.restart_cycle is not None:
            window_end = self.restart_cycle + RESTART_CYCLES - 1 + FRAMED_WINDOW
            if self.restart_cycle <= cycle <= window_end:
                self.buffered_stale = True

    def take(self):
        self.pending += 1
        if self.buffered_stale:
            self.stale += 1
        self.buffered = False
        self.buffered_stale = False

    def drop(self):
        """The engine drops the buffered record at record_done."""
        self.buffered = False
        self.buffered_stale = False

    def restart(self, cycle=None):
        self.stale = self.pending
        self.started = 0
        self.restart_cycle = cycle
        if self.buffered:
            self.buffered_stale = True

    def _arrive(self):
        """The oldest taken record reaches the port; True if taken before a restart."""
        self.pending = max(self.pending - 1, 0)
        if self.stale:
            self.stale -= 1
            return True
        return False

    def discard(self):
        self._arrive()

    def unload(self, x_re, x_im, y_re, y_im):
        """Bins of the oldest taken record; returns the held accumulators or None."""
        if self._arrive() or not self.accepts():
            return None
        if self.started == 0:
            self.target = max(int(self.averages), 1)
            self.log = average_log(self.target)
        word_re, word_im = record_words(x_re, x_im, y_re, y_im, self.log)
        if self.started == 0:
            self.acc_re = saturate32(word_re)
            self.acc_im = saturate32(word_im)
        else:
            self.acc_re = saturate32(self.acc_re + word_re)
            self.acc_im = saturate32(self.acc_im + word_im)
        self.started += 1
        if self.started == self.target:
            self.held = (self.acc_re.copy(), self.acc_im.copy())
            self.started = 0
            return self.held
        return None

    def release(self):
        self.held = None

    def bank_words(self):
        """Bank contents as 64-bit words, bank = bin[0], address = bin[9:1]."""
        words = [pack_acc(r, i) for r, i in zip(self.acc_re, self.acc_im)]
        return words[0::2], words[1::2]
