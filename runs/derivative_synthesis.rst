.. ============================================================================
.. derivative_synthesis.rst  Trial synthesis of the derivative's two levels
.. ============================================================================

==============================================
Run 28: trial synthesis of sirtaki_rpn_b4
==============================================

1 Purpose
=========

The derivative sirtaki_rpn_b4 runs the spectrum engine at four butterfly
units and hardens it as the partition rpn_fft. Each level was synthesized at
the slow corner and 8 ns with the level synthesis script, registers kept,
before any layout: rpn_fft at its own default of four units with a clk-only
constraint file (8.0 ns, 0.24 ns setup uncertainty, 3.0 ns on every port),
and sirtaki_rpn with SIRTAKI_RPN_B4 defined, rpn_fft as a black box and the
released functional constraints. The RTL was that of the released revisions
with the derivative's define and the engine's tied-off scan ports.

2 Result
========

The table below gives the standard cells and flops of each unit, counted
from the instance names of the written netlists. Macros are counted apart.

.. list-table:: Cells by unit, run 28
   :header-rows: 1
   :widths: 30 16 14 40

   * - Unit
     - Cells
     - Flops
     - Macros
   * - **rpn_fft**
     -
     -
     -
   * - g_unit[0] to g_unit[3] (butterflies)
     - 31,092
     - 2,568
     -
   * - u_memory (bank mapping, crossbars)
     - 6,080
     - 1,484
     - 16 x 1P 256x48
   * - engine logic outside units
     - 6,021
     - 917
     -
   * - u_twiddle
     - 1,660
     - 363
     - 2 x 1P 256x32
   * - u_cordic (twiddle generator)
     - 1,526
     - 162
     -
   * - u_control
     - 731
     - 298
     -
   * - u_clock_gate
     - 29
     - 0
     -
   * - rpn_fft total
     - 47,139
     - 5,792
     - 18
   * - **sirtaki_rpn_b4**
     -
     -
     -
   * - u_lane_a, u_lane_b
     - 43,500
     - 4,407
     -
   * - u_cordic_* (4)
     - 22,992
     - 3,912
     -
   * - u_path_a, u_path_b
     - 14,542
     - 2,835
     -
   * - u_xspec
     - 12,973
     - 927
     - 2 x 1P 512x64
   * - u_record_buf
     - 9,956
     - 1,344
     - 4 x 2P 512x32
   * - u_readout
     - 9,491
     - 1,554
     -
   * - u_regs, u_status, u_counters, u_pulse_report, u_dropped_hold,
       reset synchronizers
     - 1,492
     - 371
     -
   * - top-level logic
     - 939
     - 132
     -
   * - sirtaki_rpn_b4 total
     - 115,885
     - 15,482
     - 6 and rpn_fft

Synthesis counts each macro as one cell, so it reports 47,157 cells for
rpn_fft and 115,892 for the top. Its own estimate of the layout met 8 ns at
both levels, by 0.04 ns in rpn_fft (a path from the twiddle registers into
butterfly 3) and by 0.006 ns at the top (a Horner step of lane B).

The table below sets each level against the plan and the locked ceiling.

.. list-table:: Cells against plan and ceiling
   :header-rows: 1

   * - Level
     - Run 28
     - Plan
     - Ceiling
   * - rpn_fft
     - 47,157
     - 49,000
     - 100,000
   * - sirtaki_rpn_b4
     - 115,892
     - 114,000
     - 230,000

Both levels lie within 4 % of the plan and under half their ceilings, and
each is under the 150,000 cells that one level's sign-off handles on this
machine. The two add to 163,049. Run 1's flat netlist at B = 4 had 162,547
cells, from the RTL before release 1.0, so the two figures are not
compared further.

3 Released revisions
====================

The same RTL synthesized without the define gave the base revision's
netlist byte for byte equal to release 1.2's, and the patched copies gave
the ECO and metal-only revisions' netlists byte for byte equal to theirs
(``make check-release-netlists``).

4 Not run
=========

No layout was made from these netlists. Scan flops, the clock trees and
the partition's timing model enter from the floorplan and placement runs
that follow.
