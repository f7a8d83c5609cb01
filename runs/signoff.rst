.. ============================================================================
.. signoff.rst  Whole sign-off of the frozen outline
.. ============================================================================

=============================================
Run 7: whole sign-off at 62 % utilization
=============================================

1 Run
=====

The frozen RTL (commit 48977b5) was taken through the flow in build/flow with
the outline of trial D of run 5, the corrected SRAM clock taps and the ECO
stage, and the whole sign-off command ran on it with ``--record``
(build/signoff/full3, 72 minutes, at the commit that corrected the taps). The
bench includes the checks added for the mutant survivors. Before the run,
equivalence of the routed netlist was proved by the project's own script, and
the scan flush, the four-state reset run and the loop trace passed.

2 Result
========

The command ended SIGNOFF PASS with 29 checks passed and nothing pending.
Its lines are in runs/signoff_full_excerpt.txt, and runs/signoff.csv holds
the figures that this run recorded. The ECO stage buffered one input
(rd_rst_n) and repaired slew and capacitance, and no macro read register
needed a later clock.

.. list-table:: Whole sign-off, build/signoff/full3
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - setup, func slow / typ / fast
     - +0.195 / +1.362 / +1.819 ns
   * - hold, func slow / typ / fast
     - +0.359 / +0.175 / +0.063 ns
   * - setup, scan_shift slow / typ / fast
     - +1.894 / +4.990 / +6.542 ns
   * - hold, scan_shift slow / typ / fast
     - +0.359 / +0.175 / +0.063 ns
   * - synthesized cells, placed cells
     - 130,782, 152,502
   * - die, core
     - 2,433.6 x 2,562.8 um (6.237 mm2), 2,413.4 x 2,540.2 um (6.131 mm2)
   * - starting utilization (flow/check_start.tcl)
     - 62.0 %
   * - utilization with macros after routing
     - 74.1 %
   * - wire length, vias
     - 8.57 m, 1,158,003
   * - DRC, router violations, LVS
     - 0, 0, clean
   * - static IR drop, worst rail
     - 0.067 % (0.80 mV)
   * - power (bench workload)
     - 175.7 mW, of which clock 28.4 mW and macros 14.3 mW
   * - clock latency (sign-off figure), skew, port skew
     - 2.07 ns, 0.412 ns, 0.112 ns
   * - coverage, lines and branches
     - 98.4 %, 96.4 %
   * - mutants caught, all and control
     - 93.3 %, 90.0 %
   * - record period margin (B = 1)
     - 1,019 cycles

3 Own checks on the same layout
===============================

The table gives the project's own checks, run by ``make signoff``'s list of
targets on build/flow.

.. list-table:: Own checks
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Result
   * - equivalence, routed netlist to RTL
     - PASS (eqcheck, 230 s)
   * - scan flush, 16 chains
     - PASS, longest chain 1,297 flops
   * - four-state reset run
     - PASS
   * - loop trace
     - PASS, 62,848 rows, loop latency 8 cycles (limit 10)
   * - floorplan targets and starting utilization
     - PASS, 62.0 %; regions placed at 73.0, 50.2 and 64.5 %
   * - clk register skew, tree only
     - FAIL at the slow corner: 0.419 ns against the design's own 0.3 ns
       target; 0.231 ns at the fast corner
   * - SRAM clock pins
     - 1.638 to 2.068 ns at the slow corner against a register mean of
       1.774 ns, so the latest bank pin is 0.29 ns after the mean

4 Open
======

The clk tree spreads 0.419 ns at the slow corner, over the design's own
0.3 ns target, which no limit of the specification sets. Hold and setup
pass with it. Some FFT banks are clocked after the mean of their registers,
where the plan taps them ahead, because the tree builder left their read
registers' leaves full. Both are listed in the README.
