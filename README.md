# Sirtaki-RPN

Sirtaki-RPN is a pulsed residual phase-noise analyzer core in IHP SG13G2 at
125 MHz. Two alignment lanes track the DUT delay during each pulse, four CORDICs
turn the aligned channels into phase, and the phase difference of each path is
unwrapped, gap-filled and decimated into records. A 2,048-point FFT with
BUTTERFLIES = 1 transforms each packed record, and the cross-spectrum A times
conjugate B is averaged and streamed out. The block is one flat level,
`sirtaki_rpn`, with 23 SRAM macros. The outline was fixed at the RTL freeze
of commit 48977b5. The RTL added the clock gates of release 1.1 at commit
f2fedc4 (specification, sections 6.2 and 9), and release 2.1 repairs three
of its faults at commit 7d62664 (section "Status" below).

Release 2.1 delivers three revisions with the same pins, outline and
register map, and the derivative `sirtaki_rpn_b4` with its partition.
The base revision `sirtaki_rpn` adds eight clock gates to the RTL of
release 1.0, which stop the CORDICs' data registers, the phase paths'
difference and step line and the short-gap slope stages between pulses
(specification, section 7.4). The ECO revision `sirtaki_rpn_eco` makes each
alignment loop hold its delay for the first 4 gated samples of a pulse and
take half steps for the next 12 (specification, section 3.1.11). It is made
on the base's routed database by the ECO stage, with the macros, pins and
clock tree frozen. Every output, every loop register and the loop latency
are those of release 1.0, and the testbench and its cases are as released.
The metal-only revision `sirtaki_rpn_eco_m1` is the ECO revision with
CAPABILITY.VERSION = 2, made on the ECO layout with metal and via masks
alone (specification, section 8.2), and is the revision for production of
the ECO function. The base and ECO revisions read VERSION = 1.

![Routed layout of the base revision of release 2.1, run 59](runs/layout.png)

## Status

Release 2.1 repairs three faults of the RTL in every configuration:
DELAY read 0 while rst_n held the core in reset, record words wrapped
instead of saturating when the phase moved far within a record, and
RESTART let a record framed before it into the new average. The released
revisions' hand-off views are now written from each corner's parasitics.
Each repair has a test of the project's own that fails on the old RTL
(runs/release_2_1.rst, section 1). The repaired RTL (commit 7d62664) was
laid out anew in the three revisions and the derivative's top; the
partition `rpn_fft`, whose RTL is unchanged, rebuilds byte for byte as
released in 2.0.

**Every configuration is SIGNOFF PASS.** One `make signoff` from a fresh
clone at commit 1f2766f with an empty build folder (run 72) rebuilt the
five layouts, ran the whole sign-off with `--record` on each and every own
script on each layout, and passed all eleven of its steps in 10,491 s (2 h 55 min). Nothing
stands in tb/pending. The testbench is the locked one, which reads DELAY =
0x40004000 while rst_n holds the core, as the interface description gives
(sections 4.1 and 9.1). The layouts and netlists are byte-equal to those
that the flow built at the commits of runs 59, 63, 68, 69 and 70
(runs/release_2_1.rst, section 3).

The table gives release 2.1's figures from run 72.

| Figure | sirtaki_rpn | sirtaki_rpn_eco | sirtaki_rpn_eco_m1 | rpn_fft | sirtaki_rpn_b4 |
|---|---|---|---|---|---|
| Sign-off run | 72 | 72 | 72 | 72 | 72 |
| Verdict | PASS, 29 checks | PASS, 30 checks | PASS, 30 checks | PASS, 29 checks | PASS, 30 checks |
| Coverage, lines and branches | 96.9 %, 92.4 % | 97.0 %, 92.9 % | 97.0 %, 92.9 % | 100 %, 100 % | 96.9 %, 92.0 % |
| Mutants caught, all and control | 93.3 %, 90.0 % | 93.3 %, 90.0 % | 93.3 %, 90.0 % | 93.3 %, 80.0 % | 90.0 %, 90.0 % |
| Gate-level simulation | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 |
| Setup, slow corner | +0.386 ns | +0.386 ns | +0.386 ns | +0.130 ns | +0.299 ns |
| Hold, fast corner | +0.086 ns | +0.086 ns | +0.086 ns | +0.091 ns | +0.094 ns |
| Power, typical | 128.7 mW | 128.9 mW | 128.9 mW | 92.7 mW | 194.9 mW with the partition |
| Static IR drop | 0.073 % | 0.073 % | 0.073 % | 0.077 % | 0.400 % |
| Corner timing on the kit's views (own check) | +0.147 ns setup, +0.084 ns hold | +0.115 ns setup, +0.084 ns hold | +0.115 ns setup, +0.084 ns hold | | flat, both levels: +0.024 ns setup, +0.075 ns hold |
| Hand-off views (own check) | 143 of 143 | 143 of 143 | 143 of 143 | 120 of 120 | 147 of 147 |
| Other own checks | all pass | all pass | all pass | all pass | all pass; register skew over both levels 0.274 ns slow against the design's own 0.3 ns |

Open in release 2.1, each with its reason:

- Sign-off's DRC runs without the kit's extra rules and the density check
  in every configuration (`[decks] extra_rules = false` over 10,000
  cells).
- Mutant survivors stand as recorded in release 2.0: the base's (design
  review, sections 3.1 and 3.2) and the partition's clock-enable terms,
  one redundant enable term and one crossbar comparator that no schedule
  reaches (the derivative's function record). In run 72 one mutant of the
  repair survives the top-level bench in the four sirtaki_rpn configurations: the delay
  copy of lane B left without reset (rpn_pulse_report.sv line 56), which
  differs from the design only until the first clk edge of a reset. The
  pulse report's unit bench catches it (93 mismatches, run 61), but the
  sign-off's mutants count the top-level bench alone (design review,
  section 3.1).
- The enables of the clock gates are not observed by scan capture, since
  test_mode holds every gate open, the partition's included
  (specification, section 7.3).
- Glitch power is in no power figure, since activity comes from a run
  without cell delays.
- The released revisions' layouts of release 1.2 are no longer rebuilt;
  release 2.0 is rebuilt from commit 55dc1c4, with tests/release and
  flow/metal_edits_1_2.tsv.

The metal-only stage adds, removes, resizes and moves no cell against the
ECO layout, reroutes 9 connections of the register bank with 619.9 um of
new wire, and changes the masks Metal1, Via1, Metal2, Via2 and Metal3
only (specification, section 8.2). Its pin moves are planned from the ECO
layout by flow/metal_plan.py, which `make m1-plan` holds to the committed
table.

![Wires changed by the metal-only revision of release 2.1: removed blue, added red](runs/metal_change.png)


## Targets

The table compares the specification's targets with release 2.1: the
sign-offs of the base, ECO and metal-only revisions and the own checks in
`make signoff` (run 72). Figures are from the whole sign-off run unless
the row names an own check.

| Target | Specification | Base `sirtaki_rpn` | ECO `sirtaki_rpn_eco` | Metal-only `sirtaki_rpn_eco_m1` |
|---|---|---|---|---|
| Power, sustained workload, typical | <= 140 mW | 128.7 mW (175.6 mW in 1.0) | 128.9 mW | 128.9 mW |
| Core clock, slow corner | 8.0 ns, setup slack >= 0 | +0.386 ns (func), +1.362 ns (scan_shift) | +0.386 ns (func), +1.352 ns (scan_shift) | +0.386 ns (func), +1.352 ns (scan_shift) |
| Hold, every corner and mode | >= 0 | +0.086 ns (fast) | +0.086 ns | +0.086 ns |
| Corner timing on the kit's own views (own check) | slack >= 0 | setup +0.147 ns slow, hold +0.084 ns fast | setup +0.115 ns slow, hold +0.084 ns | setup +0.115 ns slow, hold +0.084 ns |
| Record period, B = 1 | <= 12,364 cycles | 11,345 cycles (bench workload) | 11,345 cycles | 11,345 cycles |
| Read data through the rewired gates (own report, stage extraction) | slack >= 0 at every corner and mode | not applicable | not applicable | least hold +0.214 ns fast (u_regs._1139_), all positive |
| Hand-off views (own check) | every check | 143 of 143 | 143 of 143 | 143 of 143 |
| Static IR drop | <= 3% per rail | 0.073% | 0.073% | 0.073% |
| DRC, LVS, antenna, routing | clean | clean, 0 router violations | clean, 0 router violations | clean, 0 router violations |
| Synthesized cells | about 110,000 | 133,619 | 133,192 (patched copy) | 133,702 (patched copy) |
| SRAM macros | 24 at B = 4 | 23 at B = 1, since one twiddle table serves the one butterfly unit (specification, section 4) | 23 | 23 |
| Starting utilization | 62% | 62.0% (flow/check_start.tcl) | same layout | same layout |
| Outline | rectangle, fixed at freeze | die 2,433.6 x 2,562.8 um | same | same |
| ECO cells added and moved | <= 300 | not applicable | 132 of 300 (stage log), 142 ECO cells in sign-off's count | 0 added, removed, resized or moved against the ECO layout |
| Coverage, lines and branches | >= 90% | 96.9%, 92.4% | 97.0%, 92.9% | 97.0%, 92.9% |
| Mutants | 85% and 70% caught | 93.3%, 90.0% | 93.3%, 90.0% | 93.3%, 90.0% |
| Alignment loop latency | <= 10 cycles | 8 cycles (loop trace) | 8 cycles (loop trace) | 8 cycles (loop trace) |
| clk register skew (own check) | design's own 0.3 ns | 0.276 ns slow, 0.169 ns fast | 0.276 ns, 0.169 ns | 0.276 ns, 0.169 ns |

Misses and weaknesses that the sign-off does not judge:

- Two mutant survivors of the base bench cannot be caught by a bench run,
  and three CORDIC direction mutants change no output for any input; the
  design review, sections 3.1 and 3.2, gives them.
- The enables of the clock gates are not observed by scan capture, since
  test_mode holds every gate open (specification, section 7.3).
- CAPABILITY.VERSION reads 1 in the base and ECO revisions, so software
  cannot tell them apart (integration notes, section 9). The metal-only
  revision reads 2 and is the one for production of the ECO function
  (integration notes, section 10).
- Glitch power is in no power figure, since activity comes from a run
  without cell delays, and the kit's extra DRC rules and the density check
  are not run on a design of this size (`[decks] extra_rules = false`).
- The Liberty views leave out path exceptions with -through or -to, so they
  are slightly pessimistic (integration notes, section 7.2).

Release 1.0 is rebuilt from commit cb70389 (run 9, `make signoff`), and its
release runs were made at commit 33fd0d1 (runs/release.rst). Release 1.1
is rebuilt from commit 5ff8bdc (run 13), release 1.1.1 from commit abbdb76
(run 15), which gives the same layouts (runs/release_1_1.rst and
runs/release_1_1_1.rst), and release 1.2 from commit 1a59da7 (run 22,
runs/release_1_2.rst), whose base and ECO layouts are those of release
1.1.1. Release 2.0 is rebuilt from commit 55dc1c4 (run 53,
runs/release_2_0.rst), whose released layouts are those of release 1.2.
Release 2.1's layouts are made by the flow at the commits that
runs/release_2_1.rst gives.

## Derivative sirtaki_rpn_b4

Release 2.0 added the derivative `sirtaki_rpn_b4`: the same function, pins
and register map at BUTTERFLIES = 4, with all 24 SRAMs and a minimum
decimation of 2. The spectrum engine is hardened as the partition
`rpn_fft`, and the top places it against its east edge (doc/spec_derivative.rst
and its review, design review section 7). Release 2.1 lays the top out
anew on the repaired RTL, with three stages after its ECO rounds: one
times the functional constraints, where a reset bound ends at the gate
that the held test_mode blocks, one removes the repeaters of fanout one on
late clock arms, and one reads the partition's inputs at their pins'
layer for the antenna rule, as sign-off does (runs/release_2_1.rst,
section 2). The partition's RTL is
unchanged, and its layout rebuilds byte for byte as released in 2.0.

Both levels were signed off in run 72 with their die-area goals from the
locked limits, which both pass: `rpn_fft` SIGNOFF PASS with 29 checks and
`sirtaki_rpn_b4` SIGNOFF PASS with 30, its levels check reading the
partition's run.
The flow writes each level's extraction at the slow, typical and fast
corners' capacitance (1.12, 1 and 0.88 times the rules' own, as sign-off
takes them), repairs the partition once more on those wires, and times
both levels flat on them. The table gives those
runs' figures unless a row names another.

| Figure | Target | rpn_fft | sirtaki_rpn_b4 |
|---|---|---|---|
| Sign-off (run 72) | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| Die area, goal in the locked limits | 2,805,000 to 2,815,000 and 7,146,000 to 7,156,000 um2 | 2,810,732 um2 (1,749.6 x 1,606.5 um) | 7,151,040 um2 (2,591.5 x 2,759.4 um) |
| Setup, slow corner, and TNS | >= 0 | +0.130 ns, 0 | +0.299 ns, 0 |
| Hold, fast corner | >= 0 | +0.091 ns | +0.094 ns |
| Flat timing of both routed levels on corner parasitics (own check), worst of both modes | >= 0 at every corner and mode | | setup +0.024 ns (slow), hold +0.075 ns (fast); boundary +0.765 ns and +0.211 ns |
| Router violations, DRC, LVS | clean | 0, clean, clean | 0, clean, clean |
| Static IR drop | 1.5 % each level, 3 % in sum | 0.077 % | 0.400 % |
| Power, workload at decimation 2, typical | recorded | 92.7 mW | 194.9 mW with the partition |
| Register skew over both levels (own check) | design's own 0.3 ns | | 0.274 ns slow, 0.184 ns typical, 0.137 ns fast |
| Record period, workload at decimation 2 | <= 3,916 cycles | | 3,153 cycles, 4 butterfly units |
| Coverage, lines and branches; mutants, all and control | 90 %; 85 % and 70 % | 100 %, 100 %; 93.3 %, 80.0 % | 96.9 %, 92.0 %; 90.0 %, 90.0 % |
| Hand-off views (own check) | every check | 120 of 120 | 147 of 147 |
| Synthesized cells | ceilings 100,000 and 230,000 | 46,855 | 116,212 |

The own scripts on both levels pass: floorplan (0 misses), register skew,
scan flush of all 16 chains, TM2.bR on both GDS files, equivalence of both
routed levels, flat timing, the four-state reset, the loop trace (28,032
rows, latency 8 cycles) and the view checks with their bad inputs failing
as they must. The skew stage drives the far arms of one readout FIFO
slot's gated branch from the branch's root buffer, so that the top's
latest register arrives 0.10 ns after the mean at the slow corner.

![Routed top sirtaki_rpn_b4 with the partition merged, release 2.1](runs/b4_top_routed.png)

Still open for the derivative:

- The skew stage's margin is slender at the slow corner: 0.274 ns against
  0.3 ns, set by the partition's own spread of 0.274 ns.
- Sign-off times the cells with the platform's copies of the kit's views
  (revision 0.1.3), the flow and the flat check with the kit's own
  (revision 0.1.4, with input capacitance ranges). The levels are closed
  to the stricter views (runs/derivative_closure.rst, section 2).
- Sign-off's DRC runs without the kit's extra rules and density, as for
  the released revisions.
- The partition's mutant survivors stand as the derivative's function
  record gives them.

## Use

The test command is `make ci`, which `.ci/run` calls. It passed all 41
parts in 1,755 s (29 minutes) from a fresh clone with an empty build
folder and an empty HOME on the machine's 15 cores at commit a349615
(run 73), whose layouts came out byte-equal to those that run 72 signs
off; the later commit changes the README and run records only. At
commit 92a4f31, before the bench was taken over, it passed all 41 parts
in 2,506 s (run 71).
With the derivative's three lanes it passed all 41 parts in 2,064 s
(34 minutes) at commit 50667d2 (run 44). With two of them it passed 40 parts in
2,091 s (35 minutes) at commit 07757c4 (run 38). Before them it passed all
26 parts in 1,352 s (23 minutes) at commit 54ab7b8 (run 27),
against 1,462 s at commit de7c072 (run 21) and 1,809 s at commit e50938b
(run 19), before one part moved to another lane (tool notes, section
5.3). It runs the function checks with coverage and
mutants, the unit and project tests, the flow at full size through routing
and its ECO stage with the early sign-off, the floorplan and
starting-utilization checks, the routed layout's sign-off checks
(placement, macros, supplies, routing, antennas, slack, electrical and
constraint coverage) against tb/pending, and equivalence of the routed
netlist. For the ECO revision it runs the function checks with coverage,
the unit tests, the loop trace, the null ECO and the ECO stage on the new
base layout, and for the metal-only revision the bench, the metal stage,
its own test and equivalence. For the derivative it runs the bench,
mutants of both levels, the unit tests, loop trace and four-state reset at
B = 4, both levels' flow through routing with their early runs and
equivalence, the flat timing of both routed levels and both levels'
routed layout checks; a route with router violations stops the flow.
`make signoff` rebuilds the three revisions and the
derivative's two levels from a clean checkout to GDS, runs the whole
sign-off command on each and the project's own scripts on each layout,
corner timing of the three revisions included, and fails if any of them
fails; run 72 passed all eleven of its steps in 10,491 s (2 h 55 min) at commit
1f2766f, and run 53 in 12,988 s (3 h 36 min) at commit 55dc1c4.
`make views` and `make check-views`, with `BUILD` and `REVISION`, write and
check the hand-off views of a revision and the derivative's (integration
notes, sections 7, 10 and 11), and `make corner-timing` times a
revision's routed layout on each corner's wires.

The project needs the sign-off command `signoff` installed, and the tools
for synthesis, layout, the four-state simulator and equivalence that
tools/README.rst describes. The specification is doc/specification.rst,
the interface doc/interface.rst, the integration notes doc/integration.rst
and the design review doc/design_review.rst. runs/runs.rst lists every run
that decided something.
