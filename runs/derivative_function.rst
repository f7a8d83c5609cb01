.. ============================================================================
.. derivative_function.rst  Function of the derivative at four units
.. ============================================================================

======================================================
Runs 32 and 33: function of sirtaki_rpn_b4 and rpn_fft
======================================================

1 Purpose
=========

The derivative runs the released function at four butterfly units. These
runs check it on its RTL, with the partition in place as its RTL: the
locked bench on the derivative's own cases, coverage and mutants at both
levels, and the project's own checks at B = 4. The cases are those of
tests/cases/b4, written by ``model/gen_cases.py --butterflies 4``.

2 Bench
=======

``signoff run signoff/sirtaki_rpn_b4.toml --only lock,design,bench,coverage,mutants``
(run 32, build/signoff/b4_cm) passed lock, design and bench with every run.
The figures that the derivative's goals read are below.

.. list-table:: Workload figures, run 32
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - FIGURE butterfly_units
     - 4
     - exactly 4
   * - FIGURE record_cycles
     - 3,153
     - at most 3,916
   * - record_period_margin_cycles
     - 763
     - at least 0
   * - DROPPED after six records at decimation 2
     - 0
     - 0

The workload's records arrive 4,096 cycles apart, more than the engine's
back-to-back period of 3,664 cycles, so the unload of each spectrum has
ended before the next record is taken and ENGINE reads the single-record
period of 3,153 cycles (the derivative's specification, section 2). The
engine's unit testbench at B = 4, which takes records with no gap,
measures the 3,664. No case drops a record at decimation 2. The hold run
drops four records while its frame is held, which is what it tests.

3 Coverage and mutants
======================

The table below gives both levels. The partition's run is the same command
on signoff/rpn_fft.toml (run 33, build/signoff/fft_cm), whose bench is the
top-level bench with the engine at dut.u_fft.

.. list-table:: Coverage and mutants, runs 32 and 33
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - sirtaki_rpn_b4 (run 32)
     - 96.8 % (1,786 of 1,845)
     - 91.8 % (640 of 697)
     - 28 of 30 (93.3 %)
     - 19 of 20 (95.0 %)
   * - rpn_fft (run 33)
     - 100 % (501 of 501)
     - 100 % (152 of 152)
     - 28 of 30 (93.3 %)
     - 16 of 20 (80.0 %)

Two tests were written from the specification for survivors of the first
draw. A full-scale case on path A (full_scale_a) puts path A's stimulus on
the inputs where a CORDIC direction bit stuck at 0 in stage 12 changes the
phase, which changes 13 result beats. An early-record bench
(tests/fft/early_record_tb.sv) ends a record before the twiddle tables are
full, which must be dropped and counted once, and catches the engine's
discard_owed survivor. The ENGINE period that every derivative case
expects catches the engine's issue_hold survivor. Before them the partition
stood at 27 of 30 and 15 of 20.

The survivors that remain are listed below with their cover.

.. list-table:: Survivors, runs 32 and 33
   :header-rows: 1
   :widths: 30 45 25

   * - Mutant
     - Effect
     - Cover
   * - top: u_record_buf.closing never reset; u_counters.dropped[14]
       stuck at 0
     - as in the released design (design review, section 3.2)
     - none by a bench run
   * - top: u_fft.u_twiddle.request[1] stuck at 1
     - extra table reads that nothing uses, and the engine's clock kept
       running while idle
     - the engine's unit bench, fault ``gate`` of tests/fft/inject.sh
   * - partition: 19, 98, 103, 105 (terms of the engine's clock enable)
     - the engine's clock kept running while idle
     - the engine's unit bench, fault ``enable`` of tests/fft/inject.sh
   * - partition: 99, memory_active stuck at 0 in the clock enable
     - none seen: another term of the enable covers every cycle that it
       covers
     - none
   * - partition: 32, a write crossbar comparator
     - none: unit 3's lower word is never in bank 0 or 2, so no schedule
       reaches it
     - none

The locked bench cannot see a clock left running, since every output is
the same, so the unit bench's clock gate check stands for it.

4 Own checks at B = 4
=====================

``make b4-unit-tests`` passed in 5 minutes 12 seconds: the model's checks
of the derivative's cases, the engine's unit bench at B = 4 with its
per-cycle schedule monitor (210 stages read and 231 written whole, 18,936
unload bins, 0 errors), the nine injected faults of tests/fft/inject.sh,
each caught with its message, the early-record bench on the RTL and on a
fault, and the exhaustive schedule check with its three injected faults.
``make b4-trace`` passed with 28,032 rows and a loop latency of 8 cycles,
and ``make b4-xprop`` passed, with the first frame at 124.9 us against
189.9 us at B = 1.

5 Not run
=========

Gate-level simulation of the derivative's netlists, and the released
revisions' function checks, which this RTL does not change.
