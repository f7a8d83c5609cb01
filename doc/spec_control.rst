.. ============================================================================
.. spec_control.rst  Register bank and status specification section
.. ============================================================================

3.5 Register bank and status
----------------------------

The register bank ``rpn_regs`` and the status unit ``rpn_status`` run on
s_axil_aclk and are reset by the synchronized s_axil_aresetn. The bank is the
AXI4-Lite slave and holds the control registers. The status unit holds the
IEEE 488.2 event status register, both enable masks and the service request
output. What the registers hold and how the bus behaves is specified in the
interface description. This section gives the structure behind it.

3.5.1 Transaction sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave serves one transaction at a time in four one-hot phases, whose
flops drive the handshake outputs directly. The phases are listed in the table
below.

.. list-table:: Transaction phases
   :header-rows: 1
   :widths: 22 30 48

   * - Phase
     - Output high
     - Left when
   * - idle
     - none
     - awvalid and wvalid are both high (write), or arvalid is high (read)
   * - write accept
     - s_axil_awready, s_axil_wready
     - the AW and W handshake completes
   * - write response
     - s_axil_bvalid
     - bready is high
   * - read accept
     - s_axil_arready
     - the AR handshake completes
   * - read response
     - s_axil_rvalid
     - rready is high

Address, write data and strobes are captured when the transaction is taken
in the idle phase, which is allowed because AXI holds them stable from valid
to handshake. Decode and range checks then have the whole accept cycle, and
every effect of the access (register load, clear on read, command, error
event, response code, read data) lands on the handshake edge. An accept phase
that sees its valid fall without a handshake keeps waiting. Only a master
that enters reset does this, and the slave's own reset follows two cycles
later.

A flag ``read_first`` is set when a write is taken while arvalid is high, and
cleared when a read is taken. In the idle phase a write goes first unless the
flag is set, so reads and writes alternate while both keep coming.

3.5.2 Control registers
~~~~~~~~~~~~~~~~~~~~~~~

The settings (CONTROL bits 0 and 1, DECIMATION, AVERAGES, LOOP, LOCK_LEVEL,
DELAY_INIT and SCALE) sit behind one ``rpn_clock_gate``. Its enable is the
write accept phase, and also the reset, so that a simulation that starts every
flop at zero and sees no falling reset edge still loads the reset values.
test_mode forces the gate open.

Each write merges the byte lanes that wstrb selects into the old register
value, with reserved bits taken as zero. A number register (DECIMATION,
AVERAGES, LOOP, LOCK_LEVEL) is checked on the whole merged word, so a set
reserved bit makes the value out of range instead of being dropped.
DELAY_INIT checks both halves and rejects the write if either is above 0x8000.
A rejected write changes no bit.

RESTART is a flop on the ungated clock that is 1 for the one s_axil_aclk
cycle after the handshake edge of a write to CONTROL with wstrb[0] and
wdata[2] set. The core clock sees it for two of its cycles.

3.5.3 Event status register
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every bit of the ESR is a sticky flop. In each cycle the events of that cycle
are ORed in, and a clear (a read of ESR, or \*CLS) replaces the register with
the events of that cycle only:

   ESR' = (clear ? 0 : ESR) | events

so an event in the clearing cycle is never lost. Reset loads 0x80 (PON).

The events are formed as follows. CME, EXE and QYE come from the register
bank on the handshake edge of the offending access. DDE is the OR of two core
clock levels, each held for two clk cycles: the dropped-record strobe of the
spectrum engine, stretched by ``rpn_event_hold``, and the lost-correction
level of the record buffer, which that unit already holds for two cycles.
OPC is ``(opc_command | opc_pending) & ~avg_busy``. The flop ``opc_pending``
is set by \*OPC while avg_busy is 1, cleared by \*CLS, and cleared in any
cycle in which avg_busy is 0.

3.5.4 Status byte and service request
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The status byte is combinational: bit 0 is lock A AND lock B, bit 4 (MAV) is
the spectrum-held level of the cross-spectrum unit, bit 5 (ESB) is the OR of
ESR AND ESE, and bit 6 (MSS) is the OR of the other bits AND SRE. SRE bit 6 is
never stored. The irq output is a flop that takes MSS on every s_axil_aclk
edge, so irq follows the status byte by at most one s_axil_aclk cycle.

3.5.5 Core state read by the bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Levels of the core clock are read as ordinary timed paths between the
related clocks, each taken on the read handshake edge. The table below lists
where each comes from.

.. list-table:: Core-clock sources of read-only fields
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Source
   * - DELAY
     - copies of both lane delay registers in ``rpn_pulse_report``, taken
       every clk cycle, so the loop registers carry one nearby load
   * - RECORDS, DROPPED, PULSES
     - 32-bit wrapping counters in ``rpn_top_counters`` of the engine's
       record-taken and record-dropped strobes and of the E0 register of
       pt_pulse_start
   * - ENGINE
     - engine cycle count and twiddle-ready flag of the spectrum engine, lane
       lock flags, avg_busy and spectrum_held of the cross-spectrum unit
   * - STB bits 0 and 4
     - lane lock flags and spectrum_held, as for ENGINE

The counters are cleared by the core reset only.

3.5.6 Pulse report
~~~~~~~~~~~~~~~~~~

``rpn_pulse_report`` registers pt_valid, pt_lock and pt_delay at the pins. It
keeps the update_gate of lane A from the cycle before. In the cycle where that
copy is 1 and update_gate is 0, the last on-pulse update of both lanes has
been made, and the next edge loads pt_valid with 1 and pt_lock and pt_delay
with the lock flags and the whole parts (bits 15:12) of both delay registers.
Both lanes take the same gate, so lane A marks the pulse end for both.

3.5.7 Tests
~~~~~~~~~~~

The unit testbench ``tests/regs/rpn_regs_tb.sv`` (run by ``tests/regs/run.sh``)
drives the bank and the status unit through their reset synchronizer and the
kit's clock gate model. It checks every register's reset value, access type,
byte strobes and range limits, each access error with its response and event,
the RESTART pulse, ESB, MSS and irq against both masks, MAV and the lock bit,
\*OPC while idle and during an average, \*CLS with a pending \*OPC, an event in
the cycle of an ESR read and of \*CLS, a read and a write offered in one cycle,
a read that waited through a write, and a reset of minimum length in the
middle of a write and of a read response, followed by an access from the
first rising edge after the pin rises. A monitor fails the run on any ready or
valid output while the logic is in reset, and on any response without a
completed request handshake. ``tests/regs/lint.sh`` lints the bank, the status
unit and the whole top at one and four butterflies, and reads the top into
Yosys through slang.
