.. ============================================================================
.. clock_tree.rst  clk tree and SRAM taps, cause and fix
.. ============================================================================

=========================================
Run 8: clk tree and SRAM clock taps
=========================================

1 Cause
=======

The run 7 layout spread clk over 0.419 ns at its registers at the slow
corner (0.231 ns fast), against the design's own target of 0.3 ns, and 12
of its 27 SRAM clock pins were clocked after the mean of their own read
registers, down to -0.239 ns of lead. The arrivals of every register clock
pin were read by flow/clock_arrivals.tcl, one corner a session, with the
router's own extraction of the final layout, and grouped by region, by
clock gate and by depth of the tree.

The run 7 layout was built again at its commit (679bd0b) in a build folder
of its own at eight threads, and its route and ECO stage slacks (+0.099 and
+0.098 ns) equal those recorded for run 7. The table below gives its
arrivals at both corners, max-rise, by region, gating and depth. The late
end was not a region: it was the FFT's and the cross-spectrum's gated
branches, whose registers sit in the bank columns of the centre and along
the north band, one level deeper than the ungated leaves.

.. list-table:: Run 7, max-rise arrivals (ns)
   :header-rows: 1
   :widths: 28 10 12 12 12 12 14

   * - Group
     - Pins
     - Slow early
     - Slow late
     - Fast early
     - Fast late
     - Spread slow / fast
   * - centre
     - 4,557
     - 1.662
     - 2.022
     - 0.751
     - 0.904
     - 0.360 / 0.153
   * - north band
     - 2,422
     - 1.691
     - 2.021
     - 0.791
     - 0.959
     - 0.330 / 0.168
   * - west band
     - 11,086
     - 1.663
     - 1.836
     - 0.780
     - 0.838
     - 0.173 / 0.059
   * - ungated
     - 13,360
     - 1.662
     - 1.926
     - 0.751
     - 0.899
     - 0.264 / 0.148
   * - FFT gate branch
     - 2,915
     - 1.792
     - 2.022
     - 0.810
     - 0.904
     - 0.230 / 0.093
   * - cross-spectrum gate branch
     - 750
     - 1.785
     - 2.021
     - 0.804
     - 0.959
     - 0.236 / 0.155
   * - readout FIFO slot gates
     - 16 x 65
     - 1.790
     - 1.892
     - 0.804
     - 0.846
     - 0.102 / 0.042
   * - depth 11
     - 14,110
     - 1.662
     - 2.021
     - 0.751
     - 0.959
     - 0.359 / 0.209
   * - depth 12
     - 3,955
     - 1.790
     - 2.022
     - 0.804
     - 0.904
     - 0.232 / 0.100
   * - all registers
     - 18,065
     - 1.662
     - 2.022
     - 0.751
     - 0.959
     - 0.360 / 0.209

Two causes were found. The tree builder priced wires with the kit's fitted
wire values, which put 2.5 ohm on each micron of Metal2 against 0.5 in the
extraction rules that the router and sign-off use. Its model therefore gave
latencies of 1.92 to 2.03 ns where the routed tree reached about 1.77 ns,
and it balanced long trunks (north band, gated branches) against a delay
that the routed wires did not have. Second, the SRAM taps had been hung on
second-level nets of the tree after it was built. They loaded those nets
with a long wire each, so the branches behind them came out late, which
made the FFT's read registers late and left their macros with no lead.

2 Designs tried
===============

Each design was judged on the tree's estimate before routing, and only
those that the estimate put inside 0.3 ns with setup nearly met were
routed. Figures are max-rise register spreads at the slow corner, and
"check" is the project's check of the routed layout (slow / fast).

.. list-table:: Tree designs
   :header-rows: 1
   :widths: 8 40 26 26

   * - Trial
     - Idea and reason
     - Judged
     - Outcome
   * - run 7
     - stock builder, kit wire values, clusters of 8, taps on second-level
       nets
     - routed, 0.360; check 0.419 / 0.231
     - SRAM leads -0.239 to 0.135 ns, 12 of 27 pins fail
   * - T2
     - taps beside the driver of a leaf net, clusters of 8
     - estimate 0.121
     - rejected: SRAM leads failed, because nets of 8 loads had no room
       for a tap
   * - T4, T5
     - every net held to 7 loads so that each can take a tap, kit wire
       values
     - routed 0.328, where the estimate with extraction rules gave 0.272
     - rejected, over 0.3 ns
   * - T5 + repair
     - T5 with the tree repaired on the routed layout
     - routed 0.259
     - rejected: 0.25 ns more insertion delay, which the port budgets
       cannot take
   * - T6
     - T5 balanced on wires foretold from the extraction rules, on the
       run 7 placement
     - estimate 0.138, routed 0.233; check 0.292 / 0.224
     - rejected: twiddle table lead -0.004 ns and setup -0.272 ns at the
       route stage (lock_q of lane B)
   * - new1
     - T6 design on a new placement, taps allowed on a gate's own output,
       leaf delays set in the routed-layout repair
     - routed 0.455
     - rejected: sixteen FFT bank taps on the gate's first nets made the
       whole FFT branch 0.3 ns late
   * - new2
     - at most three taps a net, none on a gate or port output
     - routed, check 0.345 / 0.228
     - kept as a base for the next step
   * - new5
     - new2 with taps beside their net's driver and priced at 0.2 ps/um,
       gated branches balanced against the ungated leaves
     - routed, check 0.334 / 0.231
     - **built** (commit 8eec077)
   * - D60
     - new5 with clusters bounded to a 60 um diameter as well as 7 sinks
     - routed, check 0.338 / 0.240
     - rejected: no gain, 0.15 ns more insertion delay

A larger set of spare cells round each lane (112 gates) was tried on the
new5 tree. It lengthened E8 (lane B delay_q -0.133 ns, lock_q -0.27 ns) and,
spread round the lanes' edge, overflowed the global route beside lane A.
The base keeps 40 spare gates a lane.

The estimate with extraction rules still reads 0.06 to 0.1 ns under the
routed spread, because the router takes longer paths round the SRAM rows
than the placement's Steiner trees.

3 As built
==========

The built tree (new5) was read again on the final layout of the clean
checkout's make signoff at commit c7dfd13 (run 8, router's own extraction).
The tables below give each group at both corners. Against run 7 the
insertion delay fell by about 0.1 ns (register mean 1.711 against 1.774 ns
at the slow corner in the check), the gated branches came back level with
the ungated leaves, and the hold buffers fell from 4,067 to 3,108.

.. list-table:: Built tree, max-rise arrivals by region (ns)
   :header-rows: 1
   :widths: 22 10 12 12 12 12 12 8

   * - Region
     - Pins
     - Slow early
     - Slow late
     - Slow spread
     - Fast early
     - Fast late
     - Fast spread
   * - centre
     - 4,558
     - 1.664
     - 1.820
     - 0.155
     - 0.793
     - 0.859
     - 0.067
   * - north band
     - 2,423
     - 1.687
     - 1.911
     - 0.224
     - 0.796
     - 0.972
     - 0.176
   * - west band
     - 11,084
     - 1.651
     - 1.783
     - 0.132
     - 0.786
     - 0.860
     - 0.073
   * - all registers
     - 18,065
     - 1.651
     - 1.911
     - 0.260
     - 0.786
     - 0.972
     - 0.186

The next table gives each clock gate's branch against the ungated leaves.
The sixteen readout FIFO slot gates hold 65 registers each and are shown as
one row.

.. list-table:: Built tree, max-rise arrivals by gating (ns)
   :header-rows: 1
   :widths: 30 10 12 12 12 12

   * - Branch
     - Pins
     - Slow early
     - Slow late
     - Fast early
     - Fast late
   * - ungated
     - 13,360
     - 1.651
     - 1.862
     - 0.786
     - 0.905
   * - FFT gate
     - 2,915
     - 1.713
     - 1.792
     - 0.802
     - 0.845
   * - cross-spectrum gate
     - 750
     - 1.704
     - 1.911
     - 0.812
     - 0.972
   * - readout FIFO slot gates
     - 16 x 65
     - 1.732
     - 1.822
     - 0.829
     - 0.871

By depth, the ungated registers sit 10 buffers or inverters below the root
and the gated ones 11, with the gate counted.

.. list-table:: Built tree, max-rise arrivals by depth (ns)
   :header-rows: 1
   :widths: 20 14 16 16 16 16

   * - Depth
     - Pins
     - Slow early
     - Slow late
     - Fast early
     - Fast late
   * - 10
     - 13,425
     - 1.651
     - 1.862
     - 0.786
     - 0.905
   * - 11
     - 4,640
     - 1.704
     - 1.911
     - 0.802
     - 0.972

runs/clock_arrivals_run7.png and runs/clock_arrivals_new.png map the
register arrivals of run 7 and of the built tree at the slow corner, on one
colour scale from 1.64 ns (blue) to 2.03 ns (red). Run 7's red rows are the
FFT bank columns and the north band's cross-spectrum registers. In the
built tree the late end is some 40 cross-spectrum registers under their gate
in the north band, whose leaf inverters drive long wires.

4 SRAM clock taps
=================

tests/layout/check_layout.tcl prints each SRAM port's lead over the mean of
its own read registers and fails where it lies outside 0 to 0.5 ns. On the
rebuilt run 7 layout it failed 12 of the 27 SRAM clock pins at the slow corner
(least lead -0.239 ns, FFT bank g_set[1].g_bank[1]) and 11 at the fast
corner (least -0.099 ns), among them the twiddle table at -0.155 ns. On the
built tree every port passes at both corners (runs 8 and 9).

.. list-table:: SRAM leads over their read registers (ns)
   :header-rows: 1
   :widths: 30 35 35

   * - Layout
     - Slow
     - Fast
   * - run 7
     - -0.239 to 0.135
     - -0.099 to 0.043
   * - built tree
     - 0.046 to 0.297
     - 0.023 to 0.138

The released layout (run 9, commit cb70389) has this tree with one change
made by the routed-layout repair. Run 8's whole sign-off failed its clock
slew check at the typical corner on two registers, each 335 um from its
leaf driver (209 ps against 150 ps). The repair now moves such a register
to a nearer leaf of its branch and sizes up weak leaf drivers: it moved
u_xspec.stage_bin[5][1] and sample_word[95] and made one buf_2 leaf a
buf_4. Their arrivals moved by 3 and -24 ps, so the figures above stand.

5 Open
======

The built tree spreads 0.334 ns over the clk registers at the slow corner
as the check reads it (0.231 ns fast), and 0.338 ns (0.232 ns fast) on the
released layout of run 9, over the design's own 0.3 ns, so the
miss stays in signoff/pending under clock_skew. Three designs that reached
routing (T5, new5, D60) missed it, and the one that met it (T6) lost the
twiddle table's lead and 0.27 ns of setup. The late end is a few dozen
cross-spectrum registers in the north band on long leaf wires. Setup and
hold pass at every corner and mode with it. The trial layouts (T2 to D60)
were not kept, so their figures above are those printed when they ran.
