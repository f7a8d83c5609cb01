.. ============================================================================
.. integration.rst  Integration notes for the chip team
.. ============================================================================

==============================
Sirtaki-RPN integration notes
==============================

1 Block
=======

``sirtaki_rpn`` is one flat hard block in IHP SG13G2 with 23 SRAM macros at
B = 1. It
is delivered in three revisions with the same pins and outline: the base
revision ``sirtaki_rpn``, the functional ECO revision ``sirtaki_rpn_eco``
(section 9), and the metal-only revision ``sirtaki_rpn_eco_m1`` of release
1.2, which is the ECO revision with CAPABILITY.VERSION = 2 and the revision
for production of the ECO function (section 10). The interface description specifies every port and register, and
the specification describes the function, floorplan and clock structure.
Release 2.0 adds the derivative ``sirtaki_rpn_b4`` at four butterfly units,
which section 11 describes with the figures of its own runs.

Measured figures in these notes come from the layouts of release 1.0, both
built by run 9 of the run records at commit cb70389, unless they name
release 1.1, whose layouts run 13 built at commit 5ff8bdc. Release 1.1
changes no port, pin or constraint, and its views pass the same 135 checks
as release 1.0's. Budgets are the specification's limits.

2 Clocks
========

The block has three clock pins, listed in the table below. Every register is
clocked on the rising edge.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 14 14 56

   * - Pin
     - SDC clock
     - Frequency
     - Source
   * - clk
     - clk
     - 125 MHz
     - the ADC rate of 1 GS/s divided by 8
   * - s_axil_aclk
     - axil_clk
     - 62.5 MHz
     - clk divided by 2 from the same source, each rising edge aligned with
       every second rising edge of clk
   * - rd_clk
     - rd_clk
     - 100 MHz
     - asynchronous to both, from the host DMA fabric

Paths between clk and s_axil_aclk are ordinary synchronous paths inside the
block. They are timed with up to 0.3 ns of skew between the two clock pins in
either direction, for setup and for hold. The block's timing views carry no
arc between its own clock pins, so the chip's timing cannot see a violation
of this skew. The chip must therefore deliver every rising edge of
s_axil_aclk within 0.3 ns of the matching rising edge of clk at the block
pins, with either clock leading, at every corner. A divider flip-flop at chip
level delays s_axil_aclk by its clock-to-output time, which must be balanced
against the clk branch to stay inside that window.

The AXI4-Lite ports are timed against s_axil_aclk at the block boundary, so
the AXI4-Lite master must run on s_axil_aclk or on a clock in phase with it.
rd_clk needs no relation to the other clocks, because results reach it
through an asynchronous FIFO.

In scan shift all three clock pins are driven by the tester at 25 MHz and in
phase.

3 Resets
========

Each clock has its own active-low reset pin. Inside the block each reset is
asserted and released on a rising edge of its own clock through a two-stage
synchronizer, so its clock must run for the whole time that the pin is low.
The pins need no timing relation to their clocks in functional operation.
Each reset clears only its own clock domain, and no port accepts a transfer
while the logic behind it is in reset.

The minimum low time of each pin is given in the table below. It holds for
any phase of the pin against its clock and any state of the other domains.
rst_n and rd_rst_n are longer than their synchronizers alone need, because
they must also last until the reset handshake of the readout FIFO has cleared
the pointers on both sides of the clk to rd_clk crossing.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 20 18 30 32

   * - Pin
     - Clock
     - Minimum low
     - Set by
   * - rst_n
     - clk
     - 12 clk cycles (96 ns)
     - readout FIFO handshake
   * - s_axil_aresetn
     - s_axil_aclk
     - 2 s_axil_aclk cycles (32 ns)
     - reset synchronizer
   * - rd_rst_n
     - rd_clk
     - 11 rd_clk cycles (110 ns)
     - readout FIFO handshake

The resets may be asserted alone, together or in any order, and released in
any order. At power-on the chip starts all three clocks, holds the three pins
low for at least their minimum lengths and then releases them. After rst_n
ends the spectrum engine writes its twiddle tables in 6,402 clk cycles
(51 us), as the specification gives in section 3.3, and drops every record
until ENGINE bit 16 reads 1. The
interface description, section 4, gives the first transfer possible on each
port after its reset and what a reset of one domain does to the others.

In test_mode the reset pins drive the register clears directly. The tester
holds them high during scan shift.

4 Port timing
=============

Every functional port except the clocks and resets is registered at its pin.
A port's budget is the part of the clock period that belongs to the chip. For
an input it is the latest arrival at the pin after the clock edge, and for an
output the time that the receiver needs before the next edge. Each budget is
counted from the mean arrival of the clock at the block's port registers, so
the block's own clock insertion delay lies outside it and the chip times its
side against that arrival. The budgets are given in the table below. Those of
the samples, pulse timing, control and results are the specification's
limits, and the others take half a period.

.. list-table:: Port budgets in functional mode
   :header-rows: 1
   :widths: 16 38 14 16 16

   * - Interface
     - Ports
     - Clock
     - Input
     - Output
   * - Samples
     - s_axis_smp_tdata, s_axis_smp_tvalid in, s_axis_smp_tready out
     - clk
     - 3.2 ns
     - 4.0 ns
   * - Pulse timing
     - pt_gate, pt_pulse_start, pt_record_start in, pt_valid, pt_lock,
       pt_delay out
     - clk
     - 5.2 ns
     - 5.2 ns
   * - Control
     - s_axil_* except the clock and reset, irq
     - s_axil_aclk
     - 8.0 ns
     - 8.0 ns
   * - Results
     - m_axis_spec_tready in, m_axis_spec_tdata, _tvalid, _tlast, _tuser out
     - rd_clk
     - 4.5 ns
     - 4.5 ns
   * - Scan
     - scan_in[13:0], scan_out[13:0]
     - clk
     - 4.0 ns
     - 4.0 ns
   * - Scan
     - scan_in[14], scan_out[14]
     - s_axil_aclk
     - 8.0 ns
     - 8.0 ns
   * - Scan
     - scan_in[15], scan_out[15]
     - rd_clk
     - 5.0 ns
     - 5.0 ns

The reset pins carry half a period of their own clock (4.0 ns for rst_n,
8.0 ns for s_axil_aresetn and 5.0 ns for rd_rst_n) with a bound of 4.0 ns
from the pin into the block. This keeps the reset wiring short and asks
nothing of the chip. test_mode and scan_en are static and must be 0 in
functional operation.

In scan shift every port has a budget of 10 ns in and out at 25 MHz, a
quarter of the period.

The block's timing assumes an sg13g2_buf_4 driving every input and a load of
10 fF on every output. A weaker driver or a larger load must be covered from
the chip's part of the budget.

5 Pins and outline
==================

The block is a rectangle of 2,433.6 um by 2,562.9 um, fixed at RTL freeze,
and the LEF view gives every pin position. Each interface
sits on the edge beside the logic that registers it, as the table below
shows. Pins on the east and west edges are on Metal3, and pins on the north
and south edges on Metal2.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Edge and position
   * - s_axis_smp_*
     - west edge, north half, next to the alignment lanes
   * - pt_*
     - north edge, west end, above the alignment lanes
   * - s_axil_*, irq, m_axis_spec_*
     - east edge, north part, next to the register bank and the readout
   * - s_axil_aclk, s_axil_aresetn, rd_clk, rd_rst_n
     - east edge, among the ports that they clock
   * - clk, rst_n
     - south edge, at the centre line of the FFT spine, where the clk tree
       is rooted
   * - test_mode, scan_en, scan_in, scan_out
     - south edge, in the opening between the record buffer macros

6 Power
=======

The block has one supply domain with the nets VDD and VSS. The SRAM array
supply is joined to VDD inside the block. The supply pins are the block's
TopMetal1 straps, which run north to south over the whole core, 6.0 um wide
at a pitch of 75.6 um. The block leaves TopMetal2 empty. The chip feeds the
pins from TopMetal2 straps that cross them, and may route over the block on
TopMetal2 only.

The chip's TopMetal2 must keep 5 um between lines where one is wider than
5 um and the two run side by side for over 50 um, in straps and rings too.
This is the kit's rule TM2.bR.

The block's own static IR drop is at most 3% of the supply on each rail, the
specification's limit, with the TopMetal1 supply pins taken as the feed. In a
hierarchy the drops of the levels add, so the chip's own drop up to those
pins, including the drop along TopMetal1 between its TopMetal2 straps, must
fit in the chip's budget beside the block's 3%. Sign-off measured 0.124%
(1.48 mV) on the worse rail in run 9, in both revisions, and 0.076%
(0.92 mV) for the base revision of release 1.1 in run 13 (section 6.2 gives
the drop at on-pulse power).

6.1 Power and pulse duty
------------------------

The power of the block follows the share of samples that arrive with
pt_gate set, the duty d, because the clock gates of release 1.1 stop the
CORDICs and the phase paths' step line between pulses. The sign-off power
of the sustained workload (pulses of 1 us in every 10 us) is 127.0 mW for
the base revision in run 13, against 175.6 mW in release 1.0 (run 9). The
sign-off did not measure the ECO revision's workload, whose case the locked
workload does not reach (README), and the own runs below stand in.

On-pulse and off-pulse power were measured at the typical corner (1.2 V,
25 C) on the final layouts of release 1.0 (run 9) and of both revisions of
release 1.1 (the layouts of run 13), with their extracted parasitics, from
a simulation of the routed netlist without cell delays, so glitch power is
left out (``make onpulse-power``). Each figure covers exactly one record
at decimation 7, 14,336 clk cycles (114.7 us) from the start of record 2
after the record mark, while the spectrum engine transforms the record
before it. The three runs share the workload's settings and signals and
differ in pt_gate only. In the on-pulse run the gate is held at 1. In the
off-pulse run it is held at 1 through the records before and at 0 from 256
cycles ahead of the record, so that the spectrum engine transforms real
phase as in any pulsed measurement. The ECO revision runs its own workload
case. The results are given in the table below.

.. list-table:: Power at the typical corner over one record (mW)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - d in the record
     - Release 1.0
     - 1.1 base
     - 1.1 ECO
   * - on-pulse
     - 100 %
     - 173.4
     - 171.6
     - 171.8
   * - off-pulse
     - 0 %
     - 172.6
     - 122.6
     - 122.6
   * - workload
     - 9.99 %
     - 173.8
     - 129.3
     - 129.5

For release 1.1 the power of a pulsed measurement is

    P(d) = P_off + d (P_on - P_off) = 122.6 mW + d x 49.1 mW

for either revision. The line gives 127.5 mW at the workload's duty,
1.4 % under the 129.3 mW measured for the base (1.5 % under 129.5 mW for
the ECO revision). The record buffer holds the gap-filled phase between
pulses rather than the phase of a continuous pulse, and its SRAMs draw
1.2 mW more in the workload than in either run at a fixed gate. A
continuous measurement (d = 1) draws 171.6 mW, as much as release 1.0.
Release 1.0 draws 172.6 to 173.8 mW at any duty, since its CORDICs and
step line clock in every slot and their inputs toggle as much on the
receiver noise between pulses as on a pulse.

The power of the on-pulse and off-pulse runs is split by group in the
table below. Registers are counted by the unit that their instance name
starts with, and the clock tree holds the tree's buffers and inverters
and the SRAM clock taps.

.. list-table:: Power by group, on-pulse and off-pulse runs (mW)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Group
     - 1.0 on
     - 1.0 off
     - 1.1 on
     - 1.1 off
     - ECO on
     - ECO off
   * - registers u_lane_a
     - 12.5
     - 13.2
     - 12.4
     - 13.1
     - 12.4
     - 13.1
   * - registers u_lane_b
     - 12.3
     - 13.2
     - 12.3
     - 13.0
     - 12.4
     - 13.0
   * - registers u_cordic_a_stim
     - 5.5
     - 5.5
     - 5.5
     - 0.2
     - 5.5
     - 0.2
   * - registers u_cordic_a_dut
     - 5.4
     - 5.3
     - 5.4
     - 0.1
     - 5.4
     - 0.1
   * - registers u_cordic_b_stim
     - 5.5
     - 5.5
     - 5.4
     - 0.1
     - 5.4
     - 0.1
   * - registers u_cordic_b_dut
     - 5.4
     - 5.4
     - 5.4
     - 0.1
     - 5.4
     - 0.1
   * - registers u_path_a
     - 7.4
     - 7.3
     - 6.8
     - 2.5
     - 6.8
     - 2.5
   * - registers u_path_b
     - 6.5
     - 6.3
     - 5.8
     - 1.5
     - 5.8
     - 1.5
   * - registers u_record_buf
     - 3.6
     - 3.6
     - 3.6
     - 3.6
     - 3.6
     - 3.6
   * - registers u_fft
     - 12.2
     - 12.2
     - 11.8
     - 11.8
     - 11.8
     - 11.8
   * - registers u_xspec
     - 1.0
     - 1.0
     - 1.0
     - 1.0
     - 1.0
     - 1.0
   * - registers u_readout
     - 1.7
     - 1.6
     - 1.7
     - 1.6
     - 1.7
     - 1.6
   * - registers u_regs
     - 0.1
     - 0.1
     - 0.1
     - 0.1
     - 0.1
     - 0.1
   * - registers, other units
     - 1.7
     - 1.8
     - 1.5
     - 1.5
     - 1.5
     - 1.5
   * - clock tree
     - 30.2
     - 30.2
     - 31.3
     - 21.8
     - 31.3
     - 21.8
   * - clock gates
     - 0.0
     - 0.0
     - 0.1
     - 0.1
     - 0.1
     - 0.1
   * - other logic
     - 41.0
     - 39.1
     - 40.1
     - 29.1
     - 40.2
     - 29.1
   * - SRAM macros
     - 21.3
     - 21.2
     - 21.3
     - 21.2
     - 21.3
     - 21.2
   * - total
     - 173.4
     - 172.6
     - 171.6
     - 122.6
     - 171.8
     - 122.6

The sign-off power averages the whole bench run, from reset and the
twiddle generation to the idle tail, so it is not comparable with these
one-record figures group by group.

6.2 Static IR drop at on-pulse power
------------------------------------

The static drop at the on-pulse power is given in the table below. Every
node on the TopMetal1 supply pins is an ideal source, and the grid is
solved with the kit's sheet and via resistances. The worst VDD pin is an
input buffer of s_axis_smp_tdata at the west edge, outside the westmost
TopMetal1 strap, and the worst VSS pin lies beside the spectrum engine.

.. list-table:: Static IR drop at on-pulse power, typical corner
   :header-rows: 1
   :widths: 16 28 28 28

   * - Net
     - Release 1.0, 173.4 mW
     - 1.1 base, 171.6 mW
     - 1.1 ECO, 171.8 mW
   * - VDD
     - 1.61 mV (0.134 %)
     - 1.06 mV (0.088 %)
     - 1.06 mV (0.088 %)
   * - VSS
     - 1.07 mV (0.089 %)
     - 1.30 mV (0.108 %)
     - 1.30 mV (0.108 %)

Both rails stay far inside the 3 % limit of section 6 at every duty. The
sign-off drop at the workload's power is 0.076 % (0.92 mV) for the base
revision in run 13.

7 Hand-off views
================

Each revision is delivered as one folder of views, built by ``make views``
from the revision's final routed database. ``BUILD`` names the build folder
that holds that database and ``REVISION`` names the revision, so that ``make
views BUILD=build/flow REVISION=sirtaki_rpn`` writes build/flow/views,
``make views BUILD=build/eco/flow REVISION=sirtaki_rpn_eco`` writes
build/eco/flow/views from the ECO layout that ``make eco-layout`` (or ``make
signoff``) builds, and ``make views BUILD=build/eco_m1/flow
REVISION=sirtaki_rpn_eco_m1`` writes build/eco_m1/flow/views from the
metal-only layout that ``make m1-layout`` (or ``make signoff``) builds. The
ECO and metal-only views need their layout built first. ``make views`` also
writes the derivative's folders of section 11.8, and ``make revision-views``
writes the revision's folder alone. Every revision hands over the cell
``sirtaki_rpn``, because the chip swaps one for another. The folder tells
them apart, and so does the name of each Liberty library, which is that of
the revision and the corner (``sirtaki_rpn_slow``, ``sirtaki_rpn_eco_slow``
or ``sirtaki_rpn_eco_m1_slow``).

A view folder holds exactly the files in the table below, and the logs of
the sessions that wrote them in logs/.

.. list-table:: Contents of a view folder
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - sirtaki_rpn.gds
     - the routed block with the kit's cell and SRAM layouts merged in, top
       cell sirtaki_rpn
   * - sirtaki_rpn.lef
     - outline, signal pins on Metal2 and Metal3, supply pins VDD and VSS on
       TopMetal1, and one obstruction over the whole outline on each of
       Metal1 to TopMetal1
   * - sirtaki_rpn_slow.lib, sirtaki_rpn_typ.lib, sirtaki_rpn_fast.lib
     - timing model of functional mode at slow (1.08 V, 125 C), typical
       (1.2 V, 25 C) and fast (1.32 V, -40 C)
   * - sirtaki_rpn.v
     - gate-level netlist after layout, with the scan chains stitched and
       without filler cells
   * - sirtaki_rpn_slow.spef, sirtaki_rpn_typ.spef, sirtaki_rpn_fast.spef
     - parasitics extracted from the routed layout, with 1.12, 1 and 0.88
       times the extracted capacitance at slow, typical and fast
   * - sirtaki_rpn_func.sdc, sirtaki_rpn_scan_shift.sdc
     - constraints of each mode, flat

The LEF view blocks every layer that the block uses over its whole outline,
so the chip routes over the block on TopMetal2 only (section 6).

Each Liberty view is written in a session of its own that loads only its
corner and reads only that corner's SPEF file, so that no view takes the
delays of another corner. The views time functional mode with test_mode and
scan_en at 0, so these two pins have no arcs. Scan shift is timed at chip
level with the netlist, each corner's SPEF file and the scan_shift SDC. Each
clock pin carries the insertion delay of the block's clock tree (min and max
clock tree path arcs), which the chip's tree balances against. There is no
arc between the clock pins (section 2).

The arcs hold no clock uncertainty, since the chip's uncertainty on its own
clocks applies at the block's pins. They hold the block's OCV derate of 5 %
in the setup and hold checks of the inputs, but not in the clock-to-output
delays of the outputs. These take the derate that the chip applies to every
cell delay, which must therefore reach the block's instance too. A chip that
exempts the instance from its derate must give it 5 %, for example with
``set_timing_derate -late -cell_delay 1.05 [get_cells u_rpn]`` and the early
0.95 beside it, where u_rpn is the block's instance.

The platform provides one set of extraction rules, at nominal capacitance.
Sign-off times the slow corner with maximum RC and the fast corner with
minimum RC, so the wires of each corner are that extraction with the
corner's capacitance: 1.12 times nominal at slow, nominal at typical and
0.88 times nominal at fast, with the extracted resistance at all three. One
session extracts the routed layout once and writes the three SPEF files,
which carry the scale as the capacitance unit of their header and differ
only in that line. Each session that writes a view reads the unit of its
corner's file back and stops on another corner's. The chip reads each
corner's own file at that corner.

The timing views and the SDC are written without driving cells at the
inputs, since the chip's constraints set them. Each mode's SDC is written
flat by the layout tool from the project's constraints, and its port delays
refer to the clock pin of the block register nearest the mean clock arrival
(section 4).

7.1 Checks of the views
-----------------------

``make revision-check-views``, with the same ``BUILD`` and ``REVISION``,
reads each view as the chip reads it and holds it to the routed layout, and
``make check-views`` runs it and its bad-input cases (below) beside the
derivative's checks. It fails on any miss, on a file that is missing, empty
or not a view, and on any view or tool that it cannot read. It passed all
143 checks on the views of release 1.2's base layout in run 54, and on
those of release 2.1's base, ECO and metal-only layouts, which runs 59, 68
and 69 sign off. The views of
runs 9, 13 and 23 were written on the nominal extraction at every corner,
and passed the 135 checks of that time, which held each model to the layout
on that same extraction. The checks and their results are listed in the
table below.

.. list-table:: Checks of the views, run 54 base layout
   :header-rows: 1
   :widths: 12 54 34

   * - View
     - Check
     - Result
   * - LEF
     - Read by the layout tool beside the routed database. The outline equals
       the die. Every layout pin is present with its direction and use, with
       a shape on each of its layers, and each view shape lies inside the
       layout's pin shape on the same layer. The view has no other pin. An
       obstruction covers the outline on every routing layer that the layout
       uses, and no other layer is obstructed.
     - 375 pins, 2,433.6 x 2,562.84 um, Metal1 to TopMetal1 blocked,
       TopMetal2 free
   * - GDS
     - Read by KLayout. One top cell, sirtaki_rpn, whose extent is the LEF
       outline from the origin, and no placed cell without shapes.
     - 83 placed cell layouts
   * - SPEF
     - Each corner's file holds the nets of the layout's own extraction
       (sirtaki_rpn.spef of the final folder), each with its total
       capacitance within 0.1 fF or 0.1 %, and the capacitance unit of its
       header is the corner's scale.
     - 153,078 nets, units 1.12, 1 and 0.88 pF
   * - Netlist
     - Read by the timer with the kit's slow Liberty of the cells and of the
       four SRAM macros, and linked as sirtaki_rpn, without a warning and
       without an instance that lacks a Liberty cell.
     - 151,902 instances
   * - SDC
     - Each mode's file read against the linked netlist. Any warning fails,
       since it names an object that the chip's timer would drop.
     - no warning in func or scan_shift, three clocks each
   * - Liberty
     - Each corner's view linked as the only cell of a top level made from
       the netlist's ports. The library name, every port, the three clock
       pins with their insertion delay arcs, and the minimum period and pulse
       widths at the clock pins. Port timing against the layout, below.
     - minimum period of clk 7.85 ns at slow, against 8.0 ns

Port timing is compared for every port that the func SDC constrains. Each
port is timed at each corner in two sessions, in the layout tool on the
routed database with that corner's SPEF file and the func SDC, and in the
timer on the Liberty view in its top level. Both replace the port delays by
0 ns from the clock's edge at the port and leave the clock uncertainty out,
so that a slack reads directly as the port's setup or hold requirement or as
its longest or shortest delay. The layout session keeps the SDC's derates
and exceptions, except the bound from the reset pins (section 7.2). The
Liberty session applies the same derate as the chip does. A requirement that
differs by more than 50 ps fails, as does a check timed in one session only.
The results are given in the table below. The 23 checks that neither session
times are the ten unread address and protection inputs and the hold side of
the three reset pins.

.. list-table:: Port timing of the Liberty views against the layout, run 54
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - Port checks compared
     - Largest difference
   * - slow
     - 713
     - 5 ps
   * - typical
     - 713
     - 5 ps
   * - fast
     - 713
     - 3 ps

Two bad inputs are checked with ``make revision-check-views-bad``, and the
check must fail on each. In run 54 the slow SPEF file replaced by the
typical one failed the unit check at the slow corner (19 misses, with port
timing up to 0.29 ns off), and the slow model replaced by the fast one
failed the library name check (21 misses).

The requirements that the views give at the block's pins are summarized in
the table below, setup and longest delay at the slow corner and hold and
shortest delay at the fast corner, each the worst over the interface's ports.
Input times count from the clock's edge at the block's clock pin, setup
before it and hold after it, and output delays run from that edge to the
output pin. They include the block's clock insertion delay.

.. list-table:: Port requirements of the Liberty views, run 54 base layout (ns)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Interface
     - Input setup, slow
     - Input hold, fast
     - Output longest, slow
     - Output shortest, fast
   * - Samples
     - 1.199
     - 0.603
     - 3.549
     - 1.239
   * - Pulse timing
     - -0.736
     - 0.603
     - 4.060
     - 1.201
   * - Control
     - 1.086
     - 0.595
     - 3.868
     - 1.035
   * - Results
     - 1.384
     - 0.010
     - 1.625
     - 0.432

The checks leave some properties to others. The GDS shapes are checked by
the DRC and LVS of sign-off on the final GDS, which the view copies. The
SPEF files are held to the layout's extraction net by net, but their
resistances and coupling enter the checks only through the Liberty
comparison, and the LEF's antenna figures are not compared. The netlist is
linked with the slow Liberty only, whose cells are those of the other
corners. Scan shift has no Liberty view, so its port timing is not compared.
Access of the chip's router to the pins under the obstruction is not tried.

7.2 Path exceptions left out of the Liberty views
-------------------------------------------------

The layout tool writes the Liberty views from the func SDC and leaves out
every path exception that ends (-to) or passes (-through) inside the block,
and also the bound from each reset pin. The func SDC has no multicycle path
and no exception with -through. Its exceptions, what the views do with each
and what that costs the chip are listed in the table below.

.. list-table:: Exceptions of the func SDC in the Liberty views
   :header-rows: 1
   :widths: 32 16 32 20

   * - Exception
     - In the views
     - Cost at the block's ports
     - Chip SDC
   * - set_max_delay 6.0 to the delay, lock sum, lock sample and lock
       registers of both lanes, the reserve of stage E8 (specification,
       section 3.1.3)
     - left out
     - none at any corner, since no port path ends at these registers. The
       layout session keeps the bound and agrees with the views within 5 ps
       (run 54).
     - nothing
   * - set_max_delay 8.0 -ignore_clock_latency, and set_false_path -hold,
       between the readout FIFO's clk registers and the rd_clk registers
       that take them (synchronizer first stages and the stream's output
       registers), and back
     - left out
     - none, since these paths run between registers inside the block
     - nothing
   * - set_max_delay -ignore_clock_latency from rst_n (8.0), s_axil_aresetn
       (12.0) and rd_rst_n (9.0), the pin's budget and the bound of 4.0 ns
       inside the block
     - left out, and replaced by a recovery check of the pin against its
       clock
     - the recovery checks of the reset pins at every corner, which
       sign-off does not apply (table below)
     - set_false_path to the three reset pins where the reset source is
       unrelated to the block's clocks
   * - set_false_path -hold from the three reset pins
     - carried, no hold arc
     - none
     - nothing

The bound from each reset pin keeps the reset wiring inside the block short
and is met there, so it asks nothing of the chip (section 4). In its place
the views give each reset pin the recovery check of its synchronizer against
the pin's own clock, which sign-off does not apply because the bound
replaces it. The checks are given in the table below as the time before the
clock's edge at the pin by which the pin must have changed (a negative time
is after the edge). They are looser than the pins' budgets of section 4 at
every corner, so a chip that meets those budgets meets them and loses no
timing. A chip that drives a reset from a source unrelated to the block's
clocks sees each check as a crossing, and takes it off with
``set_false_path -to [get_pins {u_rpn/rst_n u_rpn/s_axil_aresetn
u_rpn/rd_rst_n}]``, where u_rpn is the block's instance.

.. list-table:: Recovery checks of the reset pins in the Liberty views, run 54 (ns)
   :header-rows: 1
   :widths: 25 21 18 18 18

   * - Pin
     - Clock
     - Slow
     - Typical
     - Fast
   * - rst_n
     - clk
     - -1.375
     - -0.903
     - -0.632
   * - s_axil_aresetn
     - axil_clk
     - -1.484
     - -0.916
     - -0.619
   * - rd_rst_n
     - rd_clk
     - 0.682
     - 0.372
     - 0.201

7.3 Timing of the layout on each corner's wires
-----------------------------------------------

``make corner-timing``, with the same ``BUILD`` and ``REVISION``, times the
routed layout on each corner's SPEF file of the view folder, with the kit's
own cell and SRAM Liberty (cells of revision 0.1.4) that the flow and the
views load. It runs one session for each corner in func and in scan_shift
mode, with that mode's constraints and their driving cells, and writes the
worst setup and hold slack, the TNS and the end points of each worst path to
checks/corner_timing/corner_timing.rpt in ``BUILD``. It fails on any negative
slack, on a driver without parasitics other than a constant or unconnected
one, and on a SPEF file that is missing or whose capacitance unit is not its
corner's. Each run also gives it the nominal extraction as the slow
corner's wires, which it must refuse.

Release 1.2's base layout has positive slack at every corner and mode on
these wires (run 54), as the table below gives. TNS is 0 in all six
sessions.

.. list-table:: Slack of the base layout on each corner's wires, run 54 (ns)
   :header-rows: 1
   :widths: 14 10 10 10 56

   * - Mode
     - Corner
     - Setup
     - Hold
     - Worst setup path
   * - func
     - slow
     - 0.154
     - 0.310
     - u_lane_a.u_detector.carry_e6[1] to step_e7[0]
   * - func
     - typical
     - 1.426
     - 0.160
     - u_pulse_report.pt_delay[5] to the output pt_delay[5]
   * - func
     - fast
     - 1.853
     - 0.082
     - u_pulse_report.pt_delay[5] to the output pt_delay[5]
   * - scan_shift
     - slow
     - 1.618
     - 0.310
     - rst_n to the reset of u_lane_b.ref_phase_q[1]
   * - scan_shift
     - typical
     - 4.820
     - 0.160
     - rst_n to the reset of u_lane_b.ref_phase_q[1]
   * - scan_shift
     - fast
     - 6.706
     - 0.082
     - rst_n to the reset of u_lane_b.dut_line[319]

The worst hold path of every session runs from a bank_data register of the
spectrum engine's memory into an SRAM data input (A_DIN). At nominal
capacitance the same layout's func setup slack at slow is 0.319 ns and its
hold slack at fast 0.111 ns (final stage report of run 54), so the corner
capacitance takes 0.165 ns of setup and 0.029 ns of hold from them.
Sign-off times the cells with the platform's copies of revision 0.1.3, so
its slacks differ from these.

The layouts of release 2.1 give the figures below on the same wires, with
TNS 0 in every session. The ECO stage times and repairs the new logic of
the ECO revision on these wires too, and the metal-only revision keeps
that layout's cells.

.. list-table:: Slack of the release 2.1 layouts on each corner's wires (ns)
   :header-rows: 1
   :widths: 22 13 13 13 13 26

   * - Layout
     - Setup, func, slow
     - Hold, func, fast
     - Setup, scan_shift, slow
     - Hold, scan_shift, fast
     - Worst setup path
   * - sirtaki_rpn
     - 0.147
     - 0.084
     - 1.291
     - 0.084
     - lane B carry_e6[3] to step_e7[0]
   * - sirtaki_rpn_eco
     - 0.115
     - 0.084
     - 1.283
     - 0.084
     - lane B carry_e6[12] to step_e7[0]
   * - sirtaki_rpn_eco_m1
     - 0.115
     - 0.084
     - 1.283
     - 0.084
     - lane B carry_e6[12] to step_e7[0]

8 Scan
======

Every flip-flop is a mux-D scan flip-flop. The 16 chains are stitched in
layout after the first placement, so the RTL ties scan_out low and only the
layout netlist holds the chains. Each chain stays inside one clock domain, as
the table below gives, so no lockup latch is needed. A synchronizer's first
stage is always followed in its chain by its own second stage.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Clock
     - Length in the first placement
   * - 0 to 13
     - clk
     - 1,291 to 1,297 registers each
   * - 14
     - s_axil_aclk
     - 217 registers
   * - 15
     - rd_clk
     - 99 registers

Shift runs at 25 MHz on all three clocks with test_mode and scan_en at 1.
test_mode opens every clock gate and lets the reset pins reach the register
clears directly, and scan_en selects the scan input of every flip-flop. One
load of the longest chain, 1,297 flip-flops, takes 51.9 us. The SRAM macros
have their BIST inputs tied inactive inside the block, so the chip has no
direct test access to them.

9 ECO revision
==============

The functional ECO makes each alignment loop hold its delay for the first 4
on-pulse samples after each rising gate edge and take half its step for the
next 12, to reject amplifier turn-on transients. The specification, section
3.1.11, gives the exact rule. The ECO is delivered as the second revision
``sirtaki_rpn_eco``. It is made on the routed database of the base revision
with the macros and the clock tree frozen, so its pins, outline, supply pins
and register map are those of the base revision. Only its views differ, and
the chip must time and verify it with its own Liberty, netlist and SPEF. Both
revisions are signed off against the same limits.

pt_delay and the DELAY register therefore follow the loop differently in the
ECO revision. A pulse of 4 or fewer gated samples leaves them unchanged, and
a pulse of 5 to 16 gated samples moves them by half steps only. A slot
without a sample has its gate off, so a gap in the sample stream inside a
pulse starts the hold again. The interface description of the ECO revision
gives the rule in its section 6.1.

No port, register address, reset value or clock changes. The ECO adds one
5-bit counter (pulse_count) to each lane, on spare scan flip-flops that were
already in the base revision's scan chains 7 and 8, so the chain lengths and
the shift time stay as section 8 gives. The counter is not visible in the
register map, and CAPABILITY.VERSION reads 1 in both revisions, so software
cannot tell them apart by a register. A system that needs to know must keep
the revision in its own records. The metal-only revision of section 10 is
the ECO revision with VERSION = 2, and it is the one for production of the
ECO function.

The revision is chosen by the view folder that the chip reads, since both
hand over the cell ``sirtaki_rpn``. The base revision updates the loop from
the first gated sample of a pulse. The ECO revision ignores the first 4
and takes half steps for the next 12, so its loops need pulses of more than
16 gated samples to take full steps. The table below gives which views
differ between the two folders.

.. list-table:: Views of the two revisions
   :header-rows: 1
   :widths: 30 70

   * - View
     - ECO revision against the base
   * - LEF
     - equal in pins, outline and obstructions
   * - GDS
     - differs inside the two lanes' update logic only, with 132 cells added
       and 36 spare gates and 10 spare flops reconnected (release 1.1: 138
       cells added)
   * - Netlist
     - 132 more instances (release 1.1: 138), and 10 spare flops renamed to
       u_lane_a.pulse_count[0] to [4] and u_lane_b.pulse_count[0] to [4]
   * - SPEF
     - each corner's file differs on the 219 nets that the ECO stage routed
       (release 1.1: 215)
   * - Liberty
     - library names sirtaki_rpn_eco_slow, _typ and _fast, port timing
       within 0.03 ns of the base's (the most at s_axis_smp_tdata[62]'s
       setup at slow), and a clk minimum period of 7.885 ns at slow
       against the base's 7.853 ns
   * - SDC
     - the func SDC lacks the base's 6 ns bound on the lanes' update
       registers (specification, section 8.1.3), and scan_shift is equal

10 Metal-only revision
======================

The metal-only revision ``sirtaki_rpn_eco_m1`` of release 1.2 is the ECO
revision with CAPABILITY.VERSION = 2 in bits 11:8, so CAPABILITY reads
0x0000_0201 at B = 1 (0x0000_0204 at B = 4) where the other two revisions
read 0x0000_0101 (0x0000_0104), and software can tell it from both. It
runs the ECO revision's loop rule of section 9 and is the revision for
production of the ECO function. The base revision and the ECO revision stay
as released in 1.1.1.

The revision is made on the ECO revision's final layout with metal and via
masks alone (specification, section 8.2). It adds, removes, resizes and
moves no cell, and every cell, filler and SRAM keeps its master, place and
orientation. In the register bank's read data, two AND-OR-invert gates
exchange inputs and two NAND gates take each other's input, so that the
CAPABILITY hit reaches read data bit 9 instead of bit 8. Eight nets are
routed again, on Metal1 to Metal3. The masks Metal1, Via1, Metal2, Via2 and
Metal3 change; every base layer and Via3 to TopMetal2 stay those of the ECO
revision, which the sign-off's frozen check holds against the ECO layout.
Pins, outline, supply pins, the clock tree, the scan chains and every
constraint are those of the ECO revision.

Firmware reads CAPABILITY.VERSION to choose the loop rule that it drives:

.. list-table:: Revisions, view folders and VERSION
   :header-rows: 1
   :widths: 22 30 24 8 16

   * - Revision
     - View folder (``make views``)
     - Liberty libraries
     - VERSION
     - Use
   * - ``sirtaki_rpn``
     - build/flow/views
     - sirtaki_rpn_slow, _typ, _fast
     - 1
     - base loop rule
   * - ``sirtaki_rpn_eco``
     - build/eco/flow/views
     - sirtaki_rpn_eco_slow, _typ, _fast
     - 1
     - ECO loop rule, release 1.1.1 parts
   * - ``sirtaki_rpn_eco_m1``
     - build/eco_m1/flow/views
     - sirtaki_rpn_eco_m1_slow, _typ, _fast
     - 2
     - ECO loop rule, production

VERSION = 1 therefore leaves the loop rule open between the first two
revisions, as section 9 says, and VERSION = 2 names the ECO rule.

The metal-only revision's views, made by ``make views
BUILD=build/eco_m1/flow REVISION=sirtaki_rpn_eco_m1`` from the layout that
``make m1-layout`` built at commit d6e646b (run 23 of the run records),
passed all 135 checks of ``make check-views``, as the views of the other two
revisions made in the same run did. These views were written on the nominal
extraction at every corner (section 7.1). ``make m1-compare-views`` then
compared them with the ECO revision's views of that run; the table below
gives its result.

.. list-table:: Views of the metal-only revision against the ECO revision, run 23
   :header-rows: 1
   :widths: 30 70

   * - View
     - Metal-only revision against the ECO revision
   * - LEF
     - the same lines, pins, outline and obstructions; only the supply
       pins come first in the file
   * - GDS
     - differs on Metal1, Via1, Metal2, Via2 and Metal3 in the register
       bank only
   * - Netlist
     - the same 152,040 instances with the same masters; 8 pin connections
       differ, on u_regs._0984_ (A1, A2, B2), u_regs._0995_ (A2, B1, B2),
       u_regs._0987_ (C) and u_regs._0997_ (C)
   * - SPEF
     - at nominal capacitance, the 8 rerouted nets gain 5.7 to 22.6 fF
       each and 265 neighbouring nets change by 1.8 fF at most through
       coupling
   * - Liberty
     - library names sirtaki_rpn_eco_m1_slow, _typ and _fast; the port
       timing of all 713 port checks within 1 ps of the ECO revision's at
       each corner
   * - SDC
     - equal, func and scan_shift

11 Derivative sirtaki_rpn_b4
============================

The derivative ``sirtaki_rpn_b4`` of release 2.0 is the base revision's
function, pins and register map at BUTTERFLIES = 4, with 24 SRAM macros. Its
spectrum engine is hardened as the partition ``rpn_fft``, placed as the
instance u_fft against the east edge, so the block is built and signed off
in two levels. The partition passed sign-off with 29 checks in run 48 (setup
+0.130 ns at the slow corner, hold +0.091 ns at the fast corner), and the
top passed with 30 checks in run 51 (+0.129 ns and +0.106 ns), its levels
check reading run 48. Both layouts were built at commit a076293, the
partition's by run 47 and the top's by run 49, from the RTL frozen at commit
b3bdd8b. The derivative specification describes the partition, its boundary
and both floorplans.

The derivative hands over the cell ``sirtaki_rpn``, as the released
revisions do, with the Liberty libraries ``sirtaki_rpn_b4_slow``, ``_typ``
and ``_fast``. Its outline and the positions of some pins differ from
theirs, so it does not drop into a floorplan made for release 1.2. The
released revisions stay as released in 1.2.

11.1 Changes for the chip
-------------------------

The table below sets the derivative against the revisions of release 1.2.

.. list-table:: sirtaki_rpn_b4 against release 1.2
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Release 1.2
     - sirtaki_rpn_b4
   * - Butterfly units
     - 1
     - 4
   * - CAPABILITY
     - 0x0000_0101, or 0x0000_0201 in ``sirtaki_rpn_eco_m1``
     - 0x0000_0104
   * - Smallest decimation that drops no record
     - 7
     - 2
   * - Structure
     - one flat block
     - top with the hardened partition rpn_fft as u_fft
   * - Die
     - 2,433.6 x 2,562.9 um
     - 2,591.5 x 2,759.4 um (7,151,040 um2)
   * - Pins
     - 375 (section 5)
     - the same 375, with clk, rst_n and the test ports moved (section
       11.2)
   * - Supply pins
     - TopMetal1 straps over the whole core height
     - TopMetal1 straps, interrupted over the partition (section 11.4)

CAPABILITY reads 0x0000_0104, with VERSION = 1 in bits 11:8 and
BUTTERFLIES = 4 in bits 2:0, as the derivative specification gives in
section 1. Firmware tells the derivative from every revision of release 1.2 by
BUTTERFLIES. The derivative runs the base revision's loop rule of section 9,
so firmware that reads BUTTERFLIES = 4 drives the base rule.

A record pair arrives every 2,048 x D cycles at decimation D. At four units
the engine takes one every 3,664 cycles, inside the limit of 3,916 cycles,
and 2,048 x 2 = 4,096 covers that limit, so the smallest decimation that
drops no record is 2 (derivative specification, section 2). This is also the
lower end of the DECIMATION register's range, 2 to 256, which is the same at
every B, and its reset value is 2. A write of 1, as of any value outside the
range, is answered with SLVERR, raises EXE in the ESR and leaves every bit
of DECIMATION unchanged (interface description, sections 8.2 and 9.2). Every
decimation that the register accepts is therefore within the engine's
throughput.

The interface description gives the same ports and resets for every B, and
the same registers apart from CAPABILITY, and the top is timed with the base
revision's constraints. The clocks, the relation between clk and s_axil_aclk
at the pins, the resets and the port budgets, driving cell and load of
sections 2 to 4 hold unchanged.

11.2 Pins and outline
---------------------

The die is 2,591.5 um by 2,759.4 um (2,591.52 by 2,759.40 um in the LEF
view), fixed at the derivative's RTL freeze (derivative specification,
section 8.1). Sign-off holds its area as a goal of 7,146,000 to 7,156,000
um2, which it passed in run 51. The partition, 1,749.6 um by 1,606.5 um,
stands against the east edge from y = 578.3 um to 2,184.8 um, between the
record buffer in the south band and the cross-spectrum pair in the north
band (floorplan check, run 49).

The pins are the base revision's 375, with the same names and directions.
The floorplan places each interface on the same edge as the base's does,
with the pins of the east and west edges on Metal3 and those of the north
and south edges on Metal2. The core clock, its reset and the test ports move
from the centre line of the FFT spine and the opening between the record
buffer macros to the channel between the west band and the partition, which
carries them north. Every position in the table below is taken from the LEF
view of run 49's layout and counts from the die's lower left corner.

.. list-table:: Pin positions
   :header-rows: 1
   :widths: 36 12 52

   * - Ports
     - Edge
     - Position
   * - s_axis_smp_*
     - west
     - y = 1,380.5 to 2,596.9 um, the north half
   * - pt_*
     - north
     - x = 233.8 to 690.7 um, above the west band
   * - s_axil_*, irq, m_axis_spec_*, rd_clk, rd_rst_n
     - east
     - y = 2,205.4 to 2,718.7 um, beside the north band
   * - clk, rst_n
     - south
     - x = 750.2 and 773.3 um, at the centre of the channel
   * - test_mode, scan_in[15:0]
     - south
     - x = 713.8 to 747.4 um, west of clk
   * - scan_en, scan_out[15:0]
     - south
     - x = 776.2 to 808.8 um, east of rst_n

11.3 Clocks
-----------

The clk tree of the top reaches the registers of both levels. It takes the
partition's clk pin as a sink whose insertion delay is that of the
partition's own tree, and drives the pin early by that amount, so that the
registers of both levels see the same arrival. The clock check of run 49
reads both routed levels with each corner's parasitics and gives the
arrivals in the table below, in ns from the clk pin.

.. list-table:: Clock arrivals over both levels, run 49 (ns)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Top registers, mean
     - Partition clk pin
     - Partition tree
     - Register skew, both levels
   * - slow
     - 2.030
     - 0.724
     - 1.288
     - 0.274
   * - typical
     - 1.289
     - 0.463
     - 0.813
     - 0.178
   * - fast
     - 0.870
     - 0.316
     - 0.532
     - 0.144

The skew over the 20,974 registers of both levels stays within the design's
0.3 ns at every corner. The chip's tree balances clk against the insertion
delay arcs of the timing views, as in section 7. The arcs of the views
written from run 49's layout are given in the table below for a rising edge
with no transition at the pin. They grow with the transition, for clk at the
slow corner to 1.684 and 2.202 ns at 0.174 ns. Sign-off records a clock
latency of 2.089 ns at clk for the top in run 51.

.. list-table:: Insertion delay arcs of the timing views, minimum to maximum (ns)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Pin
     - Slow
     - Typical
     - Fast
   * - clk
     - 1.593 to 2.111
     - 1.009 to 1.341
     - 0.671 to 0.901
   * - s_axil_aclk
     - 1.885 to 1.940
     - 1.173 to 1.221
     - 0.786 to 0.826
   * - rd_clk
     - 0.429 to 0.457
     - 0.274 to 0.298
     - 0.185 to 0.209

The slow view gives minimum periods of 7.88 ns at clk, 10.21 ns at
s_axil_aclk and 7.85 ns at rd_clk, against periods of 8.0, 16.0 and 10.0 ns.
The partition has clk only, and s_axil_aclk and rd_clk clock the top's
registers alone. The chip keeps s_axil_aclk within 0.3 ns of clk at the
pins, as section 2 requires.

11.4 Supply
-----------

The block has one supply domain with the nets VDD and VSS, and the SRAM
array supply is joined to VDD inside the block. The supply pins are
TopMetal1 straps, 6.0 um wide at a pitch of 75.6 um, running north to south
as in the base. The LEF view holds 57 pin shapes on each rail, as sign-off
counts them in run 51. Eleven lie over the west band and run the whole core
height. The other 46 make 23 columns east of x = 857 um, each split into a
south shape up to y = 575.1 um and a north shape from y = 2,188.1 um.
Between these two shapes each strap runs on over the partition and lies on
one of its 23 supply pins of that rail (sign-off, run 48), but it is not a
pin of the view and the view's obstruction covers it. The chip can therefore
feed these columns only in the south and north bands. The drops below hold
with every pin shape taken as an ideal source, so the chip's TopMetal2
straps must cross both shapes of every column.

Both levels leave TopMetal2 empty. The TM2.bR check of run 49 found no
TopMetal2 layer in either GDS file and behaved as it must on its five test
cases, and the LEF view leaves TopMetal2 free. The chip routes over the
block on TopMetal2 only and keeps to TM2.bR there, as section 6 gives.

Each level's static IR drop is judged with its own TopMetal1 supply pins as
the feed. The partition's current enters the top's grid at its pins, so the
drops of the two levels add. The derivative specification therefore shares
the 3 % of section 6 out, 1.5 % to each level (its section 6). The drops are
given in the table below.

.. list-table:: Static IR drop of both levels
   :header-rows: 1
   :widths: 30 14 28 28

   * - Level
     - Run
     - Static IR drop
     - Limit
   * - rpn_fft
     - 48
     - 0.077 %
     - 1.5 %
   * - sirtaki_rpn_b4, top
     - 51
     - 0.400 %
     - 1.5 %
   * - both levels
     -
     - 0.477 %
     - 3 %

The chip's own drop up to the top's supply pins must fit in the chip's
budget beside the block's 3 %, as in section 6.

11.5 Power
----------

Sign-off measures power at the typical corner on the derivative's own
workload, whose records are taken at decimation 2. The top counts the
partition with the figure of the partition's run, as the table below shows.

.. list-table:: Power on the derivative's workload, typical corner
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - Run
     - Power
   * - rpn_fft
     - 48
     - 92.7 mW
   * - top logic and SRAMs
     - 51
     - 99.6 mW
   * - sirtaki_rpn_b4
     - 51
     - 192.3 mW

Activity comes from a run without cell delays, so glitch power is left out.
The workload differs from that of the released revisions, so these figures
are not comparable with those of section 6.1.

11.6 Timing views and path exceptions
-------------------------------------

The timing views of both levels are written as the released revisions' are.
Each corner's view comes from a session that loads only that corner and that
corner's SPEF file, and is written from the func SDC without drivers at the
inputs, with its arcs built as section 7 describes. The top's views time the
partition through its own timing model of the same corner. Both levels were
closed on the kit's own cell Liberty of revision 0.1.4, which the views also
use. Sign-off times the cells with the platform's copies of revision 0.1.3,
so its slacks lie up to 0.24 ns above the flow's at the slow corner (run
46).

The requirements that the top's views give at the pins are summarized in the
table below, counted as in section 7.1 and including the block's clock
insertion delay. They come from the views of run 49's layout.

.. list-table:: Port requirements of the top's timing views, run 49 layout (ns)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Interface
     - Input setup, slow
     - Input hold, fast
     - Output longest, slow
     - Output shortest, fast
   * - Samples
     - 0.814
     - 0.558
     - 3.282
     - 1.183
   * - Pulse timing
     - -0.355
     - 0.546
     - 3.750
     - 1.155
   * - Control
     - 2.281
     - 0.567
     - 5.059
     - 0.984
   * - Results
     - 2.136
     - -0.100
     - 1.704
     - 0.395

The top's func SDC is the base revision's and holds the same exceptions,
which the views treat as section 7.2 describes. They are listed in the table
below. The partition's constraints set no maximum delay, false path or
multicycle path, so its views leave nothing out. Its rst_n comes from the
top's core reset synchronizer and is timed as a clocked input.

.. list-table:: Exceptions of the top's func SDC in the timing views
   :header-rows: 1
   :widths: 34 16 30 20

   * - Exception
     - In the views
     - Cost at the block's ports
     - Chip SDC
   * - set_max_delay 6.0 to the D pins of the delay, lock sum, lock sample
       and lock registers of both lanes (102 pins), the reserve of stage E8
       (specification, section 3.1.3)
     - left out
     - none, since no port path ends at these registers
     - nothing
   * - set_max_delay 8.0 -ignore_clock_latency, and set_false_path -hold,
       between the readout FIFO's clk registers and the rd_clk registers
       that take them, and back
     - left out
     - none, since these paths run between registers inside the block
     - nothing
   * - set_max_delay -ignore_clock_latency from rst_n (8.0), s_axil_aresetn
       (12.0) and rd_rst_n (9.0)
     - left out, and replaced by a recovery check of the pin against its
       clock
     - the recovery checks in the table below
     - set_false_path to the three reset pins where the reset source is
       unrelated to the block's clocks
   * - set_false_path -hold from the three reset pins
     - carried, no hold arc
     - none
     - nothing

The recovery checks of the reset pins are given in the table below, as the
time before the clock's edge at the pin by which the pin must have changed.
They are looser than the pins' budgets of section 4 at every corner, so a
chip that meets those budgets loses no timing. A chip that drives a reset
from a source unrelated to the block's clocks takes the checks off as
section 7.2 gives.

.. list-table:: Recovery checks of the reset pins in the top's views, run 49 layout (ns)
   :header-rows: 1
   :widths: 25 21 18 18 18

   * - Pin
     - Clock
     - Slow
     - Typical
     - Fast
   * - rst_n
     - clk
     - -1.008
     - -0.669
     - -0.466
   * - s_axil_aresetn
     - axil_clk
     - -0.938
     - -0.584
     - -0.408
   * - rd_rst_n
     - rd_clk
     - 0.332
     - 0.204
     - 0.124

The paths between the two levels lie inside the block, where the chip's
timing cannot see them. The flat timing of both routed levels on each
corner's parasitics (run 50) passed at every corner and mode. Across the
boundary the worst setup is +1.057 ns at the slow corner. The worst hold is
+0.201 ns at the fast corner, from the partition's read address into the
record buffer's SRAMs.

11.7 Scan
---------

Every flip-flop of both levels is a mux-D scan flip-flop, and each level's
chains are stitched in layout after its first placement, so the RTL ties
scan_out low at both levels. The partition holds four chains of 1,448
flip-flops on its own scan ports. Each of chains 0 to 3 of the top runs from
its scan_in port through a share of the top's clk registers into the
partition's scan input, through one partition chain, and out through the
rest of that share to its scan_out port. The top's clk registers are shared
so that all 14 clk chains are 1,498 or 1,499 flip-flops long. The chains
found in the routed netlists of both levels by the scan flush of run 49 are
given in the table below.

.. list-table:: Scan chains, run 49
   :header-rows: 1
   :widths: 16 20 20 22 22

   * - Chains
     - Clock
     - Top flip-flops
     - Partition flip-flops
     - Length
   * - 0, 1
     - clk
     - 51 each
     - 1,448 each
     - 1,499
   * - 2, 3
     - clk
     - 50 each
     - 1,448 each
     - 1,498
   * - 4 to 13
     - clk
     - 1,498 each
     - none
     - 1,498
   * - 14
     - s_axil_aclk
     - 217
     - none
     - 217
   * - 15
     - rd_clk
     - 99
     - none
     - 99

The chains hold all 15,498 scan flip-flops of the top and all 5,792 of the
partition, and every chain passed 3,006 of 3,006 pattern bits in the flush.
Each chain stays inside one clock domain, so no lockup latch is needed, and
a synchronizer's first stage is always followed in its chain by its own
second stage. The partition's scan_en is driven by the top's scan_en tree,
and its test_mode holds the engine's clock gate open in shift.

Shift runs at 25 MHz on all three clocks, in phase, with test_mode and
scan_en at 1, as in section 8. One load of the longest chain, 1,499
flip-flops, takes 60.0 us. The scan_shift SDC of each level gives every port
a budget of 10 ns in and out from the mean clock arrival. At the top each
reset pin also carries a bound of 20 ns from the pin
(-ignore_clock_latency), the readout crossing keeps its exceptions of
functional mode, and the lanes' 6 ns bound does not apply. Scan shift has no
Liberty view. The chip times it with the netlists and corner SPEF files of
both levels and the top's scan_shift SDC, as the flat timing of run 50 did
(setup +1.597 ns at the slow corner, hold +0.080 ns at the fast corner, and
+0.307 ns on the scan path from a top register into a partition flip-flop).

Sign-off's equivalence check compares the top with scan_en, test_mode and
the partition's four scan inputs at 0 and leaves scan_out out of the compare
(run 51). The scan flush proves those pins instead.

11.8 Hand-off views
-------------------

Each level is delivered as one folder of views, built from that level's
final routed database. ``make fft-handoff`` writes the partition's folder
build/fft/handoff and ``make b4-views`` the top's folder build/b4/handoff,
and ``make views`` writes both beside the revision's folder of section 7.
Each folder holds the files in the table below and the logs of the sessions
that wrote them in logs/.

.. list-table:: Contents of the derivative's view folders
   :header-rows: 1
   :widths: 16 42 42

   * - View
     - Top, build/b4/handoff
     - Partition, build/fft/handoff
   * - GDS
     - sirtaki_rpn.gds, the routed top with the kit's cell and SRAM layouts
       and the partition's layout merged in, top cell sirtaki_rpn
     - rpn_fft.gds, the routed partition with the kit's cell and SRAM
       layouts merged in, top cell rpn_fft
   * - LEF
     - sirtaki_rpn.lef, 373 signal pins on Metal2 and Metal3, the supply
       pins on TopMetal1, one obstruction over the outline on each of
       Metal1 to TopMetal1
     - rpn_fft.lef, the abstract that the top was laid out with, 311 signal
       pins on Metal2 and Metal3, Metal1 to Metal5 blocked over the
       outline, TopMetal1 blocked except over its 46 supply pin columns
   * - Liberty
     - sirtaki_rpn_slow.lib, _typ.lib and _fast.lib, libraries
       sirtaki_rpn_b4_slow, _typ and _fast
     - rpn_fft_slow.lib, _typ.lib and _fast.lib, libraries rpn_fft_slow,
       _typ and _fast
   * - Netlist
     - sirtaki_rpn.v, after layout with the scan chains stitched, u_fft an
       instance of rpn_fft without its definition
     - rpn_fft.v, after layout with its four chains stitched
   * - SPEF
     - sirtaki_rpn_slow.spef, _typ.spef and _fast.spef, the top's nets
     - rpn_fft_slow.spef, _typ.spef and _fast.spef
   * - SDC
     - sirtaki_rpn_func.sdc and sirtaki_rpn_scan_shift.sdc, flat
     - rpn_fft_func.sdc and rpn_fft_scan_shift.sdc, flat

The SPEF files carry 1.12, 1 and 0.88 times the extracted capacitance at the
slow, typical and fast corners, as sign-off's corners do, and the chip reads
each corner's own file at that corner. The top's netlist and SPEF files stop
at the partition's pins, so netlist simulation and the timing of scan shift
read the partition's netlist and SPEF files beside them. The partition's
folder also holds every view that another design needs to place rpn_fft as a
hardened block, as the top places it. Such a design lays its TopMetal1
straps on the partition's supply pins (derivative specification, section 6)
and meets the partition's port budgets (derivative specification, section
3.2).

``make fft-check-views`` and ``make b4-check-views`` read each level's views
as the level above reads them and hold them to the routed layout at every
corner, as the checks of section 7.1 do for a revision. Beside those checks
they compare each corner's SPEF file with the layout's and its capacitance
with the corner's, check the GDS pins and labels against the LEF's pins, and
read the top's netlist and views with the partition's timing models.
``make check-views`` runs both beside the revision's checks, with two
bad-input cases for each level. The views of the layouts of runs 47 and 49 passed all
120 checks of the partition and all 147 of the top, with the results in the
table below.

.. list-table:: Checks of the derivative's views, layouts of runs 47 and 49
   :header-rows: 1
   :widths: 20 14 22 22 22

   * - Level
     - Checks
     - Port checks a corner
     - Largest difference, slow, typical, fast
     - Netlist instances
   * - rpn_fft
     - 120
     - 616
     - 5, 2 and 2 ps
     - 60,819
   * - sirtaki_rpn_b4
     - 147
     - 713
     - 4, 1 and 1 ps
     - 129,103

At the top the same 23 port checks as in section 7.1 are timed in neither
session, and in the partition every port check is timed. Each bad-input case
failed on the item that it spoils, as it must: the slow timing model
replaced by the fast one fails the library name check, and the typical SPEF
file replaced by the slow one fails the comparison with the layout's.

The checks leave to others what section 7.1 lists. Sign-off's DRC ran on
both levels without the kit's extra rules and the density check, which its
configuration leaves off for a design of this size (runs 48 and 51). At the
top, sign-off's DRC and LVS treat rpn_fft as a black box, whose own run
passed.
