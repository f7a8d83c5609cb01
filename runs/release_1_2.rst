.. ============================================================================
.. release_1_2.rst  Sign-off of the three revisions, release 1.2
.. ============================================================================

==============================================
Runs 22 to 27: sign-off of release 1.2
==============================================

1 Runs
======

Release 1.2 adds the metal-only revision ``sirtaki_rpn_eco_m1``: the ECO
revision with CAPABILITY.VERSION = 2, made on the ECO revision's final
layout with metal and via masks alone (specification, section 8.2). The
base revision and the ECO revision are those of release 1.1.1: no RTL,
testbench, constraint, flow setting or stage of theirs changed. The
metal-only revision's stage and its first sign-off runs are in the run
record "Runs 18 and 20: the metal-only revision".

.. list-table:: Runs of release 1.2
   :header-rows: 1
   :widths: 8 42 50

   * - Run
     - What ran
     - Result
   * - 22
     - ``make signoff`` in a fresh clone at commit 1a59da7 with an empty
       build folder: the three layouts, the whole sign-off with
       ``--record`` on each, every own script on each layout
     - base SIGNOFF PASS, 29 checks; ECO revision SIGNOFF PASS, 30
       checks; metal-only revision SIGNOFF PASS, 30 checks; every own
       script passed; 116 minutes
   * - 23
     - ``make check-views`` on each revision, ``make m1-compare-views``
       and ``make m1-changed-paths``, on layouts built from empty in the
       working tree with the files of commits d6e646b (views) and 1568f0e
       (slack report), whose DEFs equal run 22's byte for byte
     - 135 of 135 checks passed on each of the three view folders; slack
       through the rewired gates at every corner and mode
   * - 24
     - ``signoff run --release`` on the base configuration, on run 22's
       layouts
     - base SIGNOFF PASS, 30 checks, record 18 of 18 within its
       margins; 31 minutes
   * - 25
     - ``signoff run --release`` on the ECO configuration, on run 22's
       layouts
     - ECO revision SIGNOFF PASS, 31 checks, record 19 of 19 within
       its margins; 33 minutes
   * - 26
     - ``signoff run --release`` on the metal-only configuration, on run
       22's layouts
     - metal-only revision SIGNOFF PASS, 31 checks, record 19 of 19
       within its margins; 36 minutes
   * - 27
     - ``.ci/run`` in a fresh clone at commit 54ab7b8 with an empty build
       folder and an empty HOME
     - 26 of 26 parts passed in 1,352 s

2 Result
========

Run 22 ended with every step at 0. The base revision passed 29 checks,
with frozen, rebuilt, levels, faults and record not applicable; the ECO
revision and the metal-only revision passed 30 each, with rebuilt, levels,
faults and record not applicable. The log's verdict lines:

.. code-block:: text

   SIGNOFF PASS sirtaki_rpn: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sirtaki_rpn_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS sirtaki_rpn_eco_m1: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff: full 0
   signoff: checks 0
   signoff: eco_layout 0
   signoff: eco_full 0
   signoff: eco_checks 0
   signoff: m1_layout 0
   signoff: m1_full 0
   signoff: m1_checks 0

The figures below are from each configuration's report of run 22. The
base and ECO figures equal run 15's (release 1.1.1), and the metal-only
figures equal run 20's but for the via count (section 3): the flow and
the stages repeat exactly at their fixed thread counts, and nothing that
they read changed.

.. list-table:: Sign-off figures of run 22
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Base
     - ECO revision
     - Metal-only
   * - power, sign-off workload, typical (mW), goal 140
     - 126.98
     - 127.18
     - 127.18
   * - static IR drop, worst rail
     - 0.076 % (0.92 mV)
     - 0.077 % (0.92 mV)
     - 0.077 % (0.92 mV)
   * - setup, func, slow / typ / fast (ns)
     - +0.355 / +1.517 / +1.954
     - +0.195 / +1.517 / +1.954
     - +0.195 / +1.517 / +1.954
   * - setup, scan_shift, slow (ns)
     - +1.564
     - +1.551
     - +1.551
   * - hold, func and scan_shift, fast (ns)
     - +0.058, +0.058
     - +0.058, +0.058
     - +0.058, +0.058
   * - hold, func, typ / slow (ns)
     - +0.182 / +0.352
     - +0.182 / +0.352
     - +0.182 / +0.352
   * - cells added, removed, resized, moved
     - not applicable
     - 148, 10, 0, 0 (against the base)
     - 0, 0, 0, 0 (against the ECO layout)
   * - base_layer_changes, goal 0
     - not applicable
     - not applicable
     - 0
   * - nets rerouted
     - not applicable
     - 439
     - 8
   * - synthesized cells
     - 130,868
     - 131,217 (patched copy)
     - 131,057 (patched copy)
   * - placed instances
     - 151,879
     - 152,017
     - 152,017
   * - wire length (m), vias
     - 8.400, 1,161,726
     - 8.427, 1,164,572
     - 8.427, 1,164,617
   * - record period, B = 1 (cycles), limit 12,364
     - 11,345
     - 11,345
     - 11,345
   * - coverage, lines and branches
     - 96.9 %, 92.4 %
     - 97.1 %, 92.9 %
     - 97.1 %, 92.9 %
   * - mutants, all and control
     - 96.7 %, 90.0 %
     - 96.7 %, 90.0 %
     - 96.7 %, 90.0 %
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
     - 0, 0

The ECO revision's 10 removed cells are the spare flip-flops that it
renames to the lanes' pulse counters, counted by the frozen check as
removed and added. The metal-only revision's power differs from the ECO
revision's by 0.04 uW, from the changed capacitance of the eight rerouted
nets; its setup and hold at every corner and mode equal the ECO
revision's to the picosecond, since the worst paths lie outside the
register bank. Section 3 gives the slack through the rewired gates at each
corner.

.. list-table:: Own checks of run 22
   :header-rows: 1
   :widths: 28 24 24 24

   * - Check
     - Base
     - ECO revision
     - Metal-only
   * - four-state reset run
     - PASS
     - PASS
     - PASS
   * - loop trace
     - PASS, 62,848 rows, 17 loop registers, latency 8
     - PASS, 62,848 rows, 18 loop registers, latency 8
     - PASS, 62,848 rows, 18 loop registers, latency 8
   * - unit tests of the patched copy (register bank with VERSION 2, lane
       cases, model)
     - not applicable
     - not applicable
     - PASS
   * - scan flush
     - PASS, 16 chains
     - PASS, 16 chains
     - PASS, 16 chains
   * - clock trees and layers
     - 0 misses; skew 0.255 ns slow, 0.215 ns fast
     - 0 misses; skew 0.255 ns slow, 0.214 ns fast
     - 0 misses; skew 0.255 ns slow, 0.214 ns fast
   * - SRAM leads, slow and fast
     - 0.128 to 0.312 ns, 0.010 to 0.134 ns
     - as the base
     - as the base
   * - equivalence, routed netlist to RTL
     - PASS
     - PASS, to the patched RTL
     - PASS, to its patched RTL
   * - floorplan targets, starting utilization
     - 0 misses, 62.0 %
     - 0 misses
     - 0 misses
   * - null ECO
     - not applicable
     - 0 cells added or moved
     - not applicable
   * - stage test (null table, twin net name) and start copy
     - not applicable
     - not applicable
     - PASS; the start DEF equals the ECO revision's final DEF

The steps of run 22 took the times below, from the files that each step
wrote. From 19:21 to 19:50, during the base's sign-off, the layouts and
hand-off views of run 23 were built beside it in the working tree, at up
to eight threads.

.. list-table:: Steps of run 22
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Ended
     - Minutes
   * - synthesis to the base's final layout, eight threads
     - 19:21:45
     - 5.8
   * - whole sign-off of the base
     - 19:52:20
     - 30.6
   * - own scripts on the base layout
     - 19:55:56
     - 3.6
   * - ECO stage, its finish and the null ECO
     - 19:59:24
     - 3.5
   * - whole sign-off of the ECO revision
     - 20:29:35
     - 30.2
   * - own scripts on the ECO layout
     - 20:32:56
     - 3.4
   * - metal stage, its finish and its stage test
     - 20:34:47
     - 1.9
   * - whole sign-off of the metal-only revision
     - 21:05:24
     - 30.6
   * - own scripts on the metal-only layout and its copy
     - 21:11:48
     - 6.4
   * - in all
     -
     - 115.9

runs/signoff.csv, which run 22's three ``--record`` runs wrote, equals
byte for byte the one that commit 1a59da7 holds: run 15's rows for the
base and ECO revisions and run 20's for the metal-only revision. Run 22's
base layout picture equals runs/layout.png, and its picture of the
changed wires equals runs/metal_change.png.

3 Metal stage
=============

``make m1-changed-paths`` (run 23, on a layout equal to run 22's metal-only
layout) gives the least slack through each rewired gate at the stage's own
extraction, one session a corner. Every worst path ends at
s_axil_rdata[8] or [9] on axil_clk. In scan_shift the hold slack is the
same and the setup slack at least 24 ns larger, as the shift clock's
period is 40 ns.

.. list-table:: Slack through the rewired gates, func (ns)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Gate
     - Setup, slow
     - Setup, typ
     - Setup, fast
     - Hold, slow
     - Hold, typ
     - Hold, fast
   * - u_regs._0984_ (bit 9)
     - +9.027
     - +11.558
     - +13.020
     - +2.171
     - +1.329
     - +0.842
   * - u_regs._0995_ (bit 8)
     - +8.483
     - +11.223
     - +12.790
     - +2.029
     - +1.241
     - +0.804
   * - u_regs._0987_ (bit 8)
     - +8.483
     - +11.223
     - +12.790
     - +1.908
     - +1.169
     - +0.755
   * - u_regs._0997_ (bit 9)
     - +4.233
     - +5.416
     - +6.116
     - +1.296
     - +0.705
     - +0.353

The metal stage of run 22 wrote the lines below (1_prepare.log,
2_route.log, 3_splice.log, 4_finish.log), the same as those of run 20.

.. code-block:: text

   metal: connection 0 net u_regs._0059_ branch u_regs._0995_/B2 to u_regs._0898_/A1
   metal: connection 1 net net26073 branch u_regs._0984_/A1 to u_regs._0889_/A1
   metal: connection 2 net _0265_ routed again as a whole
   metal: connection 3 net _0176_ branch u_regs._0984_/A2 to u_regs._1178_/A2
   metal: connection 4 net _0197_ branch u_regs._0995_/A2 to u_regs._1445_/B1
   metal: connection 5 net _0198_ branch u_regs._0984_/B2 to u_regs.averages\[12\]$_DFFE_PP0P_/SCD
   metal: connection 6 net u_regs._0170_ routed again as a whole
   metal: connection 7 net u_regs._0181_ routed again as a whole
   metal: removed Metal1 6
   metal: removed Metal2 26
   metal: removed Metal3 5
   metal: removed Via1 15
   metal: removed Via2 12
   metal: window 1374560 1895360 1511680 2028280
   metal: held 1316 nets with 52349 shapes, left out 151915, 13 shapes open at branch starts
   metal: routed metal_route_0 58.74 um
   metal: routed metal_route_1 45.58 um
   metal: routed _0265_ 67.915 um
   metal: routed metal_route_3 98.305 um
   metal: routed metal_route_4 22.615 um
   metal: routed metal_route_5 46.07 um
   metal: routed u_regs._0170_ 38.185 um
   metal: routed u_regs._0181_ 59.89 um
   metal: held wiring only, Min Area on _0197_ at (1436.5350, 1976.3750) - (1436.7450, 1976.6650) on Layer Metal2
   metal: held wiring only, Min Area on _0198_ at (1457.6550, 1987.2950) - (1457.8650, 1987.5850) on Layer Metal2
   metal: via Via1_YY at 1432320 1945020 gives way to the kept Via1_YY at 1432320 1945020
   metal: via Via1_XY at 1430400 1955940 gives way to the kept Via1_XY at 1430400 1955940
   metal: via Via1_YY at 1436615 1975260 gives way to the kept Via1_YY at 1436640 1975260
   metal: nets rerouted 8: _0176_ _0197_ _0198_ _0265_ net26073 u_regs._0059_ u_regs._0170_ u_regs._0181_
   [INFO ANT-0002] Found 0 net violations.

The removed counts of the prepare step are shapes of the cut access; the
table below counts routing statements of the final DEF against the start,
as the splice's mask report gives them.

.. list-table:: Masks changed by the metal-only revision, run 22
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

The 437 um of new wiring is drawn in runs/metal_change.png. The sign-off
report counts 1,164,617 vias, the ECO revision's 1,164,572 and the 45 Via2
that the stage adds net. The run record of runs 18 and 20 gave 1,164,620
for run 20, 3 more, which does not agree with the net gain of 45 vias in
its own mask table. Run 20's report could not be read again; since run
22's stage log and mask report equal run 20's, that figure is taken as a
slip of the record, and the record now gives run 22's.

4 Release runs
==============

Runs 24, 25 and 26 are ``signoff run --release`` on the base, the ECO and
the metal-only configuration, one after the other, in the clone of run 22
at commit 1a59da7 with run 22's runs/signoff.csv, which equals the one
that commit holds. All three ended SIGNOFF PASS. The record check compared
every recorded figure with run 22's record and found each within its
margin. The release bars admit nothing open, and nothing was. The
metal-only release run passed its frozen check against the ECO layout (14
of 14 items) and its goals, base_layer_changes = 0 among them (5 of 5).

.. code-block:: text

   run 24   PASS  record       18 of 18 items passed, 0 s
            SIGNOFF PASS sirtaki_rpn: 30 passed; not applicable: frozen, rebuilt, levels, faults
   run 25   PASS  record       19 of 19 items passed, 0 s
            SIGNOFF PASS sirtaki_rpn_eco: 31 passed; not applicable: rebuilt, levels, faults
   run 26   PASS  record       19 of 19 items passed, 0 s
            SIGNOFF PASS sirtaki_rpn_eco_m1: 31 passed; not applicable: rebuilt, levels, faults

Run 24 took 1,845 s (31 minutes), run 25 2,008 s (33 minutes) and run 26
2,137 s (36 minutes), each at signoff's default of all 15 cores. During run 24 the
report of the rewired gates' slack and the rebuild of the ECO and
metal-only layouts that it needed ran beside it at four threads for about
eight minutes; runs 25 and 26 ran alone.

5 Hand-off views
================

Run 23 built the three layouts from empty in the working tree with the
files of commit d6e646b (``make m1-layout``, which builds the base and
the ECO layout first), wrote each revision's views with ``make views`` and
checked them with ``make check-views``, one session a corner. Each view
folder passed 135 of 135 checks. ``make m1-compare-views`` then compared
the metal-only revision's views with the ECO revision's: the same LEF
lines with the supply pins first in the file, equal SDC for both modes, the
same 152,040 instances with 8 pin connections changed on u_regs._0984_,
u_regs._0995_, u_regs._0987_ and u_regs._0997_, 273 nets of another
capacitance in the SPEF (the 8 rerouted nets, 5.7 to 22.6 fF more each,
and 265 neighbours by at most 1.8 fF), and each corner's port timing within
1 ps over 713 port checks. The integration notes, section 10, give which
folder holds which revision and what VERSION it reads.

6 CI time
=========

Run 21 timed ``.ci/run`` at commit de7c072 (run record "Runs 15 to 17:
sign-off of release 1.1.1", section 4): 26 parts in 1,462 s. Since then
the Makefile gained the metal-only views and the base layout as a
prerequisite of the ECO stages, and the metal-only bench patch lost its
integration-notes hunk, so run 27 timed it again at commit 54ab7b8, in a
fresh clone with an empty build folder and an empty HOME on the machine's
15 cores, otherwise idle: all 26 parts passed in 1,352 s (23 minutes). The
function lane set the time (mutants 599 s, unit tests 393 s), the flow
lane took 1,105 s, and the metal-only parts beside the flow took 100 s
(stage), 7 s (its test), 149 s (equivalence) and 38 s (bench runs).
Tool notes, section 5.3, give the lanes.

7 Unchecked and open
====================

Nothing is pending for any of the three revisions. Glitch power is not in
any power figure, since activity comes from a run without cell delays.
The kit's extra DRC rules and the density check are not run on a design of
this size (``[decks] extra_rules = false``), as in every release. The
listed weaknesses of the design review, sections 3.2 and 6, stand.
