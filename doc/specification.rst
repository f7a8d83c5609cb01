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

The requirements count 24 SRAM macros, those of B = 4, where two twiddle
tables each serve two butterfly units. At B = 1 one twiddle table serves the
single unit, so the block holds 23: four record buffer macros, sixteen FFT
banks, one twiddle table and two cross-spectrum banks.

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
spine. It is balanced on wire delays foretold from the kit's extraction
rules, and the design's own target is a spread of the registers' clock
arrivals within 0.3 ns at every corner once routed. The layouts of
release 1.1 spread 0.255 ns at the slow corner and 0.215 ns at the fast
corner (run 13), inside the target. Release 1.0's spread 0.338 ns at the
slow corner. Every net of the tree drives at most seven loads,
one under the kit's fanout limit of eight, so that each can take an SRAM
tap. Every register clock pin must see a slew of at most 150 ps at the
typical corner. The routed-layout repair moves a register that lies over
200 um from its leaf driver to a nearer leaf of the same branch with an
arrival within 30 ps, and sizes up a leaf driver whose loads still see slow
edges.

Each SRAM clock pin is hung on the register tree after it is built. It is
tapped from the net of its read registers' own branch, below their clock
gate, whose arrival lets the macro lead the mean of those registers by
0.2 ns, and it must lead them by 0 to 0.5 ns at every corner, since its read
data arrives late in the cycle and its address setup is negative. The tap
buffer stands next to the driver of that net, so the tree's nets carry one
more input pin and none of the tap's wire. A net of the registers' own phase
takes a buffer as its tap, and a net of the other phase an inverter, which
rises on the net's falling edge. An interim layout of release 1.1 had only
inverted nets near the arrival that the FFT banks need, and the inverter
taps brought its leads back inside the window. In the released layout every
port finds a net of its registers' phase, so every tap is a buffer. A write
port hangs on the same tap cell
as its macro's read port, so that no tree net takes more than eight loads. The axil_clk and rd_clk trees
are small and enter from the east edge next to their logic.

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
   * - CORDIC data (release 1.1, section 7.4)
     - 4
     - while an on-pulse sample enters or is inside the CORDIC
   * - phase difference and gap-fill step line (release 1.1, section 7.4)
     - 2
     - while an on-pulse sample enters or is inside the line
   * - short-gap slope stages (release 1.1, section 7.4)
     - 2
     - while a short gap's head passes the three look-ahead stages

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

Because test_mode holds every clock gate open in shift and in capture, the
logic that forms the gates' enables is not observed by scan: a stuck-at
fault there changes only when a group's clock runs. The enables of release
1.1 (section 7.4) are covered by the clock-gating unit benches instead.

7.4 Clock gating for power (release 1.1)
-----------------------------------------

Release 1.0 drew 175.6 mW on the sustained workload at the typical corner
(sign-off power of run 9, the bench run ``+test=workload``, pulses of 1 us
in every 10 us). Registers took 103 mW, nearly all of it internal power at
the clock pin, and the clock tree 28.2 mW. The CORDICs and the phase paths'
gap-fill line clocked in every slot, although only the slots of on-pulse
samples are ever read from them. Release 1.1 gates those registers and
holds the sustained power to 140 mW or less. This is the one change to the
frozen RTL since section 9's freeze; its reason is that power report, and
the RTL is frozen again once the plan below is built.

Rule of the plan. A gated register may stop only in a cycle in which no
register that will later be read loads through it. Each gated group takes
one clock gate whose enable is the OR of the gate marks of every slot that
the group loads in that edge. A slot that some stage reads is therefore
computed in exactly the cycles and from exactly the values of release 1.0,
and every output, every loop register and the loop latency are unchanged.
The group's clock stops once the last on-pulse slot has left it, a few
cycles after the pulse, and starts again with the first on-pulse slot of
the next pulse. Registers that carry loop state or marks stay on the free
clock.

.. list-table:: Gated register groups
   :header-rows: 1
   :widths: 18 22 30 30

   * - Group
     - Registers (run 9)
     - Enable (clock runs in the edge when)
     - Why nothing it holds is read off-pulse
   * - CORDIC data, one gate in each of the four CORDICs
     - x, y and z of the 17 stages; 3,812 flops, 27.0 mW
     - in_gate, or the gate mark of any of stages 0 to 15 (the slots that
       the 17 stages load)
     - each stage computes from the same sample's stage before it only
       (3.2.1), and the phase path reads the output only with out_gate
       set (3.2.3)
   * - phase difference and gap-fill step line, one gate in each path
     - difference register and the 36 step slots; 1,184 flops, 8.9 mW
     - in_gate, the gate of the difference register, or the gate mark of
       any of line slots 0 to 34
     - off-pulse samples give no step (3.2.3); the fill reads the step of
       slot j only where slot j holds an on-pulse sample (3.2.4), and the
       step at slot 35 only with its gate set
   * - short-gap slope stages, one gate in each path
     - gap length, step, reciprocal, slope and start of the three
       look-ahead stages; 268 flops
     - a gap head with an on-pulse sample ahead of it, or short_1 or
       short_2
     - the fill reads the slope and start only with short_3, three stages
       after a head with an on-pulse sample found (3.2.4)

The alignment lanes stay on the free clock. Their datapath from E1 to E7
feeds the loop registers in every slot, whether the slot is on-pulse or
not: the mu copies of E1 to E4, the detector's sum and carry at E6 and the
step and error at E7 (3.1.3). The trace compare checks those registers
against the model in every cycle, so no stage ahead of them may stand
still. The DUT window of the first on-pulse slot also reaches eleven words
back (3.1.4), all of them off-pulse, and the port gives no warning of a
pulse. The other loop registers stay ungated as well: the delay register,
the lock sum, count and flag and update_gate of each lane (3.1.7, 3.1.8),
the reference average and the last difference of each path (3.2.3), the
unwrapped phase, the fill state, the CIC and the framing (3.2.4 to 3.2.6),
every mark register, and the ECO revision's pulse_count (section 8.1).

A gate for each group rather than one for each stage keeps the tree to 8
new gated branches instead of over a hundred. Its cost is that a group
runs while any of its stages holds an on-pulse slot: for the workload's
pulses of 125 slots in 1,250, a CORDIC runs 141 slots (11.3%) against 125
(10%) and the step line 161. That is under 1 mW of the groups' register
power.

Every gate is an ``rpn_clock_gate`` whose test enable is test_mode, so in
scan_shift and in capture every gated register clocks as before and keeps
its place in its chain. The enables come from reset registers, so a reset
in the middle of a pulse closes every new gate within one cycle. The gated
registers have no reset. They hold whatever they held until the next
on-pulse slot overwrites them, unread, and after reset they are unknown
until then in a four-state simulation.

The clock tree gains 8 gated branches (section 7.1): each is built below its
gate and its gate's clock input is moved up or delayed until the branch's
mean arrival lies within 0.08 ns of the ungated registers', as for the
existing gates. The new crossings between branches are timed as any other
path: free marks into the gated stages, the CORDIC output into the
difference register under another gate, line slot 35 into the free
unwrapped phase and fill_delta, and scan chains that mix gated and free
flops, so hold repair may add buffers on them. Each enable comes from flops
of the same edge, so it changes while the clock is high and the gate's latch
is closed. Its setup is timed to the gate's own clock pin, which the tree
places up to the branch's insertion delay ahead of the leaves, so it has
the period less that delay. The routed-layout sink move of section 7.1
groups leaves by the net below each gate, so a free register never moves
onto a gated leaf. None of the gated groups holds or drives an SRAM, so
every SRAM's enables are as in release 1.0.

The layout of release 1.1 is a new synthesis, placement, tree and routing
at the frozen outline, pins and macro places of section 6. The lanes' RTL
is not touched, so the ECO's spares, the lower density round each lane's
update logic and the counter's clock leaves (section 8.1.5) are planned as
before, and the ECO stage is run again on the new base (section 8.1.8).

Those groups drew 37.5 mW of register power in run 9. If they ran 11 to
13% of the slots, register power alone would fall by about 32 mW, to about
144 mW, so the goal rests on the tree's leaves below the gates and on the
CORDICs' adders, which stop with them. The first gated layout (run 11)
measured 127.7 mW in the sign-off power check, and the released base
revision 127.0 mW (run 13), with the CORDIC registers at 3.4 mW, the phase
paths' at 8.0 mW and the clock tree at 21.3 mW. The on-pulse
power, with every gate open, is 171.6 mW against release 1.0's 173.4 mW
(integration notes, section 6.1).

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

8.1 ECO plan
------------

8.1.1 Logic
~~~~~~~~~~~

Each lane gets a counter ``pulse_count`` at E8 and a step selection between
the E7 step register and the existing delay adder. The counter is 5 bits
wide, is reset to 0 by the lane's rst_n and counts the gated slots at E8.
It runs whatever the state of loop_enable and ref_ready, and it takes the
gate of the slot at E8 (gate_e7) whether or not the slot's smp_valid is 1,
as the base loop does. Its next value is given in the table below.

.. list-table:: pulse_count update at E8
   :header-rows: 1
   :widths: 25 25 50

   * - Gate at E8
     - pulse_count
     - Next value
   * - 0
     - any
     - 0
   * - 1
     - 0 to 15
     - pulse_count + 1
   * - 1
     - 16 to 31
     - 16

The requirement asks for the hold after each gate edge. Only a rising edge
starts a run of gated samples, and no update is taken while the gate is 0,
so the rule is stated for the rising edge alone. Values 17 to 31 never
occur. The table gives them the next value 16 and the full step, as the
model does, so that every state of the register has a defined successor for
equivalence checking.

The half step of the 12-bit step register rounds toward zero. It is formed
as {step[11], step[11:1]} plus step[11] AND step[0], which adds 1 back to a
negative odd step after the shift. It lies between -1,024 and 1,023, and
the table below gives the values that verification must see. A floor would
move the delay by -1 on a step of -1 but by 0 on a step of +1. Under a
constant carrier that walks the delay downward, where it holds still only
because the loop is free of bias (section 3.1.10).

.. list-table:: Half step, examples
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Half step
   * - +1 or -1
     - 0
   * - +3
     - +1
   * - -3
     - -1
   * - +2,047
     - +1,023
   * - -2,048
     - -1,024

The delay register is then loaded as the table below gives, which replaces
the table of section 3.1.7 in the ECO revision.

.. list-table:: Delay register update at E8, ECO revision
   :header-rows: 1
   :widths: 14 14 14 18 40

   * - loop_enable
     - ref_ready
     - Gate at E8
     - pulse_count
     - New delay
   * - 0
     - any
     - any
     - any
     - delay_init, limited to 0x8000
   * - 1
     - 1
     - 1
     - 0 to 3
     - unchanged
   * - 1
     - 1
     - 1
     - 4 to 15
     - delay + half step, limited to 0x0000 and 0x8000
   * - 1
     - 1
     - 1
     - 16 to 31
     - delay + step, limited to 0x0000 and 0x8000
   * - 1
     - 0
     - any
     - any
     - unchanged
   * - 1
     - 1
     - 0
     - any
     - unchanged

The selection is the module ``rpn_lane_eco_step``, placed in each lane
beside the E8 update, and its ports are listed in the table below. The
counter register stays in ``rpn_align_lane``, so its flip-flops are named
u_lane_a.pulse_count[0] to [4] and u_lane_b.pulse_count[0] to [4] in the
netlist. The selected step replaces step_e7 at the input of the existing
adder, and the existing limit follows unchanged. The hold is a zero step,
not a change of the register's enable, because the two differ for register
values above 0x8000. Those never occur, but equivalence checking still
compares them. The lock test and update_gate are not changed.

.. list-table:: rpn_lane_eco_step ports
   :header-rows: 1
   :widths: 26 10 10 54

   * - Port
     - Dir
     - Bits
     - Function
   * - gate_e7
     - in
     - 1
     - gate of the slot at E8
   * - pulse_count
     - in
     - 5
     - present value of the lane's counter
   * - step_e7
     - in
     - 12
     - E7 step register, signed
   * - pulse_count_next
     - out
     - 5
     - next value of the counter
   * - step_selected
     - out
     - 12
     - 0, the half step or step_e7, signed, to the delay adder

The counter runs while the loop is off or waits for ref_ready. A loop that
is enabled, or whose reference settles, in the middle of a pulse therefore
takes the step that the pulse has reached, and the full step from the 17th
gated slot on. A single slot with the gate at 0 inside a pulse clears the
counter and starts the hold again.

At the core's ports a slot without a sample has its gate at 0, because the
top level registers the gate as s_axis_smp_tvalid AND pt_gate. A gap in the
sample stream inside a pulse therefore ends the pulse for the counter, and
the next gated sample starts the hold again. Keeping the pulse open across
such a gap would need a second gate mark through the 15-stage line of each
lane, about 16 flip-flops a lane, so the gap is left to end the pulse. The
interface description of the ECO revision states it in its section 6.1.

Both lanes take the same gate, so their counters always hold the same
value. Each lane still keeps its own counter beside its own update logic,
and synthesis must not merge the two.

8.1.2 Short pulses and the lock test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The delay moves in a pulse of n gated samples as the table below gives,
for a loop that is enabled with its reference settled before the pulse.

.. list-table:: Updates in a pulse of n gated samples
   :header-rows: 1
   :widths: 20 20 20 40

   * - n
     - Held
     - Half steps
     - Full steps
   * - 1 to 4
     - n
     - 0
     - 0
   * - 5 to 16
     - 4
     - n - 4
     - 0
   * - 17 or more
     - 4
     - 12
     - n - 16

A train of pulses of 4 or fewer gated samples never moves the delay, and
pulses of 5 to 16 move it by half steps only. The lock test of section 3.1.8
still takes every gated sample, the held ones included, because the
requirement names only the delay. With such short pulses the lock flag
therefore reports the error of a delay that does not follow it.

8.1.3 Timing
~~~~~~~~~~~~

The change lengthens only the paths into delay_q and the new counter. The
base revision times the update registers against a 6 ns bound (section
3.1.3), so every base layout that passes sign-off keeps at least 2 ns of the
8 ns period on those paths. The ECO revision's constraint patch removes the
bound, so its E8 is timed at the period like every other stage, and the
added delay must fit in the 2 ns.

The step path gains the half step's carry and sum, the multiplexer and the
zero gate. The select path runs from the counter through the decode of
pulse_count < 4 and the select buffers to the multiplexer and the zero gate.
The delays of their cells in the slow Liberty, at 0.15 ns input slew and the
loads given, are listed below.

.. list-table:: Added delay, slow Liberty
   :header-rows: 1
   :widths: 40 32 14 14

   * - Segment
     - Cell
     - Load (fF)
     - Delay (ns)
   * - counter clock to Q
     - sg13g2_sdfrbp_1
     - 20
     - 0.44
   * - decode of pulse_count < 4
     - sg13g2_nor2_1, sg13g2_nand2_1
     - 6
     - 0.29
   * - select buffer, 6 loads and wire
     - sg13g2_buf_2
     - 35
     - 0.23
   * - half step carry, 4 levels
     - sg13g2_and2_1
     - 8 to 15
     - 0.85
   * - half step sum
     - sg13g2_xor2_1
     - 8
     - 0.24
   * - half or full step, select
     - sg13g2_mux2_1, S to X
     - 6
     - 0.30
   * - half or full step, data
     - sg13g2_mux2_1, A0 or A1 to X
     - 8
     - 0.24
   * - zero step
     - sg13g2_and2_1
     - 6
     - 0.19

The full-step select drives 12 multiplexer S pins of 4.6 fF each, about
56 fF before wire, so it is split over two sg13g2_buf_2 of 6 loads each, and
the zero select over two more. Both selects then reach the adder about
1.16 ns after the counter's clock edge, 0.73 ns later than the step
register's output (0.43 ns) reaches it in the base revision. The step path
is longer. The carry into bit i of the half step is the AND of step[11] and
step[0] to step[i], and it must be built as a prefix of four levels (a
Sklansky prefix of 20 two-input gates). A ripple of eleven sg13g2_and2_1
would take about 2.1 ns, and 2.8 ns with the sum, the multiplexer and the
zero gate, more than the reserve. With the prefix the step reaches the adder
about 1.5 ns later than in the base revision, and with 0.1 ns for the longer
wires about 0.4 ns of the reserve is left. The counter's own next state is a
short path from gate_e7 and is checked for hold at the fast corner.

These figures are estimates from the Liberty alone. The cover is the
sign-off timing of the ECO revision with its extracted parasitics, which
reports the worst path from the counter and from step_e7 into delay_q. Two
changes can give back margin if it falls short. The increment can enter the
adder as a carry into bit 0 instead, which takes the carry and sum off the
step path, at the cost of a change in the adder's two lowest cells that
equivalence checking still proves against the patched RTL. Where hold repair
has put delay cells at the delay_q D pins, as in run 7, moving them onto the
delay_init branch gives back about 0.6 ns.

8.1.4 Cells
~~~~~~~~~~~

The estimate in the table below maps the change of one lane onto the kit's
cells. It takes the inverted counter bits from the spare flops' Q_N
outputs, so the counter needs only one inverter. pulse_count < 16 is the
inverse of pulse_count[4] and needs no gate. The step selection is a 2:1
multiplexer between the half step and the step on each bit, followed by an
AND gate on each bit that forces the zero step.

.. list-table:: Cells per lane
   :header-rows: 1
   :widths: 38 44 18

   * - Function
     - Cells
     - Count
   * - pulse_count[4:0]
     - sg13g2_sdfrbp_1
     - 5
   * - clear, increment and saturation
     - 6 nor2, 3 xnor2, 1 nand2, 1 nand2b, 1 o21ai, 1 inv
     - 13
   * - decode of pulse_count < 4
     - nor2, nand2
     - 2
   * - select buffers
     - 4 buf_2
     - 4
   * - half step carry
     - two-input AND gates
     - 20
   * - half step sum, bits 0 to 10
     - xor2 (bit 11 equals bit 10)
     - 11
   * - half or full step, bits 0 to 11
     - mux2
     - 12
   * - zero step, bits 0 to 11
     - and2
     - 12
   * - total
     -
     - 79

Both lanes take about 158 cells, against 40 spare gates and 8 spare flops a
lane (section 8.1.5), so most of the gates are added. A cell is mapped onto
a free spare of its type, and one that finds none is added in a free site
found by query next to its loads. No unchanged cell is moved for it. Spares are reconnected in place and
count as neither added nor moved. Hold repair of the new paths and slew
repair of the reset net (section 8.1.6) can add a few buffers and delay
cells to the count.

A synthesis of the patched copy with the base revision's script and
constraint patch maps the counter's next state onto 13 cells in each lane.
The fan-in cones of delay_q and pulse_count hold 198 cells in lane A and 200
in lane B, against 152 and 142 for the cones of delay_q in the base
synthesis, and the two lanes share no cell of the counter. The same run
changes cells in every other unit as well, 356 cells more over the whole
design, although their RTL is unchanged, so the ECO stage takes only these
cones from it.

8.1.5 Spare cells, clock leaves and scan chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placement stage puts spare gates, spare scan flops and one tie-low and
one tie-high cell beside the update registers of each lane (spare_a_* and
spare_b_*). The spare gates have every input on the lane's tie-low net and
are kept from repair. The table below gives the spares of each lane.

.. list-table:: Spare cells in each lane
   :header-rows: 1
   :widths: 50 50

   * - Cell
     - Count
   * - sg13g2_sdfrbp_1
     - 8
   * - sg13g2_mux2_1
     - 8
   * - sg13g2_nand2_1, sg13g2_nor2_1
     - 6 each
   * - sg13g2_inv_1, sg13g2_and2_1, sg13g2_xor2_1, sg13g2_a21oi_1,
       sg13g2_o21ai_1
     - 4 each
   * - sg13g2_tielo, sg13g2_tiehi
     - 1 each

A larger set of 112 gates a lane was tried. In the middle of the update
registers' room it lengthened the E8 paths by up to 0.4 ns, and spread round
the room's edge its tie-low net of some 250 pins overflowed the global route
next to lane A. The base therefore keeps 40 gates a lane, and the ECO stage
places the cells that find no spare in free sites found by query.

The spare flops take the clock net of the delay register before the tree is
built, so the tree builder hangs them on existing leaves, and they are sinks
of those leaves all the same. No leaf gains a sink in the ECO. The ECO adds
no flop and keeps every scan link, so the chain lengths and the shift time
stay those of the base revision.

The ECO stage finds each lane's spare flops by query, picks the five that
the counter uses, on one clock leaf where possible and nearest the adder
inputs, and names them in its log. The table below gives the connection of
each counter bit. The stage fails unless it finds exactly five counter
registers in each lane of the patched netlist and five free spare flops
beside each lane.

.. list-table:: Counter bits on spare flops
   :header-rows: 1
   :widths: 16 30 54

   * - Bit
     - Register in the patched netlist
     - Spare flop pins
   * - 0 to 4
     - u_lane_a.pulse_count[0] to [4]
     - a spare_a_flop found by query. D from pulse_count_next, RESET_B on
       the lane A reset net, Q and Q_N to the counter logic and the
       selects. CLK, SCD, SCE and the scan link from Q are kept.
   * - 0 to 4
     - u_lane_b.pulse_count[0] to [4]
     - a spare_b_flop found by query, connected as in lane A

Each used flop takes the name of its counter register in the patched
netlist, so that equivalence checking pairs the two by name. If the frozen
check of sign-off counts a renamed instance as added, the spares keep their
names and the equivalence job gets a register map instead.

These names change with every new base layout. Section 8.1.8 gives those of
the released layout.

8.1.6 Reset and scan of the counter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The counter flops stay in the scan chain where they are. Their CLK, SCD and
SCE connections and the scan link from Q are kept, and Q now drives the
counter logic and the selects as well. In the base revision each spare
flop's D is on the lane's tie-low net, through a repair buffer, and its
RESET_B is on the lane's tie-high net (spare_a_high, spare_b_high). The ECO
moves D of the five used flops to the counter's next state and their RESET_B
to the reset net that already clears the lane registers beside them, which
the stage finds by query from the RESET_B pins of the nearest lane registers
(net16862 in lane A and net16537 in lane B in the released layout). That net carries rst_n
of the clk domain after its synchronizer, and the reset pin itself in test
mode, so the counter resets with its lane and stays controllable in scan.
The net gains five loads and its slew is repaired. The unused spare flops
stay on the tie nets.

8.1.7 ECO stage
~~~~~~~~~~~~~~~

The ECO stage works on the routed database of the base revision. Macros,
pins, outline, power grid and clock tree stay frozen, and no clock buffer,
leaf or SRAM tap is changed. The stage runs the steps below.

1. The RTL patch and the constraint patch are applied to a copy of the
   sources. The constraint patch removes the 6 ns bound on the update
   registers from the functional constraints. The copy is synthesized with
   the base revision's script and settings.
2. The new registers (pulse_count of each lane) and the registers whose
   next state changed (delay_q of each lane) are found by name, and their
   fan-in cones are traced by query in both netlists back to step_e7,
   gate_e7, delay_q and the counter. Only these cones are taken from the
   patched netlist.
3. The cones are mapped onto the lane's spare flops and gates, whose
   protection from repair is lifted, with the half step's carry built as in
   section 8.1.3. The adder loads of step_e7 move to the selected step, and
   the scan links of step_e7 stay.
4. D and RESET_B of the used flops are connected as section 8.1.6 gives.
5. Unchanged cells stay locked. A new cell is placed in a free site found by
   query, and only the fillers under new or moved cells are removed and put
   back. The changed nets are routed incrementally, and their slew,
   capacitance and hold are repaired. Antennas are repaired.
6. The netlist is proved equal to the patched RTL, with nothing left
   unproved, and the revision is signed off as ``sirtaki_rpn_eco``.

The ECO revision's sign-off configuration starts its frozen check from the
base revision's final database, keeps ports, pins, outline and clock tree,
and holds cells added plus cells moved to at most 300. A null ECO, the stage
run with the unpatched netlist, must report 0 cells added and 0 moved
before the real change is made. It also shows whether the frozen check
counts fillers. If it does not, the stage may remove and put back every
filler of the block.

8.1.8 ECO as built
~~~~~~~~~~~~~~~~~~

The ECO revision of release 1.1 was made by the ECO stage on the base
layout of run 13 (commit 5ff8bdc). The patched copy's synthesis maps each
lane's rpn_lane_eco_step onto 80 cells (12 inv, 24 nand2, 14 nor2, 3 and2,
9 a21oi, 4 xor2 and 14 o21ai), 65 of them on the way to the adder.
Synthesis builds the half step's carry from NAND and NOR gates rather than
the AND prefix of section 8.1.3. The table below gives what the stage did.

.. list-table:: ECO stage on the base layout of run 13
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Lane A
     - Lane B
   * - spare gates reused
     - 15
     - 15
   * - new cells in free sites
     - 65
     - 65
   * - spare flops renamed to pulse_count[0] to [4]
     - spare_a_flop_0, 1, 4, 7, 3
     - spare_b_flop_2, 1, 0, 4, 7
   * - clock leaves of the counter
     - clknet_leaf_1098_clk, clknet_leaf_1045_clk, clknet_leaf_1214_clk
     - clknet_leaf_1100_clk, clknet_leaf_1099_clk, clknet_leaf_1218_clk
   * - scan chain of the counter
     - 8
     - 8
   * - reset net of the counter
     - net16774
     - net32161

Besides the 130 step cells the stage added 7 repair buffers and 1 buffer
on lane B's select path, 138 cells in all, and it moved, resized and
removed none of the base's. It rerouted 215 nets and put back 590 fillers
for the 1,390 that it removed. Each counter flop's clock arrival equals
that of its leaf's other sinks, and the chain lengths are those of the
base.

In the base of release 1.1, lane B's delay register lies about 250 um from
its step registers, and the new cells found free sites 70 to 100 um from
the places that their connections ask for. The stage therefore sized up 16
of its cells and buffered one select wire, in three rounds: on the wires of
its first route, and twice more on its routed wires while an update path
held under 0.1 ns, because routing the repaired cells cost up to 0.1 ns.
At the slow corner of the stage's own extraction the E8 paths into delay_q
keep +0.341 ns in lane A and +0.289 ns in lane B, against +2.43 and +2.54 ns
to the period before the change. Lane B stays 0.01 ns under the stage's
margin of 0.3 ns, which the sign-off extraction's heavier wires were meant
to use up.

8.2 Metal-only revision
-----------------------

Both earlier revisions read CAPABILITY.VERSION = 1, so instrument firmware
cannot tell which loop rule it drives. The third revision,
``sirtaki_rpn_eco_m1``, is the ECO revision with VERSION = 2 in bits 11:8
of CAPABILITY, and it is the revision for production of the ECO function.
The ECO revision's base layers are taken as committed to masks: every cell
of its layout, its master, its place and orientation, and every filler,
stay as they are. The change is made with metal and via masks only, on the
ECO revision's final routed layout, and the base and ECO revisions stay as
released.

The plan below is made on the ECO layout of release 2.1. That layout comes
from a new synthesis of the repaired RTL, so the register bank's cells and
nets carry other names than in earlier releases. Release 1.2's plan, made on
the ECO layout of releases 1.2 to 2.0, is kept as flow/metal_edits_1_2.tsv
and runs with the stage at commit 55dc1c4.

8.2.1 Logic
~~~~~~~~~~~

VERSION changes from 4'd1 to 4'd2, so CAPABILITY read data bit 8 falls
from 1 to 0 and bit 9 rises from 0 to 1, at B = 1 from 0x0000_0101 to
0x0000_0201. No other register or bit changes. The RTL change is one line
of rpn_regs (the VERSION parameter), a patch of its own on the ECO
revision's patched copy. The bench copy of this revision expects VERSION 2
through its own patch, and the root testbench keeps VERSION 1.

Read data is registered. At the read handshake s_axil_rdata takes the
decoded value (rpn_regs, read data), so bits 8 and 9 each have a cone of
AND-OR terms, one for each register that has the bit, selected by the
access_word decode. The ECO stage takes the register bank unchanged from the
base layout. The table below gives the ends of both cones in the ECO layout
with layout names, as ``make m1-plan`` prints them.

.. list-table:: Cones of read data bits 8 and 9 in the ECO layout
   :header-rows: 1
   :widths: 18 20 62

   * - Bit
     - Cell
     - Terms
   * - 8
     - u_regs._1128_ (a221oi_1)
     - A: DECIMATION (select u_regs._0207_, data net5656 = decimation[8]
       through two inverters); B: DELAY_INIT (select net10921, data _0197_ =
       delay_init_a[8]); C1: the CAPABILITY hit _1967_ (nor2 _2756_)
   * - 8
     - u_regs._1129_ (a22oi_1), u_regs._1126_ (nand2_1)
     - AVERAGES and SCALE; LOCK_LEVEL (DROPPED, PULSES, RECORDS, ENGINE and
       LANE_STATE join further on, through u_regs._1131_ to u_regs._1133_)
   * - 8
     - u_regs._1130_ (nand3_1)
     - joins the three above, input B from _1128_ (net u_regs._0321_)
   * - 9
     - u_regs._1136_ (a22oi_1)
     - A: DELAY_INIT (select net10921, data _0198_ = delay_init_a[9]); B:
       SCALE (data _0176_ = scale[9], select net10570)
   * - 9
     - u_regs._1137_, u_regs._1135_, u_regs._1138_
     - AVERAGES and LOCK_LEVEL; PULSES and RECORDS; LANE_STATE
   * - 9
     - u_regs._1139_ (nand4_1)
     - joins the four above, input B from _1136_ (net u_regs._0329_)

The CAPABILITY hit enters bit 8 at _1128_.C1 alone and bit 9 nowhere. The
other terms of both bits (ENGINE, DROPPED, LANE_STATE and the handshake
selection) sit in cells that the change does not touch.

8.2.2 Cells
~~~~~~~~~~~

The change uses two existing gates whose inputs can be exchanged, and no
spare, tie or new cell. Three kinds of cell were weighed.

- Spare gates with tied inputs: every spare lies in the lanes' update rooms
  (section 8), far from the register bank. An OR of the CAPABILITY hit into
  bit 9 through a spare would need two long wires on Metal4 and Metal5, and
  a tie-low for bit 8's C1.
- Tie cells: a tie-low can take the CAPABILITY hit off bit 8, but gives
  bit 9 no OR input for it.
- Swapped inputs: _1128_ and _1136_ are both AND-OR-invert gates whose
  output enters a NAND of their own bit. They are placed at x 1,440.00 um,
  y 1,939.14 um and x 1,438.08 um, y 1,950.48 um, in rows 11.34 um apart,
  and share the DELAY_INIT select net10921 (B1 of _1128_, A1 of _1136_).
  _1128_ moves to bit 9 and keeps the CAPABILITY hit on C1. Its A pair
  takes bit 9's SCALE term and its B2 bit 9's DELAY_INIT data. _1136_
  moves to bit 8 and takes bit 8's DELAY_INIT data on A2 and the
  DECIMATION term on its B pair. Bit 8 then holds every term it held but
  CAPABILITY, and bit 9 every term it held and CAPABILITY, which is
  VERSION = 2.

The other gates of bit 9 with two pairs, _1137_ and _1135_, are placed at x
1,490.88 um and 1,499.04 um and share no select with _1128_, so a swap with
either would take ten pin moves and longer wires.

The table of pin moves is written by flow/metal_plan.py from the stage's
start. It finds the two gates by their DELAY_INIT terms and the lone input
of _1128_, and ``make m1-plan`` fails when the committed table differs from
the one that the start layout gives. The pin moves are listed below.

.. list-table:: Pin moves
   :header-rows: 1
   :widths: 28 36 36

   * - Pin
     - Net before
     - Net after
   * - u_regs._1128_ A1
     - u_regs._0207_ (DECIMATION select)
     - net10570 (SCALE select)
   * - u_regs._1128_ A2
     - net5656 (decimation[8])
     - _0176_ (scale[9])
   * - u_regs._1128_ B2
     - _0197_ (delay_init_a[8])
     - _0198_ (delay_init_a[9])
   * - u_regs._1136_ A2
     - _0198_ (delay_init_a[9])
     - _0197_ (delay_init_a[8])
   * - u_regs._1136_ B1
     - _0176_ (scale[9])
     - net5656 (decimation[8])
   * - u_regs._1136_ B2
     - net10570 (SCALE select)
     - u_regs._0207_ (DECIMATION select)
   * - u_regs._1130_ B
     - u_regs._0321_ (from _1128_)
     - u_regs._0329_ (from _1136_)
   * - u_regs._1139_ B
     - u_regs._0329_ (from _1136_)
     - u_regs._0321_ (from _1128_)

The names follow synthesis and the ECO layout. The stage checks each pin's
cell master and its net before the move, and each new net by its driver,
and fails if the layout is not the one planned. A new base layout needs the
plan done again with ``make m1-plan``.

8.2.3 Wires and masks
~~~~~~~~~~~~~~~~~~~~~

Eight nets change their pins, and every other net keeps its wiring shape
for shape. Four of them run on Metal1 to Metal3 alone and are routed again
as a whole: u_regs._0207_, net5656 and the two gate outputs u_regs._0321_
and u_regs._0329_. The other four run up to Metal4 (net10570, _0176_) or
Metal5 (_0197_, _0198_), and each loses one pin and gains one. For each pin
that such a net leaves, the stage removes the shapes on Metal1 to Metal3 and
Via1 and Via2 that serve that pin alone, and keeps every shape on Via3 and
above with its Metal3 landing. Where a removed Via2 was the end of a kept
Metal3 wire, its Metal3 enclosure stays as a patch, so that wire keeps its
area. A patch that fills a notch or an area of kept wiring stays. A patch
that abuts removed wiring and overlaps no kept wiring filled the corner
between the two, and it is removed with that wiring. The new pin is then
joined by a branch routed from the nearest pin that the net reaches through
a Via1 on the pin.

Wiring kept for another pin can still cross a left pin. Where no Via1 fits
on the left pin with its Metal2 at the Metal2 spacing from that net's kept
Metal2, the crossing wiring is removed with all that hangs below the held
vias beyond it, and each pin cut off that way is joined again by a branch.
In the ECO layout the kept Metal2 of _0198_ runs across A2 of _1136_, from
a held Via3 to the scan input of delay_init_a[10]. That Metal2 and its Via2
are removed, and the scan link from delay_init_a[9].Q to
delay_init_a[10].SCD is routed again as a branch.

The router holds every other wire by taking it as fixed special wiring in a
scratch session read from the DEF, and routes the new connections there.
The stage splices their wiring into a copy of the ECO layout's DEF in which
only the eight nets differ. The router redraws the kept access of a
branch's start pin, so the splice drops every new routing statement that
repeats a kept one of its net. The masks planned to change and their
reasons are given below.

.. list-table:: Masks of the change
   :header-rows: 1
   :widths: 20 80

   * - Mask
     - Reason
   * - Metal1
     - the cells' pins are on Metal1, so pin access shapes go and come
   * - Via1
     - each of the eight pins is left through one Via1 and reached through
       another
   * - Metal2
     - the access stubs of the left pins go, and new wires run north to
       south on Metal2
   * - Via2
     - access stacks that go up to Metal3 are removed, and new wires turn
       onto Metal3
   * - Metal3
     - new wires run east to west on Metal3, and the Metal3 wiring of the
       four nets routed again as a whole, and of stubs that served a left
       pin alone, is removed

Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 are
held, and the sign-off configuration lists them as frozen. If the router
needs fewer masks, the list of frozen masks grows to match what the stage
reports.

8.2.4 Timing, scan and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The changed paths run from access_word and the register flops to
s_axil_rdata[8] and [9] on axil_clk (16 ns). Section 8.2.6 gives their
slack on the metal-only layout. The other loads of the eight nets see only
the capacitance of the new wire.

Three of the nets carry scan shift links: delay_init_a[8] to
decimation[2].SCD, delay_init_a[9] to delay_init_a[10].SCD, and scale[9] to
scale[10].SCD. The link into delay_init_a[10].SCD is routed again (section
8.2.3). _0197_ and _0198_ also reach lane A's loop logic. No flop's D, SCD,
SCE, CLK, RESET_B or Q changes net, so the 16 scan chains, their order and
their lengths are those of the ECO revision. In scan_shift (40 ns) the read
data paths are capture paths, whose captured values in s_axil_rdata[8] and
[9] differ from the ECO revision's, so test patterns for this revision are
made from its own netlist.

CAPABILITY is a constant decoded from access_word, which resets to 0 (the
ID word), and s_axil_rdata resets to 0. A read during or just after any of
the three resets therefore behaves as in the ECO revision with only the
value of bits 8 and 9 changed. No reset net, clock net or clock gate is
touched.

8.2.5 Checks
~~~~~~~~~~~~

The stage writes the patched DEF, its netlist and GDS, and a table of the
shapes added and removed on each layer, which names the masks that
changed. The revision is signed off as ``sirtaki_rpn_eco_m1`` with the
frozen check against the ECO layout (base layers, ports, pins, pin order,
outline and clock tree) and the goal base_layer_changes = 0, equivalence
of its final netlist to its patched RTL, setup and hold at every corner and
mode, antennas, power and IR drop. VERSION is a constant that no register
holds, so it stands in the next state of s_axil_rdata[8] and [9] alone. A
new wire with an antenna fault is mended by a hop between Metal1, Metal2
and Metal3, never by a diode. A fault on Metal3 would need Via3 and Metal4,
which are frozen, and would be listed.

8.2.6 Metal stage as built
~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage ran on the ECO layout of release 2.1, whose final DEF the stage's
start copy equals byte for byte. It added, removed, moved and resized no
cell, and rerouted the eight nets of section 8.2.3. The nine connections
that the router made, and their lengths as ``make m1-layout`` prints them,
are listed below.

.. list-table:: Connections routed by the metal stage
   :header-rows: 1
   :widths: 16 48 18 18

   * - Net
     - Connection
     - Kind
     - Length (um)
   * - u_regs._0207_
     - all eight pins of the net
     - whole
     - 113.140
   * - net10570
     - u_regs._1128_ A1 from u_regs._1176_ B1
     - branch
     - 41.100
   * - net5656
     - u_regs._1136_ B1 from rebuffer5656 Y
     - whole
     - 48.780
   * - _0176_
     - u_regs._1128_ A2 from u_regs._1358_ B1
     - branch
     - 79.475
   * - _0197_
     - u_regs._1136_ A2 from decimation[2].SCD
     - branch
     - 132.035
   * - _0198_
     - u_regs._1128_ B2 from _2361_ A2
     - branch
     - 16.560
   * - _0198_
     - delay_init_a[10].SCD from delay_init_a[9].Q
     - joined again
     - 44.890
   * - u_regs._0321_
     - u_regs._1139_ B from u_regs._1128_ Y
     - whole
     - 59.280
   * - u_regs._0329_
     - u_regs._1130_ B from u_regs._1136_ Y
     - whole
     - 84.660

The new wiring is 619.9 um long in all. The router left one violation, a
minimum area on Metal2 of net10570 at the kept access of the branch's start
pin u_regs._1176_ B1, which the scratch session leaves out and the splice
puts back. At that pin and at the start pin of _0197_'s branch
(decimation[2].SCD) one new Via1 each gives way to the kept via, and two
patches on Metal2 join _0197_'s new wiring to its kept access. The splice
dropped six routing statements that repeated kept ones (five of _0198_ and
one of _0176_). The antenna check of the stage found no violation. The
table below gives the routing statements added and removed on each mask.

.. list-table:: Shapes changed by the metal stage
   :header-rows: 1
   :widths: 40 30 30

   * - Mask
     - Added
     - Removed
   * - Metal1
     - 1
     - 1
   * - Via1
     - 12
     - 12
   * - Metal2
     - 85
     - 25
   * - Via2
     - 71
     - 14
   * - Metal3
     - 55
     - 10
   * - Via3 to TopMetal2
     - 0
     - 0

The least slack of a path through each rewired gate at the stage's own
extraction, in func mode, is given below, one session a corner (``make
m1-changed-paths``). Every worst path ends at s_axil_rdata[8] or [9] on
axil_clk. In scan_shift the same paths have the same hold slack and at
least 24 ns more setup slack, since the shift clock's period is 40 ns.

.. list-table:: Slack through the rewired gates, stage extraction, func (ns)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Gate
     - Setup, slow
     - Setup, typ
     - Setup, fast
     - Hold, slow
     - Hold, typ
     - Hold, fast
   * - u_regs._1128_ (bit 9)
     - +8.306
     - +11.135
     - +12.738
     - +1.526
     - +0.920
     - +0.581
   * - u_regs._1136_ (bit 8)
     - +8.110
     - +11.018
     - +12.667
     - +2.275
     - +1.388
     - +0.875
   * - u_regs._1130_ (bit 8)
     - +8.110
     - +11.018
     - +12.667
     - +1.527
     - +0.921
     - +0.581
   * - u_regs._1139_ (bit 9)
     - +4.726
     - +5.696
     - +6.272
     - +0.847
     - +0.451
     - +0.214

The revision's own checks on this layout gave the results below. The whole
sign-off of the revision is run separately and is not part of them.

.. list-table:: Checks of the metal-only layout
   :header-rows: 1
   :widths: 26 74

   * - Target
     - Result
   * - make m1-plan
     - passes, the committed table is the one that the start gives
   * - make m1-stage-test
     - passes. The null table reproduces the start byte for byte, and the
       stage refuses the twin-name case by the net's driver.
   * - make m1-check-equiv
     - passes. The same check with the ECO layout's netlist in place of
       this revision's fails, at s_axil_rdata[8].
   * - make m1-function
     - passes, 17 of 17 bench items
   * - make m1-unit-tests
     - passes, with the register bank's bench at VERSION 2
   * - make m1-xprop
     - passes
   * - make m1-check-scan
     - passes, 16 chains
   * - make m1-check-floorplan
     - passes, 0 misses
   * - make m1-check-layout
     - passes, 0 misses at the slow and the fast corner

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

Release 1.1 lifts the freeze for the clock gating of section 7.4 alone,
whose reason is the power report of release 1.0 given there. The RTL is
frozen again from commit f2fedc4, which built that plan. The outline is
not derived again: the floorplan holds the core at the 5,028 sites by 672
rows of section 6.2, which the gated netlist fills to a starting
utilization of 62.0 %.

The derivative at four butterfly units changes two files of the frozen RTL,
sirtaki_rpn.sv and rpn_fft.sv, for the reason of its review finding R12. The
changes act only where the derivative's define is set or on ports that the
released revisions leave unread, and their synthesized netlists stay those
of release 1.2 byte for byte.

10 Derivative at four butterfly units
=====================================

The derivative sirtaki_rpn_b4 runs this design at four butterfly units, with
the spectrum engine hardened as the partition rpn_fft. Its plan, boundary,
floorplans and outlines are given in the chapter "Sirtaki-RPN derivative at
four butterfly units", and its review in the plan review table, section 7.
