.. ============================================================================
.. release_1_1.rst  Power recovery and sign-off of release 1.1
.. ============================================================================

===========================================================
Runs 11 to 14: power recovery and sign-off of release 1.1
===========================================================

1 Runs
======

Release 1.1 gates the CORDICs' data registers, the phase paths' difference
and step line and the short-gap slope stages between pulses (specification,
section 7.4). Run 13 is ``make signoff`` in a fresh checkout at commit
5ff8bdc with an empty build folder: synthesis to the final layout of both
revisions, the whole sign-off command with ``--record`` on each, and every
own script on each layout. The base revision ended SIGNOFF PASS, the ECO
revision failed only the three power items of section 3, and every own
script passed (lines in runs/release_1_1_excerpt.txt, figures in
runs/signoff.csv). Run 14 is ``signoff run --release`` on the base
configuration (section 6). Runs 11 and 12 were trials on the way, and
section 2 gives what each showed.

.. list-table:: Runs of release 1.1
   :header-rows: 1
   :widths: 8 42 50

   * - Run
     - What ran
     - Result
   * - 11
     - first layout of the gated RTL (commit f2fedc4), sign-off power and
       own layout check only
     - power 127.7 mW; 14 SRAM ports clocked 0.05 to 0.17 ns after their
       read registers
   * - 12
     - ``make signoff`` in the working tree at commit 2b0eb35
     - base SIGNOFF FAIL on the electrical check and the die area goal;
       ECO revision not counted (section 2)
   * - 13
     - clean-checkout ``make signoff`` at commit 5ff8bdc
     - base SIGNOFF PASS; ECO revision open on power, IR drop and power
       goal (section 3); every own script passed
   * - 14
     - ``signoff run --release`` on the base configuration at commit
       39c6e6a, on run 13's layouts
     - base SIGNOFF PASS, 30 checks, record 18 of 18 within its margins;
       ECO configuration not run (section 6)

2 Causes and fixes
==================

Trial 11 was the first layout of the gated RTL (commit f2fedc4) with the
release 1.0 flow. Its sign-off power was 127.7 mW, but 13 of the 16 FFT
bank ports and the twiddle table were clocked 0.05 to 0.17 ns after their
read registers (own layout check). The new netlist gave the gated FFT
branch a tree whose nets near the arrival that the banks need all carried
the inverted clock, which the tap search left out. Such a net now takes an
inverter as its tap, timed from the net's falling edge (flow/cts.tcl,
commit 2b0eb35), and every lead came back inside 0 to 0.5 ns.

Run 12 was ``make signoff`` in the working tree at that commit. The base
revision failed two checks. The electrical check found two tree nets with
nine loads against the kit's limit of eight: each record-buffer macro's
write port had a tap buffer of its own on the net of its read tap. The
write port now hangs on the read port's tap cell (commit c04154a). The
die area goal failed at 6.2406 mm2 against 6.24 mm2, because the floorplan
sized the core from the netlist, which the 8 new gates had grown. The
outline is now held at the freeze's 5,028 sites by 672 rows (commit
967fe57). The ECO revision of run 12 was built while these fixes landed in
the same folder, so its sign-off is not counted, but its ECO stage showed
three faults of its own on the new base, and trials on a scratch build
found two more before the clean run:

- lane B's step_e7[11] reached the next flop's scan input through the
  adder's own inverter and a repair inverter, and the stage moved that
  inverter onto the new step, which cut scan chain 8 at 573 flops. The
  stage now follows inverters on a scan link, keeps the link on step_e7,
  and feeds the inverted adder loads from a new inverter on the selected
  step (commit 665ec9d).
- a one-size select gate drove 71 fF to the adder with a 1.1 ns edge, and
  sizing stalled 0.06 ns under zero. A new cell on the worst update path
  whose edge is over 0.25 ns now gets a buffer at its loads where sizing
  gains nothing (commit 665ec9d).
- lane B's stall left lane A unworked, and lane A came out of sign-off with
  +0.0002 ns. Each lane's update paths are now sized on their own (commit
  004b315).
- routing the ECO left an FFT bank's data input 11 ps short of hold at the
  fast corner, although the repair before it had kept 50 ps. A second
  round on the extracted wires repairs hold under 20 ps (flow/eco_hold.tcl).
- an inverter whose extracted load was 278 fF of its 300 fF came out at
  311.7 fF in sign-off's slow-corner extraction. The same round holds
  loads to 80 % of their limit (commit bda1644).
- routing the ECO's repaired cells cost its update paths up to 0.1 ns, and
  a scratch ECO layout missed setup at sign-off by 0.005 ns on lane B. The
  stage now sizes again on its routed wires, up to two rounds, while an
  update path holds under 0.1 ns (commit 5ff8bdc): lane A +0.341 ns and
  lane B +0.289 ns at its extraction, +0.195 ns at sign-off.

3 Result
========

Run 13 took 84 minutes: both layouts, the whole sign-off of each and every
own script. The base revision ended SIGNOFF PASS with 29 checks passed and
nothing pending, its power goal met at 126.98 mW against 140 mW. The ECO
revision passed 27 checks, its frozen check, equivalence and setup
included, and three failed: power, IR drop and the power goal. Its power
run took the locked workload, ``+test=workload``, which runs from the
project's root and so reads the base revision's case from tests/cases, and
the bench stopped at the first result beat, because the ECO revision's
loop changes the spectrum. Its own bench runs name the patched copy's
cases with ``+case_dir``. The three items are listed in signoff/pending
with that reason, and ``make onpulse-power`` on the ECO layout with its own
workload case stands in: 129.5 mW at the typical corner over one record,
and a static drop of 0.108 % (runs/power.rst). The ECO revision is
therefore open, not signed off, on those three items. Every own script
passed on both layouts, as the table below gives.

.. list-table:: Own checks of run 13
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

The table below compares run 13 with release 1.0's run 9. Power is the
sign-off power of the sustained workload at the typical corner, split by
tests/power/power_groups.py from the command's instance table. The ECO
column's power and IR drop come from run 15 of release 1.1.1 (run record
"Release 1.1.1"), a clean-checkout ``make signoff`` at commit abbdb76 that
rebuilt both layouts from the same flow: its figures for the base and the
rest of the ECO column equal run 13's to the last digit.

.. list-table:: Release 1.0 against 1.1
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 9, base
     - Run 13, base
     - Run 13, ECO (power and IR drop: run 15)
   * - power, sign-off workload (mW), goal 140
     - 175.6
     - 127.0
     - 127.2
   * - registers, four CORDICs (mW)
     - 27.3
     - 3.4
     - 3.4
   * - registers, two phase paths (mW)
     - 17.9
     - 8.0
     - 8.0
   * - registers, two lanes (mW)
     - 31.5
     - 31.3
     - 31.4
   * - registers, spectrum engine, record buffer, readout and rest (mW)
     - 26.4
     - 25.9
     - 26.0
   * - clock tree (mW)
     - 28.7
     - 21.3
     - 21.3
   * - clock gates (mW)
     - 0.04
     - 0.06
     - 0.06
   * - other logic (mW)
     - 29.4
     - 22.7
     - 22.8
   * - SRAM macros (mW)
     - 14.3
     - 14.3
     - 14.3
   * - setup, func slow / typ / fast (ns)
     - +0.338 / +1.533 / +1.915
     - +0.355 / +1.517 / +1.954
     - +0.195 / +1.517 / +1.954
   * - hold, func slow / typ / fast (ns)
     - +0.323 / +0.117 / +0.030
     - +0.352 / +0.182 / +0.058
     - +0.352 / +0.182 / +0.058
   * - setup, scan_shift slow / typ / fast (ns)
     - +1.641 / +4.813 / +6.604
     - +1.564 / +4.743 / +6.551
     - +1.551 / +4.743 / +6.551
   * - hold, scan_shift slow / typ / fast (ns)
     - +0.323 / +0.117 / +0.030
     - +0.353 / +0.182 / +0.058
     - +0.353 / +0.182 / +0.058
   * - E8 update paths, slow, stage extraction (ns)
     - +2.31 / +2.47 to the period (lanes A / B)
     - +2.43 / +2.54 to the period
     - +0.341 / +0.289 after the ECO
   * - clk register skew, own check, slow / fast (ns)
     - 0.338 / 0.232
     - 0.255 / 0.215
     - 0.255 / 0.214
   * - clk insertion delay, mean at the port registers, slow (ns)
     - 1.863
     - 2.245
     - 2.246
   * - worst register clock slew, typical (ps)
     - 83
     - 104
     - 104
   * - clock tree cells (buffers, inverters, SRAM taps)
     - 3,850
     - 3,573
     - 3,573
   * - clock gates
     - 19
     - 27
     - 27
   * - hold buffers
     - 3,114
     - 3,064
     - 3,064
   * - cells in the final netlist, cell area
     - 152,567, 2.438 mm2
     - 151,902, 2.446 mm2
     - 152,040, 2.447 mm2
   * - synthesized cells
     - 130,782
     - 130,868
     - 131,217 (patched copy)
   * - wire length, vias
     - 8.57 m, 1,157,618
     - 8.40 m, 1,161,726
     - 8.43 m
   * - DRC, router violations, LVS, antennas
     - clean
     - clean
     - clean
   * - static IR drop, sign-off, worst rail
     - 0.124 % (1.48 mV)
     - 0.076 % (0.92 mV)
     - 0.077 % (0.92 mV)
   * - coverage, lines and branches
     - 98.4 %, 96.4 %
     - 96.9 %, 92.4 %
     - 97.1 %, 92.9 %
   * - mutants, all and control
     - 93.3 %, 90.0 %
     - 96.7 %, 90.0 %
     - 96.7 %, 90.0 %
   * - ECO cells added and moved, goal 300
     - 142 (release 1.0)
     - not applicable
     - 148 (138 new, 10 renamed), 0 moved

Branch coverage fell from 96.4 to 92.4 %, still over the bar of 90 %. The
reciprocal table of the short-gap slope stages is now evaluated only when
a short gap's head passes, and the locked bench's gaps reach few of its 32
lengths, where release 1.0 evaluated it in every cycle on whatever the step
line held. The clock-gating unit benches run those stages over short gaps of
many lengths. The SRAM leads stay inside their window of 0 to 0.5
ns, with 0.010 ns at the fast corner on the nearest FFT bank. The cells of
the tree and the hold buffers are counted in the final netlist by name.
runs/signoff.csv was rewritten from run 13's report, since the checkout of
the release runs reset the file that ``--record`` had written.

4 Clock tree power
==================

Release 1.0's tree drew 28.7 mW of the 175.6 mW (sign-off power of run 9),
in 3,850 cells. Its leaf drivers carried most of it: 2,286 sg13g2_buf_2,
each charging seven clock pins and their wire in every cycle. The gates of
release 1.1 stop the leaves below them with their registers, and the tree
fell to 21.3 mW in run 13. The tree builder's own report gives the
bound on the leaves (LPN-0154: they aim at a slew of 103.6 ps and drive 7
pins at most, set_max_fanout), so four variants of the tree step were
built on one placement of release 1.1 and their clock power compared at
the typical corner with every gate taken as open, an upper bound that
treats all variants alike. The table below gives them.

.. list-table:: Tree trials on one placement (tree step only, typical corner)
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Trial
     - Cells
     - Levels
     - Latency (ns)
     - Skew (ps)
     - Clock power (mW)
     - Setup, slow (ns)
   * - E0, as released: clusters of 7, limit 0.3 ns
     - 3,401
     - 13
     - 1.94 to 2.03
     - 92
     - 31.7
     - +0.373
   * - E1, clusters and nets of 8 loads
     - 3,238
     - 12
     - 1.80 to 1.88
     - 75
     - 31.9
     - +0.111
   * - E2, buffers at most 300 um apart
     - 3,618
     - 21
     - 2.63 to 2.71
     - 87
     - 36.1
     - +0.250
   * - E3, no non-default rule on the upper levels
     - 3,401
     - 13
     - 1.94 to 2.03
     - 92
     - 31.9
     - +0.085

Larger clusters (E1) saved 163 cells and 0.15 ns of latency but no power,
because the tree's power is that of its loads: 22.0 of the 31.7 mW is
switching power of the clock pins and wires, which no clustering removes,
and the cells' internal power fell by 0.04 mW only. E1 also fills every
net to the fanout limit, which leaves no room for the SRAM taps, and cost
0.26 ns of setup on lane A's E8 lock path. A closer spacing of buffers
(E2) made the tree deeper and dearer, and dropping the non-default rule
(E3) changed nothing before routing. The released tree is E0. Its power
is lowered where the report shows the load: by stopping the leaves below
the gates.

5 Clock gating checks
=====================

The gating unit benches (tests/gating) compare each gated unit with a copy
whose gates test_mode holds open, and check in every cycle that its gated
clock runs exactly when an on-pulse sample needs it. Each fails on an
enable forced one slot narrower or wider than planned. The CORDIC bench
(tests/cordic) runs 4,184 vectors chosen so that each stage's direction
mutants change the phase, and it fails on the copy of the RTL with the
stage-12 mutant that survived the sign-off's draw (design review, section
3.1). Three of the 90 direction mutants (the x update of stages 11 to 13
stuck at 1) change no output for any of the 2^32 inputs and are listed
there.

6 Release runs
==============

Run 14 is ``signoff run --release`` on the base configuration at commit
39c6e6a, on run 13's layouts and with run 13's figures in runs/signoff.csv.
It ended SIGNOFF PASS with 30 checks passed, the record check's 18
figures among them, in 31 minutes.

A first release run of the base, at commit 457df03, compared its figures
with release 1.0's, since that checkout still held the old
runs/signoff.csv. It failed the record check alone (power 126.98 against
175.61 mW recorded, wire length and excepted endpoints), and its 29 other
checks passed. The ECO configuration's release run was not made: its
power, IR drop and power goal stand open in signoff/pending, and the
release bars admit nothing open, so it cannot pass until the power
workload reaches the ECO revision's own case.

7 Unchecked and open
====================

The ECO revision's power, IR drop and power goal were open in release 1.1
as section 3 gives. Release 1.1.1 closes them with the ECO revision's own
workload: run 15 signs off both revisions (run record "Release 1.1.1"). The views of both revisions were written and checked from a
scratch build at commit 5ff8bdc whose DEFs and netlists equal run 13's
byte for byte: 135 of 135 checks passed for each. Glitch power is not in
any power figure. The ECO stage keeps lane B's update paths 0.01 ns under
its own margin of 0.3 ns at its extraction (+0.195 ns at sign-off).
