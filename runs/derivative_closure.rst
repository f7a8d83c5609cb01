.. ============================================================================
.. derivative_closure.rst  Closure of the derivative on corner parasitics
.. ============================================================================

==========================================================================
Runs 46 to 52: closure of rpn_fft and sirtaki_rpn_b4 on corner parasitics
==========================================================================

1 Purpose
=========

Both levels had passed sign-off (run 43), but the own flat timing of both
levels read each level's one flow extraction at every corner, and its
probe with sign-off's corner parasitics (run 45) disagreed with sign-off
at the slow corner (first-pass record, section 7). These runs trace every
difference, give the flow and the flat check each corner's wires, close
both levels to them, and sign both levels off again with the die-area
goals of the derivative specification (section 8.1), now in the locked
limits.

2 The probe's differences, traced (run 46)
==========================================

Run 46 timed run 43's routed netlists with sign-off's own corner SPEF
files in sessions of the project's own, one corner a session, and changed
one input at a time. The worst path of each difference was reported in
full beside the level's own sign-off report of run 43.

Partition path, slow corner:
``u_twiddle.g_table[1].u_table.read_data[16]`` to
``u_twiddle.twiddle_minus[52]`` (ns).

.. list-table::
   :header-rows: 1

   * - Term
     - partition sign-off (run 43)
     - flat probe (run 45)
     - partition alone, flow's views
     - partition alone, sign-off's cell views
   * - launch clock arrival
     - 1.543
     - 2.211
     - 1.578
     - as sign-off
   * - capture clock arrival
     - 1.406
     - 1.931
     - 1.371
     -
   * - common-path credit
     - 0.063
     - 0.160
     - 0.087
     -
   * - clock term (launch - capture - credit)
     - 0.074
     - 0.120
     - 0.120
     -
   * - uncertainty; derates
     - 0.24; 0.95 / 1.05
     - 0.24; 0.95 / 1.05
     - 0.24; 0.95 / 1.05
     - 0.24; 0.95 / 1.05
   * - data delay from the clock pin
     - 7.325
     - 7.521
     - 7.520
     -
   * - setup time
     - 0.346
     - 0.348
     - 0.348
     -
   * - slack
     - +0.015
     - -0.229
     - -0.229
     - +0.012

Top path, slow corner, under the 6 ns bound of the lock test:
``u_lane_a.u_detector.error_e7[1]`` to ``u_lane_a.lock_q`` (ns).

.. list-table::
   :header-rows: 1

   * - Term
     - flat, flow's cell views
     - flat, sign-off's cell views
   * - launch clock arrival
     - 2.270
     - 2.249
   * - capture clock arrival
     - 2.017
     - 2.040
   * - common-path credit
     - 0.140
     - 0.120
   * - data delay from the clock pin
     - 5.315
     - 5.157
   * - setup time
     - 0.348
     - 0.347
   * - slack
     - -0.017
     - +0.167 (sign-off's own slack on this end: +0.168)

Every session read the same netlists, the same SPEF files (capacitance
1.12 times the extraction at the slow corner), the same constraints
(clock uncertainty 0.24 ns for setup, derates of 0.95 and 1.05 on cells
and nets in both levels' files) and the same SRAM views. Three findings:

- **The partition's clock tree and the top's tap add nothing.** The flat
  path's clock arrivals are 0.633 and 0.560 ns later than the partition's
  alone, since the top's tree reaches the partition pin first, but the
  common-path credit grows with them and the clock term is 0.120 ns in
  both. The partition alone with the flow's views reads the flat figure
  to the picosecond.
- **The term that differs is the standard-cell Liberty.** Sign-off reads
  the OpenROAD platform's copies of the kit's cell views, revision 0.1.3.
  The flow, and so the flat check, reads the kit's own views, revision
  0.1.4, whose timing tables are the same but whose input pins carry
  capacitance ranges (for sg13g2_nand2_1's A pin at the slow corner 2.43
  to 3.00 fF for a rise, against 2.77 fF in the copy). The timer takes a
  range's maximum for setup and its minimum for hold. Every small net then
  loads its driver 0.5 to 1 fF more, and the data delay grows by 0.196 ns
  on the partition path and 0.158 ns on the lock path. With sign-off's
  copies, the partition alone reads +0.012 ns (sign-off +0.015 ns, the
  rest being the platform's SRAM views), and the flat lock path +0.167 ns
  (sign-off +0.168 ns); the top's worst top-only path then reads
  +0.099 ns on the same end as sign-off's worst.
- **The flow had not seen the corner's capacitance.** On the flow's views
  the partition path was +0.092 ns on the nominal extraction and -0.218
  ns on 1.12 times it (the flow's own extraction; -0.229 ns on sign-off's).
  Its wires are long: inverters drive 92 to 257 fF across the twiddle
  tables, so 12 % more capacitance cost 0.31 ns. The flow's repairs had
  all run on the nominal extraction at both corners.

Both readings are of the same cells. The kit's own views are its current
revision and the stricter of the two, and the chip that takes the
derivative with the kit's views will time it so; the flat reading was
therefore taken as the true one, and both levels were closed to it, on
the kit's views and each corner's capacitance. Sign-off's figures, on the
platform's copies, then lie above the flow's (sections 4 and 6).

At the fast corner the probe's read address path agreed with sign-off to
a picosecond (+0.015 against +0.014 ns), so there the single extraction
alone had made the check optimistic: the check's own +0.191 ns came from
nominal capacitance, where the chip can have 0.88 times it.

3 Corner parasitics in the flow and the flat check
==================================================

The platform has one set of extraction rules, at nominal capacitance.
Sign-off's corners take its capacitance 1.12 times at the slow corner and
0.88 times at the fast one, with nominal resistance (its note in the
corners check, and its SPEF headers). The flow now does the same
(flow/corner_spef.tcl): each extraction writes NAME.spef as extracted and
NAME_slow.spef, NAME_typ.spef and NAME_fast.spef, which differ from it
only in the header's capacitance unit (1.12, 1 and 0.88 pF).

- The finish stage of each level writes the four files and reads each
  corner's own for its timing summary.
- The partition's timing views read the finish stage's file of their
  corner, one session a corner, so the top's flow times the boundary
  with the corner's capacitance inside the partition.
- The top's tap rule reads the partition's file of each corner.
- The top's routed-database rounds read the corners' files.
- The flat check of the routed levels (``make b4-flat-timing``) reads
  NAME_CORNER.spef of both levels and nothing else, and fails before
  timing if a file is missing or its capacitance unit is not the corner's.
  The target ends by giving the script the top's nominal file as its slow
  corner's wires, and fails unless the script refuses it ("has
  capacitance 1 times the extraction, not the slow corner's 1.12"). It was
  also seen to fail on a missing partition file at the fast corner ("is
  missing or empty"). Unannotated drivers are counted and excused as
  before (224 in each session of run 50: 80 constant, 144 unconnected).

The kit also ships minimum and maximum extraction rules of another form;
they are not used, since sign-off's corners are the scaled nominal rules.

4 Fixes and the runs that show them
===================================

**Partition (run 47).** A repair round on the corners' wires
(flow/fft_corner_eco.tcl, stage ``fft-corner``) now follows the released
routed-database steps, which stay unchanged for the released revisions.
It reads each corner's extraction, repairs setup with 0.05 ns and hold
with 0.03 ns in hand, reroutes the changed nets, and repeats once on its
own wires. The first round resized 135 cells, added 6 slew buffers and 11
hold buffers and rerouted 470 nets; the second resized 7 and rerouted 18,
both with 0 router violations.

.. list-table:: Partition on the flow's views
   :header-rows: 1

   * - Corner
     - before the round
     - after the round
   * - setup, slow (1.12)
     - -0.218 ns, TNS -3.669 ns
     - +0.024 ns, TNS 0
   * - hold, fast (0.88)
     - +0.088 ns
     - +0.080 ns

**Top (run 49).** The top's routed-database rounds read the corners'
files, and the top was rebuilt from synthesis, since its synthesis reads
the partition's new slow view, and its netlist changed (the top's
equivalence to RTL holds, section 6). On the corners' wires its
first round started at +0.119 ns setup and +0.096 ns hold and its second
at +0.119 and +0.111 ns; the finish stage reads setup +0.119 ns at the
slow corner and hold +0.111 ns at the fast one, TNS 0, 0 router
violations.

**The update rooms.** See section 5.

5 The empty rectangle west of the partition
===========================================

The placed picture of run 43's top showed an empty rectangle in the west
band's north part, west of the partition's north-west corner, which the
routed picture draws as striped (its power straps over no cells). It was
the union of the two lanes' update rooms: boxes around each lane's update
registers (stage E8) at 25 um margin, made after the first global
placement as placement blockages with a maximum density of 45 %, so that
the timing-driven placement leaves room there for the spare cells of a
later change (501.4 to 736.6 um by 1,973.3 to 2,338.3 um in run 43, about
235 by 365 um). The global placement keeps such a blockage's density, but
the legalizer reads it as a full blockage: a count of cell origins in
20 um squares over run 43's placed top found none inside either box, and
the 100 spares, which stand at the rooms' centres before legalizing, had
been moved up to 145 um out of them, to x = 450 to 490 um and around lane
B's box.

The rooms now go before legalizing (flow/b4_place.tcl). In run 49 the
two boxes (426.8 to 736.6 um by 2,108.1 to 2,351.3 um, and 598.4 to
736.6 um by 2,005.8 to 2,347.7 um) hold standard cells over 31.8 % and
31.4 % of their area, under the rooms' cap of 45 %, where run 43's held
0 %; the west band south of them holds 75.8 % (75.6 % in run 43). The
spares stand in the rooms. The area serves the west band's cells again,
and the picture (runs/b4_top_placed.png) shows no empty rectangle. The released
revisions' placement, which shares the rooms, is not changed, since its
layouts are released byte for byte; the same empty rooms are listed as a
standing weakness of release 1.2.

6 Flat timing, checks and sign-off of the closed levels
=======================================================

Run 50 timed both routed levels flat, each level's final netlist with
its own corner's wires, one session for each corner and mode (ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - setup, all
     - hold, all
     - setup, boundary
     - hold, boundary
     - read address hold
   * - func, slow
     - +0.024
     - +0.326
     - +1.057
     - +0.686
     - +0.686
   * - func, typ
     - +1.492
     - +0.172
     - +3.689
     - +0.388
     - +0.388
   * - func, fast
     - +1.906
     - +0.080
     - +5.163
     - +0.201
     - +0.201
   * - scan_shift, slow
     - +1.597
     - +0.326
     - +2.591
     - +0.686
     - +0.686
   * - scan_shift, typ
     - +4.802
     - +0.172
     - +5.407
     - +0.388
     - +0.388
   * - scan_shift, fast
     - +6.542
     - +0.080
     - +6.983
     - +0.201
     - +0.201

TNS is 0 in every session. The worst setup path lies inside the
partition (``u_twiddle.twiddle_plus[63]`` to unit 3's ``re_high[29]``),
and so does the worst hold path (``u_memory.bank_data[36]`` into bank
``g_set[1].g_bank[0]``'s ``A_DIN[36]``). Boundary setup is the worse of
the paths into and out of the partition, and boundary hold the worse of
the same.

- **Read address (D9 and the least sign-off margin).** Hold on the bus
  from ``u_fft/rb_rd_addr`` into the record buffer's SRAMs is +0.686 ns at
  the slow corner, +0.388 ns at the typical one and +0.201 ns at the fast
  one (``rb_rd_addr[14]`` into ``g_macro[1]``'s ``B_ADDR[5]``); setup is
  +4.465 ns at the slow corner, against D9's budget of 2.6 ns out. No
  boundary path is below 0, so none was repaired beyond the flow's rounds.
- **D4.** The worst hold path into the partition in shift mode at the
  fast corner is a scan path from a top register into a partition flop's
  scan input, ``u_record_buf.u_sweep.u_slope_a.step_operand[11]`` into
  ``u_fft/g_unit[2].u_butterfly.both_low[24]``'s SCD: +0.307 ns.

The own scripts on the closed levels (runs 49 and 50) all passed: the
floorplan check (0 misses), the register skew over both levels on the
corners' wires (0.274, 0.178 and 0.144 ns at the slow, typical and fast
corners, against the design's 0.3 ns), the scan flush of all 16 chains,
TM2.bR on both GDS files and its five cases, equivalence of both routed
levels to RTL, the four-state reset (outputs known in 153,743 checks) and
the loop trace (28,032 rows, loop latency 8 cycles).

Sign-off of the partition, run 48, with the record: SIGNOFF PASS, 29
checks, goals now among them (die area 2,810,700 um2 within 2,805,000 to
2,815,000 um2); setup +0.130 ns at the slow corner, hold +0.091 ns at the
fast one, power 92.7 mW, 946 s.

Sign-off of the top, run 51, with the record: SIGNOFF PASS, 30 checks,
the goals among them (five goals, die area 7,151,040 um2 within 7,146,000
to 7,156,000 um2), its levels check reading run 48; 31 minutes.

.. code-block:: text

   SIGNOFF PASS rpn_fft: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sirtaki_rpn_b4: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: synth_cells=1.1468e+05 die_area_um2=7.151e+06 power_mw=192.3
   setup_slack_ns=0.12889 hold_slack_ns=0.10635 record_period_margin_cycles=763

The table gives both levels' sign-off figures before and after the
closure.

.. list-table::
   :header-rows: 1

   * - Figure
     - rpn_fft, run 43
     - rpn_fft, run 48
     - sirtaki_rpn_b4, run 43
     - sirtaki_rpn_b4, run 51
   * - setup, slow (ns)
     - +0.015
     - +0.130
     - +0.099
     - +0.129
   * - hold, fast (ns)
     - +0.090
     - +0.091
     - +0.014
     - +0.106
   * - static IR drop
     - 0.077 %
     - 0.077 %
     - 0.400 %
     - 0.400 %
   * - power, typical, workload at decimation 2 (mW)
     - 92.8
     - 92.7
     - 193.3
     - 192.3
   * - clock slew, typical (ps)
     - 132.7
     - 129.4
     - 70.8
     - 75.4
   * - clock latency (ns), sign-off's figure
     - 1.489
     - 1.488
     - 2.134
     - 2.089
   * - synthesized cells
     - 46,855
     - 46,855
     - 114,121
     - 114,680

Both levels have 0 router violations and clean DRC and LVS, the partition
a black box at the top with its own run passing. The sum of both levels'
drop is 0.477 % against 3 %. The top's own logic and SRAMs take 99.6 mW of
its 192.3 mW. Coverage (96.8 % of lines, 91.9 % of branches at the top,
100 % in the partition) and mutants (93.3 % and 95.0 % at the top, 93.3 %
and 80.0 % in the partition) are as in run 43, since the RTL is unchanged.

Between runs 48 and 51 a dry run of ``make signoff`` (``make -n``)
started the partition's and the top's sign-offs for real, since make runs
every recipe line that calls make, and those lines also call the sign-off
command. The partition's ended SIGNOFF PASS with run 48's figures to the
last digit and the top's was stopped; both ran beside CI run 52.

CI run 52 ran ``.ci/run`` in a fresh clone at commit a076293 with an empty
build folder and an empty HOME. All 41 parts passed in 2,920 s (49
minutes), the top's layout checks (957 s) and its flow with the flat check
among them. The unintended sign-offs above ran beside it for about half
an hour; run 44 had taken 2,064 s on a machine to itself.

7 Open
======

- Sign-off times the cells with the platform's copies of the kit's views
  (revision 0.1.3) and the flow with the kit's own (revision 0.1.4), so
  sign-off's slacks lie above the flow's and the flat check's, by up to
  0.24 ns at the slow corner on long-wire paths. The closure binds to the
  stricter views; sign-off is not wrong, it reads an older revision.
- Sign-off's DRC runs without the kit's extra rules and the density check
  at both levels, as for the released revisions.
- The partition's mutant survivors and the top's two stand as recorded in
  the derivative's function record.
- The released revisions repair on the nominal extraction and keep release
  1.2's layouts byte for byte, so their update rooms stay empty
  (section 5) and their flow has no corner round. Each passed sign-off at
  both corners with its own margins (release 1.2 record).
