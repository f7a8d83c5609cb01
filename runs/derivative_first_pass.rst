.. ============================================================================
.. derivative_first_pass.rst  First full pass of the derivative's two levels
.. ============================================================================

================================================================
Runs 34 to 44: first full pass of rpn_fft and sirtaki_rpn_b4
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

The router's check of that routed top reported 92 shorts, one for each of
the 46 partition supply pins at each end: the top's TopMetal1 straps lie on
the pins and run on across the partition's south and north edges, through
the bands that the partition's LEF blocked south and north of the pins.
The nets are the same supply on both sides, and sign-off's own routing,
DRC and LVS checks of the merged GDS passed, but the router counted the
blockage as another shape. The LEF now blocks only the ground between the
pins' columns, over the outline's full height (commit 165f179), and the
rebuilt top routes with 0 router violations (section 5).

4 Whole sign-offs of the top
============================

The top's whole sign-off waited for the CI runs that the landing needed,
and started once they had ended (run 39). The session ended before it did,
so it has no verdict. The checks that it had finished are below.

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

Three fixes followed (commit 74d1a59). The routed-database step had found
no leaf for the FIFO register, 229 um from a leaf driver already at the
largest size; where no leaf within 30 ps of its arrival has room, it now
takes one within 100 ps, up to the kit's fanout limit of 8, and the worst
clock slew fell to 70.8 ps. The configuration names the partition's scan
inputs, tied low in the RTL and joined in layout, as held at 0 with
scan_en. The second whole sign-off (run 40, 43 minutes) then passed 28
checks and failed two:

.. code-block:: text

   SIGNOFF FAIL sirtaki_rpn_b4: 28 passed; failed: gatesim, levels
   FAIL  gatesim 12 of 24: every test on the synthesized netlist fails from
         seed 3 at 14.0 ns on rpn_fft_memory.sv:174 (u_fft, simulated as
         RTL); all 12 pass on the final netlist
   FAIL  levels  build/signoff/fft_full/report.json says PASS, but changed
         since: rtl/rpn_fft_memory.sv, rtl/rpn_xspec.sv
   figures: setup_slack_ns=0.099 hold_slack_ns=0.032 power_mw=193.3
   ir_drop_pct=0.400 router_violations=0 drc_violations=0

The gatesim miss was traced in a rebuild of sign-off's synthesized-netlist
simulation with the bank signals printed at each edge. From the third
random start the top's core reset synchronizer holds u_fft's rst_n low at
the first clock edge and releases it at the second, before the bench's
reset arrives. No falling edge of rst_n had been seen, so the engine's
asynchronously reset valid registers were cleared only at that first edge,
and the request registers, which have no reset, took their random values
at the same edge. The assertions, armed by that one edge, judged random
requests at the second. They now arm only once rst_n has been low at two
consecutive edges (commit b3bdd8b): the valid registers are cleared at the
first and the request registers take those zeros at the second. A one-edge
start arms nothing, and the bench's reset arms them at 30 ns. All 48 runs
of the synthesized netlist (12 tests from all-ones and three random starts)
then passed in that rebuild, and tests/fft/assert_armed.sh shows that the
bank assertion still stops a run with the schedule fault 'bank' (and fails
when the arming is removed). Every netlist stayed byte-equal, so no layout
changed; the levels miss needed only the partition's run again (run 41).

Run 41, the partition's whole sign-off on the final RTL, took 854 s:

.. code-block:: text

   SIGNOFF PASS rpn_fft: 28 passed; not applicable: frozen, rebuilt, levels,
   goals, faults, record
   figures: setup_slack_ns=0.014881 hold_slack_ns=0.089858 power_mw=92.773
   ir_drop_pct=0.0773 clock_latency_ns=1.489 clock_skew_ns=0.191
   router_violations=0 drc_violations=0 die_area_um2=2810732.4

5 Rebuild of both levels
========================

With the final RTL and the partition LEF's new TopMetal1 blockage, both
levels were built again (run 42, commit f789f19). The partition, rebuilt
from synthesis because its RTL changed, gave a synthesized netlist and a
final DEF and netlist byte-equal to run 35's. The top was rebuilt from
synthesis (its netlist byte-equal too) against the new LEF: the first
route, the repair route and the routed-database step's reroute of 38 nets
each ended with 0 router violations, and each detailed route of the top now
stops the stage if it ends unclean (commit f789f19). The own checks of the
rebuilt top:

.. list-table:: Own checks of the rebuilt top (run 42)
   :header-rows: 1

   * - Check
     - Result
   * - flat timing of both routed levels, every corner and mode
     - setup +0.076 ns (func, slow), hold +0.104 ns (func, fast); across the
       boundary setup +1.085 ns, hold +0.191 ns
   * - register skew over both levels
     - 0.287 ns slow, 0.255 ns typical, 0.243 ns fast; top insertion
       2.000 ns, partition pin 0.738 ns, partition insertion 1.246 ns (slow)
   * - scan flush
     - 16 chains, 15,498 scan flops of the top and 5,792 of the partition
   * - floorplan
     - 0 misses
   * - TM2.bR
     - no TopMetal2 on either level
   * - equivalence to RTL
     - both levels' routed netlists equivalent

The flat timing script stops with an error on negative slack. On the
routed levels it was seen to do so on a bad input: a copy of the func SDC
with clk at 7.9 ns, timed at the slow corner, failed with "negative slack
in func at the slow corner" (worst setup -7.490 ns over 801 endpoints,
from u_regs.averages[10] to u_xspec.xs_accept; why one period change
moved that path so far was not traced, since only the failure was
wanted). On the placed
levels it had been seen to fail on a missing netlist and on a partition
SPEF with 200 nets taken out (derivative placement record, section 4).

6 Clean-checkout sign-off of both levels
=======================================

Run 43 was a ``make signoff`` in a fresh clone at commit 71f04ae with an
empty build folder. It rebuilt and judged the three released revisions
first (each SIGNOFF PASS, 29, 30 and 30 checks, and their netlists and
layouts byte-equal to release 1.2), then the partition and the top:

.. code-block:: text

   SIGNOFF PASS rpn_fft: 28 passed; not applicable: frozen, rebuilt, levels,
   goals, faults, record
   SIGNOFF PASS sirtaki_rpn_b4: 30 passed; not applicable: frozen, rebuilt,
   faults, record
   figures: setup_slack_ns=0.099432 hold_slack_ns=0.014142 power_mw=193.27
   ir_drop_pct=0.39975 clock_latency_ns=2.134 clock_slew_ps=70.757
   router_violations=0 drc_violations=0 die_area_um2=7151040.3

The top's whole run took 28 minutes. Its gatesim check passed all 24
tests on the synthesized and final netlists from all-ones and three random
starts, its levels check read the partition's passing run of the same
checkout, and its equivalence check compared the routed netlist with
scan_en, test_mode and the partition's four scan inputs held at 0. The
LVS compared 230,390 instances, 129,636 nets and 375 ports, with the
partition and the kit's SRAMs as black boxes whose own runs passed.

Hold at the fast corner is +0.014 ns at sign-off against run 40's +0.032
ns: the top's routing changed with the partition LEF's new TopMetal1
opening, and the worst hold path moved. Sign-off records a clock_skew_ns
of 0.398 ns for the top's own tree as it reads it, with no limit; the own
check over the registers of both levels gives 0.287 ns at the slow corner.

The static IR drop is 0.077 % in the partition and 0.400 % at the top,
where sign-off places the worst point at u_fft, 0.477 % in sum against
the 3 % of the requirements (1.5 % for each level in the limits). The
power on the derivative's workload at decimation 2, at the typical corner,
is 92.8 mW in the partition and 193.3 mW at the top, which counts the
partition's 92.8 mW, so the top's own logic and SRAMs take 100.5 mW.

The own scripts of run 43's last step all passed on the derivative: the
four-state reset at B = 4 (outputs known in 153,743 checks), the loop
trace (28,032 rows, latency 8), the engine's unit tests and its ten fault
builds (nine caught by the schedule monitor or the clock gate check, one
stopped by the bank assertion), equivalence of both routed levels, the
floorplan check (0 misses), the register skew over both levels (0.287,
0.255 and 0.243 ns at the slow, typical and fast corners), the scan flush
of all 16 chains, TM2.bR on both GDS files, and the flat timing of both
routed levels (setup +0.076 ns, hold +0.104 ns; across the boundary
+1.085 ns and +0.191 ns). All twelve steps of ``make signoff`` returned 0,
in 11,081 s (3 h 5 min).

That step began by building the top's tree, route, routed-database step
and finish a second time, since the tree stage's stamp hashed the
partition clock reports that the build itself writes, which a clean build
has only after the stamp is read. The stamp now hashes the reports' inputs
(commit 50667d2); the rebuild gave a final DEF byte-equal to run 42's, so
the checks read the layout that the sign-off judged.

CI run 44, a fresh clone at 50667d2 with an empty build folder and an
empty HOME, passed all 41 parts in 2,064 s, with the top's routed layout
checks (894 s) in a lane of their own beside the derivative lane.

7 Open
======

- The outlines are written in the derivative specification (section 8.1)
  as goals for die_area_um2; the locked limits do not hold them yet.
- Sign-off's DRC runs without the kit's extra rules and the density check
  at both levels (``[decks] extra_rules = false``, over 10,000 cells), as
  for the released revisions.
- The partition's mutant survivors (the engine's clock-enable terms, one
  redundant enable term and one crossbar comparator that no schedule
  reaches) and the top's two known survivors stand as recorded in the
  derivative's function record.
- The flat timing check reads each level's one flow extraction (the
  finish stage's SPEF) at every corner, while sign-off extracts each
  corner. Hold at the fast corner is +0.014 ns at sign-off, the least
  margin of any figure, on u_fft/rb_rd_addr[18] into the record buffer's
  g_macro[2] B_ADDR[0]; the flat check gives +0.191 ns for its worst
  boundary hold path. A probe after run 43 gave the same flat script the
  per-corner SPEF files that sign-off wrote for both levels. At the fast
  corner it found that same path at +0.015 ns, one picosecond from
  sign-off, so the flat check's hold figures are optimistic by about
  0.18 ns for want of corner parasitics. At the slow corner the probe read
  setup -0.229 ns inside the partition (31 endpoints in all, TNS
  -1.650 ns, most of them on the twiddle tables' read paths and in unit
  3's butterfly), against +0.015 ns in the partition's sign-off, but it
  also read -0.017 ns on the top's own
  lane A lock path, which the top's sign-off passes at +0.099 ns or more.
  The probe thus does not reproduce sign-off's own timing at the slow
  corner, and its negative figures prove nothing either way; why it
  differs was not traced. Corner parasitics for the flat check, extracted
  by the flow, are the next fix, with hold margin on the read address.
