.. ============================================================================
.. trial_synthesis.rst  First full-size synthesis and the choice of B
.. ============================================================================

==================================
Run 1: trial synthesis, B = 4 and 1
==================================

1 Purpose
=========

The number of butterfly units B is the design's sizing parameter. It is set
to the value whose synthesized cell count lies nearest 110,000. The whole
design was synthesized at the slow corner and 8 ns with the project's
synthesis script, registers kept, once with BUTTERFLIES = 4 and once with
BUTTERFLIES = 1.

2 Result
========

The table below gives the cells of each unit, read from the instance names of
the written netlists. Macros count as one cell each.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - B = 4
     - B = 1
   * - u_fft
     - 49,014
     - 17,075
   * - u_lane_a, u_lane_b
     - 42,939
     - 43,104
   * - u_cordic_* (4)
     - 22,279
     - 22,018
   * - u_path_a, u_path_b
     - 13,640
     - 13,661
   * - u_record_buf
     - 9,886
     - 9,626
   * - u_xspec
     - 12,816
     - 12,776
   * - u_readout
     - 9,497
     - 9,450
   * - u_regs, u_status, counters, pulse report, top
     - 2,476
     - 2,374
   * - Total
     - 162,547
     - 130,085
   * - Registers
     - 21,220
     - 18,343

The synthesis tool's layout estimate met the 8 ns clock in both runs (0.13 ns
to spare at B = 4, 0.24 ns at B = 1). B = 2 and B = 3 were not synthesized
as a whole. From the engine's own trial counts (26,612 and 37,427 cells) they
are estimated at about 140,000 and 150,000 cells.

3 Decision
==========

No B comes near 110,000. The alignment lanes alone are 43,000 cells against
30,000 in the plan's estimate, and the CORDICs 22,000 against 14,000, while
the function of every unit is kept whole. B = 1 gives the count nearest the
target and is the design's value. The minimum decimation is then 7 by the
specification's throughput formula (12,364 cycles per record pair); the
engine's measured period at B = 1 is 11,345 cycles. With one butterfly unit
only one twiddle table is used, so the design has 23 SRAM macros.
