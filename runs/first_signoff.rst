.. ============================================================================
.. first_signoff.rst  First flow at B = 1 and its whole sign-off
.. ============================================================================

==============================================
Run 3: first full flow and whole sign-off
==============================================

1 Run
=====

The B = 1 netlist went through the flow from synthesis to GDS in
build/flow (layout of 11:01, RTL at commit 48977b5), and the whole sign-off
command then ran on it (build/signoff/full, 55 minutes). This was the first
run of every check on the routed layout in both modes.

2 Result
========

The command ended SIGNOFF FAIL with 26 checks passed, among them drc, lvs,
routing, antenna, ir, crossings, equiv, gatesim, coverage and mutants. Four
checks failed. The lines below are taken from the report.

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 10 unread inputs not listed under [[allow]]
   FAIL  electrical   14 of 19 items passed
           fail slew/func/slow_1p08V_125C: 35 pins over; worst
             u_cordic_b_dut.z[11][19]$_DFF_P_/RESET_B 2.87 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
             u_record_buf.g_macro[1].u_sram.u_macro/B_DOUT[2] 64.77 fF (at most 64)
           fail port_buffers: 3 ports meet logic with no buffer or pad between:
             s_axis_smp_tdata[109], s_axis_smp_tdata[120], s_axis_smp_tdata[123]
   FAIL  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.089051 ns (at least 0),
             u_record_buf.g_macro[1].u_sram.u_macro/B_DOUT[15] to
             u_record_buf.g_macro[1].u_sram.b_read_data[15]$_DFF_P_/D;
             3 of 38119 endpoints miss, by 0.1457 ns in all
   SIGNOFF FAIL sirtaki_rpn (not signed off): 26 passed; failed: structure,
     slack, electrical, record

3 Diagnosis
===========

The setup misses are the read port of one 2P 512x32 record buffer macro. Its
read data leaves the macro late in the cycle at the slow corner, and the
paths out of its pin registers have over 1.5 ns to spare, so a later clock at
those registers costs nothing downstream. The router's own extraction read
this path 30 ps better than sign-off's.

The slew misses are reset pins at the end of long reset nets, and the
capacitance miss is the same macro's B_DOUT[2] after repair moved its load.
Repair at global route had left three sample inputs driving logic directly.
The unread inputs are the AXI4-Lite byte-address bits 1:0 and the prot
inputs, which the register bank ignores by design.

4 Fix
=====

A scripted ECO on the routed database (flow/eco.tcl, run 4) buffers every
input that reaches logic directly, repairs slew and capacitance with 15 %
margin, and puts one buffer on the clock leaf of each macro read register
within 0.15 ns of a setup miss. The unread inputs are listed under
``[[allow]]`` in the sign-off configuration with their reason.

5 Figures
=========

The table gives the main figures of this run.

.. list-table:: First whole sign-off, build/signoff/full
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - setup, func slow / typ / fast
     - -0.089 / +1.362 / +1.855 ns
   * - hold, func slow / typ / fast
     - +0.345 / +0.163 / +0.052 ns
   * - setup, scan_shift slow
     - +2.308 ns
   * - hold, scan_shift fast
     - +0.052 ns
   * - synthesized cells, placed cells
     - 130,782, 153,979
   * - die, core
     - 2,765.8 x 2,589.3 um, 2,745.6 x 2,566.6 um
   * - utilization with macros (final)
     - 64.5 %
   * - DRC, router violations, LVS
     - 0, 0, clean
   * - static IR drop
     - 0.08 % (0.99 mV)
   * - power (bench workload)
     - 178.2 mW
   * - clock skew (sign-off figure), port skew
     - 0.561 ns, 0.117 ns
