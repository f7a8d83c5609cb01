.. ============================================================================
.. specification.rst  Sirtaki-RPN block specification
.. ============================================================================

==================================================
Sirtaki-RPN pulsed residual phase-noise analyzer
==================================================

1 Design
========

Sirtaki-RPN measures the residual phase noise of two receive paths under
pulsed stimulus. It sits in the baseband ASIC of a signal source analyzer,
between the ADC and down-converter on its west side and the pulse generator on
its north side. Each receive path delivers a stimulus channel and a DUT-output
channel of 16-bit I/Q at one sample per 8 ns cycle, the 1 GS/s ADC rate divided
by 8.

An alignment lane per path delays the DUT channel by an integer and a
fractional delay, which an adaptive loop tracks during each pulse. Four CORDICs
convert the aligned channels to phase. Each path forms the phase difference,
unwraps it on on-pulse samples, fills the gaps between pulses linearly and
decimates by 2 to 256. Records of 2,048 decimated samples of both paths are
packed into one complex record (path A real, path B imaginary) and transformed
by a 2,048-point FFT. The spectra are unpacked, multiplied as A times the
conjugate of B and averaged over a programmed number of records. The averaged
cross-spectrum is scaled and streamed out on a 64-bit AXI4-Stream.

The samples arrive on a 128-bit AXI4-Stream without back-pressure, with the
pulse timing inputs beside them, and the block returns a lock flag and the
integer delay of both lanes after each pulse. An AXI4-Lite slave holds the
settings and an IEEE 488.2 status model whose service request is the irq
output. The interface description specifies every port and register.

The block is one flat level, ``sirtaki_rpn``, in IHP SG13G2. It holds about
110,000 standard cells and, at B = 1, 23 SRAM macros. The parameter
``BUTTERFLIES`` (B, 1 to 4) sets the number of butterfly units of the
spectrum engine and is the block's sizing parameter (section 4). The
functional ECO revision is the configuration ``sirtaki_rpn_eco`` of the same
level (section 8).

The reference model in model/rpn_model is bit-exact for every result and
cycle-exact for the alignment loop, the phase paths and the record buffer.

2 Clocks, modes and resets
==========================

The block has three clocks, listed in the table below with their SDC names.

.. list-table:: Clocks
   :header-rows: 1

   * - SDC clock
     - Port
     - Functional period
     - Scan shift period
     - Relation
   * - clk
     - clk
     - 8.0 ns
     - 40 ns
     - core clock
   * - axil_clk
     - s_axil_aclk
     - 16.0 ns
     - 40 ns
     - same source as clk, rising edges on every second clk edge
   * - rd_clk
     - rd_clk
     - 10.0 ns
     - 40 ns
     - asynchronous to both

Paths between clk and axil_clk are ordinary synchronous paths. The chip may
deliver the two edges up to 0.3 ns apart, so the constraints add 0.3 ns of
inter-clock uncertainty in both directions for setup and hold. A pulse from clk
to axil_clk is held for two clk cycles, so that exactly one axil_clk edge takes
it. Results cross from clk to rd_clk through an asynchronous FIFO with
Gray-coded pointers and two-stage synchronizers.

The two modes are set by the test inputs as the table below gives.

.. list-table:: Modes
   :header-rows: 1
   :widths: 16 12 12 60

   * - Mode
     - test_mode
     - scan_en
     - Operation
   * - func
     - 0
     - 0
     - clocks at their functional periods, reset synchronizers and clock
       gates in use
   * - scan_shift
     - 1
     - 1
     - all three clock ports driven by the tester at 25 MHz and in phase,
       every clock gate open, reset pins driving the register clears directly

Every scan chain stays inside one clock domain, so no lockup latch is needed.

Each clock domain has its own active-low reset (``rst_n``, ``s_axil_aresetn``,
``rd_rst_n``). A reset is asserted and released on an edge of its own clock
through a two-stage reset synchronizer, so that a register of the related
domain never sees an untimed change. The clock must therefore run while the
reset pin is low. Each reset clears only its own domain. The readout FIFO
blocks its far side through a synchronized request before its own pointers are
cleared, so that an empty FIFO never looks full and no stale word is sent. The
minimum reset lengths and the behaviour of every port during and after each
reset are given in the interface description.

3 Units
=======

The units are listed below in data-flow order, with the register bank last.
Each has a section of its own.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Function
     - Macros
   * - rpn_align_lane (2)
     - twelve-sample line, cubic Farrow filter, detector, loop filter, lock
     -
   * - rpn_cordic (4)
     - pipelined vectoring CORDIC, 16-bit I/Q to phase
     -
   * - rpn_phase_path (2)
     - phase difference, unwrap, gating, gap fill, CIC decimation
     -
   * - rpn_record_buf
     - one record pair, gap correction
     - 4 x RM_IHPSG13_2P_512x32_c2_bm_bist
   * - rpn_fft
     - 2,048-point FFT with BUTTERFLIES radix-2 units
     - 16 x RM_IHPSG13_1P_256x48_c2_bm_bist, 2 x RM_IHPSG13_1P_256x32_c2_bm_bist
   * - rpn_xspec
     - unpacking, A times conjugate B, accumulation
     - 2 x RM_IHPSG13_1P_512x64_c2_bm_bist
   * - rpn_readout
     - scaling, clk to rd_clk FIFO, AXI4-Stream master
     -
   * - rpn_regs, rpn_status
     - AXI4-Lite slave, control registers, IEEE 488.2 status model
     -

.. include:: spec_lane.rst

.. include:: spec_phase.rst

.. include:: spec_fft.rst

.. include:: spec_xspec.rst

.. include:: spec_control.rst

4 Throughput
============

A record pair is complete every 2,048 D clk cycles, where D is the
decimation. The spectrum engine must take one record pair per
11,264 / B + 1,100 cycles, the specification's limit on the record period. The
workload run of the top-level testbench measures the period (ENGINE bits 15:0)
and prints it as the figure record_cycles.

The engine is memory based. Stage 1 of a record runs beside the unload of the
spectrum before it. Each later stage issues its first request nine cycles
after the last request of the stage before, so that every read finds the word
that the stage before wrote. The engine period P, from record_done to the
first cycle in which the next record can be taken, is therefore

   P = max(S1 + 9, 1032) + 9 (S + 8) + S,   S1 = 1024 / min(B, 2),   S = ceil(1024 / B)

where S1 and S are the butterfly cycles of stage 1 and of each later stage.
The spectrum engine's section on the record period derives it from the
schedule.

A record is never dropped for lack of the engine when 2,048 D is at least the
record period. The minimum decimation is the smallest D for which 2,048 D
covers the limit, so it holds for any engine that meets the limit. It is
given for each B in the table below, with the engine periods that the back to
back run of the spectrum engine's unit testbench measured at each B.

.. list-table:: Record period and minimum decimation
   :header-rows: 1
   :widths: 10 30 30 30

   * - B
     - Limit (cycles)
     - Engine period P (cycles)
     - Minimum decimation
   * - 4
     - 3,916
     - 3,664
     - 2
   * - 3
     - 4,855
     - 4,524
     - 3
   * - 2
     - 6,732
     - 6,224
     - 4
   * - 1
     - 12,364
     - 11,345
     - 7

The engine alone would take every record at the same decimations, and at
D = 6 for B = 1 as well.

A record is also discarded when its transform finishes while a spectrum is
held for readout, from the end of an average until the handshake of the
frame's last beat has returned to clk (section 3.4). The discard is decided
when the unload falls due, a whole engine pass after the record was taken, so
a frame read out at the stream's full rate never costs a record. A discarded
record raises DDE and counts in DROPPED.

The number of butterfly units is chosen after the first synthesis, as the
value whose cell count lies nearest 110,000. The first synthesis gave
162,547 cells at B = 4 and 130,085 at B = 1 (run record "Trial synthesis"),
so the design uses B = 1, with one twiddle table and a minimum decimation
of 7. The workload run measures record_cycles = 11,345 against the limit of
12,364.

5 Numeric formats
=================

The formats that cross unit boundaries are collected in the table below. All
signed values are two's complement, and each unit's section defines its
internal formats.

.. list-table:: Numeric formats
   :header-rows: 1
   :widths: 18 40 30 12

   * - Quantity
     - Format
     - Scale
     - Section
   * - sample
     - 32-bit word {Q[15:0], I[15:0]}, each part signed 16 bits
     - -32,768 to 32,767 per part
     - 3.1.2
   * - phase
     - signed 16 bits
     - 2^16 per turn (0x4000 = +90 degrees)
     - 3.2.1
   * - delay register
     - unsigned Q4.12, 0x0000 to 0x8000, whole samples [15:12], fraction
       mu [11:0]
     - 4,096 per sample
     - 3.1.2
   * - record word
     - 32 bits {path B[15:0], path A[15:0]}, each part signed 16 bits
     - 2^20 per turn times the gain G, from word 0 of the record
     - 3.2.5
   * - FFT data
     - re and im signed 24 bits each, a bin as 48 bits {im[23:0], re[23:0]}
     - transform of the record divided by 16
     - 3.3
   * - accumulator
     - 64 bits {im[31:0], re[31:0]} per bin, each part signed 32 bits
     - A conj(B) / 2^(15 + L) per record, summed over the average
     - 3.4
   * - result word
     - 64 bits {im[31:0], re[31:0]}, each part signed 32 bits
     - accumulator times SCALE / 2^SHIFT, rounded and saturated
     - 3.4

6 Floorplan
===========

6.1 Regions
-----------

The block is a rectangle in four regions that follow the data flow, as the
sketch below shows. Samples enter on the west edge next to the lanes, the
records collect in the south band, the FFT runs in the centre and the
results leave by the east edge.

::

   north edge: pt_* at the west end
   +---------+-----------------------------------------------------+
   | lanes   | twiddle tables   xspec logic   XS pair   readout,   |  east edge:
   |         |                                          registers  |  s_axil_*, irq,
   |         +-----------+------------------------+----------------+  m_axis_spec_*,
   | CORDICs | bank      | spine: crossbars,      | bank           |  rd_clk, rd_rst_n
   |         | column W  | bank-side registers,   | column E       |
   | phase   |           | butterflies            |                |
   | paths   |           |                        |                |
   | CIC     +-----------+--+------------------+--+----------------+
   |         | RB pair      | opening          | RB pair           |
   +---------+--------------+------------------+-------------------+
   west edge: s_axis_smp_* (north half)
   south edge: clk, rst_n and test ports under the opening

The regions and their contents are given in the table below.

.. list-table:: Regions
   :header-rows: 1
   :widths: 16 84

   * - Region
     - Contents
   * - West band
     - the lanes in the north-west corner next to the sample and pulse pins,
       then the CORDICs, phase paths and CIC, over the full core height
   * - FFT block
     - two columns of four facing pairs of 256x48 banks around a spine that
       holds the crossbars, the bank-side registers and the butterflies
   * - South band
     - a facing pair of 2P 512x32 record buffer macros under each bank
       column, flush with its outer edge, leaving an opening under the spine
       for the stage 1 read path, the clk pin, the clock root and the test
       ports
   * - North band
     - the twiddle tables side by side at the spine's north end, the
       cross-spectrum logic, the 512x64 pair against the north edge and a
       strip along the east edge for the readout and the register bank

6.2 Sizing
----------

The outline is sized so that the standard cells of the netlist, each
flip-flop counted at the size of its scan twin, fill 62% of the core less the
macros and their keep-outs. A keep-out is 20 um beside each macro and off its
pinless edge, and 4 um off its pin edge. The floorplan stage computes the
free area of each region from the macros' positions.

The centre takes the FFT, the record buffer and the top-level glue. Its width
is set by the spine, which is sized for the centre's cells at 62% but is
never narrower than the crossbars' north-south wiring. A cut through the
middle of the bank columns crosses the read data of four banks from each
column, the write data of every butterfly port and the bank addresses and
enables, which is 560 wires at B = 1. On Metal4 at 70% track use they need
384 um, because only Metal5 crosses a macro and it runs east to west. The
north band is sized for its own cells at 62% over the width of the bank
columns and spine, and is never lower than the cross-spectrum pair. The west
band, which holds only logic, takes the rest of the core's free area at 62%.
At B = 1 the spine's floor and the bank channels leave the centre at 45%, so
the west band starts at 72%, and placement runs at a target density of 0.78.

This sizing and the opening under the spine are the fixes of findings R9 and
R10 of the plan review table. A fixed FFT block left the spine too narrow for
its cells and its north-south wiring, and an unbroken south band closed the
spine's south end over the clock root.

The outline below is derived from the frozen netlist (section 9) by the
floorplan stage and fixed with it. The first outline, sized for B = 4 with a
600 um spine and every region at 62%, started at 49.5% on the B = 1 netlist.
The trials that led to this sizing are recorded in the run records.

.. list-table:: Outline at RTL freeze
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Size
     - Starting utilization
   * - standard cells (130,782, scan size)
     - 2.259 mm2
     -
   * - west band width
     - 756.5 um
     - 72.2%
   * - bank column width (each)
     - 636.5 um
     -
   * - spine width
     - 384.0 um
     - centre 45.0%
   * - FFT block height
     - 1,360.8 um
     -
   * - south band height
     - 567.0 um
     -
   * - north band height
     - 612.4 um
     - 61.4%
   * - core
     - 2,413.4 um by 2,540.2 um
     - 62.0% of 3.645 mm2 free
   * - die
     - 2,433.6 um by 2,562.9 um
     -

6.3 Macros
----------

Macros are placed R0 or MX only, never rotated. Every SRAM has its pins on
its south edge in R0, so a lower macro of a facing pair is mirrored (MX) to
turn its pins north toward the upper one. Facing pin edges share an 80 um
channel, and pinless edges keep 20 um to the next macro or to the core edge.
Cells stay 20 um from a pinless edge and 4 um from a pin edge. The channel in
front of the pins stays open, because each SRAM's read data is registered
there. The read data arrives late in the cycle at the slow corner, so its
wire to the register must stay short.

7 Clock, power and test structure
=================================

7.1 Clocks
----------

The clk tree is rooted at the south-centre pin, in the opening under the
spine. Its clusters hold at most eight sinks, for the kit's fanout limit. The
SRAM clock pins are hung on the register tree after it is built, and may be
tapped up to 0.5 ns ahead of the register leaves, since their address setup
is negative. The axil_clk and rd_clk trees are small and enter from the east
edge next to their logic.

Clock gates are instantiated only through ``rpn_clock_gate``, a latch-based
gate with a test enable, and test_mode forces every gate open. The gates are
listed in the table below.

.. list-table:: Clock gates
   :header-rows: 1
   :widths: 28 10 62

   * - Logic gated
     - Gates
     - Enabled
   * - spectrum engine
     - 1
     - while a record, an unload, the twiddle generation or a record_done
       is pending
   * - cross-spectrum datapath
     - 1
     - while a bin is on the unload ports or in the pipeline, and during a
       restart
   * - readout FIFO slots
     - 16
     - in the cycle that writes the slot
   * - control settings
     - 1
     - in the write accept phase, and during reset

7.2 Power
---------

The block has one supply domain with the nets VDD and VSS, and the SRAM
array supply is joined to VDD. Metal1 rails rise by via stacks to TopMetal1
straps 6.0 um wide at a pitch of 75.6 um, which run north to south and are
the block's supply pins. Over the logic Metal5 is left to signals. Over each
SRAM, Metal5 straps 2.0 um wide at a pitch of 18.9 um cross the macro's Metal4
supply columns and join the TopMetal1 straps above. TopMetal2 belongs to the
chip, which feeds the TopMetal1 pins from straps that cross them.

The static IR drop of the block is at most 3% of the supply on each rail,
the specification's limit, with the TopMetal1 supply pins as the feed. The
chip's own drop adds to it. Signals route on Metal1 to Metal5, and clocks on
Metal2 to Metal5.

7.3 Test
--------

Every flip-flop is replaced by its mux-D scan twin (sg13g2_sdfrbp) at the
floorplan stage, and the 16 chains are stitched after the first global
placement. Chains 0 to 13 hold the clk registers, chain 14 the axil_clk
registers and chain 15 the rd_clk registers. Each domain's registers are cut
into strips by x, one chain a strip, and a chain climbs the west half of its
strip and comes down the east half, so that it starts and ends near the south
edge where the scan ports are. A synchronizer's first stage is followed in
its chain by its own second stage, never by the chain's end. Shift runs at
25 MHz.

8 ECO provision
===============

The functional ECO makes each alignment loop hold its delay for the first 4
on-pulse samples after each rising gate edge and take half the step for the
next 12, to reject amplifier turn-on transients. Section 3.1.11 gives the
exact rule, which the reference model applies with ``AlignLane(eco=True)``,
so the same testbench checks both revisions.

The ECO needs a 5-bit counter and a step multiplexer at E8 in each lane,
under 300 cells. The base revision provides for it in three ways. E8 keeps
the setup slack that section 3.1.3 reserves for it. The placement density
around each lane's update logic is kept lower. Spare gates and scan
flip-flops are placed there after global placement.

The ECO is made on the routed database of the frozen base revision. The
macros and the clock tree stay frozen, at most 300 cells are added or moved,
and new flip-flops join existing clock leaves and scan chains. The RTL and
test changes are a patch that the build applies to a copy, so the base
revision's RTL and scripts stay as they are. The revision is signed off as
``sirtaki_rpn_eco`` against the same limits as the base, and keeps its pins,
outline and register map.

9 RTL freeze
============

The RTL is frozen from commit 48977b5, the last change to rtl/, which
settled the phase reference before the loop updates and moved the record
discard to unload time. The frozen netlist at B = 1 holds 130,782 cells, of
which 18,365 are registers, and the outline of section 6.2 is fixed with it.
From the freeze on, a change to the RTL needs a reason from a report, a
review finding or a failing test, and is recorded with that reason. The
functional ECO of section 8 leaves the frozen RTL as it is and is applied as
a patch to a copy.
