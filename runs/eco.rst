.. ============================================================================
.. eco.rst  Functional ECO on the routed base layout
.. ============================================================================

=============================================
Run 9: ECO revision sirtaki_rpn_eco
=============================================

1 Run
=====

The ECO revision was made by ``make signoff`` in a clean checkout at commit
cb70389, after the base revision's whole sign-off (runs/signoff.rst). The
patches in eco/ were applied to a copy of the sources, the copy was
synthesized whole, and the ECO stage (flow/eco_change.tcl) changed the
base's final layout: it took the fan-in cones of delay_q and pulse_count in
each lane from the patched netlist, mapped what it could onto the lane's
spare gates and flops, placed the rest in free sites found by query, and
routed only the changed nets. The null ECO, the same stage with the
unpatched netlist, added and moved no cell. The whole sign-off command then
ran on the ECO configuration with ``--record``, and the project's own
scripts ran on the ECO layout. The stage's figures are those of its log,
with the layout tool's own extraction.

2 ECO stage
===========

The table below gives what the stage did in each lane.

.. list-table:: ECO stage
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Lane A
     - Lane B
   * - cells of rpn_lane_eco_step in the patched netlist
     - 80
     - 80
   * - spare gates reused
     - 15
     - 15
   * - new cells in free sites
     - 65
     - 65
   * - repair buffers added
     - 1
     - 1
   * - spare flops renamed to pulse_count[0] to [4]
     - 5, on clknet_leaf_1343_clk and clknet_leaf_1344_clk
     - 5, on clknet_leaf_1406_clk
   * - scan chain of the counter, length before and after
     - 7, 1,297 and 1,297
     - 8, 1,297 and 1,297
   * - counter flops' clock skew to their leaf's other sinks
     - 0 ps
     - 0 ps

In all, 132 cells were added, no cell of the base was moved or resized, 10
spare flops were renamed, 206 nets were rerouted, and 340 fillers were put
back for the 537 removed. Two new inverters on lane A's select path were
sized up during the stage to keep its setup margin of 0.3 ns. The detailed
router reported 0 violations and the antenna check 0. runs/eco_patch.png,
drawn by flow/eco_picture.py from the ECO layout and the stage log, shows
the patched area of each lane: new cells red, reused spares orange, the
counter flops purple, delay_q blue and step_e7 green.

.. image:: eco_patch.png

The E8 paths into delay_q, at the slow corner of the stage's extraction,
are given in the table below. The base revision keeps them under a 6 ns
bound, so its slack to the 8 ns period is 2 ns more than the bound's.

.. list-table:: E8 setup slack at the slow corner (ns)
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - Base, to the period
     - ECO revision
   * - lane A, into delay_q
     - +2.313
     - +0.434 (from pulse_count[3])
   * - lane A, step_e7 to delay_q
     - +2.366
     - +0.689
   * - lane B, into delay_q
     - +2.474
     - +0.788 (from step_e7[2])
   * - lane B, pulse_count to delay_q
     -
     - +0.804
   * - hold into delay_q, fast corner, lane A / lane B
     - +0.176 / +0.183
     - +0.175 / +0.182

3 Sign-off
==========

The command ended SIGNOFF PASS with 30 checks passed and nothing pending
(build/signoff/eco_full, 32 minutes). Its lines are in
runs/eco_full_excerpt.txt, and runs/signoff.csv holds the figures that it
recorded. The frozen check against the base's final layout found no change
of ports, pins, pin order, outline, clock tree or placement beyond the
renamed counter flops that [frozen] lists (20 clock pin and 10 placement
changes allowed). It counted 142 cells added (132 new and 10 renamed), 10
removed (the spares' old names), none moved or resized, so the ECO goal of
cells added plus moved reads 142 of 300. The table below compares the ECO
revision with the base revision of the same run.

.. list-table:: ECO revision against the base, whole sign-off of run 9
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - ECO revision
   * - E8 into delay_q, lane A / lane B, slow (ns)
     - +0.338 / +0.580 under the 6 ns bound
     - +0.455 / +0.758 to the 8 ns period
   * - setup, func slow / typ / fast (ns)
     - +0.338 / +1.533 / +1.915
     - +0.400 / +1.531 / +1.914
   * - hold, func slow / typ / fast (ns)
     - +0.323 / +0.117 / +0.030
     - +0.323 / +0.117 / +0.030
   * - setup, scan_shift slow / typ / fast (ns)
     - +1.641 / +4.813 / +6.604
     - +1.621 / +4.802 / +6.604
   * - hold, scan_shift slow / typ / fast (ns)
     - +0.323 / +0.117 / +0.030
     - +0.323 / +0.117 / +0.030
   * - synthesized cells, placed cells
     - 130,782, 152,544
     - 131,138, 152,676
   * - cells added, removed, moved, resized
     -
     - 142, 10, 0, 0
   * - nets rerouted (stage log)
     -
     - 206
   * - wire length, vias
     - 8.574 m, 1,157,618
     - 8.590 m, 1,159,586
   * - DRC, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - static IR drop, worst rail
     - 0.124 %
     - 0.124 %
   * - power (bench workload)
     - 175.6 mW
     - 175.8 mW
   * - clk skew and insertion, sign-off figures (ns)
     - 0.332, 1.863
     - 0.332, 1.863
   * - coverage, lines and branches
     - 98.4 %, 96.4 %
     - 98.4 %, 96.4 %
   * - mutants caught, all and control
     - 93.3 %, 90.0 %
     - 93.3 %, 90.0 %

The worst setup path of the ECO revision is no longer in the lanes: it is
an SRAM read into u_record_buf.g_macro[1]'s read register (+0.400 ns), and
the E8 paths keep +0.455 ns in lane A and +0.758 ns in lane B. At the
stage's own extraction they read +0.434 and +0.788 ns, so the stage's 0.3 ns
margin against the sign-off extraction held.

4 Own checks on the ECO layout
==============================

The table gives the project's own scripts as ``make signoff`` ran them on
the patched copy and the ECO layout of run 9. The whole ``make signoff`` of
both revisions took 77 minutes and reported every step as passed.

.. list-table:: Own checks, run 9 ECO layout
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Result
   * - null ECO, unpatched netlist
     - 0 cells added, 0 moved
   * - four-state reset run, patched RTL
     - PASS
   * - loop trace against the ECO model
     - PASS, 62,848 rows, 18 loop registers of both lanes (pulse_count
       included), loop latency 8 cycles (limit 10)
   * - scan flush, 16 chains
     - PASS, chain lengths as in the base
   * - clock trees and layers
     - 0 misses at both corners; clk register skew 0.338 ns slow and
       0.232 ns fast, open as listed in signoff/pending
   * - equivalence, ECO netlist to the patched RTL
     - PASS
   * - floorplan targets
     - PASS, 0 misses

5 Open
======

The clk register skew of the base tree (0.338 ns at the slow corner against
the design's own 0.3 ns) is unchanged by the ECO and stays listed in
signoff/pending. The ECO's mutants and sign-off run only in ``make
signoff``, not in CI (tool notes, section 5.1). The revisions cannot be told
apart by a register, since CAPABILITY.VERSION reads 1 in both.
