.. ============================================================================
.. spec_derivative.rst  Derivative sirtaki_rpn_b4 at four butterfly units
.. ============================================================================

=================================================
Sirtaki-RPN derivative at four butterfly units
=================================================

1 Design
========

The derivative ``sirtaki_rpn_b4`` is the base revision's function, pins and
register map at BUTTERFLIES = 4. It keeps the 24 SRAMs of the requirements
and takes a record pair at a decimation of 2 or more, for products that
record at decimations of 2 to 6. CAPABILITY reads 0x0000_0104 (VERSION 1,
four butterfly units).

A flat synthesis at B = 4 gave 162,547 cells, more than one level's sign-off
handles on this machine, so the spectrum engine ``rpn_fft`` is hardened as a
partition. The cut follows the engine's own ports, so that the 1,760 signals
of the bank crossbar stay inside it. The derivative has two levels, each
with its own sign-off configuration and locked limits.

The table below gives both levels with the cells of the trial synthesis at
8 ns (run 28).

.. list-table:: Levels of the derivative
   :header-rows: 1
   :widths: 16 38 14 14 18

   * - Level
     - Contents
     - Cells (plan)
     - Cells (run 28)
     - SRAMs
   * - rpn_fft
     - the module rpn_fft at its default of four units: controller, bank
       mapping, crossbars, butterflies, twiddle generator and tables
     - 49,000
     - 47,157
     - 16 x 1P 256x48, 2 x 1P 256x32
   * - sirtaki_rpn_b4
     - the module sirtaki_rpn at four units, with u_fft as the hardened
       rpn_fft
     - 114,000
     - 115,892
     - 4 x 2P 512x32, 2 x 1P 512x64 and rpn_fft

The released revisions ``sirtaki_rpn``, ``sirtaki_rpn_eco`` and
``sirtaki_rpn_eco_m1`` share the derivative's RTL. Two shared RTL files
change for the derivative, and neither change alters their netlists
(section 9).

2 Throughput
============

The engine period at B units is

   P = max(S1 + 9, 1032) + 9 (S + 8) + S,   S1 = 1024 / min(B, 2),   S = ceil(1024 / B)

from the block specification's throughput section. At B = 4, S1 = 512 and
S = 256, so P = 1,032 + 2,376 + 256 = 3,664 cycles, 252 cycles inside the
requirements' limit of 11,264 / 4 + 1,100 = 3,916 cycles. A record pair
arrives every 2,048 D cycles, and 2,048 x 2 = 4,096 covers 3,916, so the
minimum decimation is 2. The sustained workload of the derivative runs at
D = 2, and the locked goals of sirtaki_rpn_b4 hold its measured record
period within 3,916 cycles and its butterfly count at exactly 4.

At D = 2 records arrive 4,096 cycles apart, more than P, so the unload of a
spectrum has ended before the next record is taken and stage 1 no longer
waits for it. The workload then measures the single-record period, with
S1 + 9 = 521 cycles in place of 1,032 for stage 1:

   P_single = 521 + 2,376 + 256 = 3,153 cycles

which the derivative's workload run reads from ENGINE (run 32). The
back-to-back period of 3,664 cycles is measured by the engine's unit
testbench, which takes records with no gap.

3 Partition boundary
====================

3.1 Ports
---------

Inside the partition every output is driven by a register. The inputs enter
registers through at most a two-way select, except record_done and
xs_accept, which pass a few gates of the engine's control first. The table
below lists the boundary with the register on each side.

.. list-table:: Boundary ports of rpn_fft
   :header-rows: 1
   :widths: 22 8 8 31 31

   * - Port
     - Dir.
     - Bits
     - Top side
     - Partition side
   * - rb_rd_en, rb_rd_addr
     - out
     - 40
     - port B select of the record buffer, then the 2P macros' pins
     - control registers
   * - rb_rd_data
     - in
     - 128
     - read registers of the record buffer wrappers
     - stage 1 operand registers, behind a two-way select
   * - record_done
     - in
     - 1
     - record buffer register
     - take and drop logic, the engine's clock gate enable
   * - un_valid, un_bin, un_xk, un_xnk, un_first, un_last
     - out
     - 109
     - cross-spectrum clock gate enable and product pipeline
     - unload registers
   * - xs_accept
     - in
     - 1
     - cross-spectrum register
     - unload start and discard logic
   * - record_taken, record_dropped, twiddle_ready, engine_busy,
       engine_cycles
     - out
     - 20
     - status events, cross-spectrum record count, ENGINE register
       (engine_busy is unread)
     - control and twiddle registers
   * - rst_n
     - in
     - 1
     - core reset synchronizer
     - register clears
   * - clk
     - in
     - 1
     - top clock tree, early tap
     - partition clock tree
   * - test_mode, scan_en
     - in
     - 2
     - test ports
     - clock gate test enable, scan enables
   * - scan_in, scan_out
     - in, out
     - 4, 4
     - chains 0 to 3 of the top
     - the partition's four chains

The read port carries 168 signals and the unload stream 110.

3.2 Budgets
-----------

A boundary path starts at a register of one level and ends at a register of
the other. The partition's constraints give each port the share of the
8.0 ns period that the top's side takes, counted from the mean clock
arrival, and the partition closes the rest. The top's side is estimated
from the top's placement as the launching register's clock to output, the
wire from that register to the pin at 0.40 ns per mm with repeaters, and
the top's logic, with the 5 % derate. The budgets below carry about 0.5 ns
over that estimate for the top's clock tree and repair.

.. list-table:: Port budgets of rpn_fft, functional mode
   :header-rows: 1
   :widths: 30 12 58

   * - Ports
     - Budget (ns)
     - Top's side
   * - rb_rd_data, record_done, xs_accept
     - 2.0 in
     - clock to output 0.5 ns and up to 2 mm of wire
   * - rb_rd_en, rb_rd_addr
     - 2.6 out
     - port B select 0.4 ns, up to 2 mm of wire, SRAM address setup 0.3 ns
       and the SRAM clock pin's lead of up to 0.5 ns
   * - un_valid, un_bin, un_xk, un_xnk, un_first, un_last
     - 3.5 out
     - up to 1 mm of wire and the cross-spectrum logic ahead of its first
       registers, including its clock gate enable
   * - record_taken, record_dropped, twiddle_ready, engine_busy,
       engine_cycles
     - 3.5 out
     - up to 2 mm of wire to the status and register logic
   * - rst_n
     - 3.0 in
     - reset synchronizer output and the reset tree to the pin

The top is timed through the partition's timing model, which holds the
partition's side only, so a budget that the top overruns shows only in a
timing run of both levels flat. After the top's placement, the measured
delay from each top register to its partition pin replaces the estimate,
and a budget moves only where the two sides' sum exceeds the period. The
flat run of both levels' routed netlists and parasitics judges every
boundary path at every corner and mode.

Every port also has a minimum delay of 0.0 ns at the fast corner in both
modes, so that each level holds its own registers with the other side's
delay taken as none. The top's hold repair reads the partition's hold arcs
and its shortest clock to output from the fast timing model, and the flat
run judges the sum. The paths that cross from register to register with no
logic, the scan chains between a top register and the partition's scan_in
or scan_out, are the ones the flat run at the fast corner must show.

In scan shift every port has a quarter of the 40 ns period, as at the top.

4 Clocks
========

The partition's clk tree starts at its clk pin and reaches its 5,792
registers and 18 SRAM clock pins, so its insertion delay L_p is about
0.6 ns at the slow corner. A timing model is written for each corner (slow,
typical, fast), each in a session with only that corner loaded, and carries
that corner's L_p in its clk arcs. The top's tree takes the partition's clk
pin as a sink whose own insertion delay is L_p, so it drives the pin early
by L_p and the partition's registers see the same arrival as the top's
registers.

The skew target of the design is a spread of 0.3 ns of all register clock
arrivals at every corner, the partition's registers counted with the top's.
The tap branch is built of the same buffers as the partition's tree, so the
two scale alike between corners, and 0.06 ns (a tenth of L_p) of the target
is held for the difference in their scaling. The clk pin lies on the south
edge at the channel and the farthest registers in the north-east corner,
about 4.4 mm of wire away, so the top's insertion delay is estimated at
1.6 to 2.0 ns at the slow corner. Its 5 % derate acts only on the part of
the two trees that a path does not share, and the tree is built to keep
that part short. SRAM clock pins lead their registers by 0 to 0.5 ns at
both levels, as in the base.

The partition has only clk. axil_clk and rd_clk stay at the top.

5 Scan
======

The partition swaps its flops for scan twins and stitches four chains on its
own scan ports, scan_in[3:0] and scan_out[3:0]. Its 5,792 flops give four
chains of 1,448. The top has 15,482 flops of its own (run 28), of which the
axil_clk and rd_clk registers form chains 14 and 15 as in the base. The
top's clk registers and the partition's chains together make chains 0 to 13.
Each of chains 0 to 3 runs through one partition chain: from its scan_in
port through a share of the top's clk registers, into the partition's
scan_in, out of its scan_out and through the rest of that share to its
scan_out port. The top's clk registers are shared so that all 14 clk chains
have the same length within one register,

   length = (top clk registers + 5,792) / 14

and each of chains 0 to 3 takes that length less 1,448 of the top's
registers. This holds while the length is at least 1,448, that is while the
axil_clk and rd_clk registers number at most 1,002 together. The base has
217 and 99 of them, and the derivative's top the same units, so the length
is about (15,166 + 5,792) / 14 = 1,497 and each of chains 0 to 3 takes
about 49 top registers. Every chain stays inside one clock domain, and no chain ends on a
synchronizer's first stage. The partition's scan ports sit on its west edge,
beside the top's channel.

Every register of both levels has an asynchronous clear. rst_n of the
partition is the top's core reset, asserted asynchronously and released by
the top's synchronizer, whose test_mode bypass hands the reset pin straight
to the clears in shift. A clock gate whose enable is unknown during reset
therefore leaves no register unknown after it, and the four-state reset
simulation of the derivative checks every control output after reset.

The equivalence check of each level holds scan_en and test_mode at 0 and
leaves scan_out off the compare, because after stitching each scan_out is
the last register of its chain while the RTL ties it low. The scan shift
simulation proves those pins instead, through every chain and across the
boundary.

6 Power grid
============

Each level has the base's grid. Metal1 rails rise to TopMetal1 straps 6.0 um
wide at a pitch of 75.6 um, north to south, and Metal5 straps 2.0 um wide at
a pitch of 18.9 um cross each SRAM's Metal4 supply columns. The partition's
TopMetal1 straps are its supply pins. The top's TopMetal1 straps run on the
same pitch across the partition, and the partition is placed at an x where
each of them lies on one of its pins and joins it. Since 75.6 um is 157.5
sites, the partition's origin stands a multiple of 151.2 um from the place
where the two strap patterns coincide. The floorplan script computes that x,
and the floorplan check fails on a partition supply pin that no top strap of
its net covers. TopMetal2 stays empty at both levels.

The static IR drop of 3 % per rail is shared out, 1.5 % to each level, since
their drops add. Each level's drop is judged with its TopMetal1 supply pins as
the feed, as in the base, and the partition's current enters the top's grid
at its pins. The drop along TopMetal1 between the chip's TopMetal2 straps is
the chip's, as the integration notes state.

7 Floorplans
============

7.1 Partition
-------------

The partition keeps the facing-pair columns of the block specification's
floorplan. Eight 256x48 banks form the west column and eight the east
column, each as four facing pairs (MX below, R0 above) around an 80 um
channel that holds their read registers. The crossbar spine runs between the
columns and holds the crossbars, the bank-side registers and the four
butterflies. The two twiddle tables stand side by side at the spine's north
end, pins facing south to the butterflies.

The read port pins are on the south edge under the spine, facing the record
buffer. The unload pins are on the north edge beside the twiddle tables,
facing the cross-spectrum banks. clk, rst_n, test_mode, scan_en and the
scan ports are on the west edge beside the top's channel, and the status
ports on the north edge.

.. code-block:: text

     north: un_*, xs_accept, status ports
   +--------------------------------------------------+
   |          |  TW0  TW1, unload registers |          |
   +----------+-----------------------------+----------+
   | W column |  spine: read and write      | E column |   west: clk, rst_n,
   | 4 facing |  crossbars, bank-side       | 4 facing |   test_mode, scan
   | pairs of |  registers, four            | pairs of |
   | 256x48   |  butterflies, control       | 256x48   |
   +----------+-----------------------------+----------+
     south: rb_rd_en, rb_rd_addr, rb_rd_data, record_done

Signals inside the partition route on Metal1 to Metal5. The crossbar
crosses the banks on Metal5 east to west, and its north to south wiring
stays in the spine on Metal2 and Metal4. At mid-height the spine carries
848 crossbar wires at B = 4 (the read data of four banks from each column,
the write data of the eight ports and the bank addresses and enables) and up
to 168 of the read port, which enters at the south edge, so about 1,016 in
all. Each TopMetal1 strap's via stack blocks about 13 tracks of every lower
layer, one strap in 75.6 um. With Metal4 used to 80 % and Metal2 to 30 % of
their free tracks, a spine carries 2.1 wires a micron and needs 484 um.

7.2 Top level
-------------

The partition stands against the east edge of the top, between the record
buffer in the south band and the cross-spectrum and register logic in the
north band. It spans from the west band's channel to the east edge, so the
top's logic is not cut in two. A channel of 100 um between the west band and
the partition carries the south to north nets (the clk trunk, the resets,
test_mode and scan_en) from the clk pin on the south edge at the channel.

.. code-block:: text

     north: pt_* at the west end
   +----------+----+--------------------------------------------+
   | lanes    |    | XS pair, cross-spectrum logic, readout,    |  east:
   |          |    | registers                                  |  s_axil_*,
   | CORDICs  | c  +--------------------------------------------+  irq,
   |          | h  |                                            |  m_axis_spec_*,
   | phase    | a  |   rpn_fft (partition)                      |  rd_clk,
   | paths    | n  |                                            |  rd_rst_n
   |          | n  |                                            |
   | CIC      | e  +--------------------------------------------+
   |          | l  | RB pair |  opening: stage 1 reads | RB pair  |
   +----------+----+--------------------------------------------+
     west: s_axis_smp_*      south: clk, rst_n and test ports at the channel

The four 2P 512x32 macros of the record buffer form two facing pairs under
the partition's bank columns, with an opening under its spine for the read
port wires. The two 512x64 banks of the cross-spectrum form a facing pair in
the north band, against the north edge, with the readout and register logic
in the north-east corner by their pins. Macros are placed R0 or MX only, and
every SRAM's read data is registered at its pins. Top-level signals route on
Metal1 to Metal5 around the partition, which blocks all five.

8 Outlines
==========

Each outline is a rectangle sized for 62 % starting utilization. Cells are
counted at their scan size (a flop as its scan twin), and the free area is
the core less the macros, the partition and their keep-outs (20 um off a
pinless edge or beside a macro, 4 um off a pin edge).

The partition's core holds its own cells and SRAMs at 62 %. Its column
height is fixed by the four facing pairs (1,360.8 um) and its north band by
the twiddle tables and their channel, so the spine's width follows from the
cells. At run 28's 0.77 mm2 of cells at scan size the spine is about
490 um, and the partition's core about 1.77 mm by 1.56 mm. That covers the
484 um that the spine's wiring needs (section 7.1) with little to spare, so
the first global route of the placed partition must show no overflow in the
spine on Metal2 and Metal4. If it does, the spine is widened to the wiring's
need, and the partition's starting utilization falls below 62 % by that
much.

The top's core holds all cells and SRAMs of both levels at 62 %:

   A_top = (C_top + C_fft) / 0.62 + K_top + K_fft + R_fft

where C_top and C_fft are the two levels' cells at scan size (a flop counted
as its scan twin), K_top and K_fft the area of the SRAMs and their keep-outs
at each level, the partition's bank channels counted as its free area, and
R_fft the 20 um keep-out ring around the partition on its three inner sides
(about 0.10 mm2). The top's free area is its core less its own SRAMs and
keep-outs and the partition's outline with that ring. Its height is the south band (the record pairs), the
partition and the north band (the cross-spectrum pair), and its width
follows from A_top. At run 28's figures (1.96 mm2 of top cells, 0.77 mm2 in
the partition) the top's core is about 2.7 mm by 2.6 mm. The floorplan
scripts compute both outlines from the netlists, and the outlines are fixed
with both levels at the derivative's RTL freeze.

8.1 Outlines at RTL freeze
--------------------------

The derivative's RTL is frozen from commit b3bdd8b, the last change
to its RTL (the engine's bank assertions, which leave every netlist as it
was). Both outlines below come from the floorplan stages on the frozen
netlists and are fixed with them. Cells are at scan size; the margin from
core to die is 10.08 um east and west and 11.34 um north and south.

.. list-table:: Partition rpn_fft at RTL freeze
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Size
     - Starting utilization
   * - standard cells (46,855 synthesized, run 41), at scan size
     - 0.762 mm2
     -
   * - bank columns, four facing pairs each
     - 1,360.8 um high
     -
   * - spine width
     - 455.5 um
     -
   * - north band (twiddle tables and their channel)
     - 200.3 um high
     -
   * - free area: spine, bank channels, north band
     - 0.656, 0.375 and 0.199 mm2
     -
   * - core
     - 1,729.4 um by 1,583.8 um
     - 62.0 % of 1.230 mm2 free
   * - die
     - 1,749.6 um by 1,606.5 um, 2,810,732 um2
     -

.. list-table:: Top level sirtaki_rpn_b4 at RTL freeze
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Size
     - Starting utilization
   * - standard cells of both levels (scan size)
     - 2.720 mm2, of which the top's 1.957 mm2
     -
   * - south band (record buffer pairs)
     - 567.0 um high
     -
   * - north band (cross-spectrum pair)
     - 563.2 um high
     -
   * - core
     - 2,571.4 um by 2,736.7 um
     - 62.0 % of both levels over 4.390 mm2 free (the top's own cells:
       63.2 % of its 3.096 mm2 free)
   * - die
     - 2,591.5 um by 2,759.4 um, 7,151,040 um2
     -

The spine is 455.5 um against section 7.1's estimate of 484 um for its
wiring, since the outline holds the partition at 62 % of its own cells.
Routed, 1,192 wires cross it at mid-height (799 on Metal4, 393 on Metal2),
and it routes clean, so the outline was not widened (run record of the
derivative's first full pass).

The derivative's limits hold the outlines as goals on die_area_um2, from
2,805,000 to 2,815,000 um2 for rpn_fft and from 7,146,000 to 7,156,000 um2
for sirtaki_rpn_b4, so that a later change cannot grow or shrink either
unseen. The top's floorplan therefore holds its core at the freeze's
2,571.36 x 2,736.72 um. The repair of release 2.1 adds about 1 % of cells,
which at 62 % would take four more rows, so the north band runs above the
target utilization.

9 Shared RTL and the released revisions
=======================================

The define SIRTAKI_RPN_B4, set only by the derivative's design file and
bench, gives sirtaki_rpn its default of four units and places u_fft with no
parameter override, since a hardened block takes none. rpn_fft declares its
scan ports, with scan_out tied low in the RTL, so that the partition's LEF
pins match its RTL after scan insertion. The released revisions do not set
the define. Their synthesized netlists were proved equal to release 1.2's
up to release 2.0; the repair of release 2.1 changes them.
