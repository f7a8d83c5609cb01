.. ============================================================================
.. spec_lane.rst  Alignment lane specification section
.. ============================================================================

3.1 Alignment lane
------------------

Each receive path has one alignment lane, ``rpn_align_lane`` (instances
``u_lane_a`` and ``u_lane_b``). The lane delays the DUT-output channel by an
integer and a fractional number of samples so that it lines up with the
stimulus channel, and an adaptive loop adjusts that delay on every on-pulse
sample. The stimulus channel is delayed by a fixed nine samples, which lets the
DUT channel be aligned for any DUT delay from 0 to 8 samples.

The delay register ``delay`` settles at

   D = 8 - d   (samples, Q4.12)

where d is the delay of the DUT channel behind the stimulus channel at the
sample port. A DUT channel that leads the stimulus holds the register at its
upper limit of 8.0, and one that lags by more than 8 samples holds it at 0.

3.1.1 Ports
~~~~~~~~~~~

All lane inputs except the controls are outputs of the E0 port registers.
Every output is driven by a register. The ports are listed in the table below.

.. list-table:: Alignment lane ports
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - clk, rst_n
     - in
     - 1
     - core clock, internal active-low reset of the clk domain
   * - smp_valid
     - in
     - 1
     - E0: the slot carries a real sample
   * - stim, dut
     - in
     - 32
     - E0: stimulus and DUT-output words, {Q[15:0], I[15:0]}
   * - gate, pulse_start, record_start
     - in
     - 1
     - E0: pulse timing marks of the slot
   * - loop_enable
     - in
     - 1
     - 1 lets the loop update the delay, 0 loads delay_init
   * - loop_shift
     - in
     - 4
     - loop gain, 2^-(12 + loop_shift) per unit of detector error
   * - delay_init
     - in
     - 16
     - start delay, Q4.12, values above 0x8000 are taken as 0x8000
   * - lock_level
     - in
     - 16
     - lock threshold, see section 3.1.8
   * - ref_phase
     - in
     - 16
     - rotation of the stimulus reference, 2^16 = one turn
   * - ref_ready
     - in
     - 1
     - ref_phase has settled, 0 holds the delay (section 3.1.7)
   * - out_valid, out_gate
     - out
     - 1
     - marks of the stimulus word in out_stim
   * - out_pulse_start, out_record_start
     - out
     - 1
     - marks of the stimulus word in out_stim
   * - out_stim
     - out
     - 32
     - stimulus word, unchanged, 15 cycles after E0
   * - out_dut
     - out
     - 32
     - filtered DUT word aligned with out_stim, rounded and saturated
   * - delay
     - out
     - 16
     - delay register, Q4.12, 0x0000 to 0x8000
   * - lock
     - out
     - 1
     - lock flag
   * - update_gate
     - out
     - 1
     - gate of the sample whose update the delay register took last

3.1.2 Number formats
~~~~~~~~~~~~~~~~~~~~

Samples are signed two's complement. The formats used inside the lane are
given in the table below. Every width holds the largest value that any input
can produce, so no intermediate value wraps.

.. list-table:: Number formats
   :header-rows: 1
   :widths: 30 20 50

   * - Quantity
     - Format
     - Note
   * - sample I or Q
     - signed 16
     -
   * - delay register
     - unsigned Q4.12
     - whole part [15:12], fraction mu [11:0], 0x0000 to 0x8000
   * - mu
     - unsigned 12
     - carried as seven radix-4 Booth digits of 3 bits
   * - C1, C2, C3
     - signed 17, 20, 19
     - twice the Catmull-Rom coefficients
   * - V1, V2, P
     - signed 21
     - Horner partial results, twice the signal scale
   * - reference x'
     - signed 16
     - rotated stimulus times 0.4117, carried as eight Booth digits
   * - detector sum f
     - signed 34
     - held at E6 as a carry-save pair
   * - step
     - signed 12
     - delay change, 1/4096 sample per unit
   * - phase
     - 16
     - 2^16 = one turn

3.1.3 Pipeline
~~~~~~~~~~~~~~

The lane is a fixed-rate pipeline with one slot per cycle. It never stalls,
and a slot whose smp_valid is 0 is processed like any other. Edge E0 is the
port register in the top level, so the lane's first registers are E1. The
stage table below gives what each edge registers for the slot that entered at
E0.

.. list-table:: Pipeline stages
   :header-rows: 1
   :widths: 10 30 60

   * - Edge
     - Stage
     - Registers
   * - E1
     - window and delay read
     - four DUT taps chosen by delay[15:12], mu = delay[11:0] recoded to Booth
       digits
   * - E2
     - Farrow coefficients
     - C0 to C3 for I and Q, one mu copy for each E3 multiplier
   * - E3
     - Horner step 1
     - V1 for I and Q, C1 and C0 carried, one mu copy for each E4 multiplier
   * - E4
     - Horner step 2
     - V2 for I and Q, C0 carried, one mu copy for each E5 multiplier
   * - E5
     - Horner step 3
     - filtered sample y, rounded and saturated to 16 bits, and the rotated
       reference x' as Booth digits
   * - E6
     - detector products
     - sum and carry of the four detector products, y and x' of the previous
       slot, out_dut
   * - E7
     - detector sum
     - step and the error word for the lock test, gate of the slot
   * - E8
     - delay update
     - delay register, lock state, update_gate

The delay register is read once for each slot, at E1. The whole part selects
the window and the fraction travels with the slot through E5, so a slot is
never filtered with two delays when the loop crosses a whole sample. Each of
the six multipliers has its own mu register, loaded from the stage before.

The stimulus, its marks and smp_valid wait in a 15-stage line. The word that
reaches the detector with the slot entered E0 nine slots earlier. Its marks
travel with it, so the gate that reaches E8 is the gate of the stimulus sample
in the error, and out_gate belongs to the word in out_stim.

Every stage closes in one 8 ns cycle at the slow corner (1.08 V, 125 C). E8
keeps at least 2 ns of setup slack in the base revision for the ECO's step
selection.

3.1.4 Fractional-delay filter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The DUT line holds the eleven words that preceded the E0 word. With w[j] the
DUT word that entered E0 j cycles before the current one (w[0] is the current
E0 word) and k = delay[15:12], the window is

   x0 = w[k],  x1 = w[k+1],  x2 = w[k+2],  x3 = w[k+3]

so nine positions (k = 0 to 8) span the twelve words. Because the register
never exceeds 0x8000, k = 8 always comes with mu = 0.

The filter is a cubic Catmull-Rom interpolator. Its coefficients are sums of
shifted taps, and the lane keeps them at twice their value:

   C0 = x1,  C1 = x2 - x0,  C2 = 2 x0 - 5 x1 + 4 x2 - x3,
   C3 = -x0 + 3 x1 - 3 x2 + x3

The three Horner steps, each with a rounded product, are

   V1 = C2 + floor((C3 mu + 2048) / 4096)

   V2 = C1 + floor((V1 mu + 2048) / 4096)

   P = 2 C0 + 1 + floor((V2 mu + 2048) / 4096)

   y = sat16(floor(P / 2))

where sat16 limits to -32768 to 32767. The I and Q components are filtered
alike. With mu = 0 the output equals x1 exactly. The output y of a slot is the
DUT channel interpolated at m - 1 - D, where m is the index of the slot's E0
word and D = delay / 4096 as read at E1.

3.1.5 Reference rotation
~~~~~~~~~~~~~~~~~~~~~~~~

The detector compares y with a copy of the stimulus that is rotated by the
path's measured phase difference, x'[n] = x[n] exp(j ref_phase), so that the
loop behaves alike for any insertion phase of the DUT. The rotation runs in
eight stages of the stimulus line and adds no cycle to the loop. ref_phase is
registered at the lane input. The stimulus word at the lane input in one cycle
is rotated by the value on the lane's ref_phase port five cycles later.

The first stage turns the word by a whole number of quarter turns,
q = ref_phase[15:14] + ref_phase[13] (modulo 4), which leaves the residual
angle r = ref_phase[13:0] as a signed value within plus or minus 45 degrees.
Seven stages then run fourteen CORDIC rotations, two per stage, on 20-bit
components with two guard bits and an angle with two fraction bits. The
iteration angles are round(atan(2^-i) 2^18 / (2 pi)) for i = 0 to 13:

   32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5

Iteration i rotates by plus the angle when the remaining angle is zero or
positive and by minus the angle otherwise, with arithmetic right shifts.
The CORDIC gain of 1.6468 is not removed, since it only scales the loop gain.
The components are divided by 16 with rounding towards minus infinity and
recoded to Booth digits. This gives x' = 0.4117 x exp(j ref_phase), within
0.23 degrees for samples of more than 1,000 LSB in magnitude and 0.03 degrees
above 10,000 LSB.

3.1.6 Timing error detector
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detector error of slot n is

   e[n] = Re{ y[n] conj(x'[n-1]) - y[n-1] conj(x'[n]) }

It is zero for every sample pair when y equals x' times a real constant, so
its sum over a pulse is zero when the channels are aligned, also at the pulse
edges. A late DUT channel gives a positive error. The lane computes f = -e
exactly as one sum of Booth rows of the four products, held at E6 as a
carry-save pair. The previous reference is kept with negated digits, which
turns two of the products into subtractions at no cost.

3.1.7 Loop filter and delay register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At E7 the carry-save pair is added to f, and the step is

   step = sat12(floor(f / 2^(12 + loop_shift) + 1/2))

where sat12 limits to -2048 to 2047. A late DUT channel therefore gives a
negative step and a shorter delay. At E8 the delay register is loaded as the
table below gives.

.. list-table:: Delay register update at E8
   :header-rows: 1
   :widths: 20 20 20 40

   * - loop_enable
     - ref_ready
     - Gate at E8
     - New delay
   * - 0
     - any
     - any
     - delay_init, limited to 0x8000
   * - 1
     - 1
     - 1
     - delay + step, limited to 0x0000 and 0x8000
   * - 1
     - 0
     - any
     - unchanged
   * - 1
     - 1
     - 0
     - unchanged

ref_ready here is the lane's input register, which takes the port in every
cycle. The phase path holds ref_ready at 0 until its reference average has
taken 64 gated samples after LOOP_ENABLE rises or after RESTART, because a
reference that is still far off can turn the sign of the detector. A change
of ref_ready at the port governs the update at the second edge after it.

Reset sets the delay register to 0x4000 and clears every other register.

The update of slot n is taken at E8, and the slot that entered E0 at that
same edge is the first one that the new delay filters. The loop latency is
therefore 8 cycles from E0, within the specification's limit of 10. The loop
gain for a signal of power Ps (in LSB squared) and mean squared frequency
w^2 (in radians per sample) is about 0.82 Ps w^2 / 2^(24 + loop_shift) per
gated sample and 1/4096 sample of misalignment. It must stay below about 0.2,
because an update first acts on the error of the slot eight cycles later.

3.1.8 Lock
~~~~~~~~~~

The lock test averages the detector error over blocks of 16 gated samples.
At E7 the error word floor(f / 256) is registered. While loop_enable and
ref_ready are 1, each gated sample at E8 adds it to a block sum S. When the sixteenth sample
of a block arrives, the lock flag is set if floor(M / 16) < lock_level and
cleared otherwise, where M = S for S >= 0 and M = -S - 1 for S < 0, and a new
block starts. lock_level is thus a limit on the mean error in units of 256.
With loop_enable or ref_ready at 0 the flag and the block are cleared. Blocks
run on across pulse gaps, because only gated samples are counted.

3.1.9 Latency
~~~~~~~~~~~~~

The latency figures of the lane are given in the table below, counted in
clk cycles from the edge that loads the E0 port register.

.. list-table:: Latency
   :header-rows: 1
   :widths: 50 15 35

   * - Path
     - Cycles
     - Note
   * - slot at E0 to the delay update of that slot
     - 8
     - the next slot at E0 is filtered with it
   * - slot at E0 to out_dut
     - 6
     -
   * - stimulus word and marks at E0 to out_stim and out_*
     - 15
     -
   * - DUT word at E0 to out_dut
     - 7 + D
     - fractional, D = delay / 4096
   * - gate at E0 to update_gate
     - 17
     -
   * - gated slot at E0 that completes the reference count to the lane's
       ref_ready register, in the top level
     - 35
     - 15 in the lane, 17 in the CORDIC, 2 in the phase path and 1 here

3.1.10 Loop behaviour
~~~~~~~~~~~~~~~~~~~~~

The reference model gives the figures below on the lane's test cases. Each
case runs 2,500 cycles with loop_shift = 2 and lock_level = 256, and all but
the acquired cases get the DUT phase as ref_phase with ref_ready at 1. The signals
are six tones within 0.055 of the sample rate, 3,500 LSB each, in 400-sample
pulses every 500 samples with 30 LSB of noise on the DUT channel, except where
the note says otherwise. Reached is the first cycle after loop_enable rises at
which the delay lies within 1/64 sample of 8 - d, and lock is the first cycle
at which the lock flag is set. Offset and rms are taken over the last 1,000
cycles, in units of 1/4096 sample.

.. list-table:: Loop behaviour of the model
   :header-rows: 1
   :widths: 26 10 10 10 10 10 24

   * - Case
     - Target
     - Reached
     - Offset
     - Rms
     - Lock
     - Note
   * - lane_delay_0p25
     - 7.75
     - 109
     - -7.6
     - 12.8
     - 127
     - from 4.0
   * - lane_delay_4p5
     - 3.50
     - 44
     - -2.5
     - 11.1
     - 63
     - from 6.0
   * - lane_delay_7p9
     - 0.10
     - 121
     - 10.0
     - 15.9
     - 143
     - from 4.0
   * - lane_boundary
     - 4.9922
     - 1
     - 59.3
     - 137.0
     - 31
     - 300 LSB noise, 430 crossings of 5.0
   * - lane_clamp
     - 8.00
     - 57
     - -0.6
     - 4.3
     - none
     - DUT leads by 0.4 sample
   * - lane_clamp_low
     - 0.00
     - 30
     - 0.0
     - 0.0
     - none
     - DUT lags by 8.3 samples
   * - lane_phase_180
     - 5.70
     - 153
     - 1.7
     - 13.4
     - 143
     - DUT phase 180 degrees
   * - lane_phase_90
     - 2.40
     - 73
     - 4.2
     - 12.5
     - 79
     - DUT phase 90 degrees
   * - lane_no_drift
     - 4.50
     - 0
     - 1.3
     - 11.8
     - 15
     - constant carrier, aligned start
   * - lane_cold_180
     - 5.70
     - 2638
     - -5.6
     - 15.0
     - 589
     - DUT phase 180 degrees, acquired, 5,000 cycles
   * - lane_cold_90
     - 2.40
     - 1610
     - -3.2
     - 10.7
     - 297
     - DUT phase 90 degrees, acquired, 5,000 cycles
   * - lane_carrier_offset
     - 4.50
     - 0
     - -19.3
     - 5.5
     - 105
     - carrier 0.02 off centre, acquired, aligned start, loop_shift = 4,
       8,000 cycles
   * - lane_acquire
     - 3.50
     - 123
     - -8.2
     - 48.1
     - 169
     - loop off from 900 to 1,100, reference restarted at 1,700

In lane_no_drift a constant carrier of 16,000 LSB is pulsed 160 samples in
every 200 with 8-sample raised-cosine edges, and the register starts at the
aligned value. Over twelve pulses it stays within 58/4096 sample of it, and
the mean of the second half of the run differs from that of the first by
under 2/4096 sample.

The four acquired cases take ref_phase and ref_ready from models of the
path's two CORDICs and phase path, fed by the lane's own outputs as in the top
level, from reset on. Their gate leaves out the first and last 16 samples of
each pulse, where the phase is mostly noise, as a pulse generator does in use.

From a cold start the delay and the reference settle together. While the DUT
channel is off by t samples, the measured phase difference is off by about
2 pi f t, where f is the signal's mean frequency, and the detector error that
this causes works against the timing error. The pair therefore settles at
the pace of the reference average, not at the loop's own rate, and the more
slowly the closer the signal is to a single carrier. lane_cold_180 reaches
its target after 2,638 cycles, against 153 in lane_phase_180, which gets the
DUT phase as its reference. The delay never runs into a clamp.

Under a constant carrier the detector sees only the phase difference, which
the reference follows, so the delay is not observable and stays put only
because the reference is free of bias. A constant offset of b radians between
ref_phase and the measured phase difference walks the delay by about
b / (2 pi f) samples in every time constant of the reference. This is why
the reference average of the phase path is rounded (section 3.2.3). In
lane_carrier_offset the register stays within 37/4096 sample of its start
over 8,000 cycles. Receiver noise still moves it in a random walk, whose size
grows with the loop gain.

lane_acquire spends 220 cycles with loop_enable at 1 and ref_ready at 0, and
the delay does not change in any of them. A fourteenth case, lane_controls,
changes the controls and ref_ready at random, leaves 5% of the slots invalid
and drives extreme samples, so it reaches the saturation and clamp limits
and every quarter turn of the rotation. The lane's own tests replay all
fourteen cases on the RTL and compare every output and every loop register
in every cycle with the model. The bench also checks on the RTL alone that
the delay does not change while loop_enable is 1 and ref_ready is 0. The
generator holds the acquired cases to their rules: a mean offset within
1/64 sample and the lock flag set at the end for lane_cold_180 and
lane_cold_90, an excursion of at most 64/4096 sample for
lane_carrier_offset, and no update before ref_ready for lane_acquire.

3.1.11 Model and ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model is the class ``AlignLane`` of ``rpn_model.lane``. Its
``step`` method takes one cycle's inputs by port name and returns the outputs
after the clock edge, and ``loop_registers`` returns every loop register for a
trace compare: the delay register, the seven mu registers, the E6 carry-save
pair, the E7 step, error word and gate, and the lock block sum, sample count
and flag.

``AlignLane(eco=True)`` models the ECO revision. A counter at E8 counts the
gated samples since the gate was last 0, up to 16, whatever the state of
loop_enable and ref_ready. On a gated sample with a count of 0 to 3 the delay is held, and
with a count of 4 to 15 it takes half the step, rounded towards zero, so that
steps of +1 and -1 both give 0, +3 gives +1 and -3 gives -1. After that the
full step applies. Any sample at E8 whose gate is 0 clears the counter. The
lock test and update_gate are the same in both revisions.
