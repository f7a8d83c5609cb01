.. ============================================================================
.. release.rst  Release runs of both revisions
.. ============================================================================

==================================
Run 10: release runs of 1.0
==================================

1 Runs
======

After run 9 had signed off both revisions and its figures were committed to
runs/signoff.csv, ``signoff run --release`` ran on each configuration, one
after the other, in the same clean checkout moved to commit 33fd0d1, on the
layouts that run 9 built (build/signoff/release_sirtaki_rpn and
build/signoff/release_sirtaki_rpn_eco). The commits after run 9 change
records and documents only. A release run judges every check of a whole
run, and its record check holds the run's main figures to within 2 % of
runs/signoff.csv.

2 Result
========

The table below gives both verdicts. Their lines are in
runs/release_excerpt.txt.

.. list-table:: Release runs
   :header-rows: 1
   :widths: 25 20 20 35

   * - Configuration
     - Verdict
     - Time
     - Record check
   * - sirtaki_rpn
     - SIGNOFF PASS, 30 checks
     - 31 minutes
     - 18 of 18 figures within 2 %
   * - sirtaki_rpn_eco
     - SIGNOFF PASS, 31 checks
     - 33 minutes
     - 19 of 19 figures within 2 %

3 Open
======

The command has no bar on the project's own checks, so the clk register
skew of 0.338 ns against the design's own 0.3 ns, listed in signoff/pending
under clock_skew, stays open beside both passes.
