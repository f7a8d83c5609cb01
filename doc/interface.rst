.. ============================================================================
.. interface.rst  Ports, registers and status of sirtaki_rpn
.. ============================================================================

==========================================
Sirtaki-RPN interface description
==========================================

1 Overview
==========

``sirtaki_rpn`` takes four channels of 16-bit I/Q samples on a 128-bit
AXI4-Stream, aligns, converts and records the phase of two receive paths
under pulsed stimulus, and returns their averaged cross-spectrum on a 64-bit
AXI4-Stream. Pulse timing enters beside the samples and a per-pulse lock flag
and integer delay are returned. An AXI4-Lite slave holds the settings and an
IEEE 488.2 status model, whose service request is the ``irq`` output.

The parameter ``BUTTERFLIES`` (1 to 4, default 1, and 4 in
``sirtaki_rpn_b4``) sets the number of butterfly units of the spectrum
engine and is reported in the CAPABILITY register. Everything else at the
ports is the same for every value.

2 Ports
=======

Every functional port is registered at the pin, except the clocks and resets.
The budget is the part of the clock period that is spent outside the block,
counted from the mean arrival of the clock at the port registers. For an
input it is the latest arrival after the clock edge, and for an output the
time that the receiver needs before the next edge. All ports are listed in
the table below.

.. list-table:: Ports
   :header-rows: 1
   :widths: 24 6 6 12 10 42

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - clk
     - in
     - 1
     -
     -
     - core clock, 125 MHz
   * - rst_n
     - in
     - 1
     - async
     -
     - core reset, active low
   * - s_axil_aclk
     - in
     - 1
     -
     -
     - control clock, 62.5 MHz, related to clk
   * - s_axil_aresetn
     - in
     - 1
     - async
     -
     - control reset, active low
   * - rd_clk
     - in
     - 1
     -
     -
     - result clock, 100 MHz, asynchronous
   * - rd_rst_n
     - in
     - 1
     - async
     -
     - result reset, active low
   * - s_axis_smp_tdata
     - in
     - 128
     - clk
     - 3.2 ns
     - sample word, section 5
   * - s_axis_smp_tvalid
     - in
     - 1
     - clk
     - 3.2 ns
     - the slot carries a sample
   * - s_axis_smp_tready
     - out
     - 1
     - clk
     - 4.0 ns
     - 1 whenever the core clock domain is out of reset
   * - pt_gate
     - in
     - 1
     - clk
     - 5.2 ns
     - the sample of this slot is on-pulse
   * - pt_pulse_start
     - in
     - 1
     - clk
     - 5.2 ns
     - a pulse starts with this slot (counted in PULSES)
   * - pt_record_start
     - in
     - 1
     - clk
     - 5.2 ns
     - a record may start with this slot
   * - pt_valid
     - out
     - 1
     - clk
     - 5.2 ns
     - one-cycle strobe after the last delay update of a pulse
   * - pt_lock
     - out
     - 2
     - clk
     - 5.2 ns
     - lock flag at the strobe, [0] lane A, [1] lane B
   * - pt_delay
     - out
     - 16
     - clk
     - 5.2 ns
     - whole delay in samples at the strobe, [7:0] lane A, [15:8] lane B
   * - s_axil_awaddr, s_axil_araddr
     - in
     - 12
     - s_axil_aclk
     - 8 ns
     - byte address, bits 1:0 ignored
   * - s_axil_awprot, s_axil_arprot
     - in
     - 3
     - s_axil_aclk
     - 8 ns
     - ignored
   * - s_axil_awvalid, s_axil_wvalid, s_axil_arvalid
     - in
     - 1
     - s_axil_aclk
     - 8 ns
     - request valid
   * - s_axil_awready, s_axil_wready, s_axil_arready
     - out
     - 1
     - s_axil_aclk
     - 8 ns
     - request accepted
   * - s_axil_wdata
     - in
     - 32
     - s_axil_aclk
     - 8 ns
     - write data
   * - s_axil_wstrb
     - in
     - 4
     - s_axil_aclk
     - 8 ns
     - byte lanes written
   * - s_axil_bvalid, s_axil_rvalid
     - out
     - 1
     - s_axil_aclk
     - 8 ns
     - response valid
   * - s_axil_bready, s_axil_rready
     - in
     - 1
     - s_axil_aclk
     - 8 ns
     - response taken
   * - s_axil_bresp, s_axil_rresp
     - out
     - 2
     - s_axil_aclk
     - 8 ns
     - OKAY (00) or SLVERR (10)
   * - s_axil_rdata
     - out
     - 32
     - s_axil_aclk
     - 8 ns
     - read data
   * - irq
     - out
     - 1
     - s_axil_aclk
     - 8 ns
     - service request, the MSS bit of the status byte
   * - m_axis_spec_tdata
     - out
     - 64
     - rd_clk
     - 4.5 ns
     - result word {im[31:0], re[31:0]}, section 7
   * - m_axis_spec_tvalid, m_axis_spec_tlast
     - out
     - 1
     - rd_clk
     - 4.5 ns
     - beat valid, last beat of a frame
   * - m_axis_spec_tuser
     - out
     - 1
     - rd_clk
     - 4.5 ns
     - 1 on the closing beat of an aborted frame
   * - m_axis_spec_tready
     - in
     - 1
     - rd_clk
     - 4.5 ns
     - the host takes the beat
   * - test_mode
     - in
     - 1
     - static
     -
     - 1 bypasses the reset synchronizers and opens every clock gate
   * - scan_en
     - in
     - 1
     - static
     -
     - scan shift enable
   * - scan_in
     - in
     - 16
     - per chain
     - 10 ns
     - scan chain inputs, in scan shift at 25 MHz
   * - scan_out
     - out
     - 16
     - per chain
     - 10 ns
     - scan chain outputs, 0 in the RTL

test_mode and scan_en are 0 in functional operation. Chains 0 to 13 run on
clk, chain 14 on s_axil_aclk and chain 15 on rd_clk.

3 Clocks
========

The three clocks are listed in the table below. Every register of the block
is clocked on the rising edge, and every clock must run while its reset pin
is low.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 14 70

   * - Port
     - Frequency
     - Relation
   * - clk
     - 125 MHz
     - core clock, the ADC rate of 1 GS/s divided by 8
   * - s_axil_aclk
     - 62.5 MHz
     - from the same source as clk, each rising edge within 0.3 ns of every
       second rising edge of clk
   * - rd_clk
     - 100 MHz
     - asynchronous to both

Signals between clk and s_axil_aclk are timed as ordinary synchronous paths
with 0.3 ns of skew allowed between the two clock pins in either direction,
so the chip must deliver the two edges within 0.3 ns of each other. A core
event toward the control clock is held for two clk cycles, so that exactly one
s_axil_aclk edge takes it. A one-cycle control pulse (RESTART) is seen by the
core clock for exactly two clk cycles. Results cross to rd_clk through an
asynchronous FIFO. In scan shift all three clocks run at 25 MHz.

4 Resets
========

4.1 Reset behaviour
-------------------

Each clock has its own active-low reset pin, synchronized to its clock by two
registers. Counting the first rising edge of its clock at which the pin is low
as edge 1, the logic behind the pin enters reset just after edge 2. Counting
the first rising edge at which the pin is high as edge 1, the logic leaves
reset just after edge 2, and edge 3 is its first working edge. No port
accepts a transfer while the logic behind it is in reset. Each reset clears
only its own clock domain. The table below gives what each reset clears and
its minimum length, which holds whatever the phase of the pin against the
clock and whatever the state of the other domains.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 46 14 26

   * - Pin
     - Clears
     - Minimum low
     - Ports during reset
   * - rst_n
     - the lanes (delay register to 0x4000, lock flags), CORDICs, phase
       paths, record buffer, spectrum engine (the twiddle tables are
       written again, and records are dropped until ENGINE bit 16 rises,
       6,402 clk edges or 51 us after the reset ends),
       accumulation and held spectrum, the core side of the readout FIFO,
       the counters RECORDS, DROPPED and PULSES, and the pulse outputs
     - 12 clk cycles (96 ns)
     - s_axis_smp_tready, pt_valid, pt_lock and pt_delay are 0
   * - s_axil_aresetn
     - every register of section 9 to its reset value (ESR to 0x80), the
       AXI4-Lite slave and irq
     - 2 s_axil_aclk cycles (32 ns)
     - no ready or valid output is high, irq is 0
   * - rd_rst_n
     - the result stream output stage and the rd_clk side of the FIFO
     - 11 rd_clk cycles (110 ns)
     - m_axis_spec_tvalid, tlast and tuser are 0

Every register that a reset clears is cleared asynchronously by the
synchronized reset, so one cycle of internal reset clears it. For
s_axil_aresetn the minimum is therefore set by its synchronizer, which must
see the pin low at one rising edge clear of the pin's edges. rst_n and
rd_rst_n must also last until the reset handshake of the readout FIFO has
cleared the pointers on both sides of the crossing. The specification's
section on the readout counts that handshake at its worst case, with a
metastable first stage in every synchronizer, and gives the two longer
figures. After rst_n or rd_rst_n ends, the readout stays blocked for up to
four more clk and four more rd_clk cycles. In test_mode the pins drive the
register clears directly.

4.2 Effects on the other domains
--------------------------------

A reset of one domain leaves the state of the others as it is, but changes
what they see.

* rst_n alone: the average in progress and a held spectrum are lost, so MAV
  and avg_busy fall, the lock bits of STB and ENGINE fall, and a pending \*OPC
  completes (section 10.4). If a beat of the frame in flight has been shown,
  at most four more beats leave the FIFO after the core logic enters reset,
  the beat shown when the stop reaches rd_clk is completed, and one closing
  beat of zeros with tlast and tuser ends the frame. A frame whose last beat
  was already shown ends normally, and a frame with no beat shown when the
  stop reaches rd_clk (at most one clk and three rd_clk cycles after the core
  logic enters reset) sends nothing. Settings and events are kept.
* s_axil_aresetn alone: every setting returns to its reset value, so RUN and
  LOOP_ENABLE become 0. The phase paths abandon the record being collected
  and the lanes load DELAY_INIT (0x4000). An average in progress stays in
  progress and a held spectrum stays held. Core events that arrive while the
  control logic is in reset are lost, and ESR then reads 0x80 (PON).
* rd_rst_n alone: tvalid falls and the frame is cut after the beats already
  taken, with no tlast. The held spectrum is sent again from bin 0 when the
  reset ends, with SCALE as it stands then.
* rst_n and rd_rst_n together: the stream is cut, no closing beat is sent
  and the spectrum is lost.

4.3 First cycle after a reset
-----------------------------

A master may start a transfer from the first rising edge after the pin has
risen. The transfer is held off until the logic has left reset and is then
served. The first handshakes possible are given in the table below, with
edges numbered as in section 4.1 from the first rising edge of the port's
clock at which the pin is high.

.. list-table:: First transfers after a reset
   :header-rows: 1
   :widths: 30 70

   * - Port
     - First handshake
   * - s_axis_smp
     - s_axis_smp_tready rises just after edge 3, and the first sample is
       taken at edge 4
   * - s_axil (write or read)
     - a request that is valid at edge 3 raises ready just after edge 3 and
       completes its handshake at edge 4
   * - m_axis_spec
     - the first beat is shown only when a spectrum is held, which after
       rst_n takes at least one whole average

A response that is already valid (bvalid or rvalid) when s_axil_aresetn
falls stays valid until the control logic enters reset, two edges later, and
can complete its handshake in that time. An AXI4-Lite request whose valid is
withdrawn because the master enters reset is never executed.

5 Sample stream
===============

The sample port is an AXI4-Stream slave without back-pressure. Every clk
cycle is one sample slot. A slot carries a sample when s_axis_smp_tvalid and
s_axis_smp_tready are both 1. The core never stalls, so a slot without a
sample is processed as zero samples with the gate off, and the data of such a
slot is not used. The word holds four 32-bit channels, each {Q[15:0],
I[15:0]} in signed two's complement, as the table below gives.

.. list-table:: Sample word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Channel
   * - 31:0
     - path A stimulus
   * - 63:32
     - path A DUT output
   * - 95:64
     - path B stimulus
   * - 127:96
     - path B DUT output

The word, tvalid and the three pulse-timing inputs of one slot are registered
at the same edge (E0) and travel together, so gates, pulse marks and record
boundaries are defined on the slot index, whatever the pipeline latency.

The throughput is one record pair per 2,048 x D slots, where D is the
decimation. The spectrum engine takes one record pair per 11,264/B + 1,100
cycles, where B is BUTTERFLIES, so no record is dropped from a decimation
of 2 for B = 4, 3 for B = 3, 4 for B = 2 and 7 for B = 1 (at B = 1 the
engine also takes every record at 6).

6 Pulse timing
==============

6.1 Inputs
----------

The three inputs are registered with the sample of their slot.

* pt_gate marks the slot's samples as on-pulse. The alignment loop updates
  its delay only on gated samples, and the phase of the gaps between gated
  samples is filled by linear interpolation before decimation. A slot
  without a sample has its gate off.
* pt_pulse_start is counted in PULSES and has no other effect.
* pt_record_start marks where a record may begin. While RUN is 1 and no
  record is being collected, the next marked slot starts a record of
  2,048 decimated words, which is 2,048 x D slots. Records then follow each
  other without a gap, each taking DECIMATION at its start, until RUN is
  cleared, RESTART is written or a reset ends the collection. Marks inside a
  record are ignored. The exact rule is given in the specification's section
  on the phase path.

6.2 Outputs
-----------

pt_valid is a one-cycle strobe that follows the last delay update of each
pulse. With t the rising edge of clk that registers the last slot of a pulse
whose pt_gate is 1 (the next slot has the gate off), pt_valid is 1 in the
cycle after edge t + 19. At the same edge pt_lock and pt_delay are loaded with
the lock flags and the whole part (0 to 8) of both delay registers after that
update, and they hold these values until the next strobe. Bits 7:4 and 15:12
of pt_delay are always 0. The update that the strobe reports is that of the
slot's stimulus sample, which reaches the loop 17 cycles after E0, as the
specification's section on the alignment lane gives.

7 Result stream
===============

A frame is sent each time an average is finished. It holds 1,024 beats, one
for each bin k = 0 to 1,023 in order, and tlast is 1 on bin 1,023. Each beat
is {im[31:0], re[31:0]} in signed two's complement, where each part is

   saturate32(floor(acc x SCALE / 2^SHIFT + 1/2))

with acc the accumulated cross-spectrum of that bin as the specification's
section on the cross-spectrum gives, and SCALE and SHIFT the fields of the
SCALE register taken when the frame starts at bin 0. A shift of 48 or more
gives 0. tuser is 0 on every beat of a whole frame.

A beat once shown is held with its data until the host takes it. A frame that
a core reset cuts short ends with one extra beat of zeros with tlast and tuser
set (section 4.2). A held spectrum blocks the next one: a record whose
transform finishes while MAV is 1 is discarded whole, counted in DROPPED and
raises DDE. MAV falls when the handshake of the frame's tlast beat has
returned to the core clock. At the smallest decimation of any B the next
transform finishes at least 3,000 clk cycles after an average ends, while a
frame that the host takes without a stall returns MAV after about 1,300, so
only a host that stalls the stream longer loses records.

8 Control interface
===================

8.1 Transactions
----------------

The AXI4-Lite slave serves one transaction at a time, in this order:

1. In an idle cycle the slave takes a write when s_axil_awvalid and
   s_axil_wvalid are both 1, or else a read when s_axil_arvalid is 1. It
   raises s_axil_awready and s_axil_wready together, or s_axil_arready, in
   the cycle after.
2. The request handshake completes at the next rising edge. Every effect of
   the access (register write, command, clear on read, event, response code
   and read data) takes place at this edge.
3. s_axil_bvalid or s_axil_rvalid is 1 from that edge until the response
   handshake.

A write whose AW and W arrive at different times waits for both, and neither
ready is raised before. With the slave idle, a request that is valid in cycle
n has ready in cycle n + 1 and its response valid from cycle n + 2. The core
clock sees a new setting from the first clk edge after the handshake edge.

Bits 1:0 of the address are ignored. A write changes only the bytes whose
wstrb bit is 1. Reserved bits of CONTROL, SCALE, SRE and ESE are
ignored on a write, while in a number register they count as part of the
value (section 9.2). Every reserved bit reads as 0. A command register (OPC,
CLS) acts on any write, whatever the data and wstrb.

8.2 Responses
-------------

The response is OKAY except in the cases in the table below, which are
answered with SLVERR and raise an event in the ESR. Such a write changes no
register, and such a read returns 0.

.. list-table:: Access errors
   :header-rows: 1
   :widths: 46 14 40

   * - Access
     - Event
     - Effect
   * - read or write of an unmapped address
     - CME
     - none
   * - write to a read-only register
     - CME
     - none, even with wstrb = 0
   * - read of a write-only register (OPC, CLS)
     - QYE
     - the command is not executed
   * - write of a value out of range (section 9)
     - EXE
     - the whole register keeps its old value

9 Registers
===========

9.1 Register map
----------------

The map below gives every register with its byte offset, access type and
reset value. Offsets 0x038, 0x03C and 0x058 to 0xFFC are unmapped.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 16 18 16 40

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x5352504E
     - block identifier
   * - 0x004
     - CAPABILITY
     - RO
     - 0x00000101
     - version and butterfly units (0x00000201 in ``sirtaki_rpn_eco_m1``
       and 0x00000104 in ``sirtaki_rpn_b4``)
   * - 0x008
     - CONTROL
     - RW
     - 0x00000000
     - run, loop enable, restart
   * - 0x00C
     - DECIMATION
     - RW
     - 0x00000002
     - CIC decimation
   * - 0x010
     - AVERAGES
     - RW
     - 0x00000001
     - records per average
   * - 0x014
     - LOOP
     - RW
     - 0x00000004
     - loop gain shift
   * - 0x018
     - LOCK_LEVEL
     - RW
     - 0x00000100
     - lock threshold
   * - 0x01C
     - DELAY_INIT
     - RW
     - 0x40004000
     - start delay of both lanes
   * - 0x020
     - SCALE
     - RW
     - 0x00000001
     - readout scale and shift
   * - 0x024
     - DELAY
     - RO
     - 0x40004000
     - delay registers of both lanes
   * - 0x028
     - RECORDS
     - RO
     - 0x00000000
     - records transformed
   * - 0x02C
     - DROPPED
     - RO
     - 0x00000000
     - records dropped
   * - 0x030
     - PULSES
     - RO
     - 0x00000000
     - pulse starts
   * - 0x034
     - ENGINE
     - RO
     - 0x00000000
     - engine and average state
   * - 0x040
     - STB
     - RO
     - 0x00000000
     - status byte
   * - 0x044
     - SRE
     - RW
     - 0x00000000
     - service request enable
   * - 0x048
     - ESR
     - RO, read clears
     - 0x00000080
     - standard event status register
   * - 0x04C
     - ESE
     - RW
     - 0x00000000
     - standard event status enable
   * - 0x050
     - OPC
     - WO
     - none
     - \*OPC command
   * - 0x054
     - CLS
     - WO
     - none
     - \*CLS command

The reset values of DELAY, RECORDS, DROPPED, PULSES and ENGINE are those
after rst_n. They read the core state and are not changed by s_axil_aresetn.

9.2 Fields
----------

The fields of each register are given in the table below. A field whose
range is given is a number register: the whole written word, after the byte
merge, is its value, and a value outside the range (a set reserved bit
included) raises EXE.

.. list-table:: Register fields
   :header-rows: 1
   :widths: 16 10 22 52

   * - Register
     - Bits
     - Field
     - Meaning
   * - ID
     - 31:0
     - ID
     - 0x5352504E ("SRPN")
   * - CAPABILITY
     - 2:0
     - BUTTERFLIES
     - butterfly units of the spectrum engine, 1 to 4
   * -
     - 11:8
     - VERSION
     - 1 in ``sirtaki_rpn`` and ``sirtaki_rpn_eco``; 2 in the metal-only
       revision ``sirtaki_rpn_eco_m1``, which runs the ECO revision's loop
       rule (the specification's section on the metal-only revision)
   * - CONTROL
     - 0
     - RUN
     - 1: records are taken (section 6.1); 0 abandons the record being
       collected
   * -
     - 1
     - LOOP_ENABLE
     - 1: the loops update on gated samples; 0: both lanes load DELAY_INIT
       in every cycle and their lock flags are cleared. After LOOP_ENABLE
       rises, each lane holds its delay and keeps its lock flag cleared until
       its path has averaged 64 gated samples into the reference phase
       (the specification's section on the alignment lane)
   * -
     - 2
     - RESTART
     - write 1: one-shot, reads 0. Abandons the record being collected,
       discards every record collected before it that is not yet
       accumulated and starts a new average. A held spectrum stays held. The discarded records count in
       DROPPED only if their transform finishes while MAV is 1. RESTART
       also restarts the reference phase, and the lanes hold their delays
       as after a rising edge of LOOP_ENABLE.
   * - DECIMATION
     - 8:0
     - D
     - 2 to 256, taken at the start of each record
   * - AVERAGES
     - 15:0
     - N
     - 1 to 65,535 records per average, taken when the first record of an
       average reaches the accumulator
   * - LOOP
     - 3:0
     - SHIFT
     - 0 to 15, loop gain 2^-(12 + SHIFT) per unit of detector error
   * - LOCK_LEVEL
     - 15:0
     - LEVEL
     - 0 to 65,535, limit on the mean detector error over 16 gated samples,
       in units of 256, as the specification's section on the alignment
       lane gives
   * - DELAY_INIT
     - 15:0
     - A
     - lane A start delay, Q4.12, 0x0000 to 0x8000
   * -
     - 31:16
     - B
     - lane B start delay, Q4.12, 0x0000 to 0x8000
   * - SCALE
     - 15:0
     - SCALE
     - unsigned readout factor, taken at the start of each frame
   * -
     - 21:16
     - SHIFT
     - readout right shift, 0 to 63, taken at the start of each frame
   * - DELAY
     - 15:0
     - A
     - lane A delay register, Q4.12, one clk cycle old
   * -
     - 31:16
     - B
     - lane B delay register, Q4.12, one clk cycle old
   * - RECORDS
     - 31:0
     - COUNT
     - records taken by the spectrum engine, wraps
   * - DROPPED
     - 31:0
     - COUNT
     - records dropped by the spectrum engine, wraps. A record is dropped
       when it ends while the engine is busy or before the twiddle tables
       are written, and discarded after its transform while MAV is 1
       (section 7). A discarded record is counted in RECORDS as well
   * - PULSES
     - 31:0
     - COUNT
     - slots with pt_pulse_start, wraps
   * - ENGINE
     - 15:0
     - CYCLES
     - period of the last record in clk cycles, from its end in the record
       buffer to the cycle in which the engine was free again
   * -
     - 16
     - TWIDDLES
     - the twiddle tables are written; no record is taken before
   * -
     - 17
     - LOCK_A
     - lane A lock flag
   * -
     - 18
     - LOCK_B
     - lane B lock flag
   * -
     - 19
     - AVERAGE
     - an average is in progress (at least one of its records has reached
       the accumulator)
   * -
     - 20
     - HELD
     - a finished spectrum is held for readout (MAV)
   * - STB
     - 0
     - LOCKED
     - LOCK_A and LOCK_B
   * -
     - 4
     - MAV
     - message available, equal to ENGINE bit 20
   * -
     - 5
     - ESB
     - event status bit, OR of ESR AND ESE
   * -
     - 6
     - MSS
     - master summary status, OR of STB AND SRE over bits 0 to 5 and 7
   * - SRE
     - 7:0
     - SRE
     - service request enable, bit 6 is not stored and reads 0
   * - ESR
     - 0
     - OPC
     - operation complete
   * -
     - 2
     - QYE
     - query error
   * -
     - 3
     - DDE
     - device-dependent error
   * -
     - 4
     - EXE
     - execution error
   * -
     - 5
     - CME
     - command error
   * -
     - 7
     - PON
     - power on, set by s_axil_aresetn
   * - ESE
     - 7:0
     - ESE
     - event status enable
   * - OPC
     - any
     -
     - any write executes \*OPC
   * - CLS
     - any
     -
     - any write executes \*CLS

A read of a core-clock field (DELAY, RECORDS, DROPPED, PULSES, ENGINE and
STB bits 0 and 4) returns the value held just before the read handshake edge.
Each register is read in one piece, so its fields belong to the same clk
cycle.

10 Status model
===============

10.1 Structure
--------------

The status registers follow the IEEE 488.2 status model as chapter 3,
"Interfejs IEC-625" (The IEC-625 interface), section 3.9.5 "System statusu
IEC - 625.2" (The IEC-625.2 status system) and its figure 3.9 present it: the
standard event status register ESR with its enable mask ESE, the status byte
STB with MAV, ESB and the request bit, and the service request enable SRE.
The commands \*CLS and \*OPC act as section 3.9.2 "Rozkazy uniwersalne i
zapytania" (Common commands and queries) lists them. STB bit 0, which that
figure leaves to the maker, reports that both lanes are locked. The output
queue is the held spectrum, so MAV is 1 while a spectrum waits for or is in
readout. The request bit (bit 6) is read as the master summary MSS, and the
irq output carries it, so no serial poll is needed.

10.2 Events
-----------

The ESR bits are sticky. They are set by the events in the table below and
cleared only by a read of ESR, by \*CLS and by s_axil_aresetn.

.. list-table:: Events
   :header-rows: 1
   :widths: 12 88

   * - Bit
     - Set by
   * - OPC
     - \*OPC when no average is in progress (section 10.4)
   * - QYE
     - a read of OPC or CLS
   * - DDE
     - a record dropped by the spectrum engine (engine busy or twiddles not
       ready when the record ends, or transform finished while a spectrum is
       held for readout), or a lost gap correction: a long gap that ends
       while the corrections of two earlier gaps are still pending, or a gap
       longer than 65,534 samples that ends inside a record and holds some
       of its words. A gap that runs past the record end, and
       one that ends too close to it for its correction to finish, leave
       words held at the end of the record and raise nothing (the
       specification's section on the limits of the gap fill)
   * - EXE
     - a write of a value out of range
   * - CME
     - an access to an unmapped address, or a write to a read-only register
   * - PON
     - s_axil_aresetn

10.3 Summary and service request
--------------------------------

ESB, MSS and STB are computed from the current registers in every cycle.
irq is MSS registered on s_axil_aclk, so it rises or falls at the first
s_axil_aclk edge after MSS changes. A read of STB returns MSS as computed from
the bits returned with it, and has no side effect. Writing ESE or SRE changes
ESB and MSS from the handshake edge on.

10.4 Operation complete
-----------------------

\*OPC looks at the AVERAGE bit (ENGINE bit 19) as it stands in the handshake
cycle. If no average is in progress, OPC is set at the handshake edge.
Otherwise \*OPC is kept pending, and OPC is set at the first s_axil_aclk edge
at which no average is in progress, whether the average finished, was
abandoned by RESTART or was cleared by rst_n. Note that an average begins
only when its first record reaches the accumulator, one engine period after
the record ends, so \*OPC written just after RUN is set completes at once. A
second \*OPC while one is pending changes nothing, and \*CLS cancels a
pending \*OPC.

10.5 Clear status
-----------------

\*CLS clears every ESR bit and cancels a pending \*OPC. It leaves ESE, SRE,
MAV and the lock bit as they are.

11 Requests that meet
=====================

The table below gives the outcome wherever two requests can meet on one
register, flag or resource. An edge here is a rising edge of s_axil_aclk.

.. list-table:: Simultaneous requests
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - an event and a read of ESR at the same edge
     - the read returns ESR without the event, and the event stays set
   * - an event and \*CLS at the same edge
     - the event stays set, every other bit is cleared
   * - a pending \*OPC completing at the edge of \*CLS
     - OPC is set, the pending \*OPC is gone
   * - \*OPC and the start of an average at the same edge
     - the state before the edge counts: OPC is set at once
   * - an AXI4-Lite write and read offered to the idle slave in the same
       cycle, to any addresses
     - the write is served first, so a read of the same address returns the
       new value, and a read of ESR includes an event that the write raised
   * - a read that waited while a write was served, and a new write
     - the waiting read is served first
   * - a write of an out-of-range value
     - EXE and SLVERR, the register keeps its old value in every bit
   * - a write to CONTROL that sets RUN or clears it and writes RESTART
     - both act at the same edge; RESTART abandons the collection and RUN
       then decides whether the next record-start mark begins a record
   * - a write of a setting while the core uses it
     - DECIMATION counts from the next record start, AVERAGES from the
       next average, SCALE from the next frame, the loop settings from the
       next clk edge
   * - a core event during s_axil_aresetn
     - lost; ESR reads 0x80 after the reset
   * - two core events of one kind within two clk cycles
     - one event (the ESR bits are sticky)
   * - a read of a counter in the cycle it counts
     - the value before the count
   * - a record that ends while a spectrum is held
     - the record is transformed. If its transform finishes while the
       spectrum is still held, it is discarded, counted in DROPPED and DDE
       is raised, otherwise it is accumulated
