.. ============================================================================
.. outline_trials.rst  Outlines for 62 % starting utilization
.. ============================================================================

==============================================
Run 5: outlines for 62 % starting utilization
==============================================

1 Cause
=======

The first outline came from the floorplan stage sized for B = 4. Measured on
the B = 1 netlist by flow/check_start.tcl, its standard cells (2.259 mm2,
flops at their scan size) fill 49.5 % of the core less the macros and their
keep-outs, against the specification's 62 %. The spine kept the 600 um that
the B = 4 crossbar needs, and at B = 1 the centre holds only 0.506 mm2 of
cells. Four outlines were tried from the same netlist, each judged at
placement or global route before it went further. The figures of the
placement column are the placer's routing estimate, those of the global
route column come from the router's first pass, and setup and hold are at
global route in the router's own estimate.

2 Trials
========

The table below gives each trial in the order run.

.. list-table:: Outline trials on the B = 1 netlist
   :header-rows: 1
   :widths: 22 14 10 18 18 18

   * - Outline
     - Core (um)
     - Start
     - Placement overflow (edges / tracks)
     - Global route overflow (edges / tracks)
     - Setup / hold at global route
   * - first outline, spine 600 um
     - 2,745.6 x 2,566.6
     - 49.5 %
     - 1,432 / 4,278
     - 2,038 / 4,081
     - -0.758 / -0.735 ns
   * - A: every region at 62 %, phase paths in the centre
     - 2,444.2 x 2,509.9
     - 61.9 %
     - 7,564 / 21,232
     - 12,017 / 24,281, 9 edges over their free tracks
     - -4.296 / -0.953 ns, stopped
   * - B: as A, twiddle table in the spine, pin channels capped at 30 %
     - 2,499.4 x 2,434.3
     - 62.8 %
     - 16,365 / 43,183
     - not run
     - stopped at placement
   * - C: every region at 62 %, spine at its B = 1 floor of 384 um
     - 2,537.3 x 2,540.2
     - 57.0 %
     - 9,016 / 28,334
     - 10,357 / 22,444
     - -0.818 / -0.752 ns
   * - D: as C, west band takes the rest, placement density 0.78
     - 2,413.4 x 2,540.2
     - 62.0 %
     - 3,536 / 12,304
     - 4,215 / 9,297
     - -1.203 / -1.404 ns

In trial A the phase paths filled the bank channels, which also carry every
bank's pins, and the router detoured so far that setup fell by 4 ns. Moving
the twiddle table into the spine (trial B) closed the spine's north end to
the crossbar's north-south wiring and doubled the overflow. Trial C routed
clean (0 violations) but ended at -0.254 ns of setup with 14 endpoints in the
lanes, the cross-spectrum and the record buffer. In trial D the west band,
which holds only logic, takes the free area that the centre cannot use, so
the lanes, CORDICs and phase paths start at 72.2 % and the centre at 45 %.
With a target density of 0.78 the placer kept connected logic together and
left the bank channels to the read registers, and the overflow fell below
trial C's.

3 Result
========

Trial D was routed to the end (build/flow62w) and adopted. Its clock tree
first stopped on an FFT bank whose read registers' leaves and their parents
were full, one of them behind an inverter leaf under the FFT's clock gate,
so the SRAM tap search was extended to three levels, the leaves, and any
net of the same phase in the registers' tree. In that first version the
search climbed past the FFT's clock gate, and equivalence of the routed
netlist failed (not equivalent on the A_CLK pins of seven FFT banks,
which were clocked ungated). The same search also hung taps on other
macros' tap buffers, so that taps chained and the last FFT banks were
clocked up to 0.7 ns after their registers. The search now stops at a clock
gate and skips tap buffers, and the tree was built again from placement
(build/flow).

.. list-table:: Routed results, first outline and trial D (router's extraction)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First outline
     - Trial D
   * - starting utilization
     - 49.5 %
     - 62.0 %
   * - utilization after routing, macros included
     - 65 %
     - 74 %
   * - worst setup, slow
     - -0.059 ns
     - +0.109 ns
   * - setup TNS
     - -0.099 ns
     - 0
   * - worst hold, fast
     - +0.086 ns
     - +0.089 ns
   * - router DRC violations
     - 0
     - 0

Trial C's routed figures were -0.254 ns of setup, -0.859 ns of TNS, +0.108 ns
of hold and 0 violations. The first outline's layout was also signed off
whole after its ECO (run 6), as a fallback, while trial D was rebuilt in
build/flow. The figures of trial D in the table are those of build/flow62w,
before the tap search was corrected; the rebuilt layout is in run 7.
