.. ============================================================================
.. spec_xspec.rst  Cross-spectrum unit and result readout
.. ============================================================================

3.4 Cross-spectrum unit and readout
-----------------------------------

The cross-spectrum unit ``rpn_xspec`` takes the spectrum engine's unload of
one record, separates the spectra of the two receive paths and accumulates
the product of path A with the conjugate of path B over a programmed number
of records. The engine transforms the packed record x = a + jb, so for bin k
the unit receives X[k] and Y = X[(2048 - k) mod 2048] and forms

   A[k] = (X[k] + conj Y) / 2,    B[k] = (X[k] - conj Y) / (2j).

The accumulators, one 64-bit word {im[31:0], re[31:0]} for each of the bins
0 to 1023, are held in two single-port 512x64 banks. Bin k lives in bank
k[0] at address k[9:1].

When an average is complete the readout ``rpn_readout`` owns the banks. It
reads the bins in order, applies the readout scale, and passes the words
through an asynchronous FIFO to the rd_clk domain, where an AXI4-Stream
master sends them as one frame of 1,024 beats. The banks return to the
cross-spectrum unit when the handshake of the frame's last beat has been
seen back in the clk domain.

3.4.1 Ports
~~~~~~~~~~~

Both units run on clk, and the readout also on rd_clk. Their reset inputs
are the internal resets of the domains, from ``rpn_reset_sync``. The ports
of ``rpn_xspec`` are listed below.

.. list-table:: rpn_xspec ports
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
     - holds the datapath clock gate open
   * - averages
     - in
     - 16
     - AVERAGES register; 0 counts as 1
   * - restart
     - in
     - 1
     - RESTART pulse, high for two clk cycles
   * - record_framed
     - in
     - 1
     - strobe: the last word of a record enters the record buffer
   * - record_done
     - in
     - 1
     - strobe: the record buffer has closed a record
   * - record_taken
     - in
     - 1
     - strobe: the engine has taken a record
   * - xs_accept
     - out
     - 1
     - an unload that begins now can be accumulated
   * - un_valid, un_first, un_last
     - in
     - 1
     - unload bin valid, bin 0, bin 1023. un_first and un_last without
       un_valid mark a discarded record
   * - un_bin
     - in
     - 10
     - bin k
   * - un_xk, un_xnk
     - in
     - 48
     - X[k] and X[(2048 - k) mod 2048], {im[23:0], re[23:0]}
   * - avg_done
     - out
     - 1
     - high for two clk cycles when an average is complete
   * - avg_busy
     - out
     - 1
     - an unfinished average has accepted at least one unload
   * - spectrum_held
     - out
     - 1
     - a finished spectrum is held for readout (MAV)
   * - frame_release
     - in
     - 1
     - strobe from the readout: the banks are free
   * - bank_read, bank_bin
     - in
     - 1, 10
     - readout request for one bin
   * - bank_data
     - out
     - 64
     - accumulator of the requested bin, two cycles after the request

The ports of ``rpn_readout`` are listed below. The result stream ports go
straight to the block's pins.

.. list-table:: rpn_readout ports
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - clk, rst_n
     - in
     - 1
     - core clock and its reset
   * - test_mode
     - in
     - 1
     - holds the FIFO slot clock gates open
   * - scale
     - in
     - 16
     - SCALE[15:0], unsigned
   * - scale_shift
     - in
     - 6
     - SCALE[21:16]
   * - spectrum_held
     - in
     - 1
     - from ``rpn_xspec``
   * - frame_release
     - out
     - 1
     - one-cycle strobe to ``rpn_xspec``
   * - bank_read, bank_bin
     - out
     - 1, 10
     - bank read request
   * - bank_data
     - in
     - 64
     - bank word
   * - rd_clk, rd_rst_n
     - in
     - 1
     - readout clock and its reset
   * - m_axis_spec_tdata
     - out
     - 64
     - {im[31:0], re[31:0]} of one bin
   * - m_axis_spec_tvalid, m_axis_spec_tlast
     - out
     - 1
     - beat valid, last beat of a frame
   * - m_axis_spec_tuser
     - out
     - 1
     - 1 on the closing beat of an aborted frame
   * - m_axis_spec_tready
     - in
     - 1
     - host ready

3.4.2 Accumulation
~~~~~~~~~~~~~~~~~~

3.4.2.1 Record word
^^^^^^^^^^^^^^^^^^^

The unit forms 4 A conj(B) = (X + conj Y)(j conj(X - conj Y)) exactly, from
three real products of 25 by 26 bits. Each part is then rounded to the
record word

   w = floor(4 A conj(B) / 2^(17+L) + 1/2),   L = ceil(log2(AVERAGES)),

that is, A conj(B) / 2^(15+L) rounded half up. L is 0 for one record and 16
for 32,769 to 65,535 records. With 24-bit inputs the magnitude of w is at
most 2^(31-L), so the sum of AVERAGES records stays within the 32-bit
accumulator for any input, and the mean over the average has the same
weight, 2^15 in units of A conj(B), at every averaging count. Only the
extreme input X = Y = -2^23 (1 + j) can bring a sum to +2^31, which
saturates.

The first record of an average writes sat32(w) to the banks, and each later
record writes sat32(acc + w), where sat32 limits to 2^31 - 1. A sum cannot
fall below -2^31, so no lower limit is needed. The banks are not cleared
otherwise. AVERAGES and L are taken when the first unload of an average
begins.

3.4.2.2 Pipeline and bank timing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A bin enters the unit in cycle 0, the cycle in which it is on the unload
ports. The stages below follow it, and a read of bank k[0] in cycle 3 is
written back in cycle 6.

.. list-table:: Accumulation stages
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Stage
   * - 1
     - unload registers
   * - 2
     - sums and the three product factors
   * - 3
     - half-width partial products; bank read request (not for a first record)
   * - 4
     - real and imaginary parts with the rounding half
   * - 5
     - shift by 17 + L; read data; saturating add
   * - 6
     - bank write

The unload delivers one bin a cycle from bin 0 to bin 1023, so the bin
written in cycle 6 and the bin read in the same cycle differ by three and
lie in different banks. A bank therefore never takes a read and a write in
one cycle. This needs the bins of an unload on consecutive cycles, and a
next unload either in the cycle after the last bin or at least three cycles
later. An assertion in ``rpn_xspec`` fails if either bank is asked for a
read and a write in one cycle, or if the readout reads a bank that the
accumulation is using.

3.4.2.3 Records and averages
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The engine takes records without asking the unit and signals each with
record_taken. It looks at xs_accept when the record's unload is due, one
engine pass later. xs_accept is 1 while no spectrum is held and the records
begun in the current average are fewer than AVERAGES, so it means that an
unload can be accumulated now. The engine then unloads the record.
Otherwise it discards the record whole, marks it on the port with un_first
and un_last high and un_valid low, and raises the dropped-record event.
Every taken record thus reaches the port in order, as an unload or as a
mark, and the unit counts the records that the engine holds from
record_taken to that point.

An average counts the unloads that the unit accepts, from the first bin on,
so a discarded record does not count toward it. The first accepted unload
of an average takes AVERAGES and L. When the last bin of its last record
has been written (cycle 6 of bin 1023), spectrum_held rises and avg_done is
high for two cycles, so that one edge of the half-rate control clock takes
it. From the first bin of that last record until the readout releases the
banks, xs_accept is 0, so the engine never starts an unload while the
readout owns the banks. avg_busy is high from the first bin of an average
until the average is complete, restarted or reset.

The restart pulse drops the partial average, including the rest of an
unload in progress, and discards every record collected before it that is
not yet accumulated. Such a record is held by the engine, or its last word
is in the record buffer and the engine has not yet taken it. The unit marks
a record of the second kind when its last word enters the buffer while
restart is high or up to seven cycles later, or when restart rises between
record_framed and record_done. The decimator delays the last word by three
cycles, and a record framed after the restart ends 4,096 cycles or more
later, so that window holds only records framed before the restart. These
records are dropped without a bank access as they reach the port, or
discarded by the engine if a spectrum is held by then, and the next record
after them starts a new average. A spectrum already held is not
affected. The unit also drops an unload without a bank access if one ever
begins while a spectrum is held, and an assertion stops the simulation if
it does.

3.4.2.4 Clock gate
^^^^^^^^^^^^^^^^^^

The unload registers and the whole datapath run on a clock from
``rpn_clock_gate``, enabled while a bin is on the unload ports or in the
pipeline and during a restart. test_mode holds it open. The banks and the
control counters run on clk.

3.4.3 Readout
~~~~~~~~~~~~~

3.4.3.1 Scaling
^^^^^^^^^^^^^^^

Each part of a bank word is scaled as

   out = sat32(floor(acc x SCALE / 2^SHIFT + 1/2))

with SCALE unsigned and SHIFT from 0 to 63. A SHIFT of 48 or more gives 0
for every accumulator. SCALE and SHIFT are taken when a frame starts at bin
0, so a frame never mixes two settings. The mean of A conj(B) over an
average of N records is acc x 2^(15+L) / N, so SCALE / 2^SHIFT carries the
factor 2^L / N, which lies between 1 and 2, and the duty-cycle correction.

3.4.3.2 Frame
^^^^^^^^^^^^^

A frame holds bins 0 to 1023 in order, one beat each, with tlast on bin
1023 and tuser 0. The clk side starts reading the banks in the cycle after
spectrum_held rises. Bank reads, three scaling stages and the FIFO write
take seven clk cycles, and the FIFO of 16 words lets the stream run at one
beat per rd_clk cycle. In the bench the first beat was valid 96 to 103 ns
after the last bin of the average was written.

A beat, once valid, is held with its data until tready takes it. After the
handshake of the last beat has crossed back to clk, frame_release is high
for one cycle and spectrum_held falls in the next cycle. A tready stall of
any length therefore keeps the frame whole and holds the banks, and records
whose unload falls due meanwhile are discarded by the engine.

3.4.4 Clock crossing
~~~~~~~~~~~~~~~~~~~~

The FIFO has 16 words of 65 bits ({last, im, re}) in flip-flops, written on
clk through one clock gate a slot and read on rd_clk through a 16-way
multiplexer. The write and read pointers are five-bit counters with Gray
copies, and each Gray bit crosses through ``rpn_sync``. A word is read only
after the synchronized write pointer shows it, so the words are held data
qualified by that synchronizer. The return of a frame crosses as a toggle
of the read side, and the reset handshake (section 3.4.5) as two request and
two answer levels.

The crossing paths start and end at the registers listed below (names below
the ``rpn_readout`` instance). They are bounded by set_max_delay
-datapath_only of 8 ns, one clk period, in both directions.

.. list-table:: Crossing registers
   :header-rows: 1
   :widths: 12 44 44

   * - Direction
     - Start
     - End
   * - clk to rd_clk
     - u_fifo.u_write_pointer.gray[4:0]
     - u_fifo.g_pointer_sync[*].u_sync_write_gray.first_stage
   * - clk to rd_clk
     - u_fifo.write_request, u_fifo.write_answer
     - u_fifo.u_sync_write_request.first_stage,
       u_fifo.u_sync_write_answer.first_stage
   * - clk to rd_clk
     - u_fifo.g_slot[*].word[64:0]
     - u_stream.m_axis_spec_tdata[63:0], u_stream.m_axis_spec_tlast,
       u_stream.open_frame
   * - rd_clk to clk
     - u_fifo.u_read_pointer.gray[4:0]
     - u_fifo.g_pointer_sync[*].u_sync_read_gray.first_stage
   * - rd_clk to clk
     - u_fifo.read_request, u_fifo.read_answer, u_fifo.sent_toggle
     - u_fifo.u_sync_read_request.first_stage,
       u_fifo.u_sync_read_answer.first_stage, u_fifo.u_sync_sent.first_stage

3.4.5 Resets
~~~~~~~~~~~~

3.4.5.1 Behaviour
^^^^^^^^^^^^^^^^^

Each reset clears its own domain at once: rst_n the accumulation, the
counters, spectrum_held and the clk side of the readout, rd_rst_n the
stream output stage. The FIFO pointers and the crossing levels are not
reset by either reset. They are cleared by a handshake that first blocks
the far side. The side in reset raises its request. The far side stops
reading or writing, clears its own pointer and answers. Only then is the
near pointer cleared, and the request falls after the reset has ended and
the answer has been seen, however short the reset was. Neither side uses
the other's pointer again until both request and answer levels are low, so
an empty FIFO never looks full or non-empty and no stale word raises
tvalid.

The result stream follows the rules below. ``ResultStream`` in the
reference model states the same rules.

.. list-table:: Resets and the result stream
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Result stream
   * - rst_n alone
     - The spectrum is lost. If a beat of the frame has been shown, the
       beat shown when the stop reaches rd_clk is still sent, then one
       closing beat of zeros with tlast and tuser ends the frame. At most
       four beats leave the FIFO after the internal reset asserts. A frame
       whose last beat was already shown ends normally, and a frame with no
       beat shown when the stop reaches rd_clk (at most one clk and three
       rd_clk cycles after the core logic enters reset) sends nothing.
   * - rd_rst_n alone
     - tvalid falls and the frame is cut after the beats already taken.
       The held spectrum is sent again from bin 0 with the SCALE and SHIFT
       of that moment.
   * - both together
     - The frame is cut and the spectrum is lost. No closing beat is sent.

3.4.5.2 Minimum length
^^^^^^^^^^^^^^^^^^^^^^

Each reset must last until the handshake has cleared both pointers, with
both clocks running. The steps are counted below at their worst case, each
synchronizer taking one extra cycle for a metastable first stage. The
internal reset stays low for at least one period after the pin rises, which
the minimum length takes into account.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 46 27 27

   * - Step
     - rst_n
     - rd_rst_n
   * - pin to internal reset
     - 3 clk
     - 3 rd_clk
   * - request raised
     - 1 clk
     - 1 rd_clk
   * - request synchronized on the far side
     - 3 rd_clk
     - 3 clk
   * - far pointer cleared, answer raised
     - 1 rd_clk
     - 1 clk
   * - answer synchronized
     - 3 clk
     - 3 rd_clk
   * - near pointer cleared
     - 1 clk
     - 1 rd_clk
   * - total
     - 104 ns
     - 112 ns
   * - minimum pin length (total less one period)
     - 12 clk cycles, 96 ns
     - 11 rd_clk cycles, 110 ns

After rst_n ends, the readout is blocked for up to 4 clk and 4 rd_clk
cycles more while the request and answer fall. The unload port accepts a
record in the first cycle after rst_n. After rd_rst_n ends, the first beat
of the repeated frame was valid 130 ns later in the bench.

3.4.6 Verification
~~~~~~~~~~~~~~~~~~

The reference model is ``model/rpn_model/xspec.py`` (record words,
accumulation and the record and average sequence) and
``model/rpn_model/readout.py`` (scaling and the frame rule). The unit
bench in tests/xspec drives both units with a stand-in for the engine and a
host, from vectors that tests/xspec/gen_xspec_cases.py writes with the
model. The stand-in has the engine's timing at B = 1 or B = 4: records
complete 2,048 D cycles apart at the specification's minimum decimation
(D = 7 and D = 2), each is taken when the engine is free, and its unload is
due one single-record period later (11,349 and 3,157 cycles after the
record ends), where xs_accept decides between the unload and the discard
mark. The generator follows each run in clk cycles with the model's record
and average sequence at both ends of an estimate of the host timing, and
fails if the outcome differs between them. Every case runs at both B, except
the restart_framed runs, which name their B.

Every run starts from a random register state with both resets at their
minimum length, takes a random rd_clk phase, and compares every beat of the
stream with the model. The bench also checks the AXI4-Stream rules, that
xs_accept is low in every unload decision while a spectrum is held and high
in every other one, that the number of dropped records equals the model's,
and at the end of each reset that the handshake has cleared both pointers.
The runs are listed below with the records dropped at B = 1 and B = 4.

.. list-table:: Unit bench runs
   :header-rows: 1
   :widths: 18 70 12

   * - Run
     - Content
     - Dropped
   * - accumulate
     - averages of 3, 1, 2, 5 and 2 records back to back; bank contents
       after each average against the model; saturation in the banks and
       at readout, and SHIFT 63
     - 0, 0
   * - hold_30us
     - tready low for 30 us at beat 500 of the first frame. At B = 4 the
       next unload falls due in the stall and is discarded, at B = 1 it
       comes after it. The frame stays whole
     - 0, 1
   * - hold_120us
     - tready low for 120 us at beat 500, which covers the next unload at
       B = 1 and four of them at B = 4. The frame stays whole
     - 1, 4
   * - restart
     - a restart 500 cycles into the second unload, and one 10 cycles after
       the fifth record is taken, while it waits for its unload
     - 0, 0
   * - restart_framed (B = 1 and B = 4), restart_framed_gap (B = 1)
     - restarts two and one cycles before and in the cycle in which the last
       word of a record enters the buffer, and after it while the record
       waits for record_done (five cycles later in the gap run, as a
       long-gap correction delays it); each record must be discarded
     - 0, 0
   * - reset_core, reset_read, reset_both
     - the reset at beat 700, 300 and 500 with tready low, followed by an
       unload or a tready in the first cycle after the reset
     - 0, 0
   * - sweep_core, sweep_read, sweep_both
     - forty resets of minimum length each, placed at 4.1 ns steps from 0
       to 160 ns after one beat frees a FIFO slot, so that they fall in
       each cycle of the word's transfer between the clocks
     - 0, 0

The bench checks were seen to fail on bad inputs: an unload with a one-cycle
gap fails the bank assertion, a changed word of an expected frame fails the
stream compare, and resets of 6 clk or 5 rd_clk cycles fail the handshake
check. An expected drop count of 0 for hold_30us at B = 4 fails the drop
check. With xs_accept left high while a spectrum is held, the decision check
and the assertion against an unload during the hold fail, and without the
count of records held by the engine at a restart, the restart runs fail the
stream compare. The runs also pass in the four-state simulator from an
unknown start. The units have not yet run in the top-level testbench, at gate level
or after layout.

Synthesis of each unit alone at the slow corner (1.08 V, 125 C) gives the
figures below, with the banks as macros and without wires or clock tree, so
the slacks are estimates. The read path of the banks, from the macro to the
register at its pins, has 1.14 ns of slack in the same run. Of the readout's
cells, about 6,200 are the two scaling multipliers and 2,200 the FIFO.

.. list-table:: Trial synthesis
   :header-rows: 1
   :widths: 20 20 20 40

   * - Unit
     - Cells
     - Registers
     - Worst setup slack at 8 ns
   * - rpn_xspec
     - 12,768 and 2 banks
     - 939
     - 1.76 ns (half-width products)
   * - rpn_readout
     - 9,277
     - 1,547
     - 1.69 ns (scaling products)
