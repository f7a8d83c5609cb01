.. ============================================================================
.. read_port_eco.rst  Routed-layout ECO for the first sign-off misses
.. ============================================================================

===========================================
Run 4: ECO on the routed database
===========================================

1 Run
=====

The misses of run 3 were fixed by a scripted stage on the routed database of
the same layout (``make eco``, flow/eco.tcl), without a new placement or
route. The stage reads the routed database, extracts it with the kit's
rules, makes its edits inside an incremental global route, legalizes only
the cells that it added or moved, and routes the touched nets again.

2 Edits
=======

The edits are found on the database, not listed by name, so the stage
repeats on a new route.

* Every input but a clock whose net reaches more than one cell, or a cell
  other than a buffer or delay cell, gets a buffer of its own. Seven inputs
  were buffered: the three sample bits of run 3, rd_rst_n and three scan
  inputs.
* Slew and capacitance are repaired with a 15 % margin, because sign-off
  reads capacitance 1.12 times the rules' nominal value at the slow corner.
  This resized 39 cells and added 9 buffers.
* After that repair, each macro read register within 0.15 ns of a setup miss,
  whose own output paths keep at least 0.6 ns, gets one buffer on its clock
  leaf. The first version chose the registers before the slew repair, which
  then slowed B_DOUT[2] of the same macro to -0.033 ns, so the order was
  changed. Twenty registers on 15 leaves were delayed, all of them read
  registers of the record buffer and cross-spectrum macros.

The stage rewired 124 nets. Detailed routing ended with 0 violations.

3 Result
========

The table compares the router's extraction before and after the stage.

.. list-table:: Routed layout before and after the ECO (router's extraction)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - worst setup, slow
     - -0.059 ns
     - +0.053 ns
   * - setup TNS
     - -0.099 ns
     - 0
   * - worst hold, fast
     - +0.086 ns
     - +0.086 ns
   * - router DRC violations
     - 0
     - 0

Sign-off's own checks then ran on the finished layout (``signoff run --only
placement,macros,grid,routing,antenna,slack,electrical,structure``, folder
build/signoff/eco). Slack, electrical and structure each failed only on
their pending rows, which no longer matched a miss, and the rows were
removed. Placement, macros, grid and antenna passed. The routing check was
stopped before its end, because the whole run that followed repeats it
(run 6).
