.. ============================================================================
.. spec_fft.rst  Spectrum engine
.. ============================================================================

3.3 Spectrum engine
-------------------

The spectrum engine ``rpn_fft`` transforms one packed record of 2,048 words
into its 2,048-point spectrum. Word n of the record holds path A in its low
half and path B in its high half, and the engine transforms
x[n] = a[n] + j b[n]. It is a memory-based radix-2 decimation-in-frequency
FFT with ``BUTTERFLIES`` (B, 1 to 4) butterfly units, 24-bit complex data and
16-bit twiddle factors. The result is the discrete Fourier transform divided
by 16, rounded as section 3.3.3 states, and is delivered as pairs X[k] and
X[(2048 - k) mod 2048] for k = 0 to 1023, which is what the cross-spectrum
unit needs to separate the two paths.

The data lives in sixteen single-port 256x48 banks that form two sets of
eight. Stage 1 reads its operands straight from the record buffer and writes
one set. Every later stage reads the set written by the stage before and
writes the other, so that each bank makes at most one access per cycle. The
record set alternates from record to record, and eleven stages end in the set
that stage 1 wrote. A finished spectrum therefore stays in the set that the
next record's stage 1 does not touch, and its unload runs beside that stage.

3.3.1 Ports
~~~~~~~~~~~

All ports are on clk, and every output is driven by a register. The ports are
listed in the table below.

.. list-table:: rpn_fft ports
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - clk
     - in
     - 1
     - core clock
   * - rst_n
     - in
     - 1
     - clk-domain reset, active low
   * - test_mode
     - in
     - 1
     - holds the unit clock gate open
   * - record_done
     - in
     - 1
     - strobe: the record buffer holds a complete record
   * - rb_rd_en
     - out
     - 4
     - read enable per record buffer macro, macro index {w[10], w[0]}
   * - rb_rd_addr
     - out
     - 36
     - macro address w[9:1], macro m at [9m+8:9m]
   * - rb_rd_data
     - in
     - 128
     - record words, macro m at [32m+31:32m], two cycles after the request
   * - xs_accept
     - in
     - 1
     - the cross-spectrum unit can accumulate an unload now, looked at when
       an unload is due
   * - un_valid
     - out
     - 1
     - unload bin valid
   * - un_bin
     - out
     - 10
     - bin k, 0 to 1023
   * - un_xk
     - out
     - 48
     - X[k] as {im[23:0], re[23:0]}
   * - un_xnk
     - out
     - 48
     - X[(2048 - k) mod 2048], equal to X[0] for k = 0
   * - un_first, un_last
     - out
     - 1
     - bin 0 and bin 1023 of one record's unload. Both high without
       ``un_valid`` mark a discarded record
   * - record_taken
     - out
     - 1
     - strobe: the record of the previous cycle's record_done is taken
   * - record_dropped
     - out
     - 1
     - strobe: a record is dropped at its record_done or discarded at its
       unload (section 3.3.2.1)
   * - twiddle_ready
     - out
     - 1
     - level: the twiddle tables are filled
   * - engine_busy
     - out
     - 1
     - level: a record is in the engine and no other is taken
   * - engine_cycles
     - out
     - 16
     - engine cycles of the last record, for the ENGINE register

3.3.2 Records and timing
~~~~~~~~~~~~~~~~~~~~~~~~

3.3.2.1 Acceptance
^^^^^^^^^^^^^^^^^^

A record is taken when ``record_done`` is high while ``engine_busy`` is low
and ``twiddle_ready`` is high. Any other record is dropped. In the cycle after
each ``record_done`` either ``record_taken`` or ``record_dropped`` is high.
The engine is busy from that cycle until the last butterfly of stage 11 has
been requested. The transform then still drains for eight cycles, but a new
record's stage 1 writes the other set and may start at once.

The cross-spectrum unit is asked only when the finished spectrum needs its
banks, which is when the unload is due (section 3.3.2.3). With ``xs_accept``
high the unload runs. With ``xs_accept`` low the spectrum is discarded whole:
no bin is sent, ``record_dropped`` is high in the next cycle, and the engine
goes on with the next record, whose stage 2 then need not wait for an unload.
When a discard and a drop at ``record_done`` fall in the same cycle, the
discard strobes one cycle later, so that each dropped record gives exactly one
strobe. A discard strobe may meet ``record_taken``. Both kinds of drop feed
the dropped-record count and the device-dependent error event.

The readout owns the cross-spectrum banks from the end of an average until
the frame's last handshake has returned to clk, about 1,300 cycles for a
frame that the host takes without a stall. Records 2,048 D cycles apart are
decided 2,048 D cycles apart, so the first decision after an average ends
comes about 2,048 D - 1,030 cycles later. At the minimum decimation of any B
that is at least 3,060 cycles, and no record is discarded. Only a host that
stalls the result stream past that decision loses records.

3.3.2.2 Stage 1 reads
^^^^^^^^^^^^^^^^^^^^^

Stage 1 requests its first words in the cycle after ``record_done``. With two
or more units it takes words 2c, 2c + 1, 2c + 1024 and 2c + 1025 at macro
address c in cycle c + 1 after ``record_done``, one word from each macro. With
one unit it takes words c and c + 1024 in cycle c + 1. Word w is thus read no
later than cycle w + 1, while the writer of the next record reaches word w at
cycle 2(w + 1) at the earliest, so the reads always stay ahead of it.

3.3.2.3 Unload
^^^^^^^^^^^^^^

The unload of a spectrum is due as soon as its transform has finished,
whether or not a next record has arrived. The engine looks at ``xs_accept``
in that cycle, four cycles after ``engine_busy`` falls and one cycle before
the first unload issue. An accepted unload sends one bin per cycle for 1,024
consecutive cycles, bins 0 to 1023 in order, with ``un_first`` on bin 0 and
``un_last`` on bin 1023. Bin 0 appears on the port 11 cycles after
``engine_busy`` falls, seven cycles after the decision. A discarded spectrum
shows instead one cycle with ``un_first`` and ``un_last`` high and
``un_valid`` low, in the cycle in which its bin 0 would have appeared, so
that every taken record ends on the port in order. ``un_bin``, ``un_xk`` and
``un_xnk`` carry no meaning in cycles without ``un_valid``.

3.3.2.4 Record period
^^^^^^^^^^^^^^^^^^^^^

A stage of S butterfly cycles takes S + 8 cycles, because the next stage
starts only after the last write has landed. Stage 1 takes S1 = 1024 / min(B, 2)
cycles, and the later stages S = ceil(1024 / B) each. When records follow each
other as soon as the engine frees, stage 2 also waits for the unload of the
spectrum before, and the engine period P from ``record_done`` to the first
cycle in which the next record can be taken is

   P = max(S1 + 9, 1032) + 9 (S + 8) + S.

A record with no unload beside it, as after a discarded spectrum, takes
S1 + 9 + 9 (S + 8) + S cycles.
``engine_cycles`` holds the measured period of the last record, from its
``record_done`` to the cycle in which the engine freed, until the next record
frees the engine. The periods of each B are given in the table below,
together with the specification's limit of 11,264 / B + 1,100 cycles and the
smallest decimation D at which the records, 2,048 D cycles apart, never find
the engine busy.

.. list-table:: Record period
   :header-rows: 1

   * - B
     - S1
     - S
     - P, back to back
     - Single record
     - Limit
     - Smallest D
   * - 4
     - 512
     - 256
     - 3,664
     - 3,153
     - 3,916
     - 2
   * - 3
     - 512
     - 342
     - 4,524
     - 4,013
     - 4,855
     - 3
   * - 2
     - 512
     - 512
     - 6,224
     - 5,713
     - 6,732
     - 4
   * - 1
     - 1,024
     - 1,024
     - 11,345
     - 11,345
     - 12,364
     - 6

3.3.3 Arithmetic
~~~~~~~~~~~~~~~~

3.3.3.1 Transform
^^^^^^^^^^^^^^^^^

Record word n is read as x[n] = a[n] + j b[n] with a = word[15:0] and
b = word[31:16], both sign-extended to 24 bits. Stage s (1 to 11) pairs the
words n and n + h with h = 2^(11 - s), for every n whose bit 11 - s is clear,
and uses the exponent e = (n mod h) 2^(s - 1) of W = exp(-2 pi j / 2048):

   x[n] <- (a + b) / 2^q,    x[n + h] <- (a - b) W^e / 2^q,

where a and b are the old x[n] and x[n + h]. The scaling shift q is 1 in
stages 8 to 11 and 0 in the others. After stage 11, X[k] lies in word
bitrev11(k), and X[k] is the transform of x divided by 16.

3.3.3.2 Rounding
^^^^^^^^^^^^^^^^

A twiddle factor is held as W^e = (c - j s) / 2^15 with c and s integers
between -32,768 and 32,768. The butterfly forms its results exactly and
rounds each part once, half up:

   upper = floor((a + b + q) / 2^q)

   lower.re = floor((dr c + di s + 2^(14 + q)) / 2^(15 + q))

   lower.im = floor((di c - dr s + 2^(14 + q)) / 2^(15 + q))

with dr + j di = a - b. The reference model computes the same integers, and
its results equal the engine's bit for bit. The hardware forms the complex
product as c (dr + di) - di (c - s) and c (dr + di) - dr (c + s), which gives
the same integers with three real products instead of four.

3.3.3.3 Range and accuracy
^^^^^^^^^^^^^^^^^^^^^^^^^^

An input word has a magnitude of at most 2^15.5, and a stage at most doubles
it. Without scaling the magnitude after stage s is therefore at most
2^(15.5 + s), which stays below the 24-bit limit of 2^23 up to stage 7. The
four scaled stages keep it at 2^22.5 from there on, so no input overflows,
and the rounding adds far less than the remaining margin. The difference
a - b of a scaled stage needs 25 bits and is kept at that width up to the
products.

On full-scale random records the result differs from the exact transform
divided by 16 by 2.1 LSB rms, and by 7.4 LSB at most over eight records. This
is about 0.75 LSB rms of white noise at the 16-bit input.

3.3.4 Twiddle factors
~~~~~~~~~~~~~~~~~~~~~

3.3.4.1 Tables
^^^^^^^^^^^^^^

Two single-port 256x32 tables hold the same octant. Entry r (0 to 255) holds
{sin, cos} as unsigned 16-bit values, cos = round(2^15 cos(2 pi r / 2048))
and sin = round(2^15 sin(2 pi r / 2048)), so that entry 0 holds cos = 0x8000.
Exponent 256 (45 degrees) lies one past the octant and is the constant
cos = sin = 0x5A82, chosen by a comparator on each table port.

An exponent e (0 to 1023) addresses entry r = e[7:0] when e[8] is 0 and entry
256 - r when e[8] is 1, with the constant in place of entry 256. The entry
gives (C, S), and the block e[9:8] folds it onto the half circle as the table
below shows.

.. list-table:: Twiddle fold
   :header-rows: 1

   * - e[9:8]
     - Angle
     - c
     - s
   * - 0
     - 0 to 45 degrees
     - C
     - S
   * - 1
     - 45 to 90 degrees
     - S
     - C
   * - 2
     - 90 to 135 degrees
     - -S
     - C
   * - 3
     - 135 to 180 degrees
     - -C
     - S

Units 0 and 1 share table 0, and units 2 and 3 table 1. The schedule gives
units of a pair exponents that are equal or 512 apart (90 degrees), which
fold onto the same entry, so one table read serves both. With B = 2 each unit
has a table of its own, because stage 1 needs two unrelated exponents per
cycle, and with B = 1 only table 0 is built.

3.3.4.2 Generation
^^^^^^^^^^^^^^^^^^

After reset a sequential CORDIC in rotation mode computes every entry and
writes it into both tables. It starts from x = 5,094,007 (2^23 divided by the
CORDIC gain), y = 0 and the angle r / 2048 of a turn in units of 2^-26 turn,
runs 24 iterations on 25-bit x and y and a 27-bit angle, and rounds x and y
by (v + 128) >> 8. Every entry then equals the correctly rounded value, and
no twiddle is more than 0.4994 LSB from the exact one. The tables are full,
and ``twiddle_ready`` is high, from the 6,402nd clock edge after the reset
ends (51 us). Every record before that is dropped.

3.3.5 Schedule
~~~~~~~~~~~~~~

3.3.5.1 Bank mapping
^^^^^^^^^^^^^^^^^^^^

Word n (bits n10 to n0) lies at address n[7:0] of bank (b2 b1 b0) with

   b0 = n0 ^ n3 ^ n6 ^ n9,   b1 = n1 ^ n4 ^ n5 ^ n7 ^ n10,   b2 = n2 ^ n5 ^ n8.

Any three neighbouring index bits map to three independent bank bits, so the
eight words that differ only in three neighbouring bits lie in eight
different banks. The term n5 in b1 keeps X[k] and X[2048 - k], in words
bitrev11(k) and bitrev11(2048 - k), in different banks for every k from 1 to
1023. Stage s writes the record set when s is odd and the other set when s is
even.

3.3.5.2 Butterflies per cycle
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Stage s pairs words on bit p = 11 - s. For stages 2 to 11 the words of one
cycle differ in the bits next to p, bits p - 1 to p + 1 (bits 0 to 2 for
p = 0). Such a group of four butterflies, a coset, covers all eight banks,
and its twiddles are equal or 90 degrees apart. Its butterflies fall into
four classes, one per pair of banks {b, b ^ bank(2^p)}, and butterflies of
different classes never share a bank. The units take the classes as the table
below shows.

.. list-table:: Unit assignment in stages 2 to 11
   :header-rows: 1
   :widths: 8 12 80

   * - B
     - Cycles
     - Assignment
   * - 4
     - 256
     - one coset per cycle, unit u takes class u
   * - 3
     - 342
     - frames of four cycles over three cosets g, g + 1 and g + 2. Units 0 and
       1 take classes 0 and 1, then 2 and 3, of coset g and then of coset
       g + 1. Unit 2 takes classes 2, 0, 3 and 1 of coset g + 2. The last
       frame holds coset 255 alone and takes two cycles
   * - 2
     - 512
     - half a coset per cycle, classes 0 and 1, then 2 and 3
   * - 1
     - 1,024
     - one butterfly per cycle, classes 0 to 3 of each coset in turn

Stage 1 takes the butterflies n = 2c and 2c + 1 in cycle c, on units 0 and 2
with three or four units and on units 0 and 1 with two. With one unit it
takes butterfly n = c in cycle c.

3.3.5.3 Pipeline
^^^^^^^^^^^^^^^^

A cycle of butterflies is timed from the cycle R in which it requests its
operands from the banks or from the record buffer. Stages 2 to 11 and the
unload are issued three cycles before R, where the schedule is computed.
The steps are given in the table below.

.. list-table:: Pipeline of one cycle of butterflies
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Step
   * - R - 3
     - issue of stage and step, for stages 2 to 11 and the unload
   * - R - 2, R - 1
     - word indices, then bank numbers and the address crossbar
   * - R
     - bank or record buffer request
   * - R + 1
     - twiddle table request
   * - R + 2
     - read data at the bank registers, read crossbar
   * - R + 3
     - operands, and unload bins on the port
   * - R + 4
     - sum, difference and twiddle factors
   * - R + 5, R + 6
     - partial products, products
   * - R + 7
     - rounded results, write crossbar
   * - R + 8
     - bank write

The first request of a stage follows the last request of the stage before
by nine cycles, one more than the write latency, so every read finds the
word of the stage before. The unload starts nine cycles after the last
request of stage 11 for the same reason, and stage 2 of the next record waits
until the last unload request.

3.3.6 Clock gating and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine runs on a clock from ``rpn_clock_gate``, enabled while a record,
an unload, a discard mark, the twiddle generation or a ``record_done`` is
pending anywhere in the unit. An idle engine therefore gets no clock edges, and ``test_mode``
holds the gate open. The control registers have an asynchronous reset from
``rst_n``. A reset abandons a record in the engine and its unload, clears
every strobe and valid, and starts the twiddle generation again, so that
records are dropped until ``twiddle_ready`` rises. The bank contents are not
cleared, and no word is read before the current record has written it.

3.3.7 Verification
~~~~~~~~~~~~~~~~~~

3.3.7.1 Model and schedule check
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``model/rpn_model/fft.py`` is the bit-exact model. It gives the transform of
one record, the unload order, the twiddle tables as the CORDIC writes them,
the bank mapping, the schedule of every B and the record periods. Its class
``Engine`` tells for each ``record_done`` whether the record is taken, in
which cycle its unload is decided, whether the given ``xs_accept`` discards
it, and in which cycle its unload or discard mark reaches the port, for
records at any spacing.
``model/check_fft_schedule.py`` checks for B = 1 to 4 that every stage covers
each butterfly once, that no cycle reads or writes one bank twice, that the
stage 1 reads use four different record buffer macros, that units sharing a
table need one entry per cycle, and that every twiddle the schedule reads is
within half an LSB of exp(-2 pi j e / 2048). It then follows four records
through the banks cycle by cycle, with the unload beside the next stage 1, and
checks that no bank sees two accesses in a cycle, that every read finds the
word of the stage before, that every stage 1 read precedes the writer of the
next record, and that the periods equal those of section 3.3.2.4. It exits
non-zero on any failure. With the bank columns of the plain residue mapping
(``--columns 1,2,4,1,2,4,1,2,4,1,2``) it fails on the unload, because bins 16,
48, 80 and others then share a bank with their mirror bin.

3.3.7.2 Unit testbench
^^^^^^^^^^^^^^^^^^^^^^

``tests/fft/run.sh`` builds ``tests/fft/rpn_fft_tb.sv`` with the kit's SRAM
models for each B and compares every unloaded bin with
``tests/cases/fft_spectra.hex``, which ``tests/fft/gen_fft_cases.py`` writes
from the model. A record buffer model returns words two cycles after the
request, and the next record is written at the earliest cycle that the
writer may use. The runs and checks are listed in the table below.

.. list-table:: Unit testbench
   :header-rows: 1
   :widths: 26 74

   * - Part
     - Check
   * - twiddles
     - A record before ``twiddle_ready`` is dropped. ``twiddle_ready`` rises
       at the model's edge, and both tables equal the model's.
   * - stream
     - Seven records (impulse, tones at bins 256, 512 and 768, full scale at
       bins 0 and 1024, random at full scale and at 40 LSB rms) follow each
       other 2,048 D cycles apart, at the smallest D that the engine allows
       (6 at B = 1, one below the specification's minimum). A stand-in for
       the cross-spectrum unit closes an average every two records and keeps
       ``xs_accept`` low for 1,400 cycles of readout after it. No record is
       dropped, every bin equals the model, and the first record's period
       equals the single record period.
   * - back to back
     - Four records complete as the engine frees. The period between takes
       and ``engine_cycles`` equal P. A record while the engine is busy is
       dropped.
   * - discard
     - A record offered while ``xs_accept`` is low is taken. Its unload
       finds ``xs_accept`` still low and is discarded in the cycle in which
       a record taken as the engine freed keeps a third one out, so that
       ``record_dropped`` is high in two consecutive cycles. The record in
       flight is unloaded correctly.
   * - dense
     - Eight records come closer than P, with ``xs_accept`` low for 80
       cycles around the second unload decision. Which of them are taken
       and discarded, and the cycle in which each unload or discard mark
       reaches the port, equal the model's ``Engine``.
   * - unload
     - Bins 0 to 1023 come in consecutive cycles with their first and last
       marks, starting 11 cycles after ``engine_busy`` falls. A discard mark
       has both marks and no valid, in the same cycle.
   * - reset
     - A reset in the middle of an unload clears every strobe, valid and
       level output. A record in the first cycle after the reset is dropped,
       and a record after the new ``twiddle_ready`` is transformed correctly.
   * - clock gate
     - The idle engine gets no clock edge, and ``test_mode`` gives it edges.

Assertions in the bank crossbar stop the simulation when two requests meet on
one bank. The bench passes at B = 1, 2, 3 and 4, with 18,932 bins compared
at B = 2 to 4 and 16,884 at B = 1. It failed as intended on one changed
expected bin, and the assertion fired when the n5 term was left out of the
bank mapping. The discard part failed when the delayed strobe was removed
(one strobe for two drops), and when ``xs_accept`` was again read at
``record_done`` (the record offered while it was low was dropped).
``tests/fft/lint.sh`` lints the unit at every B without a warning.

3.3.7.3 Synthesis figures
^^^^^^^^^^^^^^^^^^^^^^^^^

A trial synthesis of the unit alone at the slow corner (1.08 V, 125 C) with
an 8.0 ns clock gave the figures in the table below. The cell counts include
the SRAM macros. The slack is the synthesis estimate with wires, buffers and
a clock tree, so it is an estimate until the placed design is timed. At
B = 4 a synthesis with a 6.5 ns clock still closes by that estimate, with 660
cells more.

.. list-table:: Trial synthesis
   :header-rows: 1

   * - B
     - Cells
     - Registers
     - Macros
     - Estimated slack
   * - 4
     - 47,093
     - 5,692
     - 18
     - 0.21 ns
   * - 3
     - 37,427
     - 4,773
     - 18
     - 0.17 ns
   * - 2
     - 26,612
     - 3,829
     - 18
     - 0.13 ns
   * - 1
     - 16,277
     - 2,861
     - 17
     - 0.09 ns
