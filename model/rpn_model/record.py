# ============================================================================
# record.py  Record buffer and correction sweep, cycle-exact with the RTL
# ============================================================================
"""RecordBuf.step() takes one cycle's inputs under the RTL port names and
returns the outputs as they stand during that cycle, rb_rd_data as a list of
four 32-bit words with macro m at index m."""

DIVIDE_CYCLES = 41
MULTIPLY_CYCLES = 24
QUEUE_DEPTH = 4

IDLE, DIVIDE, MULTIPLY_FIRST, ISSUE_FIRST, MULTIPLY_MIDDLE, ISSUE_MIDDLE, \
    MULTIPLY_LAST, ISSUE_LAST, DRAIN = range(9)

ISSUE_STATES = (ISSUE_FIRST, ISSUE_MIDDLE, ISSUE_LAST)
MULTIPLY_STATES = (MULTIPLY_FIRST, MULTIPLY_MIDDLE, MULTIPLY_LAST)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def macro_of(word):
    return ((word >> 10) & 1) << 1 | (word & 1)


def saturate16(value, add):
    total = signed(value, 16) + add
    return max(-32768, min(32767, total)) & 0xFFFF


def shift_of(decimation):
    return ((decimation - 1) & 0x1FF).bit_length()


# ============================================================================
# Slope unit
# ============================================================================
class Slope:
    """rpn_gap_slope: quotient, products, ramp and correction."""

    def __init__(self):
        self.signed_slope = 0
        self.quotient = 0
        self.remainder = 0
        self.divisor = 0
        self.negative = 0
        self.ramp = 0
        self.step = 0
        self.ramp_operand = 0
        self.step_operand = 0

    def slope(self):
        magnitude = self.quotient & ((1 << 34) - 1)
        return -magnitude if self.negative else magnitude

    def correction(self, shift):
        halves = self.ramp >> (19 + shift)
        shifted = (halves + 1) >> 1
        return max(-131072, min(131071, shifted))

    def clock(self, divide_load, divide_step, slope_load, multiply_load,
              multiply_step, advance, delta, span, ramp_factor, step_factor):
        if divide_load:
            magnitude = (-delta if delta & 0x8000 else delta) & 0xFFFF
            self.quotient = magnitude << 24
            self.remainder = 0
            self.divisor = span
            self.negative = (delta >> 15) & 1
        elif divide_step:
            partial = (self.remainder << 1) | ((self.quotient >> 39) & 1)
            if partial >= self.divisor:
                self.remainder = (partial - self.divisor) & 0xFFFF
                self.quotient = ((self.quotient << 1) | 1) & ((1 << 40) - 1)
            else:
                self.remainder = partial & 0xFFFF
                self.quotient = (self.quotient << 1) & ((1 << 40) - 1)

        slope = self.signed_slope
        if slope_load:
            self.signed_slope = self.slope()
        if multiply_load:
            self.ramp = 0
            self.step = 0
            self.ramp_operand = ramp_factor
            self.step_operand = step_factor
        elif multiply_step:
            self.ramp = signed((self.ramp << 1) + (slope if (self.ramp_operand >> 23) & 1 else 0), 59)
            self.step = signed((self.step << 1) + (slope if (self.step_operand >> 23) & 1 else 0), 59)
            self.ramp_operand = (self.ramp_operand << 1) & 0xFFFFFF
            self.step_operand = (self.step_operand << 1) & 0xFFFFFF
        elif advance:
            self.ramp = signed(self.ramp + self.step, 59)


# ============================================================================
# Record buffer
# ============================================================================
class RecordBuf:
    """One rpn_record_buf instance with its four macros."""

    def __init__(self, sweep_log=None):
        # Corrected words as (record tag, word), for checks outside the RTL
        self.sweep_log = sweep_log

        # Macros: array, macro read register, wrapper read register
        self.memory = [[0] * 512 for _ in range(4)]
        self.macro_out = [0] * 4
        self.read_data = [0] * 4

        # Writer
        self.write_valid = 0
        self.write_tag = 0
        self.write_index = 0
        self.write_word = 0
        self.written_tag = 0
        self.written_count = 0

        # Close
        self.closing = 0
        self.closing_tag = 0
        self.closing_left = 0
        self.record_done = 0
        self.close_kill = 0
        self.close_kill_tag = 0
        self.abort_kill = 0
        self.abort_kill_tag = 0

        # Lost
        self.lost_1 = 0
        self.lost_2 = 0

        # Sweep: waiting descriptor
        self.waiting = 0
        self.waiting_desc = None

        # Sweep: engine
        self.state = IDLE
        self.cycles_left = 0
        self.word = 0
        self.middle_left = 0
        self.tag = 0
        self.first = 0
        self.count = 0
        self.sum_first = 0
        self.sum_second = 0
        self.sum_last = 0
        self.decimation_squared = 0
        self.shift = 1
        self.slope_a = Slope()
        self.slope_b = Slope()

        # Sweep: read pipeline and write queue
        self.valid_1 = 0
        self.valid_2 = 0
        self.word_1 = self.word_2 = 0
        self.correction_a_1 = self.correction_b_1 = 0
        self.correction_a_2 = self.correction_b_2 = 0
        self.queue_word = [0] * QUEUE_DEPTH
        self.queue_data = [0] * QUEUE_DEPTH
        self.queue_count = 0
        self.queue_read = 0
        self.queue_write = 0

    # ========================================================================
    # One clock cycle
    # ========================================================================
    def step(self, word_valid, word_last, word_tag, word_index, word_decimation,
             record_abort, word_a, word_b, gap_valid, gap_tag, gap_delta_a,
             gap_delta_b, gap_span, gap_first, gap_count, gap_sum_first,
             gap_sum_second, gap_sum_last, gap_decimation, gap_lost_in,
             rb_rd_en, rb_rd_addr):
        outputs = {
            "record_done": self.record_done,
            "rb_rd_data": list(self.read_data),
            "gap_lost": 1 if (self.lost_1 or self.lost_2) else 0,
        }

        # Writer port use
        writer_busy = [0] * 4
        if self.write_valid:
            writer_busy[macro_of(self.write_index)] = 1

        # Close
        close_now = self.closing or (word_valid and word_last)
        close_tag = self.closing_tag if self.closing else word_tag
        close_left = self.closing_left if self.closing else (word_decimation - 2) & 0xFF
        pending = ((self.state != IDLE and self.tag == close_tag)
                   or (self.waiting and self.waiting_desc["tag"] == close_tag))
        done_now = close_now and (not pending or close_left == 0)
        deadline_kill = done_now and pending

        # Sweep control; removal acts a cycle after the close decision
        def killed(tag):
            return ((self.close_kill and tag == self.close_kill_tag)
                    or (self.abort_kill and tag == self.abort_kill_tag))

        kill_waiting = self.waiting and killed(self.waiting_desc["tag"])
        take = self.state == IDLE and self.waiting and not kill_waiting
        overflow = gap_valid and self.waiting and not take and not kill_waiting
        kill_engine = self.state != IDLE and killed(self.tag)

        issuing = self.state in ISSUE_STATES
        word_macro = macro_of(self.word)
        written = self.written_tag == self.tag and self.written_count > self.word
        reader_free = not (rb_rd_en >> word_macro) & 1
        in_flight = self.valid_1 + self.valid_2 + self.queue_count

        # Write queue head: port A, or port B when the writer holds A
        head_word = self.queue_word[self.queue_read]
        head_macro = macro_of(head_word)
        head_ready = self.queue_count != 0 and not kill_engine
        pop_a = head_ready and not writer_busy[head_macro]
        pop_b = head_ready and writer_busy[head_macro] and not (rb_rd_en >> head_macro) & 1
        pop = pop_a or pop_b
        push = self.valid_2 and not kill_engine
        port_b_write_here = pop_b and head_macro == word_macro

        grant = (issuing and written and reader_free and not port_b_write_here
                 and in_flight < QUEUE_DEPTH and not kill_engine)

        multiply_load = 0
        advance = 0
        ramp_factor = self.sum_last
        if self.state == DIVIDE and self.cycles_left == 0:
            multiply_load = 1
            ramp_factor = self.sum_first
        if self.state == ISSUE_FIRST and grant and self.count > 2:
            multiply_load = 1
            ramp_factor = self.sum_second
        if self.state == ISSUE_FIRST and grant and self.count == 2:
            multiply_load = 1
        if self.state == ISSUE_MIDDLE and grant:
            if self.middle_left == 1:
                multiply_load = 1
            else:
                advance = 1
        multiply_step = self.state in MULTIPLY_STATES
        divide_step = self.state == DIVIDE and self.cycles_left != 0
        slope_load = self.state == DIVIDE and self.cycles_left == 0

        correction_a = self.slope_a.correction(self.shift)
        correction_b = self.slope_b.correction(self.shift)

        # Read-add stage and write queue
        stored = self.read_data[macro_of(self.word_2)]
        corrected = (saturate16(stored >> 16, self.correction_b_2) << 16
                     | saturate16(stored & 0xFFFF, self.correction_a_2))

        # ====================================================================
        # Macro ports
        # ====================================================================
        port_a = [None] * 4
        port_b = [None] * 4
        if self.write_valid:
            port_a[macro_of(self.write_index)] = ((self.write_index >> 1) & 0x1FF, self.write_word)
        head_write = ((head_word >> 1) & 0x1FF, self.queue_data[self.queue_read])
        if pop and self.sweep_log is not None:
            self.sweep_log.append((self.tag, head_word))
        if pop_a:
            port_a[head_macro] = head_write
        for macro in range(4):
            if (rb_rd_en >> macro) & 1:
                port_b[macro] = ("read", (rb_rd_addr >> (9 * macro)) & 0x1FF)
        if pop_b:
            port_b[head_macro] = ("write",) + head_write
        if grant:
            port_b[word_macro] = ("read", (self.word >> 1) & 0x1FF)

        # Reads return the old word; a read and a write of one address in
        # one cycle never happen here
        for macro in range(4):
            self.read_data[macro] = self.macro_out[macro]
            access = port_b[macro]
            if access is not None and access[0] == "read":
                self.macro_out[macro] = self.memory[macro][access[1]]
            if port_a[macro] is not None:
                address, data = port_a[macro]
                self.memory[macro][address] = data
            if access is not None and access[0] == "write":
                self.memory[macro][access[1]] = access[2]

        # ====================================================================
        # Registers
        # ====================================================================
        # Slope units
        waiting_desc = self.waiting_desc
        delta_a = waiting_desc["delta_a"] if take else 0
        delta_b = waiting_desc["delta_b"] if take else 0
        span = waiting_desc["span"] if take else 0
        self.slope_a.clock(take, divide_step, slope_load, multiply_load, multiply_step,
                           advance, delta_a, span, ramp_factor, self.decimation_squared)
        self.slope_b.clock(take, divide_step, slope_load, multiply_load, multiply_step,
                           advance, delta_b, span, ramp_factor, self.decimation_squared)

        # Engine
        if take:
            self.first = waiting_desc["first"]
            self.count = waiting_desc["count"]
            self.sum_first = waiting_desc["sum_first"]
            self.sum_second = waiting_desc["sum_second"]
            self.sum_last = waiting_desc["sum_last"]
            decimation = waiting_desc["decimation"]
            self.decimation_squared = (decimation * decimation) & 0xFFFFFF
            self.shift = shift_of(decimation)
        word_now = self.word
        self._advance_state(take, grant, kill_engine, waiting_desc)

        # Pipeline and queue
        if push:
            self.queue_word[self.queue_write] = self.word_2
            self.queue_data[self.queue_write] = corrected
        if kill_engine:
            self.valid_1 = 0
            self.valid_2 = 0
            self.queue_count = 0
            self.queue_read = 0
            self.queue_write = 0
        else:
            self.valid_2 = self.valid_1
            self.valid_1 = 1 if grant else 0
            self.queue_count += (1 if push else 0) - (1 if pop else 0)
            if push:
                self.queue_write = (self.queue_write + 1) % QUEUE_DEPTH
            if pop:
                self.queue_read = (self.queue_read + 1) % QUEUE_DEPTH
        self.word_2 = self.word_1
        self.correction_a_2 = self.correction_a_1
        self.correction_b_2 = self.correction_b_1
        self.word_1 = word_now
        self.correction_a_1 = correction_a
        self.correction_b_1 = correction_b

        # Waiting descriptor
        if gap_valid and not overflow:
            self.waiting = 1
            self.waiting_desc = {
                "tag": gap_tag, "delta_a": gap_delta_a, "delta_b": gap_delta_b,
                "span": gap_span, "first": gap_first, "count": gap_count,
                "sum_first": gap_sum_first, "sum_second": gap_sum_second,
                "sum_last": gap_sum_last, "decimation": gap_decimation,
            }
        elif take or kill_waiting:
            self.waiting = 0

        # Writer
        if self.write_valid:
            self.written_tag = self.write_tag
            self.written_count = self.write_index + 1
        self.write_valid = word_valid
        self.write_tag = word_tag
        self.write_index = word_index
        self.write_word = ((word_b & 0xFFFF) << 16) | (word_a & 0xFFFF)

        # Close and lost
        self.closing = 1 if (close_now and not done_now) else 0
        self.closing_tag = close_tag
        self.closing_left = (close_left - 1) & 0xFF
        self.record_done = 1 if done_now else 0
        self.close_kill = 1 if deadline_kill else 0
        self.close_kill_tag = close_tag
        self.abort_kill = record_abort & 1
        self.abort_kill_tag = word_tag
        lost_now = gap_lost_in or overflow
        self.lost_2 = self.lost_1
        self.lost_1 = 1 if lost_now else 0
        return outputs

    # ========================================================================
    # Engine state
    # ========================================================================
    def _advance_state(self, take, grant, kill_engine, waiting_desc):
        state = self.state
        last_cycle = self.cycles_left == 0
        if kill_engine:
            self.state = IDLE
            return
        if state == IDLE:
            if take:
                self.state = DIVIDE
                self.cycles_left = DIVIDE_CYCLES - 1
                self.tag = waiting_desc["tag"]
        elif state == DIVIDE:
            self.cycles_left = (self.cycles_left - 1) & 0x3F
            if last_cycle:
                self.state = MULTIPLY_FIRST
                self.cycles_left = MULTIPLY_CYCLES - 1
                self.word = self.first
        elif state in MULTIPLY_STATES:
            self.cycles_left = (self.cycles_left - 1) & 0x3F
            if last_cycle:
                self.state = {MULTIPLY_FIRST: ISSUE_FIRST,
                              MULTIPLY_MIDDLE: ISSUE_MIDDLE,
                              MULTIPLY_LAST: ISSUE_LAST}[state]
        elif state == ISSUE_FIRST:
            if grant:
                self.cycles_left = MULTIPLY_CYCLES - 1
                self.word = (self.word + 1) & 0x7FF
                self.middle_left = (self.count - 2) & 0xFFF
                if self.count == 1:
                    self.state = DRAIN
                elif self.count == 2:
                    self.state = MULTIPLY_LAST
                else:
                    self.state = MULTIPLY_MIDDLE
        elif state == ISSUE_MIDDLE:
            if grant:
                if self.middle_left == 1:
                    self.state = MULTIPLY_LAST
                    self.cycles_left = MULTIPLY_CYCLES - 1
                self.word = (self.word + 1) & 0x7FF
                self.middle_left = (self.middle_left - 1) & 0xFFF
        elif state == ISSUE_LAST:
            if grant:
                self.state = DRAIN
        elif state == DRAIN:
            if not self.valid_1 and not self.valid_2 and self.queue_count == 0:
                self.state = IDLE
