.. ============================================================================
.. release_2_0.rst  Sign-off of the five configurations, release 2.0
.. ============================================================================

=======================================
Run 53: sign-off of release 2.0
=======================================

1 Runs
======

Release 2.0 delivers the three revisions of release 1.2 and both levels of
the derivative ``sirtaki_rpn_b4``, the partition ``rpn_fft`` and the top.
The released revisions' RTL, testbench, constraints and flow are those of
release 1.2. The derivative is the one closed on corner parasitics in runs
46 to 52 (run record "Runs 46 to 52: closure of rpn_fft and sirtaki_rpn_b4
on corner parasitics").

.. list-table:: Runs of release 2.0
   :header-rows: 1
   :widths: 8 42 50

   * - Run
     - What ran
     - Result
   * - 53
     - ``make signoff`` in a fresh clone at commit 55dc1c4 with an empty
       build folder: the five layouts, the whole sign-off with
       ``--record`` on each, every own script on each layout, the
       derivative's hand-off views and their checks
     - all five SIGNOFF PASS (29, 30, 30, 29 and 30 checks); every own
       script passed; released netlists and layouts byte-equal to release
       1.2; 12,988 s (3 h 36 min)

2 Verdicts
==========

The sign-off lines of run 53 are given below, as printed.

.. code-block:: text

   SIGNOFF PASS sirtaki_rpn: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sirtaki_rpn_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS sirtaki_rpn_eco_m1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS rpn_fft: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sirtaki_rpn_b4: 30 passed; not applicable: frozen, rebuilt, faults, record

The released revisions' figures equal release 1.2's, and their netlists
and layouts are byte-equal to release 1.2's (``make check-release-netlists``
and ``make check-release-layouts`` in run 53). The recorded figures of all
five configurations in runs/signoff.csv are unchanged by run 53.

The derivative's layouts are those of runs 47 and 49: both final DEF files
and netlists are byte-equal to them, and each level's figures equal runs
48 and 51 to the last digit (setup +0.130 and +0.129 ns, hold +0.091 and
+0.106 ns, power 92.7 and 192.3 mW). All twelve steps of the target
returned 0. The derivative's own scripts in its last step gave the
figures below.

.. code-block:: text

   floorplan check: 0 misses
   skew_ns 0.274 / 0.178 / 0.144     (slow / typ / fast, both levels)
   SCAN PASS: 16 chains
   TM2.bR check: 2 passed, 0 failed
   EQUIV PASS                        (each level)
   XPROP PASS, TRACE PASS 28032 rows, loop latency 8 cycles
   worst setup overall  0.024 ns (func slow)   boundary 1.057 ns
   worst hold overall   0.080 ns (func fast)   boundary 0.201 ns
   views of rpn_fft: 120 passed, 0 failed
   views of sirtaki_rpn_b4: 147 passed, 0 failed

The flat check refused the top's nominal SPEF as its slow corner's wires,
and each level's view check failed on both of its bad inputs, as they
must.

3 Hand-off views
================

The derivative's views are written from run 53's layouts, one session a
corner for each timing model, and checked as section 11.8 of the
integration notes gives. The partition's folder passed 120 of 120
checks and the top's 147 of 147, with 313 and 375 pins matching the
layouts. With the slow model swapped for the fast one, the checks failed
17 and 22 items; with the typical SPEF swapped for the slow one, 13 and
17. The released revisions' views were not rebuilt in run 53, and stand
as checked in run 23 (135 of 135 each).

4 Unchecked and open
====================

- The release runs of the derivative's two levels, ``signoff run
  --release`` on run 53's layouts with its record, are not run yet.
  Run 53 ended too late in the session to fit them.
- CI last ran at commit a076293 (run 52, 41 of 41 parts). The commits up
  to 55dc1c4 add the view targets and checks and the view checks of
  ``make signoff``, which CI does not call, and documents.
- Sign-off's DRC runs without the kit's extra rules and the density check
  in every configuration.
- Mutant survivors, the clock gates' enables under scan capture and
  glitch power stand as the README lists them.
- Sign-off times the cells with the platform's copies of the kit's views
  (revision 0.1.3); the flow and the flat check use the kit's own
  (revision 0.1.4), to which the derivative is closed.
