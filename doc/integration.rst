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
is delivered in two revisions with the same pins and outline, the base
revision ``sirtaki_rpn`` and the functional ECO revision ``sirtaki_rpn_eco``
(section 9). The interface description specifies every port and register, and
the specification describes the function, floorplan and clock structure.

Measured figures in these notes come from the whole sign-off run of the
frozen layout (run 7 of the run records), which ended SIGNOFF PASS. Budgets
are the specification's limits.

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
fit in the chip's budget beside the block's 3%. Sign-off measured 0.067%
(0.80 mV) on the worse rail.

7 Hand-off views
================

The views listed below are delivered for each revision. ``make views``
builds them from the final routed database of the revision. Each Liberty
view is written in a session of its own that loads only its corner, so that
no view takes the clock-to-output delays of another corner. The timing views
and the SDC are written without driving cells at the inputs, since the
chip's constraints set them, and the SDC of each mode is written flat by the
layout tool from the project's constraints. Path exceptions with -through or
-to are left out of the Liberty views, which makes them slightly
pessimistic.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 14 60 26

   * - View
     - Content
     - One for each
   * - GDS
     - the routed block with the kit's cell and SRAM layouts merged in
     - revision
   * - LEF
     - outline, signal and supply pins, and the layers used up to TopMetal1
     - revision
   * - Liberty
     - timing model of the block, with no arc between its clock pins
     - revision and corner (slow 1.08 V 125 C, typical 1.2 V 25 C, fast
       1.32 V -40 C)
   * - Netlist
     - gate-level Verilog after layout, with the scan chains stitched
     - revision
   * - SPEF
     - parasitics extracted from the routed layout
     - revision
   * - SDC
     - constraints of the mode func or scan_shift, flat
     - revision and mode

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
     - about 1,490 registers each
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
