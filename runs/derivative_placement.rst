.. ============================================================================
.. derivative_placement.rst  First placement of the derivative's two levels
.. ============================================================================

===========================================================
Runs 30 and 31: placement of rpn_fft and sirtaki_rpn_b4
===========================================================

1 Purpose
=========

The derivative's plan fixes both floorplans from the data flow and sizes
each outline at 62 % starting utilization. These runs take both levels from
synthesis to placement, with scan flops swapped and stitched, the clock
gates in place and the constraints of every mode, to judge the plan at
placement and global route before any clock tree or routing. The goal was
placed timing at the slow corner, with 5 % OCV and the clocks' uncertainty,
within 5 % of the 8 ns period (WNS of -0.40 ns or better) at each level and
on the boundary paths.

2 Partition rpn_fft (run 30)
============================

The floorplan gave the figures below, printed by the floorplan stage from
the synthesized netlist (46,855 cells, 5,792 flops).

.. list-table:: Partition outline, run 30
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 1,729.4 x 1,583.8 um
   * - Bank columns
     - 1,360.8 um high, four facing pairs each
   * - Spine
     - 455.5 um
   * - North band (twiddle tables)
     - 200.3 um
   * - Free area
     - 0.656 mm2 spine, 0.375 mm2 bank channels, 0.199 mm2 north band
   * - Starting utilization
     - 62.0 % (0.762 mm2 of cells at scan size over 1.230 mm2)

The core came out taller than the plan's 1.56 mm, because the rows and the
north band are snapped to whole rows, so the spine is narrower than the
plan's 490 um at the same area. Placement left 57,000 standard cells with
the 18 SRAMs (7,148 repair buffers and 3,490 inverters among them), four
chains of 1,448 flops in clk, and no slew, capacitance or fanout violation.

.. list-table:: Placed timing of the partition at the slow corner, run 30
   :header-rows: 1

   * - Group
     - WNS (ns)
     - TNS (ns)
     - Worst path
   * - clk, register to register
     - +0.571
     - 0
     - u_twiddle.twiddle_cos[60] to butterfly 3
   * - inputs to registers
     - +1.229
     - 0
     - rst_n to the reset of u_control.engine_cycles
   * - registers to outputs
     - +1.929
     - 0
     - a butterfly 0 product register to scan_out[0]

The partition's global route after placement, with the released flow's
layer adjustments, left 23,794 tracks of overflow on 13,146 gcell edges,
1,272 of them short of their raw tracks. The map below shows where.

.. image:: b4_fft_congestion.png

The crossbar's congestion lies in the middle third of the spine (y 400 to
1,000 um), where the vertical overflow runs on Metal2 and Metal4 across its
whole width. About 1,360 wires cross the spine at mid-height (route guides:
862 on Metal4, 500 on Metal2), more than the plan's 1,016 because the
butterflies' own operand and result wiring runs north to south beside the
crossbar. That is 119 % of the derated vertical capacity (Metal2 at 35 %
and Metal4 at 85 % of their tracks) and 72 % of the raw tracks. The second
spot is the mouths of the bank channels at the spine's edges, where the
read data turns from Metal3 into the spine; the worst gcell is the east
column's lowest channel mouth at 129 %. The butterflies spill into the bank
channels and the north corners, because at 62 % the spine cannot hold all
of them.

The layout tool's routability estimate found 12,728 first-pass violations
(0.5 a net where they occur), against 17,307 for the released base's
placement, which routed clean. The plan's rule is that the spine widens if
the routing cannot hold its wiring. The outline stays at 62 % for the first
routing of the partition, which decides it.

.. image:: b4_fft_placed.png

3 Top level sirtaki_rpn_b4 (run 31)
===================================

The top was synthesized against the partition's slow model (115,569
cells, 15,482 flops). The floorplan gave the figures below.

.. list-table:: Top outline, run 31
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 2,571.4 x 2,736.7 um
   * - West band
     - 701.5 um, 72.8 % at the start
   * - Channel
     - 100.0 um
   * - Partition
     - 1,749.6 x 1,606.5 um, R0, at x 821.5 um
   * - South band, north band
     - 567.0 um, 563.2 um (55.9 % at the start)
   * - Starting utilization
     - 62.0 % of both levels (2.721 mm2 of cells over 4.390 mm2); 63.3 % of
       the top's own free area

The partition's outline is larger than its cells at 62 % with its SRAM
keep-outs, by its snapped rows and the pin edges, so the top's own cells
start at 63.3 % of the area left to them. All 46 of the partition's
TopMetal1 supply pins are joined to a top strap of their net. The 16 chains
hold 1,499, 1,499 and twelve of 1,498 clk registers (chains 0 to 3 with
1,448 of the partition's and 50 or 51 of the top's), 217 axil_clk and 99
rd_clk registers, and none ends on a synchronizer's first stage.

Three placement trials were read against the congestion map before this
run. The placer and the repair did not see that the partition blocks
Metal1 to Metal5: a tie-high net with 9,352 loads got a buffer tree across
both bands, which drew the axil_clk and rd_clk reset synchronizers to the
south-east and squeezed the crossing nets into the 10 um strip east of the
partition. The tie nets are now kept whole through the timing-driven
placement, the two synchronizers are held in the north band, the east strip
is closed to Metal1 to Metal5, and the chains are ordered band by band so
that their south to north links take the channel.

.. list-table:: Top placement trials, global route overflow
   :header-rows: 1

   * - Trial
     - Nets across the partition
     - Overflow (gcell edges / tracks)
   * - first trial
     - 77
     - 1,809 / 5,992
   * - chains ordered by band
     - 44 before repair
     - 4,183 / 12,608
   * - all fixes, stand-in views
     - clk only
     - 645 / 1,117
   * - run 31, the partition's views
     - clk only
     - 886 / 1,999

The released base's placement gives 3,048 / 9,458 by the same measure. Of
run 31's overflow, the west record pair's pin channel holds 384 / 920 (about
1,500 record buffer cells, 63 % of the channel), the channel 134 / 284, the
cross-spectrum pair's west mouth 155 / 343, the east record pair 73 / 128,
the rest of the north band 30 / 55 and the opening 1 / 1.

.. image:: b4_top_placed.png

.. list-table:: Placed timing of the top at the slow corner, run 31
   :header-rows: 1

   * - Group
     - WNS (ns)
     - TNS (ns)
     - Worst path
   * - clk
     - +0.412
     - 0
     - u_lane_b detector, carry to step
   * - axil_clk
     - +3.812
     - 0
     - s_axil_arvalid to the read data
   * - rd_clk
     - +2.473
     - 0
     - scan_in[15] to the FIFO synchronizer
   * - asynchronous resets
     - +1.574
     - 0
     - core reset synchronizer to lane B
   * - into u_fft, through its model
     - +0.943
     - 0
     - core reset synchronizer to rst_n
   * - out of u_fft, through its model
     - +1.087
     - 0
     - rb_rd_en[0] to the record buffer's sweep

4 Boundary paths, both levels flat
==================================

The flat estimate links the top's placed netlist with the partition's,
reads each level's parasitics estimated from its own placement (the
partition's with -path u_fft), and times each corner in a session of its
own. It was seen to fail on a missing netlist and on a partition SPEF
with 200 nets taken out. The table below gives its figures for run 31 on
run 30.

.. list-table:: Flat estimate of both placed levels
   :header-rows: 1

   * - Check
     - Paths
     - Worst slack (ns)
     - Worst path
   * - setup, slow
     - into u_fft
     - +0.543
     - core reset synchronizer to u_control.engine_cycles reset
   * - setup, slow
     - out of u_fft
     - +1.117
     - u_control.rb_rd_en[0] to the record buffer's sweep
   * - setup, slow
     - all
     - +0.412
     - the top's lane B detector
   * - hold, fast
     - into u_fft
     - +0.310
     - a CORDIC register to a butterfly's scan input
   * - hold, fast
     - out of u_fft
     - +0.237
     - un_bin[3] to the cross-spectrum's bin stage
   * - hold, fast
     - all
     - +0.051
     - u_xspec.avg_busy to u_status.opc_pending

Every group is inside the goal at both levels and across the boundary. The
worst boundary path into the partition is the reset recovery, with 0.54 ns
to spare, and the partition's models treat the reset as a port budgeted at
3.0 ns, which the top's side meets with 0.94 ns to spare. No path called
for an RTL change.

5 Not run
=========

No clock tree was built, so every figure uses ideal clocks with the
partition's planned insertion delay of 0.6 ns in its models, and no level
was routed. Hold is given only from the flat estimate. The whole sign-off
command was not run on either level; its early run passed every check that
it makes at both levels (lock, sdc, constrained, exceptions), with placement
not applicable. The partition's models give its clk pin a minimum pulse
width of 163 to 179 ns, which the top's pulse width report shows as a miss
at u_fft/clk; its cause is open for the first full pass.
