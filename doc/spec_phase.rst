.. ============================================================================
.. spec_phase.rst  Phase extraction and record buffer specification section
.. ============================================================================

3.2 Phase extraction and record buffer
--------------------------------------

Four CORDICs turn the aligned stimulus and DUT-output channels of both paths
into phase. Each phase path, ``rpn_phase_path`` (instances ``u_path_a`` and
``u_path_b``), takes the DUT-minus-stimulus phase difference, unwraps it on
on-pulse samples, fills the gaps between pulses with straight lines,
decimates by D and frames records of 2,048 words. The record buffer,
``rpn_record_buf``, stores one record pair in four two-port 512x32 macros,
adds the corrections for gaps longer than the look-ahead, and hands the
record to the FFT with the strobe ``record_done``.

Both lanes register ``pt_gate`` and ``pt_record_start`` with their sample and
have equal latency, so both paths see the same gate and the same record
boundaries in the same cycle. Path A's framing and gap geometry drive the
record buffer, and path B contributes only its words and its phase steps.

3.2.1 CORDIC
~~~~~~~~~~~~

``rpn_cordic`` is a vectoring CORDIC with one iteration per pipeline stage.
A first stage turns samples in the left half plane by 90 degrees toward the
right half plane, by -90 degrees when Q >= 0 and by +90 degrees otherwise.
Sixteen iterations (i = 0 to 15) follow, and each adds or subtracts
round(2^20 atan(2^-i) / (2 pi)). The x and y registers are 21 bits wide (18
integer bits and 3 guard bits), and the angle register holds 20 bits, 2^20
per turn. The angle starts half an output LSB high, so the
output, its upper 16 bits, is rounded. The marks travel in reset registers
beside the data, and the data registers have no reset.

The latency is 17 cycles (``rpn_pkg::CORDIC_LATENCY``), so an on-pulse sample
presented in cycle t appears at the outputs in cycle t + 17. The data registers
run only while an on-pulse sample enters or is inside the pipeline (section
7.4), so the marks of an off-pulse sample come out on time but out_phase then
holds an earlier value. For samples of magnitude above 10,000 LSB the error
is at most 1.42 output LSB (0.008 degrees) with an rms of 0.36 LSB, and
above 1,000 LSB at most 7.3 LSB. The sample (0, 0) gives 0x4707. The ports
are listed in the table below.

.. list-table:: CORDIC ports
   :header-rows: 1
   :widths: 28 6 8 58

   * - Port
     - Dir
     - Width
     - Function
   * - clk, rst_n
     - in
     - 1
     - core clock, internal active-low reset of the clk domain
   * - in_valid, in_gate, in_pulse_start, in_record_start
     - in
     - 1
     - marks of the sample
   * - in_i, in_q
     - in
     - 16
     - sample, signed
   * - out_valid, out_gate, out_pulse_start, out_record_start
     - out
     - 1
     - the marks, 17 cycles later
   * - out_phase
     - out
     - 16
     - phase, 2^16 = one turn (0x4000 = +90 degrees)

3.2.2 Phase path ports
~~~~~~~~~~~~~~~~~~~~~~

The phase path takes its marks from the DUT CORDIC of its path. All outputs
are driven by registers. The ports are listed in the table below.

.. list-table:: Phase path ports
   :header-rows: 1
   :widths: 24 6 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - clk, rst_n
     - in
     - 1
     - core clock, internal active-low reset of the clk domain
   * - in_gate, in_record_start
     - in
     - 1
     - marks of the DUT CORDIC output
   * - stim_phase, dut_phase
     - in
     - 16
     - phase of the stimulus and DUT CORDICs
   * - run, restart, decimation
     - in
     - 1, 1, 9
     - RUN, the RESTART pulse and DECIMATION (2 to 256)
   * - loop_enable
     - in
     - 1
     - LOOP_ENABLE, the reference average restarts while it is 0
   * - ref_phase
     - out
     - 16
     - averaged phase difference for the lane (section 3.2.3)
   * - ref_ready
     - out
     - 1
     - ref_phase has settled and the lane may update its delay
   * - word_valid, word_last
     - out
     - 1
     - a record word, and that it is word 2,047
   * - word_tag
     - out
     - 2
     - record tag, with words and with record_abort
   * - word_index, word_data
     - out
     - 11, 16
     - word index in the record and the word (section 3.2.5)
   * - word_decimation
     - out
     - 9
     - D of the record
   * - record_abort
     - out
     - 1
     - the record in collection was abandoned
   * - gap_valid, gap_tag
     - out
     - 1, 2
     - a long-gap descriptor and its record tag (section 3.2.8)
   * - gap_delta, gap_span
     - out
     - 16
     - phase step across the gap, and gap length plus one
   * - gap_first, gap_count
     - out
     - 11, 12
     - first record word that the gap touches, and how many it touches
   * - gap_sum_first, gap_sum_second, gap_sum_last
     - out
     - 24
     - offset sums of the first, second and last touched words
   * - gap_decimation
     - out
     - 9
     - D of the record
   * - gap_lost
     - out
     - 1
     - a gap longer than 65,534 samples has ended (section 3.2.9)

3.2.3 Phase difference, unwrap and reference phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first stage forms d = dut_phase - stim_phase modulo 2^16. For every
on-pulse sample the unwrap step is d minus d of the previous on-pulse
sample, taken modulo 2^16 as a signed value. Off-pulse samples neither
update that reference nor produce a step. The first sample of a pulse is
therefore unwrapped against the last sample of the pulse before it, and
noise between pulses never enters the unwrapped phase. After reset the
reference is 0, so the first on-pulse sample starts the unwrapped phase at
its own d.

The unwrapped phase u is kept modulo 2^32 in units of 2^-16 turn. The filled
phase that reaches the decimator moves by less than 2^17 from one cycle to
the next, so the decimator counts the wraps of u in 12 bits and sums u
modulo 2^44. Every difference within one record is then exact, and the
wrap of u is never seen.

ref_phase is an average of d over on-pulse samples that starts again at
every restart of the reference. With n the number of an on-pulse sample
since the restart (n = 1 for the first), a 24-bit estimate e, in units of
2^-24 turn, is updated as

   e <- e + floor(wrap24(256 d + b - e) / 2^k),   k = min(floor(log2 n), 8)

where wrap24 takes its argument modulo 2^24 as a signed value, b = 128 for
k = 0 and b = 127 + 2^(k-1) otherwise. ref_phase is the upper 16 bits of e.
The first sample loads e with 256 d + 128. The shift grows by one each time
n reaches a power of two, so the estimate follows the running mean of the
samples so far, and from n = 256 on it keeps a time constant of 256 on-pulse
samples. The error is taken modulo one turn, so the average follows d across
the wrap. The estimate carries half an output LSB and each step is rounded
to nearest, which makes ref_phase the rounded average without bias. Any
constant offset of ref_phase would make the alignment loop walk steadily
under a constant carrier (section 3.1.10).

ref_ready rises with the update by on-pulse sample n = 64 and tells the lane
that it may update its delay. A restart sets n back to 1 and clears
ref_ready. It happens in every cycle in which restart is 1 or loop_enable is
0, so the average starts afresh when LOOP_ENABLE rises and after RESTART. The
on-pulse sample whose update falls in a restart cycle is not averaged, and e
keeps its value until the next on-pulse sample loads it. An on-pulse sample
at the phase path inputs in cycle c updates ref_phase and ref_ready in cycle
c + 2. After reset n is 1, ref_phase is 0 and ref_ready is 0.

3.2.4 Gap fill
~~~~~~~~~~~~~~

The unwrap steps, gates and record marks pass through a 36-slot line of
flip-flops. Slot 32 is the head position. An off-pulse sample in slot 32 that
follows an on-pulse sample in slot 33 starts a gap. If one of slots 0 to 31
holds an on-pulse sample, the nearest one, in slot j, ends the gap, whose
length is L = 32 - j samples. Gaps of up to 32 samples are therefore known
in full before their first sample leaves the line. Three pipeline stages
take the head to slot 35, where the fill is made.

For a short gap (L of 32 or less) with step delta across it (the unwrap step
of the sample that ends it) the slope is

   s = delta * r(L),   r(L) = floor(2^21 / (L + 1) + 1/2)

in units of 2^-37 turn per sample, and the k-th gap sample (k = 1 to L) is
filled with

   f = u_a + floor((k s + 2^20) / 2^21)

where u_a is the unwrapped phase of the last on-pulse sample before the gap.
This is the straight line from u_a to u_a + delta, rounded to the phase LSB.
The rounding of r(L) moves the line by less than a quarter of a phase LSB at
its end.

A gap of more than 32 samples is long, and its samples keep u_a. When the gap ends, the
sample that ends it carries delta across the gap, and the record buffer adds
the straight line to the decimated words (section 3.2.8). Before the first
on-pulse sample after reset the filled phase is 0, and no gap is counted.

3.2.5 Decimation and record word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Decimation is a first-order CIC. Each record word sums the filled phase of D
consecutive samples, and the windows of successive words do not overlap.
This order is chosen so that a gap affects only the words whose windows it
covers, which makes the long-gap correction exact for any pulse pattern
(section 3.2.8). The white part of the phase noise keeps its density
through such a filter. The passband droop is the sinc response of a D-sample
window, 3.9 dB at half the output rate f_out, and a tone at f from the k-th
multiple of f_out is aliased with an attenuation of about f / (k f_out).

The word is formed against the first word of its record. With S_m the sum of
word m and sh = ceil(log2 D), word m is

   w_m = sat16(round((S_m - S_0) * 2^(4 - sh)))

where round adds a half before a right shift and sat16 limits to -32,768 and
32,767. S_m is a sum of the true unwrapped phase. The unwrap moves it by at
most 2^15 a sample, so the magnitude of S_m - S_0 stays below 2^42 within a
record, and the 44-bit sums give the difference exactly for every
excursion. A word therefore saturates, and never wraps, however far the
phase moves. The word is the mean phase of its window in units of 2^-20
turn, times the gain G = D / 2^sh (0.5 < G <= 1). It carries four bits below the
phase LSB, so the quantization floor of the words is D / (256 G^2) times
that of the input phase, at most equal to it up to D = 128 and at most 3 dB
above it up to D = 256. The full scale is 1/32 turn / G (11.25 to 22.5
degrees) from the first word. A phase that moves further
within one record, such as a frequency offset above 1 / (32 T) for a record
of length T, saturates. Word 0 is always 0 before correction. The table
below gives the shift and gain for each range of D. Firmware folds G into
the readout scale.

.. list-table:: Word scale by decimation
   :header-rows: 1
   :widths: 20 20 60

   * - D
     - sh
     - G
   * - 2
     - 1
     - 1
   * - 3 to 4
     - 2
     - D / 4
   * - 5 to 8
     - 3
     - D / 8
   * - 9 to 16
     - 4
     - D / 16
   * - 17 to 32
     - 5
     - D / 32
   * - 33 to 64
     - 6
     - D / 64
   * - 65 to 128
     - 7
     - D / 128
   * - 129 to 256
     - 8
     - D / 256

The last sample of a word that enters the phase path in cycle c gives
word_valid in cycle c + 41. A record word in the buffer is {path B, path A}.

3.2.6 Record framing
~~~~~~~~~~~~~~~~~~~~

Framing acts on the filled sample stream, 38 cycles after the phase path
inputs, with RUN, RESTART and DECIMATION as they stand in that cycle.

* While no record is collected and RUN is 1, a sample with the record-start
  mark begins a record unless RESTART is 1 in that cycle. That sample is the
  first of word 0, and D is taken from DECIMATION.
* Records then follow back to back. After the last sample of word 2,047 the
  next sample is the first of a new record, which takes DECIMATION anew.
  Marks inside a record are ignored.
* RUN at 0 or RESTART at 1 abandons the record in collection. The sample of
  that cycle belongs to no record, record_abort follows in the position of a
  word, and the next mark while RUN is 1 begins a new record.
* Each record gets a 2-bit tag, one more than the last record begun.
  The record buffer keeps the work of different records apart by tag.

3.2.7 Record buffer
~~~~~~~~~~~~~~~~~~~

Word w of a record is held in macro {w[10], w[0]} at address w[9:1], as the
FFT's stage 1 expects. The ports are listed in the table below.

.. list-table:: Record buffer ports
   :header-rows: 1
   :widths: 24 6 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - clk, rst_n
     - in
     - 1
     - core clock, internal active-low reset of the clk domain
   * - word_valid, word_last, word_tag, word_index, word_decimation, record_abort
     - in
     - 1, 1, 2, 11, 9, 1
     - framing from path A
   * - word_a, word_b
     - in
     - 16
     - record words of path A and path B
   * - gap_valid, gap_tag, gap_span, gap_first, gap_count, gap_decimation
     - in
     - 1, 2, 16, 11, 12, 9
     - descriptor from path A
   * - gap_sum_first, gap_sum_second, gap_sum_last
     - in
     - 24
     - descriptor sums from path A
   * - gap_delta_a, gap_delta_b
     - in
     - 16
     - gap_delta of path A and of path B
   * - gap_lost_in
     - in
     - 1
     - gap_lost of path A
   * - record_done
     - out
     - 1
     - strobe, the record is complete and corrected (see below)
   * - rb_rd_en
     - in
     - 4
     - FFT read enable of each macro
   * - rb_rd_addr
     - in
     - 36
     - FFT read address of macro m in bits 9m + 8 to 9m
   * - rb_rd_data
     - out
     - 128
     - word of macro m in bits 32m + 31 to 32m, two cycles after the read
   * - gap_lost
     - out
     - 1
     - a correction was lost (section 3.2.9), held for two cycles (DDE)

A word at the inputs in cycle t is written in cycle t + 1. With T_w the cycle
in which word 2,047 is written, record_done is 1 for one cycle at T_d, the
first cycle from T_w on in which no correction of the record is left, but no
later than T_w + D - 2. The next record's writer then writes word w no
earlier than T_d + 2(w + 1), and the FFT must read word w of the record in
the cycles T_d + 1 to T_d + 2(w + 1). Corrections left at T_d - 1 are
abandoned, and their words stay held.

Each macro port serves the users in the table below.

.. list-table:: Macro port use
   :header-rows: 1
   :widths: 18 10 72

   * - User
     - Port
     - Rule
   * - writer
     - A
     - always served, one word every D cycles
   * - FFT read
     - B
     - always served, in the cycle of rb_rd_en
   * - sweep read
     - B
     - only when the FFT does not read that macro and no sweep write uses its
       port B in the same cycle
   * - sweep write
     - A or B
     - on A when the writer does not write that macro, else on B when the FFT
       does not read it, else it waits

No two users meet on one address in one cycle except the writer and the FFT.
The sweep touches only words of the record being written that the writer
has already written, and the FFT reads the previous record. A read of word
w in the cycle that the writer writes word w of the next record returns the
previous record's word, so the FFT may read a word up to and including that
cycle. The macro contents are not cleared by reset.

3.2.8 Long-gap correction
~~~~~~~~~~~~~~~~~~~~~~~~~

A long gap of L held samples lies between on-pulse samples a and b = a + L +
1, and its sample a + k holds u_a instead of u_a + k delta / (L + 1). Because
each word sums a window of its own, the stored word m misses exactly

   C_m = round(s P_m 2^(4 - sh) / 2^24),   P_m = sum of k over the held samples of word m,

with the slope s = trunc(delta 2^24 / (L + 1)) in units of 2^-40 turn per
sample (truncated toward zero). The correction of word m is sat18(C_m) and
the corrected word is sat16(w_m + sat18(C_m)). The truncation of s keeps C_m
within L 2^-20 LSB of the exact line, that is within 0.07 LSB for the longest
gap. Words whose windows hold samples of several gaps get one correction for
each gap, and a record word 0 inside a gap is corrected like any other, so
all words keep one common reference.

Path A's framing stage counts, per long gap and per record, the words that
the gap touches. When the gap ends it sends a descriptor with the first
touched word of the current record, the count n of touched words, P of the
first, second and last of them, delta of each path and L + 1. A long gap
that touches no word of the record in collection sends no descriptor. The
touched words between the first and the last hold full windows, so their
sums grow by D^2 from word to word.

The record buffer keeps one descriptor waiting and works on one at a time,
for both paths in step. For each path it divides for s in 41 cycles,
multiplies s by P of the first word in 24 cycles and corrects that word,
then multiplies for the second word and for s D^2 in 24 cycles and corrects
the middle words one a cycle, adding s D^2 each time, and last multiplies for
the last word and corrects it. With two touched words the second is
corrected as the last, and with one the sweep ends after the first. A
correction reads the word on port B, adds two cycles later and writes it
back.

A descriptor is taken in the cycle after it arrives, or in the cycle in
which the sweep becomes free if it arrives while a sweep runs. The table
below gives the cycles without stalls, counted from the cycle t in which a
descriptor that finds the sweep free arrives at the record buffer. In the
cycle in which the sweep becomes free, a waiting descriptor is taken and a
new one can arrive without being dropped.

.. list-table:: Sweep cycles without stalls
   :header-rows: 1
   :widths: 28 36 36

   * - Touched words n
     - Last word written back
     - Sweep free
   * - 1
     - t + 70
     - t + 72
   * - 2
     - t + 95
     - t + 97
   * - 3 or more
     - t + 117 + n
     - t + 119 + n

The descriptor arrives 39 cycles after the sample that ends the gap enters
the phase path, so the last touched word is written back 109, 134 or
156 + n cycles after that sample. The sweep waits for a word that the
writer has not yet written. A word can be read from the second cycle after
it is at the record buffer inputs, and every later cycle of the sweep moves
by the same wait.

3.2.9 Limits of the gap fill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Gaps of up to 32 samples are filled on the line and are always exact. A long
gap is filled exactly when its correction completes, which needs all of the
following:

* The gap ends within the record that holds its words. A gap that runs past
  the last sample of a record leaves that record's words held.
* The gap is at most 65,534 samples long.
* Its descriptor finds the waiting place free. A descriptor that arrives
  while another waits is dropped. The waiting descriptor is taken when the
  sweep becomes free (section 3.2.8), so a long gap loses its correction
  when it ends while the descriptor of an earlier gap still waits.
* The sample that ends the gap comes before the last sample of the record
  by at least 70 - D samples for one touched word in the record, 95 - D for
  two and 117 + n - D for n of 3 or more, so that the last correction is
  written back by the cycle before the latest record_done. FFT reads of the
  macro that the sweep reads add their cycles to these figures. They occur
  only while the FFT's stage 1 reads the previous record.

Where a condition fails, the record is still delivered on time, and words
whose correction was not made keep the held phase, a straight piece at u_a.
When a sweep is cut at record_done, the words before the cut are corrected
and the rest are held. An abandoned record takes its pending corrections
with it.

gap_lost is 1 for two cycles, which the status unit counts as DDE, only for
the losses that can leave held words anywhere in a record:

* a descriptor dropped because another one waits, and
* a gap longer than 65,534 samples that ends inside a record and holds
  some of its words.

A gap that runs past the record end and a sweep cut at record_done raise
nothing. Both leave held words only in the last pulse periods of the record,
and both occur in most records of an ordinary pulsed measurement. With
1,125-sample gaps between 125-sample pulses at D = 2, 11 of 12 records in
the model end inside a gap, and the sweep of the last correction is cut in 7
of them. With that pattern 14% to 22% of the words of a record stay held at
D = 2, 3% to 7% at D = 7, and 0.1% at D = 256.

3.2.10 Timing summary
~~~~~~~~~~~~~~~~~~~~~

The table below gives the cycle at which a sample entering the phase path in
cycle c shows its effects. Each CORDIC adds 17 cycles before that.

.. list-table:: Phase path and record buffer latency
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Cycle
   * - ref_phase and ref_ready updated by an on-pulse sample
     - c + 2
   * - sample at the head of the look-ahead
     - c + 34
   * - sample framed and summed
     - c + 38
   * - descriptor of a gap that this sample ends
     - c + 39
   * - word whose last sample this is, at the phase path outputs
     - c + 41
   * - that word written to its macro
     - c + 42
   * - record_done of a record whose last sample this is
     - c + 42 to c + 40 + D

3.2.11 Reset
~~~~~~~~~~~~

rst_n clears the marks in the CORDICs, the unwrap reference and the unwrapped
phase, the decimator's wrap count, ref_phase, the reference count and ref_ready, the line's gates and marks, the framing (no record is
collected), the descriptor counts, the writer, the sweep and record_done. The
CORDIC data registers, the line's steps, the sums and the macros are not
cleared, and nothing reads them before valid data has reached them. The
CORDIC data registers, the difference register, the line's steps and the
slope stages run only while an on-pulse sample needs them (section 7.4), so
in a four-state simulation they stay unknown from reset until the first
on-pulse sample reaches them. None of
these units has a handshake, and no output strobe is 1 during reset.

3.2.12 Model and verification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model is ``model/rpn_model/cordic.py``, ``phase.py`` and
``record.py``. ``Cordic``, ``PhasePath`` and ``RecordBuf`` take one cycle's
inputs under the RTL port names in ``step()`` and return that cycle's
outputs, bit for bit and cycle for cycle with the RTL, where the RTL
defines them (the CORDIC's out_phase with out_gate set), so a chain of them
gives the record words and record_done cycles of the top level.

The unit bench ``tests/phase/phase_tb.sv`` runs four CORDICs, both phase paths
and the record buffer with the kit's functional SRAM models. It rebuilds the
stimulus of each case in ``tests/cases/phase_*.params.hex`` with the same
integer steps as the generator, reads every record after record_done as a
four-word (B = 4) or two-word (B = 1) stage 1 does, and compares every word
read, every record_done and gap_lost cycle, every change of ref_ready and
ref_phase at fixed intervals with the model's. The generator also holds each record against the exact
straight-line fill of the true phase difference. Words whose gaps were all
corrected must lie within 64 LSB of it, and words left held within 64 LSB of
the held fill. The cases are listed in the table below.

.. list-table:: Phase cases
   :header-rows: 1
   :widths: 18 8 74

   * - Case
     - D
     - Content
   * - gaps_d2
     - 2
     - random I/Q in every gap, gaps of 1, 2, 5, 17, 31, 32, 33 and 1,000
       samples, three records
   * - drift_d2, drift_d7, drift_d256
     - 2, 7, 256
     - slow drift through 1,125-sample gaps between 125-sample pulses, gaps
       across record ends
   * - dense_d3
     - 3
     - long gaps closer than the sweep takes, so descriptors are lost
   * - overlong_d64
     - 64
     - a gap of 70,000 samples and one across the record end
   * - record_end
     - 2
     - a 2,000-sample gap across the record end, RESTART, RUN low and RUN
       again, with two-word reads
   * - acquire_d2
     - 2
     - LOOP_ENABLE rising twice and a RESTART, ref_phase compared in every
       cycle
   * - offset_d16
     - 16
     - frequency offsets of +0.1 and -0.07 cycle per sample for a whole
       record, so every word after word 0 saturates
   * - slew_d16
     - 16
     - the phase moves out at +0.3 and -0.22 cycle per sample and back to
       the phase of word 0, so words saturate and return into range
   * - cross_d2
     - 2
     - the 32-bit unwrapped phase crosses 2^31 on path A and 0 on path B
       within a record, with words up to 24,000 LSB

``tests/phase/run.sh`` builds the bench and replays every case. It then
replays one case with a flipped bit in an expected word and acquire_d2 with
one ref_ready change moved by a cycle, and both runs must fail.
``tests/phase/lint.sh`` lints the three units with all warnings on.
