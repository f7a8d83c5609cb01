.. ============================================================================
.. release_2_1.rst  Repair of three function faults, release 2.1
.. ============================================================================

=================================================================
Runs 54 to 73: repair of three function faults, release 2.1
=================================================================

1 Faults and repairs
====================

Three faults of the RTL reached every configuration. Each was mended in
the RTL and its model, and each has a test of the project's own that
fails on the old RTL and passes on the new one.

.. list-table:: Faults, repairs and their tests
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Repair
     - Test, old RTL and repaired RTL
   * - DELAY read 0 while rst_n held the core in reset, and at the first
       working edge after it (interface, sections 4.1 and 9.1)
     - the pulse report's delay copies, which the register bank reads as
       DELAY, reset to the lanes' reset value 0x4000
     - tests/report: 186 of 693 checks fail on copies reset to 0, which
       the script builds each time as its bad input; all pass
   * - record words wrapped instead of saturating once the phase moved
       past 2^31 LSB of sum within a record (specification, section 3.2.5)
     - rpn_cic counts the wraps of the 32-bit filled phase in 12 bits and
       keeps the sums, the word-0 reference and their difference in 44
       bits, which is exact for every excursion within a record
     - phase cases offset_d16 and slew_d16: 767 and 646 mismatches on the
       old RTL, PASS; cross_d2 passes on both and fails on a widening
       without the wrap count (1,024 mismatches)
   * - RESTART let a record framed before it, not yet taken by the
       engine, into the new average (interface 9.2, specification
       3.4.2.3)
     - rpn_xspec marks such a record stale when it is taken, as it marks
       the records that the engine holds
     - xspec cases restart_framed_b1, _b4 and _gap_b1 fail on the old RTL
       (first frame after the restart differs), PASS
   * - the released revisions' views were written on the nominal
       extraction at every corner
     - one SPEF a corner (1.12, 1 and 0.88 times nominal capacitance),
       each model in a session of its own corner on its own SPEF
     - views check with two bad inputs, both seen to fail (run 54)

The long-gap correction was bounded and has no wrap: the slope fits its
35 bits, the offset sums their 24 bits and every product its register,
for every gap that the specification allows. The record words of every
committed case are unchanged by the repair.

Through run 71 the locked top-level bench expected DELAY = 0x00000000
while rst_n held the core in reset, against the 0x40004000 that the
interface description gives. Its reset_core run therefore failed on the
repaired design, and with it every check that needs all bench runs to
pass: bench, coverage, mutants and gate-level simulation, in each
sirtaki_rpn configuration and in rpn_fft, whose bench is the top's at
B = 4. tb/pending listed them with that reason, so runs 58 to 70 ended
SIGNOFF OPEN. The lock was then corrected to expect 0x40004000 in both
halves; the project took the bench over unchanged and removed the eight
rows (commit d395d86), and run 72 signed off every configuration with
nothing pending (section 3).

2 Layout changes
================

The repaired RTL was laid out anew in every configuration but the
partition rpn_fft, whose RTL is unchanged and whose layout rebuilds byte
for byte as released in 2.0. The first sign-offs of the new layouts found
what the flow had not repaired, and each finding was mended in the flow.

.. list-table:: Findings on the new layouts and their mends
   :header-rows: 1
   :widths: 8 46 46

   * - Run
     - Finding
     - Mend
   * - 56
     - base, electrical: u_xspec.g_bank[1].u_bank.u_macro/A_ADDR[7] at
       0.642 ns of slew at the slow corner, limit 0.5952 ns; the nominal
       extraction read 0.571 ns
     - a corner stage after the ECO runs the partition's corner round on
       the whole block (223 nets rewired, 0 router violations)
   * - 57
     - base, electrical: the same pin at 0.6512 ns, since the round
       repairs on the resizer's own wire estimate; clocks:
       u_xspec.read_select1 at 157.6 ps at the typical corner, limit
       150 ps, 290 um from a leaf already at buf_16
     - SRAM inputs over 90 % of their limit on the slow corner's wires
       get a buf_4 beside the pin (flow/corner_slew.tcl, one pin), and
       the base's ECO may move a far sink to a leaf within 100 ps of its
       arrival (moved to 51 um)
   * - own flat check
     - derivative top, func mode, slow corner: rst_n to the readout FIFO's
       request gate at -0.190 ns under the 8 ns reset bound; the flow's
       constraints, with test_mode free, have no end there
     - a stage after the top's ECO rounds times the functional
       constraints and sizes slow buffers on such paths
       (flow/b4_func_eco.tcl): rebuffer11888 buf_1 to buf_2, +0.12 ns
   * - 60
     - derivative top: die area 7,190,224 um2 over the goal's 7,156,000
       and 13,312 Metal1 pins off the 5 nm grid in the partition, since
       the floorplan sized the core from the repaired netlist (four rows
       more)
     - the core is held at the freeze's 2,571.36 x 2,736.72 um; a wider
       core stops the stage
   * - own flat check
     - derivative top with the held outline: s_axil_aresetn to its bypass
       mux at -0.255 ns under the 12 ns bound; synthesis leaves the mux
       at the top level and the placer put it 3 mm from its pin
     - the functional stage removes that path's buffer chain and moves
       the mux beside its synchronizer; every functional end keeps 0.1 ns
       (flat check setup +0.024 ns, the partition's own path)
   * - 62
     - ECO revision: the ECO stage named an inverter that it adds like its
       output net (u_lane_b.u_eco_step.step_inverted_2), which sign-off's
       netlist reader refuses
     - the inverter is named step_inverter_N
   * - 65
     - derivative top, antenna: net17965 into the partition's
       rb_rd_data[108] at a Metal2 ratio of 293 against 200. The
       partition's abstract gives that input's gate area on Metal3, the
       layer through which the gate joins the pin inside the partition,
       so the route's check counted none of the top's 250 um of Metal1
       and Metal2 on that net against it. Sign-off reads the gate at the
       pin's layer, and the diode beside the pin joined the net on Metal4
     - an antenna stage after the functional sizing (flow/b4_antenna.tcl)
       enters each partition input's gate area on its pin's layer as well
       (59 of the 138 inputs), checks and repairs: one metal bridge on
       that net, no cell added. The route, ECO and sizing stages rebuild
       byte for byte, and the netlist is unchanged
   * - own corner timing
     - ECO and metal-only revisions: lane B's E8 update paths at -0.078 ns
       (TNS -0.506 ns, 9 ends) at the slow corner on the kit's views and
       the slow corner's wires, and a clk minimum period of 8.078 ns in
       their slow models. The ECO stage timed its new logic on the
       nominal extraction, where those paths kept 0.263 ns and took no
       sizing
     - the ECO stage reads each corner's scaled extraction
       (flow/corner_spef.tcl) and sizes on it: 8 new cells of each lane
       take a larger size, the same 132 cells are added, and
       the metal-only plan is unchanged. Both revisions then time at
       +0.115 ns setup and +0.084 ns hold on every corner's wires, and
       their views pass 143 of 143 checks

The base's wider clock sink search also ran in the partition's ECO step,
which shares the script, and moved two of its sinks. It is now set by the
base alone (FLOW_WIDE_SINKS), and the partition rebuilds byte for byte as
in run 55 (final DEF, netlist, SPEF and views).

The metal-only revision's pin moves were planned again on the new ECO
layout by flow/metal_plan.py (specification, section 8.2), since synthesis
of the repaired RTL gives the register bank other names. Release 1.2's
plan stays as flow/metal_edits_1_2.tsv and runs at commit 55dc1c4, as
does tests/release/check_release.sh, which held the released netlists and
layouts to release 1.2 and no longer runs in ``make signoff``.

3 Runs
======

Runs 54 and 55 were made in a scratch clone at commit 2a96e07, the rest
at the commits that the table names. Each sign-off ran with ``--record``.

.. list-table:: Runs of release 2.1
   :header-rows: 1
   :widths: 8 52 40

   * - Run
     - What ran
     - Result
   * - 54
     - views, their checks and corner timing of release 1.2's base layout,
       rebuilt byte for byte in this session
     - views 143 of 143, both bad inputs fail; setup +0.154 ns slow, hold
       +0.082 ns fast, TNS 0 (integration notes, section 7.3)
   * - 55
     - whole sign-off of rpn_fft at commit 2a96e07, on its layout rebuilt
       in this session
     - SIGNOFF PASS, 29 checks, figures equal to run 48's
   * - 56
     - whole sign-off of the repaired RTL's first base layout (7d62664)
     - electrical failed (section 2); stopped
   * - 57
     - whole sign-off of the base with the corner round (fdf1ffb)
     - electrical and clocks failed (section 2); stopped before DRC
   * - 58
     - whole sign-off of rpn_fft in the repaired tree
     - SIGNOFF OPEN, 25 passed, open: bench, coverage, mutants, gatesim;
       setup +0.130 ns, hold +0.091 ns, power 92.7 mW
   * - 59
     - whole sign-off of the base layout at 91882b1
     - SIGNOFF OPEN, 25 passed, open: bench, coverage, mutants, gatesim;
       setup +0.386 ns, hold +0.086 ns, power 128.7 mW, IR 0.073 %
   * - 60
     - whole sign-off of sirtaki_rpn_b4 at fdf1ffb
     - SIGNOFF FAIL: die area 7,190,224 um2 over the goal's 7,156,000
       (the floorplan had sized the core from the larger netlist),
       13,312 Metal1 pins off the 5 nm grid, and levels and lvs, since
       the partition's GDS had been written again after run 58
   * - 61
     - probe: coverage and mutants of the repaired RTL in a copy whose
       bench expects DELAY = 0x40004000 in reset
     - lines 96.9 %, branches 92.4 %, mutants 93.3 % of all and 90.0 % of
       control
   * - 62
     - whole sign-off of sirtaki_rpn_eco at eb69e3d
     - rtl, structure, equiv, crossings, power and ir errored: the ECO
       stage had named an inverter like its own output net, which a
       netlist can't hold; stopped
   * - 63
     - whole sign-off of rpn_fft, on the partition as rebuilt after
       commit fcaee4f
     - SIGNOFF OPEN, 25 passed, open: bench, coverage, mutants, gatesim;
       figures equal to run 58's
   * - 64
     - whole sign-off of sirtaki_rpn_eco at 68b251a
     - SIGNOFF OPEN, 26 passed, open: bench, coverage, mutants, gatesim;
       frozen passes; setup +0.196 ns, hold +0.086 ns, power 128.9 mW, IR
       0.073 %, 142 ECO cells
   * - 65
     - whole sign-off of sirtaki_rpn_b4 at 6294a7f, its levels check
       reading run 63
     - SIGNOFF FAIL, 24 passed, failed: antenna (net17965 into
       rb_rd_data[108], Metal2 ratio 293 against 200), open: bench,
       coverage, mutants, gatesim and levels; die-area goal, DRC and LVS
       pass; setup +0.299 ns, hold +0.094 ns, power 194.9 mW, IR 0.400 %
   * - 66
     - whole sign-off of sirtaki_rpn_eco_m1 at 68b251a
     - SIGNOFF OPEN, 26 passed, open: bench, coverage, mutants,
       gatesim; frozen passes; setup +0.196 ns, hold +0.086 ns, power 128.9 mW,
       IR 0.073 %
   * - 67
     - whole sign-off of sirtaki_rpn_b4 at e93d03f, with the antenna
       stage, its levels check reading run 63
     - SIGNOFF OPEN, 25 passed, open: bench, coverage, mutants, gatesim
       and levels; antenna, DRC, LVS and the die-area goal pass; setup
       +0.299 ns, hold +0.094 ns, power 194.9 mW, IR 0.400 %
   * - 68
     - whole sign-off of sirtaki_rpn_eco at ca24bc3, the ECO stage
       repairing on corner wires
     - SIGNOFF OPEN, 26 passed, open: bench, coverage, mutants, gatesim;
       frozen passes; setup +0.386 ns, hold +0.086 ns, power 128.9 mW, IR
       0.073 %, 142 ECO cells
   * - 69
     - whole sign-off of sirtaki_rpn_eco_m1 at ca24bc3
     - SIGNOFF OPEN, 26 passed, open: bench, coverage, mutants, gatesim;
       frozen passes with 0 base-layer changes; setup +0.386 ns, hold
       +0.086 ns, power 128.9 mW, IR 0.073 %
   * - 70
     - whole sign-off of sirtaki_rpn_b4 at 92a4f31, with the skew
       stage, its levels check reading run 63
     - SIGNOFF OPEN, 25 passed, open: bench, coverage, mutants, gatesim
       and levels; antenna, DRC, LVS and the die-area goal pass; setup
       +0.299 ns, hold +0.094 ns, power 194.9 mW, IR 0.400 %, clock slew
       115.3 ps at the typical corner against 150 ps
   * - 71
     - ``make ci`` in a fresh clone at 92a4f31, with an empty build
       folder and an empty HOME
     - 41 of 41 parts passed in 2,506 s; the base, ECO, metal-only,
       partition and top DEF files and the top's netlist came out
       byte-equal to those of runs 59, 63, 68, 69 and 70
   * - 72
     - ``make signoff`` in a fresh clone at commit 1f2766f with an empty
       build folder, after the lock's correction of the bench: the five
       layouts, the whole sign-off with ``--record`` on each, every own
       script on each layout, the derivative's hand-off views and their
       checks
     - all five SIGNOFF PASS (29, 30, 30, 29 and 30 checks) with
       nothing pending; all eleven steps returned 0; every layout and
       netlist byte-equal to those of runs 59, 63, 68, 69 and 70;
       10,491 s (2 h 55 min)
   * - 73
     - ``make ci`` in a fresh clone at a349615, with an empty build
       folder and an empty HOME
     - 41 of 41 parts passed in 1,755 s; every DEF file and netlist
       byte-equal to run 72's

The layouts were rebuilt once more after the partition's ECO step was set
back to its released clock sink search (commit fcaee4f): the base, ECO,
metal-only and top DEF files came out byte-equal to those signed off, and
the partition's equal to run 55's.

Runs 58 to 70 ended SIGNOFF OPEN with bench, coverage, mutants and
gatesim open for the locked bench's former DELAY value (section 1), and
the derivative top with levels open as well. The sign-off lines of run
72, in the order that ``make signoff`` runs them, are given below, as
printed.

.. code-block:: text

   SIGNOFF PASS sirtaki_rpn: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sirtaki_rpn_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS sirtaki_rpn_eco_m1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS rpn_fft: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sirtaki_rpn_b4: 30 passed; not applicable: frozen, rebuilt, faults, record

In run 72 the bench passed 17 of 17 items in each sirtaki_rpn
configuration and 15 of 15 in rpn_fft, gate-level simulation 24 of 24 in
each, and the top's levels check read the partition's PASS. Coverage and
mutants:

.. list-table:: Coverage and mutants, run 72
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Configuration
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - sirtaki_rpn
     - 96.9 %
     - 92.4 %
     - 93.3 %
     - 90.0 %
   * - sirtaki_rpn_eco, sirtaki_rpn_eco_m1
     - 97.0 %
     - 92.9 %
     - 93.3 %
     - 90.0 %
   * - rpn_fft
     - 100 %
     - 100 %
     - 93.3 %
     - 80.0 %
   * - sirtaki_rpn_b4
     - 96.9 %
     - 92.0 %
     - 90.0 %
     - 90.0 %

Every figure of the five reports that runs/signoff.csv records came out
equal to the file as committed, so run 72 left it unchanged. The base,
ECO, metal-only, partition and top DEF files and netlists are byte-equal
to those that runs 59, 63, 68, 69 and 70 signed off.

4 Own checks
============

Every own script was run on the layouts that the sign-offs judge. The
figures below are those of the scripts' own reports. Run 72's ``make
signoff`` ran the scripts of its steps again on the same layouts, byte for
byte, and they gave the same figures. The base's unit tests, the released
revisions' hand-off views, ``make m1-plan`` and ``make m1-changed-paths``
are not steps of ``make signoff``: those rows come from the earlier runs
of section 3 alone.

.. list-table:: Own checks of the release 2.1 layouts
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - unit tests (``make unit-tests``), with the pulse report bench
     - all pass; model checks 10 passed
   * - four-state reset, loop trace
     - XPROP PASS; TRACE PASS, 62,848 rows, loop latency 8 cycles (base
       and ECO), 28,032 rows at B = 4
   * - equivalence of each routed netlist
     - EQUIV PASS: base, ECO, metal-only, rpn_fft and the top
   * - scan flush
     - 16 chains in the base, ECO, metal-only and the derivative
   * - floorplan and starting utilization
     - 0 misses in each configuration
   * - layout check (SRAM leads, skew, layers)
     - base, ECO and metal-only 0 misses, clk skew 0.276 ns slow and
       0.169 ns fast against the design's own 0.3 ns
   * - derivative clock check
     - register skew over both levels 0.274 ns slow, 0.184 ns typical and
       0.137 ns fast against the design's own 0.3 ns, after the skew
       stage (0.378 ns and 0.318 ns at slow and typical before it, when
       ten words of readout FIFO slot 4 arrived up to 0.26 ns after the
       mean)
   * - corner timing of the released revisions (kit views, corner wires)
     - base setup +0.147 ns slow, hold +0.084 ns fast; ECO and metal-only
       setup +0.115 ns slow, hold +0.084 ns fast after the ECO stage's
       repair on corner wires (-0.078 ns, TNS -0.506 ns on 9 ends,
       before it); the nominal file given as the slow corner is refused
       each time
   * - flat timing of both derivative levels
     - setup +0.024 ns (func slow), hold +0.075 ns (func fast), boundary
       +0.765 and +0.211 ns
   * - hand-off views and their bad inputs
     - base, ECO and metal-only 143 of 143; rpn_fft 120 of 120; top 147
       of 147; every bad input fails
   * - metal-only stage
     - m1-plan equal to the committed table, m1-stage-test PASS,
       m1-changed-paths least hold +0.214 ns (fast, u_regs._1139_)

5 Unchecked and open
====================

- The derivative's register skew keeps 0.026 ns to the design's own
  0.3 ns at the slow corner, where the partition's own spread is
  0.274 ns.
- Sign-off's DRC runs without the kit's extra rules and the density check.
- One mutant of the repair survives the top-level bench, in the probe of
  run 61 and in the mutant draws of the four sirtaki_rpn configurations in run 72: lane
  B's delay copy left without reset (rpn_pulse_report.sv line 56). The
  pulse report's unit bench catches it (93 mismatches), which the
  sign-off's mutants do not count.
- The standing weaknesses of release 2.0 are unchanged: mutant
  survivors, clock-gate enables under scan capture, glitch power, and the
  two Liberty revisions of sign-off and the flow.
