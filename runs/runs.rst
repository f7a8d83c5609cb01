.. ============================================================================
.. runs.rst  Table of the design's runs
.. ============================================================================

==================
Runs of the design
==================

Each run that decided something is listed below, with its record. Setup is
the worst slack at the slow corner and hold the worst at the fast corner.
Flow figures come from the router's own extraction, sign-off figures from
the sign-off command. Overflow is that of the first global route, in gcell
edges over the adjusted capacity and the tracks they lack. Area is the
placed cell area with macros over the core.

.. list-table:: Runs
   :header-rows: 1
   :widths: 6 22 16 9 9 9 13 6 10

   * - Run
     - What
     - Stage reached
     - Setup (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - 1
     - trial synthesis, B = 4 and B = 1 (trial_synthesis.rst)
     - synthesis
     -
     -
     -
     -
     -
     - 162,547 and 130,085 cells
   * - 3
     - first flow, first outline (first_signoff.rst)
     - routed
     - -0.059
     - -0.099
     - +0.086
     - 2,038 / 4,081
     - 0
     - 65 %
   * - 3
     - whole sign-off of that layout (build/signoff/full)
     - sign-off, FAIL
     - -0.089
     - -0.146
     - +0.052
     -
     - 0
     - 64.5 %
   * - 4
     - ECO stage on that layout (read_port_eco.rst)
     - routed, ECO
     - +0.053
     - 0
     - +0.086
     -
     - 0
     - 65 %
   * - 5A
     - outline, every region at 62 % (outline_trials.rst)
     - global route, stopped
     - -4.296
     -
     - -0.953
     - 12,017 / 24,281
     -
     -
   * - 5B
     - outline, twiddle table in the spine
     - placement, stopped
     - -0.116
     -
     -
     - 16,365 / 43,183 (placement)
     -
     -
   * - 5C
     - outline at 57.0 %, spine at its floor
     - routed
     - -0.254
     - -0.859
     - +0.108
     - 10,357 / 22,444
     - 0
     - 71 %
   * - 5D
     - outline at 62.0 %, west band takes the rest
     - routed
     - +0.109
     - 0
     - +0.089
     - 4,215 / 9,297
     - 0
     - 74 %
   * - 6
     - whole sign-off, first outline after the ECO (first_outline_signoff.rst)
     - sign-off, PASS
     - +0.026
     - 0
     - +0.052
     -
     - 0
     - 64.5 %
   * - 7
     - flow at 62.0 % with the corrected SRAM taps, after the ECO
       (signoff.rst)
     - routed, ECO
     - +0.099
     - 0
     - +0.098
     - 5,170 / 11,261
     - 0
     - 74 %
   * - 8
     - clean-checkout make signoff at c7dfd13, rebuilt clk tree
       (clock_tree.rst, signoff.rst)
     - sign-off, FAIL (clock slew)
     - +0.358
     - 0
     - +0.023
     -
     - 0
     - 73.8 %
   * - 9
     - clean-checkout make signoff at cb70389, base revision (signoff.rst)
     - sign-off, PASS
     - +0.338
     - 0
     - +0.030
     -
     - 0
     - 73.8 %
   * - 9
     - ECO revision on run 9's base layout, same make signoff (eco.rst)
     - sign-off, PASS
     - +0.400
     - 0
     - +0.030
     -
     - 0
     - 73.8 %
   * - 10
     - release runs of both revisions on run 9's layouts (release.rst)
     - release, PASS and PASS
     - +0.338 and +0.400
     - 0
     - +0.030
     -
     - 0
     - 73.8 %
   * - 11
     - first layout of the gated RTL, release 1.1 (release_1_1.rst)
     - sign-off power and own layout check
     - +0.144
     - 0
     - +0.035
     -
     -
     - 74 %
   * - 12
     - make signoff in the working tree at 2b0eb35 (release_1_1.rst)
     - sign-off, FAIL (electrical, die area)
     - +0.406
     - 0
     - +0.034
     -
     - 0
     - 74 %
   * - 13
     - clean-checkout make signoff at 5ff8bdc, release 1.1, base (release_1_1.rst)
     - sign-off, PASS
     - +0.355
     - 0
     - +0.058
     -
     - 0
     - 73.9 %
   * - 13
     - ECO revision on run 13's base, same make signoff (release_1_1.rst)
     - sign-off, open (power, IR, power goal)
     - +0.195
     - 0
     - +0.058
     -
     - 0
     - 73.9 %
   * - 14
     - release run of the base on run 13's layouts (release_1_1.rst)
     - release, PASS
     - +0.355
     - 0
     - +0.058
     -
     - 0
     - 73.9 %
   * - 15
     - clean-checkout make signoff at abbdb76, release 1.1.1, base (release_1_1_1.rst)
     - sign-off, PASS
     - +0.355
     - 0
     - +0.058
     -
     - 0
     - 73.9 %
   * - 15
     - ECO revision on run 15's base, same make signoff (release_1_1_1.rst)
     - sign-off, PASS
     - +0.195
     - 0
     - +0.058
     -
     - 0
     - 73.9 %
   * - 16
     - release run of the base on run 15's layouts (release_1_1_1.rst)
     - release, PASS
     - +0.355
     - 0
     - +0.058
     -
     - 0
     - 73.9 %
   * - 17
     - release run of the ECO revision on run 15's layouts (release_1_1_1.rst)
     - release, PASS
     - +0.195
     - 0
     - +0.058
     -
     - 0
     - 73.9 %
   * - 18
     - whole sign-off of the first metal-only layout, commit 74948b5 (metal_revision.rst)
     - sign-off, FAIL (Via1 cuts at three start pins, no record row)
     - +0.195
     - 0
     - +0.058
     -
     - 1
     - 73.9 %
   * - 19
     - .ci/run from a fresh clone at e50938b, 26 parts, 1,809 s (tool notes, section 5.3)
     - CI, PASS
     -
     -
     -
     -
     -
     -
   * - 20
     - whole sign-off of the metal-only layout, commit e50938b, with --record (metal_revision.rst)
     - sign-off, PASS
     - +0.195
     - 0
     - +0.058
     -
     - 0
     - 73.9 %
   * - 21
     - .ci/run from a fresh clone at de7c072, 26 parts, 1,462 s (tool notes, section 5.3)
     - CI, PASS
     -
     -
     -
     -
     -
     -
   * - 22
     - make signoff from a fresh clone at 1a59da7, all three revisions with --record (release_1_2.rst)
     - sign-off, PASS (base, ECO, metal-only)
     - +0.355, +0.195, +0.195
     - 0
     - +0.058
     -
     - 0
     - 73.9 %
   * - 23
     - make check-views on the three revisions and make m1-compare-views, layouts from d6e646b (release_1_2.rst)
     - views, 135 of 135 checks on each
     -
     -
     -
     -
     -
     -
   * - 24
     - signoff run --release, base, on run 22's layouts at 1a59da7 (release_1_2.rst)
     - release, PASS, 30 checks
     - +0.355
     - 0
     - +0.058
     -
     - 0
     - 73.9 %
   * - 25
     - signoff run --release, ECO revision, on run 22's layouts (release_1_2.rst)
     - release, PASS, 31 checks
     - +0.195
     - 0
     - +0.058
     -
     - 0
     - 73.9 %
   * - 26
     - signoff run --release, metal-only revision, on run 22's layouts (release_1_2.rst)
     - release, PASS, 31 checks
     - +0.195
     - 0
     - +0.058
     -
     - 0
     - 73.9 %
   * - 27
     - .ci/run from a fresh clone at 54ab7b8, 26 parts, 1,352 s (tool notes, section 5.3)
     - CI, PASS
     -
     -
     -
     -
     -
     -
   * - 28
     - trial synthesis of the derivative's two levels at 8 ns:
       rpn_fft 47,157 cells, sirtaki_rpn_b4 115,892 (derivative_synthesis.rst)
     - synthesis
     -
     -
     -
     -
     -
     -
   * - 29
     - rebuild of the three released layouts at 61e5015, final DEF and GDS
       equal to release 1.2's (derivative_synthesis.rst)
     - final
     -
     -
     -
     -
     -
     -
   * - 30
     - derivative partition rpn_fft placed, 62.0 % start
       (derivative_placement.rst)
     - placed
     - +0.571
     - 0
     -
     - 13,146 / 23,794
     -
     - 76 %
   * - 31
     - derivative top sirtaki_rpn_b4 placed with the partition's views,
       62.0 % start; flat estimate with run 30 (derivative_placement.rst)
     - placed
     - +0.412
     - 0
     - +0.051
     - 886 / 1,999
     -
     - 81 %
   * - 32
     - derivative sirtaki_rpn_b4: lock, design, bench, coverage, mutants
       on its RTL; record_cycles 3,153, four units (derivative_function.rst)
     - function, PASS
     -
     -
     -
     -
     -
     -
   * - 33
     - derivative partition rpn_fft: the same, tested where it stands
       (derivative_function.rst)
     - function, PASS
     -
     -
     -
     -
     -
     -
   * - 34
     - derivative partition rpn_fft routed, first whole sign-off
       (derivative_first_pass.rst)
     - sign-off, FAIL (gatesim)
     - +0.015
     - 0
     - +0.090
     -
     - 0
     - 77 %
   * - 35
     - the same partition after the assertions were armed by reset, whole
       sign-off with --record (derivative_first_pass.rst)
     - sign-off, PASS, 28 checks
     - +0.015
     - 0
     - +0.090
     -
     - 0
     - 77 %
   * - 36
     - .ci/run from a fresh clone at 1992a6c with the derivative's lanes,
       stopped after 24 parts: the top's layout lacked the partition's
       views, and the engine's fault builds ran out of memory
       (derivative_first_pass.rst)
     - CI, FAIL
     -
     -
     -
     -
     -
     -
   * - 37
     - .ci/run from a fresh clone at 9064361 with the derivative's two
       lanes, 40 parts, 2,136 s: 39 passed, unit-tests failed on the
       cross-spectrum lint of the new assertion registers (fixed in
       3092e75)
     - CI, FAIL
     -
     -
     -
     -
     -
     -
   * - 38
     - .ci/run from a fresh clone at 07757c4, 40 parts with the
       derivative's two lanes, 2,091 s (tool notes, section 5.6)
     - CI, PASS
     -
     -
     -
     -
     -
     -
   * - 39
     - derivative top sirtaki_rpn_b4, first whole sign-off, ended by the
       session's end; clocks (one slew), gatesim and equiv failing so far
       (derivative_first_pass.rst)
     - sign-off, not finished
     - +0.075
     - 0
     - +0.104
     -
     -
     -
   * - 40
     - derivative top sirtaki_rpn_b4, second whole sign-off, with the
       clock slew repair and the partition's scan inputs held in the
       equivalence: 28 passed, gatesim (12 synthesized-netlist tests
       from the third random start) and levels (partition RTL changed
       after run 35) failed (derivative_first_pass.rst)
     - sign-off, FAIL
     - +0.099
     - 0
     - +0.032
     -
     - 0
     - 82.6 %
   * - 41
     - partition rpn_fft, whole sign-off with --record on the RTL with the
       bank assertions armed by a two-edge reset, 854 s
       (derivative_first_pass.rst)
     - sign-off, PASS, 28 checks
     - +0.015
     - 0
     - +0.090
     -
     - 0
     - 76.9 %
   * - 42
     - both levels rebuilt at f789f19: the partition from synthesis, with
       a byte-equal final DEF, and the top against the partition's new LEF,
       with 0 router violations; flat timing, clock, scan, floorplan, TM2.bR
       and equivalence checks of both levels (derivative_first_pass.rst)
     - routed, own checks pass
     - +0.076
     - 0
     - +0.104
     -
     - 0
     -
   * - 43
     - make signoff from a fresh clone at 71f04ae, empty build folder:
       the three released revisions (SIGNOFF PASS, 29, 30 and 30 checks,
       netlists and layouts byte-equal to release 1.2), rpn_fft (PASS, 28
       checks) and sirtaki_rpn_b4 (PASS, 30 checks), every own script
       passing; 11,081 s (derivative_first_pass.rst)
     - sign-off, PASS, all five
     - +0.099
     - 0
     - +0.014
     -
     - 0
     - 82.6 %
   * - 44
     - .ci/run from a fresh clone at 50667d2, 41 parts with the
       derivative's three lanes (the top's layout checks added), 2,064 s
       (tool notes, section 5.6)
     - CI, PASS
     -
     -
     -
     -
     -
     -
   * - 45
     - probe: the flat timing script on run 42's routed levels with the
       per-corner SPEF files of run 43's sign-off; fast corner hold
       +0.015 ns (sign-off +0.014 ns, the check's own +0.191 ns), slow
       corner setup -0.229 ns, which also reads a top-only path below its
       sign-off figure and was not traced (derivative_first_pass.rst,
       section 7)
     - probe, own check
     - -0.229
     - -1.650
     - +0.015
     -
     -
     -
   * - 46
     - trace of run 45's differences on run 43's layouts with sign-off's
       corner SPEF files, one input changed a session: the standard-cell
       Liberty (kit revision 0.1.4 in the flow, the platform's 0.1.3 copy
       in sign-off) and the flow's repairs on nominal capacitance account
       for both; the partition path reads +0.012 ns and the lock path
       +0.167 ns with sign-off's cell views (derivative_closure.rst,
       section 2)
     - probe, own check
     - -0.229
     -
     -
     -
     -
     -
   * - 47
     - partition rebuilt with the repair round on each corner's wires
       after the released routed-database steps; corner SPEF files at
       finish; timing views from them (derivative_closure.rst, section 4)
     - routed, flow
     - +0.024
     - 0
     - +0.080
     -
     - 0
     -
   * - 48
     - sign-off of rpn_fft on run 47's layout, with the record: SIGNOFF
       PASS, 29 checks, die-area goal passing; 946 s
     - sign-off, PASS
     - +0.130
     - 0
     - +0.091
     -
     - 0
     -
   * - 49
     - top rebuilt from synthesis on the partition's new views, the
       update rooms removed ahead of legalizing, ECO rounds on each
       corner's wires; own checks (floorplan, skew, scan, TM2.bR,
       equivalence, reset, trace) pass (derivative_closure.rst, sections
       4 to 6)
     - routed, flow
     - +0.119
     - 0
     - +0.111
     -
     - 0
     - 82 %
   * - 50
     - flat timing of runs 47 and 49's routed levels on corner
       parasitics, every corner and mode; the nominal SPEF at the slow
       corner refused (derivative_closure.rst, section 6)
     - own check, PASS
     - +0.024
     - 0
     - +0.080
     -
     -
     -
   * - 51
     - sign-off of sirtaki_rpn_b4 on run 49's layout, with the record:
       SIGNOFF PASS, 30 checks, die-area goal passing; 31 minutes
     - sign-off, PASS
     - +0.129
     - 0
     - +0.106
     -
     - 0
     -
   * - 52
     - .ci/run from a fresh clone at a076293, 41 parts with the corrected
       flat check, 2,920 s with two sign-offs running beside it for about
       half an hour (derivative_closure.rst, section 6)
     - CI, PASS
     -
     -
     -
     -
     -
     -
   * - 53
     - make signoff from a fresh clone at 55dc1c4, empty build folder:
       the three released revisions (SIGNOFF PASS, 29, 30 and 30 checks,
       netlists and layouts byte-equal to release 1.2), rpn_fft (PASS,
       29 checks) and sirtaki_rpn_b4 (PASS, 30 checks), layouts
       byte-equal to runs 47 and 49, every own script and the
       derivative's view checks passing; 12,988 s (release_2_0.rst)
     - sign-off, PASS, all five
     - +0.129
     - 0
     - +0.106
     -
     - 0
     -
   * - 54
     - views, view checks and corner timing of release 1.2's base layout, rebuilt at 2a96e07 (release_2_1.rst)
     - own checks
     - +0.154
     - 0
     - +0.082
     -
     -
     -
   * - 55
     - rpn_fft sign-off at 2a96e07 on its layout rebuilt in this session
     - sign-off, PASS
     - +0.130
     - 0
     - +0.091
     -
     - 0
     -
   * - 56
     - sirtaki_rpn sign-off of the repaired RTL's first layout (7d62664): SRAM address slew; stopped
     - sign-off, FAIL
     -
     -
     -
     -
     -
     -
   * - 57
     - sirtaki_rpn sign-off with the corner round (fdf1ffb): the same slew and one clock pin's slew; stopped
     - sign-off, FAIL
     -
     -
     -
     -
     -
     -
   * - 58
     - rpn_fft sign-off in the repaired tree; its GDS was written again afterwards
     - sign-off, OPEN
     - +0.130
     - 0
     - +0.091
     -
     - 0
     -
   * - 59
     - sirtaki_rpn sign-off at 91882b1: SRAM inputs buffered, far clock sink moved
     - sign-off, OPEN
     - +0.386
     - 0
     - +0.086
     -
     - 0
     -
   * - 60
     - sirtaki_rpn_b4 sign-off (fdf1ffb): die-area goal, off-grid pins, levels and lvs failed
     - sign-off, FAIL
     - +0.234
     - 0
     - +0.091
     -
     - 13,312
     -
   * - 61
     - probe: coverage and mutants on a copy whose bench expects DELAY = 0x40004000 in reset
     - probe
     -
     -
     -
     -
     -
     -
   * - 62
     - sirtaki_rpn_eco sign-off: a cell and a wire of one name; stopped
     - sign-off, FAIL
     -
     -
     -
     -
     -
     -
   * - 63
     - rpn_fft sign-off of the partition as released in 2.0
     - sign-off, OPEN
     - +0.130
     - 0
     - +0.091
     -
     - 0
     -
   * - 64
     - sirtaki_rpn_eco sign-off at 68b251a
     - sign-off, OPEN
     - +0.196
     - 0
     - +0.086
     -
     - 0
     -
   * - 65
     - sirtaki_rpn_b4 sign-off with the outline held and the reset bypass mux moved (6294a7f)
     - sign-off, FAIL
     - +0.299
     - 0
     - +0.094
     -
     - 0
     -
   * - 66
     - sirtaki_rpn_eco_m1 sign-off of the metal stage planned again
     - sign-off, OPEN
     - +0.196
     - 0
     - +0.086
     -
     - 0
     -
   * - 67
     - sirtaki_rpn_b4 sign-off with the antenna stage (e93d03f)
     - sign-off, OPEN
     - +0.299
     - 0
     - +0.094
     -
     - 0
     -
   * - 68
     - sirtaki_rpn_eco sign-off, the ECO stage repairing on corner wires (ca24bc3)
     - sign-off, OPEN
     - +0.386
     - 0
     - +0.086
     -
     - 0
     -
   * - 69
     - sirtaki_rpn_eco_m1 sign-off on the ECO layout of run 68
     - sign-off, OPEN
     - +0.386
     - 0
     - +0.086
     -
     - 0
     -
   * - 70
     - sirtaki_rpn_b4 sign-off with the skew stage (92a4f31)
     - sign-off, OPEN
     - +0.299
     - 0
     - +0.094
     -
     - 0
     -
   * - 71
     - make ci in a fresh clone at 92a4f31, 41 of 41 parts in 2,506 s
     - CI, passed
     -
     -
     -
     -
     -
     -
   * - 72
     - make signoff from a fresh clone at 1f2766f, empty build folder,
       with the lock's corrected bench: all five configurations SIGNOFF
       PASS (29, 30, 30, 29 and 30 checks) with nothing pending, every
       own script passing, layouts byte-equal to runs 59, 63, 68, 69 and
       70; 10,491 s (release_2_1.rst)
     - sign-off, PASS, all five
     - +0.386
     - 0
     - +0.086
     -
     - 0
     -
   * - 73
     - make ci in a fresh clone at a349615, empty build folder and HOME,
       41 of 41 parts in 1,755 s, layouts byte-equal to run 72's
     - CI, passed
     -
     -
     -
     -
     -
     -
