.. ============================================================================
.. first_outline_signoff.rst  Whole sign-off of the first outline after the ECO
.. ============================================================================

==================================================
Run 6: whole sign-off of the first outline
==================================================

1 Run
=====

The layout of run 3 went through the ECO stage of run 4 and the finishing
stage, and the whole sign-off command ran on it with the unread-input entries
and an empty pending list (build/signoff/full2, 65 minutes, RTL of commit
48977b5 and the bench before the checks of the mutant survivors). It was run
as a fallback while the 62 % outline of run 5 was routed, and that outline
has since replaced it.

2 Result
========

The command ended SIGNOFF PASS with 29 checks passed. The excerpt is in
runs/signoff_first_outline_excerpt.txt. The record check wrote its figures
and compared nothing. The table gives the main figures.

.. list-table:: First outline after the ECO, build/signoff/full2
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - setup, func slow / typ / fast
     - +0.026 / +1.349 / +1.848 ns
   * - hold, func slow / typ / fast
     - +0.344 / +0.163 / +0.052 ns
   * - setup, scan_shift slow / typ / fast
     - +2.308 / +5.201 / +6.774 ns
   * - hold, scan_shift slow / typ / fast
     - +0.344 / +0.163 / +0.052 ns
   * - placed cells, utilization with macros
     - 154,010, 64.5 %
   * - DRC, router violations, LVS
     - 0, 0, clean
   * - static IR drop
     - 0.08 %
   * - power (bench workload)
     - 178.3 mW

The starting utilization of this outline is 49.5 %, against the
specification's 62 %, which sign-off does not judge and flow/check_start.tcl
fails. This is why it was not kept.
