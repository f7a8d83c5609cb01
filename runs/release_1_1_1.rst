.. ============================================================================
.. release_1_1_1.rst  Sign-off of both revisions, release 1.1.1
.. ============================================================================

==============================================
Runs 15 to 17: sign-off of release 1.1.1
==============================================

1 Runs
======

Release 1.1.1 changes no RTL, testbench, flow setting or layout of
release 1.1. Its locked limits let the ECO revision's power run take the
default workload, the bench run named after it, which in the ECO
revision's design description reads the ECO revision's own cases. The
three power items that stood open for the ECO revision in release 1.1
(run record "Release 1.1", section 3) are therefore off the pending list,
and signoff/pending is empty. The picture of the layout drops the pin and
supply labels, which overlapped into an unreadable band along its top
edge.

.. list-table:: Runs of release 1.1.1
   :header-rows: 1
   :widths: 8 42 50

   * - Run
     - What ran
     - Result
   * - 15
     - ``make signoff`` in a fresh clone at commit abbdb76 with an empty
       build folder: both layouts, the whole sign-off with ``--record`` on
       each, every own script on each layout
     - base SIGNOFF PASS, 29 checks; ECO revision SIGNOFF PASS, 30
       checks; every own script passed; 88 minutes
   * - 16
     - ``signoff run --release`` on the base configuration, on run 15's
       layouts
     - base SIGNOFF PASS, 30 checks, record 18 of 18 within its margins;
       35 minutes
   * - 17
     - ``signoff run --release`` on the ECO configuration, on run 15's
       layouts
     - ECO revision SIGNOFF PASS, 31 checks, record 19 of 19 within its
       margins; 41 minutes

2 Result
========

Run 15 ended with every step at 0. The base revision passed 29 checks,
with frozen, rebuilt, levels, faults and record not applicable, and the
ECO revision 30, with rebuilt, levels, faults and record not applicable.
The ECO revision's power run now takes its own workload case and gives
127.18 mW against the goal of 140 mW, and its static IR drop is 0.077 %
(0.92 mV) on the worst rail. Every other figure of both revisions equals
run 13's (release 1.1) to the last digit: the flow repeats exactly at its
fixed thread count, and nothing that it reads changed. The log's verdict
lines:

.. code-block:: text

   SIGNOFF PASS sirtaki_rpn: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sirtaki_rpn_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff: full 0
   signoff: checks 0
   signoff: eco_layout 0
   signoff: eco_full 0
   signoff: eco_checks 0

The table below splits the sign-off power of the sustained workload at the
typical corner by tests/power/power_groups.py from each run's instance
table, in the grouping of release 1.1.

.. list-table:: Sign-off power by group, run 15 (mW)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Group
     - Base
     - ECO revision
     - Difference
   * - registers, four CORDICs
     - 3.37
     - 3.37
     - 0.00
   * - registers, two phase paths
     - 7.99
     - 7.98
     - 0.00
   * - registers, two lanes
     - 31.33
     - 31.39
     - +0.05
   * - registers, spectrum engine, record buffer, readout and rest
     - 25.93
     - 26.04
     - +0.11
   * - clock tree
     - 21.26
     - 21.27
     - +0.01
   * - clock gates
     - 0.06
     - 0.06
     - 0.00
   * - other logic
     - 22.73
     - 22.76
     - +0.03
   * - SRAM macros
     - 14.33
     - 14.32
     - -0.01
   * - total
     - 126.98
     - 127.18
     - +0.20

The ECO revision spends 0.20 mW more: its lanes hold 10 more registers
(the two 5-bit counters) and their step logic, and its readout registers
draw 0.15 mW more, because the spectrum of its own case differs from the
base's. The own power runs of release 1.1 (runs/power.rst) gave 129.5 mW
for the ECO layout over one record at the typical corner; the sign-off run
averages its whole workload.

.. list-table:: Own checks of run 15
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - Base
     - ECO revision
   * - four-state reset run
     - PASS
     - PASS
   * - loop trace
     - PASS, 62,848 rows, 17 loop registers, latency 8
     - PASS, 62,848 rows, 18 loop registers, latency 8
   * - scan flush
     - PASS, 16 chains
     - PASS, 16 chains
   * - clock trees and layers
     - 0 misses; skew 0.255 ns slow, 0.215 ns fast
     - 0 misses; skew 0.255 ns slow, 0.214 ns fast
   * - SRAM leads, slow and fast
     - 0.128 to 0.312 ns, 0.010 to 0.134 ns
     - as the base
   * - equivalence, routed netlist to RTL
     - PASS
     - PASS, to the patched RTL
   * - floorplan targets, starting utilization
     - 0 misses, 62.0 %
     - 0 misses
   * - null ECO
     - not applicable
     - 0 cells added or moved

The steps of run 15 took the times below, from the files that each step
wrote. The ECO revision's sign-off ran beside trials of the next release's
metal-only stage at four threads, which slowed it by some minutes.

.. list-table:: Steps of run 15
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Ended
     - Minutes
   * - synthesis to the base's final layout, eight threads
     - 13:30:33
     - 5.9
   * - whole sign-off of the base
     - 14:03:48
     - 33.3
   * - own scripts on the base layout
     - 14:07:21
     - 3.6
   * - ECO stage, its finish and the null ECO
     - 14:10:36
     - 3.3
   * - whole sign-off of the ECO revision
     - 14:49:09
     - 38.5
   * - own scripts on the ECO layout
     - 14:52:55
     - 3.8
   * - in all
     -
     - 88.2

runs/signoff.csv is run 15's record. It gains one row against release
1.1, sirtaki_rpn_eco power_mw = 127.182, and every other row is
unchanged. runs/layout.png is run 15's base layout.

3 Release runs
==============

Run 16 is ``signoff run --release`` on the base configuration and run 17
on the ECO configuration, one after the other, in the clone of run 15 at
commit abbdb76 with its renewed runs/signoff.csv, which commit d406130
holds. Both ended SIGNOFF PASS. The record check compared every recorded
figure with run 15's record and found each within its margin. The release
bars admit nothing open, and nothing was.

.. code-block:: text

   run 16   PASS  record       18 of 18 items passed, 0 s
            SIGNOFF PASS sirtaki_rpn: 30 passed; not applicable: frozen, rebuilt, levels, faults
   run 17   PASS  record       19 of 19 items passed, 0 s
            SIGNOFF PASS sirtaki_rpn_eco: 31 passed; not applicable: rebuilt, levels, faults

Run 16 took 2,067 s (34 minutes) and run 17 2,442 s (41 minutes), each at
signoff's default of all 15 cores. During run 16 the next release's metal
stage and its checks ran beside it at four threads for about 15 minutes,
and run 17 ran alone. The ECO configuration's release run, which release 1.1 could not
make, now passes.

4 CI time
=========

``.ci/run`` was timed in a fresh clone with an empty build folder and an
empty HOME on the machine's 15 cores, otherwise idle. Run 19, at commit
e50938b, passed all 26 parts in 1,809 s; run 21, at commit de7c072 with
the metal-only bench runs moved beside the flow, in 1,462 s. Tool notes,
section 5.3, give the lanes.

5 Unchecked and open
====================

Nothing is pending for either revision. Glitch power is not in any power
figure, since activity comes from a run without cell delays. The kit's
extra DRC rules and the density check are not run on a design of this
size (``[decks] extra_rules = false``), as in every release. The listed
weaknesses of the design review, sections 3.2 and 6, stand.
