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
