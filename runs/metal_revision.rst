.. ============================================================================
.. metal_revision.rst  Metal-only revision, first layouts and sign-off runs
.. ============================================================================

==========================================================
Runs 18 and 20: the metal-only revision sirtaki_rpn_eco_m1
==========================================================

1 Runs
======

The metal-only revision reads CAPABILITY.VERSION = 2 and is made on the ECO
layout of release 1.1.1 with metal and via masks alone (specification,
section 8.2). Its stage was built and tried on the layouts of run 15, and
its whole sign-off was run on its layout twice, in the working tree. Run
20 wrote this revision's rows of runs/signoff.csv; the base and ECO rows
there stay run 15's. Release 1.2's clean run will write them all again.

.. list-table:: Runs of the metal-only revision
   :header-rows: 1
   :widths: 8 42 50

   * - Run
     - What ran
     - Result
   * - 18
     - whole sign-off of the metal-only layout made at commit 74948b5, in
       the working tree, without ``--record``
     - SIGNOFF FAIL: 28 checks passed; routing and DRC failed on Via1 cuts
       at three branch start pins, and the record check had no row
   * - 20
     - whole sign-off of the layout made at commit e50938b, with
       ``--record``
     - SIGNOFF PASS, 30 checks, 40 minutes

2 Stage
=======

The stage's logs on the ECO layout of run 15 give the lines below. The
prepare step cuts the access of the eight left pins, the scratch session
routes the eight new connections with every other wire held, and the
splice puts their wiring into a copy of the ECO DEF.

.. code-block:: text

   metal: connection 0 net u_regs._0059_ branch u_regs._0995_/B2 to u_regs._0898_/A1
   metal: connection 1 net net26073 branch u_regs._0984_/A1 to u_regs._0889_/A1
   metal: connection 2 net _0265_ routed again as a whole
   metal: connection 3 net _0176_ branch u_regs._0984_/A2 to u_regs._1178_/A2
   metal: connection 4 net _0197_ branch u_regs._0995_/A2 to u_regs._1445_/B1
   metal: connection 5 net _0198_ branch u_regs._0984_/B2 to u_regs.averages\[12\]$_DFFE_PP0P_/SCD
   metal: connection 6 net u_regs._0170_ routed again as a whole
   metal: connection 7 net u_regs._0181_ routed again as a whole
   metal: held 1316 nets with 52349 shapes, left out 151915, 13 shapes open at branch starts
   metal: routed metal_route_0 58.74 um
   metal: routed metal_route_3 98.305 um
   metal: held wiring only, Min Area on _0197_ at (1436.5350, 1976.3750) - (1436.7450, 1976.6650) on Layer Metal2
   metal: via Via1_YY at 1436615 1975260 gives way to the kept Via1_YY at 1436640 1975260
   metal: bridge on _0197_: Metal2 ( 1436640 1975470 ) RECT ( -100 -210 100 210 )
   metal: nets rerouted 8: _0176_ _0197_ _0198_ _0265_ net26073 u_regs._0059_ u_regs._0170_ u_regs._0181_
   [INFO ANT-0002] Found 0 net violations.

The table below gives the routing statements that the change added and
removed on each mask, from the stage's own count against its start. The
masks that it does not name stay unchanged, and the sign-off configuration
lists them as frozen.

.. list-table:: Masks changed by the metal-only revision
   :header-rows: 1
   :widths: 40 30 30

   * - Mask
     - Added
     - Removed
   * - Metal1
     - 2
     - 1
   * - Via1
     - 11
     - 11
   * - Metal2
     - 78
     - 24
   * - Via2
     - 56
     - 11
   * - Metal3
     - 42
     - 5
   * - Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2
     - 0
     - 0

The new wiring is 437 um long and 59 um was removed. runs/metal_change.png
shows it: removed wiring blue, added red, the kept wiring of the changed
nets dark grey, and the two gates whose inputs were swapped with the two
NAND gates whose inputs moved in orange.

3 First sign-off
================

Run 18 passed 28 checks, the frozen check against the ECO layout with no
cell added, removed, resized or moved and 8 nets rerouted, the goal
base_layer_changes = 0, equivalence of the final netlist to the patched
RTL's synthesis, the RTL check, LVS, antennas, every slack and power among
them. Three checks failed:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1979 s
         fail rules/Cut_Short/Via1: 3 in .../routing/violations.txt: _0197_ at 1436.628 1975.260 um,
         net26073 at 1430.400 1955.940 um, u_regs._0059_ at 1432.320 1945.020 um
   FAIL  drc          3 of 4 items passed, 2488 s
         fail rule/V1.a: 1 of '5.19. V1.a : Min. and max. Via1 width: 0.19 µm' at (1436.63, 1975.26)
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for sirtaki_rpn_eco_m1: run once with --record, and commit it

The scratch session leaves a branch's start pin open, with its kept access
out of sight, so that the router can reach that pin where its net already
does. At three start pins the router put its Via1 on the kept Via1: twice
on the same point and once 25 nm beside it, where the two cuts merged into
one wider than a Via1 may be. The splice now lets a new Via1 whose cut
overlaps a kept cut of its net give way to the kept via, with a patch over
both enclosures on Metal2 (commit e50938b). The record check fails on any
run without a recorded row; run 20 records one.

4 Second sign-off
=================

Run 20 judged the layout that the stage made at commit e50938b and ended
SIGNOFF PASS with 30 checks, with rebuilt, levels, faults and record not
applicable, in 2,423 s at signoff's default of all 15 cores. Routing and
DRC passed with no violation. The table below gives its figures beside
the ECO revision's of run 15.

.. code-block:: text

   PASS  frozen       14 of 14 items passed, 1040 s
   PASS  routing      6 of 6 items passed, 1850 s
   PASS  drc          3 of 3 items passed, 2306 s
   SIGNOFF PASS sirtaki_rpn_eco_m1: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Metal-only revision against the ECO revision
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - ECO revision, run 15
     - Metal-only, run 20
   * - cells added, removed, resized, moved (against its start)
     - 148, 0, 0, 0 (against the base)
     - 0, 0, 0, 0 (against the ECO layout)
   * - nets rerouted
     - 439
     - 8
   * - power, sign-off workload (mW), goal 140
     - 127.18
     - 127.18
   * - static IR drop, worst rail
     - 0.077 % (0.92 mV)
     - 0.077 % (0.92 mV)
   * - setup, func and scan_shift, slow (ns)
     - +0.195, +1.551
     - +0.195, +1.551
   * - hold, func and scan_shift, fast (ns)
     - +0.058, +0.058
     - +0.058, +0.058
   * - synthesized cells of the patched copy
     - 131,217
     - 131,057
   * - coverage, lines and branches
     - 97.1 %, 92.9 %
     - 97.1 %, 92.9 %
   * - mutants, all and control
     - 96.7 %, 90.0 %
     - 96.7 %, 90.0 %
   * - wire length (m), vias
     - 8.427, 1,164,572
     - 8.427, 1,164,617 (run 22; see below)

The via count of the metal-only column is run 22's (run record "Runs 22
to 26: sign-off of release 1.2", section 3): this table first gave
1,164,620 for run 20, which disagrees with the net gain of 45 vias in
section 2's mask table, and run 20's report could not be read again.

The worst paths of every corner and mode lie outside the register bank,
so the change leaves them as they were. The table below gives the
revision's own scripts on the layout of commit e50938b. Its bench,
coverage, mutants, unit tests and loop trace ran on its patched copy
before the stage was written, and its bench runs again in every CI run.

.. list-table:: Own checks of the metal-only revision
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - stage test (null table, twin net name)
     - PASS
   * - equivalence, final netlist to patched RTL
     - PASS (run 19, in CI)
   * - scan flush
     - PASS, 16 chains
   * - clock trees and layers
     - 0 misses; clk skew 0.255 ns slow, 0.214 ns fast
   * - floorplan targets
     - 0 misses
   * - four-state reset run
     - PASS
   * - bench, coverage, mutants (patched copy)
     - PASS; 97.1 % and 92.9 %; 96.7 % and 90.0 %
   * - unit tests, loop trace (patched copy)
     - PASS; 62,848 rows, 18 loop registers, latency 8

5 Unchecked and open
====================

Release 1.2's clean ``make signoff`` of all three revisions, its release
runs and the views of this revision are in the run record "Runs 22 to 26:
sign-off of release 1.2".
The scratch session sees none of a start pin's kept access, so the splice
checks the new wiring against it alone, for overlapping cuts and for gaps
under the spacing, and the sign-off's router check and DRC judge the
whole.
