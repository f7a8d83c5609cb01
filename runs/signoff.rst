.. ============================================================================
.. signoff.rst  Whole sign-off of the base revision from a clean checkout
.. ============================================================================

=================================================
Runs 8 and 9: whole sign-off from a clean checkout
=================================================

1 Runs
======

Both runs are ``make signoff`` in a fresh checkout with an empty build
folder: synthesis of the frozen RTL (commit 48977b5) to the final layout at
eight threads, the whole sign-off command with ``--record``, then the
project's own scripts. Run 8 at commit c7dfd13 built the clk tree of
runs/clock_tree.rst. Its command ended SIGNOFF FAIL on one check, the clock
slew at the typical corner: two registers, each 335 um from its leaf driver,
had 209 ps and more against 150 ps. Every other check passed. The
routed-layout repair (flow/eco.tcl) was then given a step that moves such a
register to a nearer leaf of its own branch, or sizes up a weak leaf
driver (section 3 of runs/clock_tree.rst). Run 9 at commit cb70389 rebuilt
everything from an empty folder. Its flow took 8 minutes and the whole
sign-off 28 minutes (1,660 s), and it went on to the ECO revision
(runs/eco.rst).

2 Result
========

Run 9's command ended SIGNOFF PASS with 29 checks passed and nothing
pending. Its lines are in runs/signoff_full_excerpt.txt, and runs/signoff.csv
holds the figures that it recorded. The table below compares it with run 7,
the layout signed off before the clk tree was rebuilt.

.. list-table:: Base revision before and after the clk tree work
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 7 (build/signoff/full3)
     - Run 9 (build/signoff/full)
   * - setup, func slow / typ / fast (ns)
     - +0.195 / +1.362 / +1.819
     - +0.338 / +1.533 / +1.915
   * - hold, func slow / typ / fast (ns)
     - +0.359 / +0.175 / +0.063
     - +0.323 / +0.117 / +0.030
   * - setup, scan_shift slow / typ / fast (ns)
     - +1.894 / +4.990 / +6.542
     - +1.641 / +4.813 / +6.604
   * - hold, scan_shift slow / typ / fast (ns)
     - +0.359 / +0.175 / +0.063
     - +0.323 / +0.117 / +0.030
   * - clk insertion delay, sign-off mean at the slow corner (ns)
     - 2.07
     - 1.86
   * - clk skew, sign-off figure (ns)
     - 0.412
     - 0.332
   * - clk register skew, own check, slow / fast (ns)
     - 0.419 / 0.231
     - 0.338 / 0.232
   * - SRAM leads over their read registers, slow (ns)
     - -0.239 to 0.135, 12 of 27 pins out
     - 0.046 to 0.297, all in
   * - SRAM leads over their read registers, fast (ns)
     - -0.099 to 0.043, 11 of 27 pins out
     - 0.023 to 0.138, all in
   * - worst register clock slew, typical (ps)
     - not recorded
     - 83
   * - port skew, clk (ns)
     - 0.112
     - 0.110
   * - hold buffers
     - 4,067
     - 3,114
   * - placed cells, cell area
     - 152,502, 2.455 mm2
     - 152,544, 2.438 mm2
   * - utilization with macros after routing
     - 74.1 %
     - 73.8 %
   * - wire length, vias
     - 8.57 m, 1,158,003
     - 8.57 m, 1,157,618
   * - DRC, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - static IR drop, worst rail
     - 0.067 % (0.80 mV)
     - 0.124 % (1.48 mV)
   * - power (bench workload)
     - 175.7 mW, clock 28.4 mW
     - 175.6 mW, clock 28.7 mW

Run 7's hold buffers were counted on a rebuild of its layout at commit
679bd0b, whose stage slacks equal run 7's. The hold margin at the fast
corner fell from 63 to 30 ps, on the path from u_fft.u_memory.bank_data[258]
into the data input of FFT bank g_set[1].g_bank[5]. The IR drop rose to 0.12 %, still far inside
the 3 % limit, and its worst point is a clock leaf buffer near the centre.

3 Own checks on the same layout
===============================

The table gives the project's own scripts as ``make signoff`` ran them on
run 9's layout.

.. list-table:: Own checks, run 9 base layout
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Result
   * - four-state reset run
     - PASS
   * - loop trace
     - PASS, 62,848 rows, 17 loop registers of both lanes, loop latency 8
       cycles (limit 10)
   * - scan flush, 16 chains
     - PASS, longest chain 1,297 flops
   * - clock trees and layers
     - 0 misses at both corners; clk register skew 0.338 ns slow, open as
       listed in signoff/pending; SRAM leads inside 0 to 0.5 ns
   * - equivalence, routed netlist to RTL
     - PASS
   * - floorplan targets
     - PASS, 0 misses
   * - starting utilization
     - PASS, 62.0 %

4 Open
======

The clk registers spread 0.338 ns at the slow corner, over the design's own
0.3 ns target, which no limit of the specification sets. It stays in
signoff/pending under clock_skew, with the three tree designs that missed
it in runs/clock_tree.rst. Setup and hold pass at every corner with it.
