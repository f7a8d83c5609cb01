.. ============================================================================
.. design_review.rst  Plan review findings and their cover
.. ============================================================================

=============================
Sirtaki-RPN plan review table
=============================

1 Findings
==========

The plan was reviewed before design work against the requirements alone. Each
finding below was shown on a concrete case. Severity is high where the case
breaks a stated requirement and medium where it costs throughput, integration
margin or robustness. The cover column names the tests and runs that exercise
the case. A bench test is a run of the top-level testbench with ``+test=``,
and a bench case one with ``+test=case +case=``. Unit tests are named by
their folder under tests/ and their case or run, and model checks by script
and check.

.. list-table:: First review of the plan
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - R1
     - The delay steps across a whole sample while samples windowed with the old
       integer part are still in the Horner steps, so four outputs are one
       sample off and the loop dithers at the boundary.
     - high
     - The delay register is read once per sample at E1, and the integer part
       and mu travel with the sample through E5.
     - * bench case ``whole``
       * tests/lane case ``lane_boundary``, every loop register compared in
         every cycle
       * model/check_model.py check ``crossing``
   * - R2
     - Unwrapping through the off-pulse noise walks the phase by tens of
       radians between pulses.
     - high
     - The unwrap state is updated on gated samples only.
     - * bench case ``gaps``
       * tests/phase case ``gaps_d2``
       * model/check_model.py check ``unwrap``
   * - R3
     - A linear fill needs the first sample after the gap, and a long gap has
       no storage for the look-ahead.
     - high
     - A 32-sample look-ahead in flip-flops fills short gaps exactly. Longer
       gaps are corrected in the record buffer (second review, case 2).
     - * bench case ``gaps``
       * tests/phase cases ``gaps_d2`` and ``overlong_d64``
       * model/check_model.py check ``unwrap``
   * - R4
     - Accumulation into single-port banks meets the read of bin k+2 on every
       write, which doubles the unload.
     - medium
     - Bins are interleaved across the two banks on bin[0] and written three
       cycles after their read.
     - * bench test ``workload`` (figure record_cycles)
       * tests/fft runs ``stream``, at the smallest D of each B, and ``back
         to back``
       * tests/xspec run ``accumulate`` with the bank collision assertion
   * - R5
     - The octant twiddle table lacks exponent 256 (45 degrees).
     - medium
     - Exponent 256 is the constant 0x5A82 selected by a comparator on each
       table port.
     - * model/check_fft_schedule.py
       * bench case ``spectrum``
       * tests/fft runs ``twiddles`` and ``stream`` (impulse, tones at bins
         256, 512 and 768)
       * model/check_model.py check ``spectrum``
   * - R6
     - A nine-sample line cannot reach integer delays 6 to 8.
     - high
     - A twelve-sample line with a nine-position window.
     - * bench cases ``delays_low`` and ``delays_high``
       * tests/lane cases ``lane_delay_0p25``, ``lane_delay_4p5``,
         ``lane_delay_7p9``, ``lane_clamp`` and ``lane_clamp_low``
   * - R7
     - A reset of one domain drops tvalid without a handshake or sends a
       short frame that looks complete.
     - medium
     - The output stage is reset by rd_rst_n alone. An interrupted frame is
       closed with tlast and marked aborted, and after rd_rst_n alone the
       held spectrum is sent again from bin 0.
     - * bench tests ``reset_core``, ``reset_read`` and ``reset_axil``, the
         last ending with all three resets together
       * tests/xspec runs ``reset_core``, ``reset_read`` and ``reset_both``
   * - R8
     - A flip-flop divider at chip level skews s_axil_aclk behind clk, and a
       one-hop path misses hold by about 0.1 ns.
     - medium
     - 0.3 ns of inter-clock uncertainty both ways for setup and hold, and
       the skew is stated in the integration notes.
     - sign-off timing of mode func at the slow and fast corners
   * - R9
     - A 367 um spine cannot hold the crossbar and butterflies or carry their
       north-south wiring.
     - high
     - Every region is sized from its counted cells at 62%, and the spine is
       0.95 mm wide.
     - per-region utilization of the first placement from the floorplan
       check, and its congestion map, recorded in runs/
   * - R10
     - The south band closes the spine's south end and covers the clock root.
     - medium
     - The 2P pairs sit under the bank columns with an opening under the
       spine.
     - placed stage-1 read net lengths and clock tree report in runs/
   * - R11
     - The rule for B gives up B = 4 at 125,000 cells.
     - medium
     - Not adopted. B is the sizing parameter, and the minimum decimation
       follows the chosen B.
     - cell counts of the first synthesis at each B in runs/

The layout and sign-off covers of R8 to R11 have no recorded run yet. The
top-level testbench does not yet compare the loop registers with the model
over the sustained workload, so the trace compare of R1 runs on the lane's
own cases only.

2 Second review
===============

A second reading of the plan found five more cases. They were settled before
the affected units were written, so the fixes are part of the first RTL.

.. list-table:: Second review of the plan
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - S1
     - The detector's useful gain scales with the cosine of the DUT's
       insertion phase, so an inverting amplifier drives the delay into a
       clamp and 90 degrees gives no gain.
     - high
     - The stimulus reference is rotated by the path's averaged phase
       difference while it waits through E1 to E5, with no added cycle. The
       average starts from the first gated sample as a running mean and
       lengthens to its time constant, and the lane holds its delay until
       the average has taken 64 gated samples (ref_ready).
     - * bench cases ``phase`` and ``delays_high``
       * tests/lane cases ``lane_phase_180``, ``lane_phase_90``,
         ``lane_cold_180``, ``lane_cold_90`` and ``lane_acquire``
       * tests/phase case ``acquire_d2``
       * model/check_model.py check ``phase``
   * - S2
     - Gaps longer than 32 samples were held and then ramped, which turns a
       slow drift into a staircase at the pulse rate.
     - high
     - The held value is decimated, and the ramp correction is added to the
       stored gap words through the record buffer's second port. When the
       gap runs past the record end or ends too close to it, the words at
       the end of the record stay held without an event. The
       specification, section 3.2.9, states the held fraction.
     - * bench case ``drift``
       * tests/phase cases ``drift_d2``, ``drift_d7``, ``drift_d256``,
         ``dense_d3``, ``overlong_d64`` and ``record_end``
       * model/check_model.py check ``unwrap``
   * - S3
     - The detector Re{(y[n] - y[n-2]) conj(x[n-1])} is biased by the pulse's
       leading edge, so the loop settles half a sample early.
     - high
     - The detector is Re{y[n] conj(x'[n-1]) - y[n-1] conj(x'[n])}, whose
       gated sum is zero when aligned. Under a constant carrier the delay is
       then held only by an unbiased reference, so the reference average is
       rounded and the loop waits for ref_ready.
     - * bench case ``carrier``
       * tests/lane cases ``lane_no_drift`` and ``lane_carrier_offset``
       * model/check_model.py check ``no_drift``
   * - S4
     - The next average can overwrite a spectrum that is still being read
       out, or that a read reset is about to send again.
     - medium
     - Readout owns the banks until the tlast handshake has been returned to
       clk. Records that would need them meanwhile are discarded and raise
       the dropped-record event.
     - * bench test ``hold``
       * tests/xspec run ``hold_30us``
   * - S5
     - An asynchronous reset assertion reaches registers of a running domain
       without a synchronizer and can leave an empty FIFO looking non-empty.
     - medium
     - Every reset is asserted and released on its own clock edge, so related
       paths stay timed, and the readout FIFO blocks its far side through a
       synchronized request before its pointers are cleared.
     - * bench test ``reset_axil``, which ends with all three resets
         together, and the resets of minimum length between bench cases
       * tests/xspec runs ``sweep_core``, ``sweep_read`` and ``sweep_both``

3 Verification
==============

3.1 Checks added for surviving mutants
--------------------------------------

The sign-off mutant check reruns the top-level testbench for every mutant
that it draws. Seven mutants survived the twelve bench runs of the first
whole sign-off run. Three of them are now caught by the checks in the table
below, and so is a CORDIC mutant that survived a later run (last row). Each
check was seen to fail on a copy of the RTL with its mutant applied, and to
pass on the RTL itself.

.. list-table:: Checks that catch former survivors
   :header-rows: 1
   :widths: 28 44 28

   * - Mutant
     - How it shows
     - Run and check
   * - rpn_cordic.sv line 108, bit 11 of y[8] read as 0 in the magnitude
       add of u_cordic_b_stim
     - The stage 8 add then takes one input LSB too little into the
       magnitude, which moves the phase by one LSB on about one full-scale
       input in 12,000. Bench case ``full_scale`` steps the path B stimulus
       through 2,048 full-scale inputs whose phase turns on one LSB of that
       magnitude, with the DUT output a whole-sample delay of it and the
       loop disabled, so the path B record takes every error and 14 bins of
       the spectrum change.
     - ``test=case,case=drift,full_scale,unmarked_run``, result beats
       against the model
   * - rpn_pulse_report.sv line 56, state_delay_b never reset
     - At the assertion of rst_n the copy keeps lane B's delay from before
       the reset until the next clk edge loads the lane's reset delay of
       0x4000, so DELAY reads the old lane B half there. The bench test
       ``reset_core`` reads DELAY later in the reset, where the mutant
       reads 0x40004000 as the design does.
     - tests/report, the pulse report's unit bench, which compares both
       copies in every clk cycle, in and out of reset, with the delay
       registers one cycle earlier (93 mismatches on the mutant, run 61)
   * - rpn_phase_record.sv line 76, active kept at 1 when RUN ends the
       record of path A
     - The framing goes on from the abandoned word as soon as RUN is set
       again, without a record mark, and a record is completed and taken.
     - ``test=case,case=drift,full_scale,unmarked_run``, RUN set for one
       record length plus 1,000 cycles with no record mark, RECORDS and
       DROPPED unchanged
   * - rpn_cordic.sv line 131, g_stage[12].toward stuck at 0 in the x
       update of u_cordic_a_stim
     - Stage 12 then adds y >>> 12 to x where it should subtract it. The
       phase moves by one LSB on about four inputs in a million (I = -21226,
       Q = 10383 gives 28023 and 28022 with the mutant), too few for the
       bench cases to meet one.
     - ``tests/cordic/run.sh``, the CORDIC bench with the 4,184 vectors of
       ``tests/cases/cordic_vectors.hex`` (Top-level bench cases, section
       3.6), six of which fail on the mutant

With these checks the mutant check catches 28 of the 30 mutants drawn over
all modules and 18 of the 20 in control logic. The four left are those of
section 3.2.

The interface description gives DELAY the reset value 0x40004000 (section
9.1), and the lanes' delay registers take 0x4000 while rst_n holds the core
(section 4.1). DELAY reads that value in and out of reset, and the bench
test ``reset_core`` reads it inside a rst_n of 96 cycles held in traffic.

3.2 Weaknesses
--------------

The four other survivors are not caught by any bench run, for the reasons
below. Three cannot be seen at any output under the inputs that the
interface description allows, because rst_n is low for at least 12 clk
cycles with clk running (interface description, sections 3 and 4.1), so at
least one clk edge falls inside every reset. The fourth needs more records
than a bench run can take.

1. rpn_align_lane.sv line 161, u_lane_a.y_q_e6 never reset. The register
   loads y_q_e5 at every edge, and y_q_e5 is the Farrow output register
   y_e5, which rst_n clears (rpn_lane_farrow.sv lines 179 to 185). The first
   edge inside the reset therefore loads the reset value, and from then on
   the mutant agrees with the RTL. The stale value lives only from the
   reset's assertion to that edge. At that edge the detector's product
   registers sum_e6 and carry_e6 are held in reset (rpn_lane_detector.sv
   lines 110 to 122). The data registers of u_cordic_a_dut take it
   (rpn_cordic.sv lines 71 to 75), but the marks of that slot are held at 0
   (lines 117 to 128), so it leaves the CORDIC with its gate off. The phase
   path uses a phase only from a gated slot: last_difference and the
   reference average load under gate_1 (rpn_phase_path.sv lines 77 to 83
   and 138 to 152), the fill adds the step at a gated exit (rpn_gap_fill.sv
   lines 190 to 195), its look-ahead reads a gated tap only (lines 98 and
   106), and the long-gap delta is taken with fill_end, which a gated exit
   raises (rpn_gap_track.sv lines 66 and 127 to 129).
2. rpn_record_buf.sv line 111, u_record_buf.closing never reset. In reset
   the sweep is idle with no waiting descriptor, so pending is 0
   (rpn_record_sweep.sv lines 88 to 96 and 145) and done_now equals close_now
   (rpn_record_buf.sv line 100). The first edge inside the reset therefore
   loads closing with close_now and not done_now, which is 0, its reset
   value. Before that edge its readers record_done, closing_tag,
   closing_left, close_kill and close_kill_tag are held in reset (lines 111
   to 131), and the sweep uses it only in the combinational pending.
3. rpn_gap_slope.sv line 78 in u_record_buf.u_sweep.u_slope_b, the operand
   ramp_operand shifted in every cycle without multiply_load instead of only
   with multiply_step. The operand is read only in the product step, under
   multiply_step (line 79). multiply_step is high in the three multiply
   states (rpn_record_sweep.sv line 161), and each of these is entered from
   DIVIDE, ISSUE_FIRST or ISSUE_MIDDLE only in a cycle that also raises
   multiply_load (lines 164 to 180 against the transitions at lines 205,
   224, 226 and 241). It then lasts 24 cycles and is left for an issue
   state, or for IDLE on a kill (line 191). Every run of multiply_step cycles
   therefore follows a load with no cycle between, both versions shift the
   operand once per step, and they agree wherever it is read.
4. rpn_top_counters.sv line 24, u_counters.dropped[14] stuck at 0. The bit
   is first set by the 16,384th dropped record. Each record_done gives at
   most one dropped strobe, as a drop at record_done or a discard at unload
   (rpn_fft_control.sv lines 58, 59 and 78), and a record takes 2,048 D
   slots with D at least 2. The bit is therefore reached after 67.1 million
   clk cycles at the earliest, 0.54 s of simulated time, which the bench
   covers in 15 to 35 minutes of one run against the 40 s allowed for all
   twelve. The counter has no load, so no shorter sequence reaches the bit.
5. rpn_cordic.sv, the x update of stages 11, 12 and 13 with its direction
   stuck at 1. A stuck-at-1 direction differs from the RTL only where y is
   at least 2^stage, and y never reaches that in those stages, so no input
   of the 2^32 changes the x register or the phase. The sweep of every
   input is ``model/gen_cordic_cases.py --sweep`` (Top-level bench cases,
   section 3.6). Release 1.1's sign-off draw contained none of the three.
6. The enables of the clock gates of release 1.1. Every gate's test enable
   is test_mode, so scan capture clocks the gated registers whatever the
   enable holds, and a stuck-at fault in the enable logic is not observed
   by scan. The clock-gating unit benches see each enable one slot too
   narrow or too wide (section 5, P3).

4 ECO plan review
=================

The ECO plan of the specification, section 8.1, was reviewed in the same way
before the ECO patch was fixed. Severity is high, medium or low as in section
1, and low where the case shows a gap in the plan's text or an estimate
that is too optimistic. Each fix is in the specification, section 8.1, or in
the ECO patch as the fix column gives.

.. list-table:: Review of the ECO plan
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - E1
     - The half step floor(step / 2) moves the delay by -1 on a step of -1
       and by 0 on a step of +1. In model runs of lane_carrier_offset with
       the ECO lane the largest excursion is 57/4096 sample at 8,000 cycles
       and 73 at 24,000, against the case's limit of 64, and the delay ends
       56 below its start. Rounding toward zero gives 37 and 39 and ends 18
       below, the base loop 37 and 24 and 2 above.
     - high
     - The half step rounds toward zero, formed as {step[11], step[11:1]}
       plus step[11] AND step[0] in the new step module ahead of the
       unchanged adder. The model's ECO lane and the specification, section
       3.1.11, round the same way.
     - * ECO lane case ``lane_carrier_offset`` run to 24,000 cycles, limit
         64
       * directed steps of +1, -1, +3 and -3 (half steps 0, 0, +1 and -1)
   * - E2
     - The room estimate counted filler in a box of +-100 um. Within +-50 um
       of lane A's adder inputs the final layout of run 7 holds 31 um2 of
       filler (lane B 34 um2) against about 181 um2 of new cells per lane,
       and the stage keeps unchanged cells locked, so the new cells have no
       sites.
     - high
     - A base layout with 112 spare gates a lane was tried and dropped: it
       lengthened E8 and overflowed the global route beside lane A
       (specification, section 8.1.5). The base keeps 40 spare gates and 8
       flops a lane. The ECO maps what it can onto them, places the other
       cells in free sites found by query, and keeps unchanged cells
       locked.
     - the frozen check of the ECO revision's sign-off, cells added and
       moved against the goal of 300
   * - E3
     - The plan does not say which fillers are removed for new cells, nor
       how added and moved cells are counted against the budget.
     - medium
     - Only the fillers under new or moved cells are removed and put back,
       or every filler if the frozen check does not count fillers. The
       frozen check starts from the base revision's final database, keeps
       ports, pins, outline and clock tree, and holds cells added plus moved
       to at most 300.
     - a null ECO, the stage run with the unpatched netlist, reports 0 cells
       added and 0 moved
   * - E4
     - At the ports a slot without a sample has its gate at 0, because the
       gate is registered as s_axis_smp_tvalid AND pt_gate. A gap in the
       sample stream inside a pulse clears the counter and starts the hold
       again.
     - medium
     - None. Keeping the pulse open would need a second gate mark through
       each lane's 15-stage line, about 16 flip-flops a lane. The
       specification, section 8.1.1, the ECO revision's interface
       description, section 6.1, and the integration notes, section 9, say
       that a gap ends the pulse.
     - bench case of the ECO revision with a tvalid gap inside a pulse,
       against the chain model with ECO lanes
   * - E5
     - No ECO test is planned. The chain model and the trace and lane case
       generators build the base lane only, the trace rows lack
       pulse_count, and every expected file of the bench changes with the
       ECO.
     - medium
     - An ECO option in the chain model and the generators, a pulse_count
       column in the trace, and the ECO cases regenerated in the ECO patch.
       Directed cases cover pulses of 1 to 20 gated samples, a single slot
       with the gate at 0, smp_valid 0 with the gate at 1, loop_enable and
       ref_ready changing inside a pulse, rst_n inside a pulse, steps of +1,
       -1, -2,048 and +2,047, and both clamps.
     - * bench runs, lane cases and trace compare of the ECO revision
       * mutants of the ECO revision, including the thresholds 4 and 16,
         the saturation and the rounding
   * - E6
     - A pulse of 4 or fewer gated samples never moves the delay, but its
       errors enter the lock test.
     - medium
     - None. The requirement names only the delay, so the lock test keeps
       every gated sample. The specification, section 8.1.2, gives the pulse
       lengths with no step (4 or fewer) and with half steps only (5 to 16).
     - ECO lane case with pulses of 4, 5, 16 and 17 gated samples, delay and
       lock flag compared
   * - E7
     - The timing estimate drives the 12 multiplexer S pins, about 56 fF
       before wire, from one buf_2, and places the new cells next to the
       adder, where there is no room (E2).
     - low
     - Each select is split over two buf_2. The estimate is redone with the
       half step's carry, which must be a prefix of four levels, and leaves
       about 0.4 ns of the 2 ns reserve (specification, section 8.1.3).
     - sign-off timing of the ECO revision with its extracted parasitics,
       worst path from the counter and from step_e7 into delay_q
   * - E8
     - The plan names neither the spare flop of each counter bit nor the
       register names that equivalence checking pairs.
     - low
     - A table of counter bits on spare flops, whose instances the stage
       finds by query and names in its log. The used flops take the counter
       registers' names. The stage fails unless it finds five counter
       registers and five free spare flops in each lane.
     - equivalence of the ECO netlist to the patched RTL with nothing left
       unproved
   * - E9
     - The plan speaks of the rising gate edge where the requirement says
       each gate edge, its "within 100 um" was a box of +-100 um, its stage
       steps leave out the constraint patch that removes the 6 ns bound, and
       the integration notes do not say that pt_delay changes.
     - low
     - The specification, section 8.1.1, reads the edge as the rising edge
       and says why. The box figure went with E2. Section 8.1.7 lists the
       constraint patch, and the integration notes, section 9, describe
       pt_delay in the ECO revision.
     - none needed beyond the text

None of the covers of E1 to E8 has run yet. They belong to the bench,
trace, mutant and sign-off runs of the ECO revision and to its ECO stage.

The review found no fault in the other cases that it worked through: the
gate's timing through E1 to E8, pulses of 1 to 20 gated samples, back to
back pulses with one slot of gate 0 between them, 300 random trials,
smp_valid 0 with the gate at 1 at the lane, loop_enable, ref_ready and rst_n
changing inside a pulse, the clamps at 0x0000, 0x0001, 0x7FFF and 0x8000,
the lock test and update_gate apart from pulse_count, the counter's values
17 to 31, and the lane cases lane_cold_180, lane_cold_90 and lane_acquire
with the ECO lane.

5 Power plan review
===================

The clock-gating plan of release 1.1 (specification, section 7.4) was
reviewed before its RTL was frozen, against the requirements and the
release 1.0 RTL, by cases worked through cycle by cycle and by lockstep
simulation of the 1.0 units against gated copies. Severity follows
section 1: high for a wrong output or a broken loop, medium for a gap in
verification or a false statement, low for wording and estimates.

.. list-table:: Review of the power plan
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - P1
     - The first plan gated the lanes' E1 to E7. The mu copies, the E6 sum
       and carry and the E7 step and error are loop registers (section
       3.1.11), and every lane stage feeds them in every slot. With the
       gates, mu_e1 keeps its reset value until the first pulse and the E6
       and E7 registers hold the last pulse's values between pulses, so the
       trace compare failed at row 0 (1,292,540 mismatches) and the lane
       unit bench failed 14 of 14 cases, although every port output stayed
       bit-exact.
     - high
     - The lanes stay on the free clock, and section 7.4 says why. The
       fill's short-gap slope stages are gated instead.
     - trace compare and lane unit bench, unchanged, on the 1.1 RTL of both
       revisions
   * - P2
     - The plan's group rows add up to 53.8 mW, not the 61.9 mW that its
       estimate started from. Without the lanes, register savings alone
       leave about 144 mW, over the goal of 140 mW, and the plan did not
       estimate the tree leaves below the gates or the CORDIC adders.
     - medium
     - The estimate is replaced by the sign-off power of a gated layout,
       given in section 7.4 with its run.
     - sign-off power check of both revisions against the 140 mW goal
   * - P3
     - The test enable of every gate is test_mode, which holds the gate
       open in shift and in capture. The enable logic (the OR of 17 marks
       in a CORDIC, of 37 in a path, and the slope enable) reaches only
       gate pins, so scan capture never observes it. A stuck-at-0 on a
       CORDIC's enable would stop its phase data and still pass scan.
     - medium
     - None in the RTL. The rule of section 7.1, that test_mode opens every
       gate, is kept for the new gates as for the four of release 1.0, so
       the scan modes stay as signed off. Section 7.3 lists the enable logic
       as not observed by scan capture.
     - the clock-gating unit benches, which fail when an enable is one
       slot narrower or wider than planned
   * - P4
     - The base revision's bench cases have no pulse shorter than 100
       slots at the top level or 15 in the phase cases, no gate that
       toggles every slot, and no check that a gated clock stops, so an
       enable stuck at 1 is invisible to every functional test.
     - medium
     - The locked bench stays as it is. Own unit benches (tests/gating)
       run each gated unit against a copy with its gates open, over pulses
       of 1 and 2 samples, a gate toggling every slot, long and short gaps,
       tvalid off with the gate on, resets in the middle of a pulse,
       restarts and both decimations, and check in every cycle that the
       gated clock runs exactly when the plan's enable says.
     - tests/gating, with bad enables that must fail
   * - P5
     - Sections 3.2.1 and 3.2.12 still promise a CORDIC output for every
       sample 17 cycles later, and section 3.2.11 does not say that the
       gated data registers now stay unknown from reset until the first
       on-pulse sample (release 1.0 flushed them within 17 cycles).
     - medium
     - Sections 3.2.1, 3.2.11 and 3.2.12 say that the CORDIC output is
       defined for on-pulse samples only and that the gated registers are
       unknown until the first one.
     - four-state reset run (all outputs known), trace compare
   * - P6
     - The plan said that the gated registers keep their places, but
       release 1.1 is a new synthesis, placement and tree at the frozen
       outline. The as-built ECO record of section 8.1.8 belongs to the 1.0
       layout, and the ECO revision has its own 140 mW goal.
     - medium
     - Section 7.4 says that the layout is rebuilt and the ECO stage is
       rerun on it. Section 8.1.8 is rewritten from the 1.1 ECO stage.
     - null ECO and the ECO stage on the 1.1 base, ECO sign-off with its
       power goal
   * - P7
     - The plan named hold only from the free lines into gated stages. It
       left out gated to free (line slot 35 to the unwrapped phase and
       fill_delta), gated to gated under another gate (CORDIC output to the
       difference register), scan chains that mix gated and free flops, and
       the enable's setup to the gate's own clock pin. The routed-layout
       sink move of section 7.1 must also stay below each gate.
     - low
     - Section 7.4 lists these paths. The sink move groups leaves by the
       net below each gate, so a free register never lands on a gated
       leaf.
     - sign-off hold in func and scan_shift at the fast corner, the clock
       gating checks, and the clock tree step's log
   * - P8
     - A CORDIC runs 141 slots of a 125-slot pulse, not 142, and the rule's
       widening by one slot applied to the lanes alone.
     - low
     - Section 7.4 is corrected.
     - none needed beyond the text

The review found no fault in the other cases: the first on-pulse sample
after a long gap, pulses of 1 and 2 samples, tvalid gaps inside a pulse and
at its edges, a gate toggling every slot (which saves nothing), record
starts at decimations 2 and 256, each of the three resets in the middle of
a pulse, loop_enable and RESTART changing inside a pulse, test_mode and
scan_en, the ECO revision's pulse counter (which reads only free
registers), and every read of a gated register (fill_delta, delta_1 and the
reference error are each read only under a gate mark). The four-state reset
run passed from an all-unknown and from a random start with the gates in
place.

6 Metal-only revision review
============================

The plan of the metal-only revision, specification section 8.2, was
reviewed before its stage was written, by cases run on the netlist and DEF
of the base and ECO layouts of release 1.1.1. Both read data cones were
evaluated for every access word, with and without a read handshake, before
and after the pin moves: before them the netlist gives the RTL with
VERSION = 1, after them with VERSION = 2, and the same evaluation fails on
the outputs swapped alone, on a SCALE select of the wrong polarity and on
a twin net name. Severity is as in section 1.

.. list-table:: Review of the metal-only plan
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - M1
     - Removing only Metal1, Via1, Metal2 and Via2 at a left pin leaves
       Metal3 pieces without a path (2.7 um on _0198_ at _0995_.A2, the
       outputs' Metal3 if routed again as a whole), and on _0176_ a Metal4
       jog with two Via3 hangs over _0995_.B1.
     - medium
     - The stage removes the Metal1 to Metal3, Via1 and Via2 shapes that
       serve only the left pin, keeps each shape on Via3 and above with its
       Metal3 landing, and keeps a patch that fills a notch of kept wiring.
       The Metal4 jog of _0176_ stays as a stub of its net, since Via3 and
       Metal4 are frozen.
     - the stage fails if a changed net falls apart or keeps a wire with
       no path to a pin, before and after the splice; sign-off LVS
   * - M2
     - Every synthesis net name of the pin table has a twin under the other
       prefix (_0176_ is scale[9], u_regs._0176_ a net of bit 8's cone), and
       the stage checked only the net that a pin leaves.
     - medium
     - The pin table gives the driver of each net that a pin joins, and the
       stage checks it.
     - ``make m1-stage-test``: the table tests/cases/metal_twin_name.tsv is
       refused
   * - M3
     - The eight nets have 28 other loads: four carry scan shift links and
       _0197_ and _0198_ reach lane A's delay_q across axil_clk to clk. The
       plan argued hold for the read data only.
     - medium
     - Specification section 8.2.4 names them. The change adds capacitance
       to these nets, which only adds hold margin, and moves no flop pin.
     - sign-off setup and hold at every corner in func and scan_shift over
       all endpoints; scan flush of the final netlist
   * - M4
     - Pin access at _0984_ is tight: _0265_'s Metal2 wire passes the edge
       of the A2 pin, and the plan had no fallback if Metal1 to Metal3 did
       not close.
     - medium
     - Seen: with that wire held the router left shorts at _0984_ in six
       trials. _0265_ and both outputs, which run on Metal1 to Metal3
       alone, are routed again as a whole. The fallback, Via3 and Metal4 as
       changed masks, was not needed.
     - the router's violations on the new wiring fail the stage; sign-off
       DRC
   * - M5
     - The stage's own checks were not seen to fail, there was no null
       edit, and its start copy was not compared with the ECO layout.
     - medium
     - A null table must reproduce the start byte for byte, a twin net name
       must be refused, and the start copy is compared with the ECO DEF.
     - ``make m1-stage-test``; the start rule's compare
   * - M6
     - The slacks quoted in the plan name a run that had no record.
     - low
     - The run record of release 1.1.1 gives run 15.
     - none needed beyond the record
   * - M7
     - The new wires are longer than the plan's 60 um: 78.9 um from
       _0984_.A2 to the nearest remaining pin of _0176_, 58.9 um from
       _0995_.Y to _0987_.C, about 320 um in all.
     - low
     - The routed lengths are in the stage's log and the run record.
     - stage log
   * - M8
     - A hop between Metal2 and Metal3 cannot mend a Metal3 antenna, since
       Metal4 is frozen and diodes are not allowed. The longest new wire
       gives a ratio of about 66 against 200.
     - low
     - A Metal3 antenna would need Via3 and Metal4 as changed masks and
       would be listed. None was found.
     - the stage's antenna check; sign-off antenna
   * - M9
     - The CAPABILITY term moves from bit 8's endpoint, behind a
       dlygate4sd3, to bit 9's, behind a dlygate4sd2, about 0.12 ns
       faster, so its hold margin falls to roughly +0.6 ns.
     - low
     - Measured at the stage's extraction: the least hold slack through
       _0984_ is +0.842 ns at the fast corner.
     - sign-off hold at the fast corner
   * - M10
     - The nearest tie-low is an SRAM tie cell 110 um from _0984_, not
       _2837_.
     - low
     - Specification section 8.2.2 corrected. A tie alone still gives no
       OR input in bit 9.
     - none needed beyond the text
   * - M11
     - _0265_ has 4 pins on Metal1 to Metal3, and only _0197_ and _0198_
       reach Metal5. Bit 8's RECORDS and PULSES term was left out of the
       cone list.
     - low
     - Specification sections 8.2.1 and 8.2.3 corrected.
     - none needed beyond the text
   * - M12
     - The register map gave CAPABILITY's reset value for the base alone.
     - low
     - The interface specification gives the value of each revision.
     - the metal-only revision's bench and register unit test
   * - M13
     - Scan capture of s_axil_rdata[8] and [9] differs in the metal-only
       revision, so test patterns made for the ECO netlist miss there.
     - low
     - The integration notes say that patterns are made from this
       revision's netlist.
     - none in the project: pattern generation is the integrator's

The review found no fault in the other cases: a CAPABILITY read during and
just after each of the three resets, back-to-back reads of ID, CAPABILITY
and CONTROL, a read in the cycle of a write, every other register whose
bit 8 or 9 runs through the two gates, scan shift through the eight nets,
the reasoning against spares, and the equivalence check's view of the
constant, which stands only in the next state of s_axil_rdata[8] and [9].

6.1 Provision for the next metal-only change
--------------------------------------------

This change needed eight pin moves, because synthesis folded VERSION into
the read data decode, and the router had to reach four pins of one small
gate with every neighbour held. A base revision should carry:

- each bit of VERSION and of any other read-only constant on a tie cell of
  its own, kept through synthesis and placed by the read data logic, so
  that a new value is one Via1 moved;
- spare gates by every unit, not only by the lanes: a cluster by the
  register bank's read data, the status unit and the readout, of nand2,
  nor2, inv, a21oi, o21ai, a22oi, a221oi and mux2, with two scan flops on
  the local chain;
- a tie-low and a tie-high in each cluster on short nets, so that a spare
  input is freed by a cut on Metal1 or Via1 at the spare;
- lower placement density and free Metal2 and Metal3 tracks over the spare
  pins and the read data logic;
- a table of cell and net names with the cone of each register read, kept
  with each released layout's run record.

7 Derivative review
===================

The derivative at four butterfly units (the derivative's specification)
was reviewed before its RTL changed, against the requirements and that
chapter alone, by a reviewer who had no part in it. The plan's own review
had raised R12 and R13, which the chapter took in. Severity is high where a
case breaks a requirement or stops the build, medium where it puts one at
risk or lets a check miss a fault, and low where the plan left a gap for a
later step. The table below gives each finding with its fix in the chapter
and its cover.

.. list-table:: Review of the derivative
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - R12
     - The locked bench places sirtaki_rpn with no parameter and the top
       sets BUTTERFLIES = 1 and overrides u_fft's parameter, so the
       derivative reads one unit, fails its goal of four and overrides a
       hardened block. A new default would turn the released revisions
       into B = 4. The engine has no scan ports for its LEF.
     - medium
     - The define SIRTAKI_RPN_B4, set only by the derivative, selects the
       default of four and u_fft without override. rpn_fft declares scan
       ports tied off in the RTL.
     - ``make check-release-netlists`` (three netlists byte-equal to
       release 1.2's, runs 28 and 53); the derivative's workload run
       reading four units (runs 51 and 53)
   * - R13
     - A partition as wide as the first plan's FFT block spans from the
       west band to the east edge, so the clk trunk from the south-centre
       pin reaches the north band round the west band, about 4.1 mm
       against 1.9 mm, and every other sink waits for it.
     - medium
     - The partition stands against the east edge with a 100 um channel
       beside it for the clk trunk, resets, test_mode and scan_en, counted
       in the top's outline.
     - the top's placement picture and congestion map, and its clock tree
       report (run 49)
   * - D1
     - The partition is flush with the east edge, so its origin lies about
       930 um from the top's, 22.8 um off the 75.6 um strap pitch. Every top
       TopMetal1 strap then misses the partition's pins, and the partition
       is not supplied.
     - high
     - The partition's x is chosen so that the top's straps fall on its
       pins (a multiple of 151.2 um from the coinciding position), and the
       floorplan check fails on an uncovered supply pin.
     - the top's floorplan check, 0 misses (runs 49 and 53); the grid and
       drop checks of the top's sign-off (runs 51 and 53)
   * - D2
     - The spine's wire count left out the read port, which enters at the
       south edge, and the straps' via stacks. With them about 1,016 wires
       meet about 930 free Metal4 tracks in a 490 um spine.
     - medium
     - The chapter counts every north to south net and the via stacks and
       takes Metal2 at 30 %, which needs 484 um. The first global route
       must show no overflow in the spine, or the spine widens.
     - the partition's placed global route and congestion map (run 30);
       its route, 0 router violations (runs 47 and 53)
   * - D3
     - The partition's insertion delay changes by about 0.25 ns between
       corners. Counted whole inside the 0.3 ns skew target, it leaves
       nothing for the trees. The top's insertion delay cannot be kept low
       with the clk pin 4.4 mm from the farthest registers.
     - medium
     - The tap branch is built of the same buffers as the partition's tree,
       and 0.06 ns is held for the difference in their scaling. The top's
       insertion delay is estimated at 1.6 to 2.0 ns, and the tree keeps
       the unshared part of each boundary path short.
     - the skew check over both levels' registers at every corner on
       corner parasitics, 0.274 ns at most (runs 49 and 53)
   * - D4
     - The partition's budgets gave setup shares only. A scan path from a
       top register straight into scan_in[0] needs about 0.33 ns at the
       fast corner, which no budget asks either side for.
     - medium
     - Every port has a minimum delay of 0.0 ns in both modes, the top's
       hold repair reads the fast model's hold arcs, and the flat run
       judges the register to register paths across the boundary.
     - the flat timing run at the fast corner in both modes on corner
       parasitics, +0.307 ns on the scan path into the partition (runs
       50 and 53)
   * - D5
     - The outline formula left out the keep-out ring around the
       partition, which puts the top at 64.1 % instead of 62 %, and did
       not say that cells count at scan size.
     - medium
     - R_fft joins the formula, and cells count with every flop as its
       scan twin (run 28's areas are counted so).
     - the starting utilization printed by each level's floorplan, 62.0 %
       (runs 49 and 53)
   * - D6
     - With synchronous clears, a clock gate that latches an unknown
       enable in the first cycle of reset stays off and leaves its
       registers unknown after reset.
     - medium
     - none needed: every register has an asynchronous clear, and the
       top's synchronizer bypass holds the clears in shift, as the chapter
       now states.
     - the four-state reset simulation of the derivative (runs 50 and 53)
   * - D7
     - After stitching, scan_out is a functional register's output while
       the RTL ties it low, so equivalence fails or scan_out drops out of
       the compare unseen.
     - medium
     - The check holds scan_en and test_mode at 0 and leaves scan_out off
       the compare, as the chapter states, and the scan shift simulation
       proves those pins.
     - each level's equivalence check and the scan shift simulation of
       all 16 chains (runs 49 and 53)
   * - D8
     - The chain length formula fails if the axil_clk and rd_clk registers
       exceed 1,002, since chains 0 to 3 would then be given a negative
       share.
     - low
     - The chapter states the two domains' registers (217 and 99 in the
       base) and the length of about 1,497.
     - the scan stitch's chain lengths in the top's placement log (run 49)
   * - D9
     - The rb_rd_addr budget left out the SRAM clock pin's lead of up to
       0.5 ns, which leaves 0.43 ns of margin against the plan's 0.5 ns.
     - low
     - The budget is 2.6 ns out.
     - the flat run's slack on rb_rd_addr at the slow corner on corner
       parasitics, setup +4.465 ns (runs 50 and 53)
   * - D10
     - The timing model's corners were not stated, nor how the top's tree
       reads the partition's insertion delay.
     - low
     - A model a corner, each in its own session, and the top's tree takes
       the clk pin as a sink with that insertion delay.
     - the partition's views, one session a corner (runs 47 and 53); the
       top's clock tree report (run 49)
   * - D11
     - engine_busy leaves the partition with nothing reading it at the top,
       so its output buffer serves nothing there.
     - low
     - not adopted: the engine's unit testbench reads engine_busy to time
       its passes, and the port costs one pin and its buffer
     - none
   * - D12
     - The top's drop was to be judged at feed points where the chip's
       TopMetal2 straps would cross, with no pitch given for them.
     - low
     - Each level's drop is judged with its TopMetal1 supply pins as the
       feed, as in the base, and the drop between the chip's TopMetal2
       straps is the chip's, as the integration notes state.
     - the drop check of each level, 0.077 % and 0.400 % (runs 48, 51 and
       53)

The review found the other cases sound: the engine period of 3,664 cycles
and the minimum decimation of 2, the boundary counts (168 read port and 110
unload signals), the partition's width and column height, the top's height
and the opening under the spine, the setup budgets, the cell counts against
the sign-off's capacity and the split of the IR drop.
