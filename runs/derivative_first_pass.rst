.. ============================================================================
.. derivative_first_pass.rst  First full pass of the derivative's two levels
.. ============================================================================

================================================================
Runs 34 to 39: first full pass of rpn_fft and sirtaki_rpn_b4
================================================================

1 Purpose
=========

These runs take both levels of the derivative from placement to routed
GDS, the partition first, and judge them with the sign-off command and the
project's own checks. The partition's tree is built first, and its routed
insertion delay is carried into its timing models, which the top's tree
reads to tap the partition's clk pin early.

2 Partition rpn_fft
===================

The partition was built through its clock tree, routing, the routed-
database steps and finish with 4 threads (build/fft). The table below gives
its timing by stage, TNS 0 at every stage.

.. list-table:: Partition timing by stage
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
   * - clock tree
     - 58,612
     - +0.313
     - +0.100
   * - route
     - 60,798
     - +0.104
     - +0.121
   * - finish, flow extraction
     - 60,802
     - +0.092
     - +0.121
   * - sign-off (run 35)
     - 60,784 placed
     - +0.015
     - +0.090

The first detailed route left 53 Metal5 shorts where crossbar wires run
along the east banks' pin edges next to the spine, which a second router
pass cleared. The routed-database steps then placed slew buffers in the
entries of those east channels, and three router passes left 57 shorts, so
that run was stopped. Slew and load repair now runs before detailed
routing, and each detailed route may take two more router passes before
the stage stops unclean. The next route was clean in one pass, and every
later stage had 0 router violations.

The global route after the tree showed the spine as crowded as the placed
one (24,431 tracks of overflow on 11,719 gcell edges against the derated
capacity, 173 edges over their raw free tracks, all near the east column's
channel mouths at (1,123, 562) um). Routed, 1,192 wires cross the spine at
mid-height, 799 on Metal4 and 393 on Metal2, against 949 raw tracks a
layer: more than the plan's 80 % of Metal4 and 30 % of Metal2, but detailed
routing converged, so the spine was not widened and the outline stays at
62 %.

.. list-table:: Partition clock, own check on the routed layout (registers only)
   :header-rows: 1

   * - Corner
     - Insertion delay (ns)
     - Register skew (ns)
     - SRAM lead (ns)
   * - slow
     - 1.428
     - 0.241
     - 0.099 to 0.328
   * - typical
     - 0.932
     - 0.168
     - 0.052 to 0.209
   * - fast
     - 0.630
     - 0.132
     - 0.021 to 0.137

The insertion delay is 1.43 ns at the slow corner against the plan's
0.6 ns: every one of the 5,792 registers lies below the engine's one clock
gate, seven buffer levels deep. It also moves by 0.80 ns between the slow
and fast corners, against the 0.25 ns that the review took. The top's tap
must follow that change, which the skew check over both levels' registers
judges.

The first whole sign-off of the routed partition (run 34) failed one check,
gatesim, 0 of 24 runs: from random and all-ones starts, the top level's
cross-spectrum assertions judged registers before reset, because the core
reset synchronizer reads released for two cycles from such a start. The
assertions are now armed by the first reset (commit a9daad4), which leaves
every netlist as it was. The second whole run (run 35) is below.

.. code-block:: text

   SIGNOFF PASS rpn_fft: 28 passed; not applicable: frozen, rebuilt, levels,
   goals, faults, record
   figures: setup_slack_ns=0.014881 hold_slack_ns=0.089858 power_mw=92.773
   ir_drop_pct=0.0773 clock_latency_ns=1.489 clock_skew_ns=0.191
   router_violations=0 drc_violations=0 die_area_um2=2810732.4

The partition's power on the derivative's workload at decimation 2 is
92.8 mW at the typical corner (macros 30.9 mW, clock 8.4 mW), and its
static IR drop 0.077 % of the supply against its 1.5 % share. DRC and LVS
are clean, and TopMetal1 and TopMetal2 carry no signal wire.

.. image:: b4_fft_routed.png

3 Top level sirtaki_rpn_b4
==========================

The top was built again from synthesis against the routed partition's
views, through its clock tree, routing, the routed-database steps and the
finish that merges the partition's GDS into its own (build/b4). It holds
129,162 standard cells besides fill, with 15,498 scan flops, 26 clock
gates, 2,927 clock buffers and 16,415 repair buffers and inverters, and
the six SRAMs and the partition.

The tree takes the partition's clk pin as a sink that reaches its
registers 1.246 ns after the pin at the slow corner, and drives the pin
early, at 0.738 ns against the top's insertion delay of 2.000 ns. The own
check over both levels' registers gives the spread below, with the
partition's registers read flat through its routed netlist and parasitics.

.. list-table:: Register clock spread over both levels, own check
   :header-rows: 1

   * - Corner
     - Partition pin (ns)
     - Partition insertion (ns)
     - Offset of the partition's mean (ns)
     - Spread (ns)
   * - slow
     - 0.738
     - 1.246
     - -0.016
     - 0.287
   * - fast
     - 0.351
     - 0.551
     - -0.013
     - 0.243

Both are inside the design's own 0.3 ns, with little to spare at the slow
corner. The check was seen to fail on a bad input (build/b4/checks/
fault_clock). The SDCs set no clock slew limit, so no clock slew check
applies.

The flat timing of both routed levels, each level's netlist with its own
extracted parasitics (the partition's read at u_fft), one session a
corner, gave positive slack at every corner and mode. Its worst figures
are below.

.. list-table:: Flat timing of both routed levels
   :header-rows: 1

   * - Check
     - Overall (ns)
     - Into u_fft (ns)
     - Out of u_fft (ns)
   * - setup, slow, func
     - +0.075
     - +2.218
     - +1.085
   * - setup, slow, scan_shift
     - +2.136
     - +2.760
     - +33.138
   * - hold, fast, func and scan_shift
     - +0.104
     - +0.364
     - +0.190

The worst setup path is lane A's lock register, inside the top. Across the
boundary the worst setup path is the partition's read enable into the
record buffer's sweep, and the worst hold path the partition's read
address into the 2P macros' B_ADDR pins at the fast corner.

The scan flush passed all 16 chains through both levels' netlists
(chains 0 to 13 of 1,498 or 1,499 flops with the partition's four inside
chains 0 to 3, 217 in chain 14, 99 in chain 15). The TM2.bR check found no
TopMetal2 shape on either level and failed, as it must, on its test cases
of a wide line and of two wide lines 3 um apart. The routed top netlist
and the partition's are equal to their RTL (equivalence check).

The router's check of the routed top reports 92 shorts, one for each of the
46 partition supply pins on each rail: the top's TopMetal1 bridge over a
pin overlaps the TopMetal1 blockage that the partition's LEF keeps beside
the pin. The nets are the same supply on both sides, but the router counts
the blockage as another shape, so these stand as open until the LEF's
opening or the bridge is resized.

4 First whole sign-off of the top
=================================

The top's whole sign-off waited for the CI runs that the landing needed,
and started once they had ended (run 39). The session ended before it did,
so it has no verdict and no figures of IR drop, DRC, LVS, mutants or the
levels check. The checks that it had finished are below.

.. code-block:: text

   PASS  lock, design, size, placement, bench, structure, grid, antenna,
         crossings, parasitics, electrical, slack (45 of 45), corners,
         coverage, exceptions, constrained, sdc, macros, routing, power
   FAIL  clocks  20 of 22: slew at the typical corner 172.6 ps (at most 150)
         at u_readout.u_fifo.g_slot[7].word[45]/CLK, 1 of 15,498 pins
   FAIL  gatesim 12 of 24: from seed 3, on the synthesized netlist, the
         engine's bank assertion (rpn_fft_memory.sv:174) fails
   FAIL  equiv   5 of 6: u_fft/scan_in[0] to [3] differ from the
         synthesized netlist, since scan stitching joins them in layout

The slew miss is one readout FIFO register whose leaf is long. The gatesim
miss is the engine's bank check, now armed by the first reset but reading
crossbar registers that have no reset and start at random, so its arming
must also wait for the first request that has passed the pipeline. The
equivalence miss is the partition's scan inputs, which the configuration
must name as inserted in layout. These are the next fixes, with the
pending rows of a finished run. 5 Not run
=========

The derivative's RTL is not frozen and its outlines are not yet limits,
since both wait for the top's verdict and the gatesim fix above. Run 36, a CI run with the derivative's lanes, was stopped
after 24 parts; run 37 passed 39 of 40 parts in 2,136 s, its one failure
the cross-spectrum lint that 3092e75 fixed.
