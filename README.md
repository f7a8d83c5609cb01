# Sirtaki-RPN

Sirtaki-RPN is a pulsed residual phase-noise analyzer core in IHP SG13G2 at
125 MHz. Two alignment lanes track the DUT delay during each pulse, four CORDICs
turn the aligned channels into phase, and the phase difference of each path is
unwrapped, gap-filled and decimated into records. A 2,048-point FFT with
BUTTERFLIES = 1 transforms each packed record, and the cross-spectrum A times
conjugate B is averaged and streamed out. The block is one flat level,
`sirtaki_rpn`, with 23 SRAM macros. The outline was fixed at the RTL freeze
of commit 48977b5, and the RTL is frozen again from commit f2fedc4, which
added the clock gates of release 1.1 (specification, sections 6.2 and 9).

Release 1.2 delivers three revisions with the same pins, outline and
register map. The base revision `sirtaki_rpn` adds eight clock gates to the RTL of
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
the ECO function. The base and ECO revisions read VERSION = 1 and are
those of release 1.1.1.

![Routed layout of the base revision, run 22 at commit 1a59da7, equal to run 15's](runs/layout.png)

## Status

Release 2.0 delivers five configurations: the three revisions of release
1.2, rebuilt byte for byte, and both levels of the derivative
`sirtaki_rpn_b4` (section "Derivative sirtaki_rpn_b4" below). Run 53, a
`make signoff` from a clean checkout at commit 55dc1c4, built and judged
all five with every own script; release 2.0 is rebuilt from that commit
(later commits change only documents and run records). The table gives run
53's figures (runs/release_2_0.rst). The release runs of the derivative's
two levels, `signoff run --release` on run 53's layouts, are not run yet.

| Figure | sirtaki_rpn | sirtaki_rpn_eco | sirtaki_rpn_eco_m1 | rpn_fft | sirtaki_rpn_b4 |
|---|---|---|---|---|---|
| Sign-off, run 53 | PASS, 29 checks | PASS, 30 checks | PASS, 30 checks | PASS, 29 checks | PASS, 30 checks |
| Release run | PASS, 30 checks (run 24, release 1.2) | PASS, 31 checks (run 25) | PASS, 31 checks (run 26) | not run yet | not run yet |
| Netlist and layout against release 1.2 | byte-equal | byte-equal | byte-equal | | |
| Setup, slow corner | +0.355 ns | +0.195 ns | +0.195 ns | +0.130 ns | +0.129 ns |
| Hold, fast corner | +0.058 ns | +0.058 ns | +0.058 ns | +0.091 ns | +0.106 ns |
| Power, typical | 127.0 mW | 127.2 mW | 127.2 mW | 92.7 mW | 192.3 mW with the partition |
| Static IR drop | 0.076 % | 0.077 % | 0.077 % | 0.077 % | 0.400 % (0.477 % with the partition's) |
| Hand-off views, checks passed | 135 of 135 (run 23) | 135 of 135 (run 23) | 135 of 135 (run 23) | 120 of 120 (run 53) | 147 of 147 (run 53) |

Release 1.2's three revisions were signed off in run 22, with release runs
24 to 26, and their hand-off views pass all 135 checks of `make
check-views` (run 23; integration notes, sections 7.1 and 10). The clk
register skew of release 1.0 (0.338 ns) is closed: all three layouts
spread 0.255 ns at the slow corner, inside the design's own 0.3 ns.

Open in release 2.0, each with its reason:

- Sign-off's DRC runs without the kit's extra rules and the density check
  in every configuration (`[decks] extra_rules = false` over 10,000
  cells).
- Mutant survivors stand as recorded: the base's (design review, sections
  3.1 and 3.2) and the partition's clock-enable terms, one redundant
  enable term and one crossbar comparator that no schedule reaches (the
  derivative's function record).
- The enables of the clock gates are not observed by scan capture, since
  test_mode holds every gate open, the partition's included
  (specification, section 7.3).
- Glitch power is in no power figure, since activity comes from a run
  without cell delays.
- The derivative's open items are listed in its section below.

The metal-only stage adds, removes, resizes and moves no cell against the
ECO layout (base_layer_changes = 0), reroutes 8 nets in the register bank
with 437 um of new wire, and changes the masks Metal1, Via1, Metal2, Via2
and Metal3 only; Via3 to TopMetal2 and every base layer stay the ECO
revision's (runs/release_1_2.rst, section 3). Its first sign-off failed on
overlapping Via1 cuts that the stage now merges (run 18,
runs/metal_revision.rst).

![Wires changed by the metal-only revision, run 22: removed blue, added red](runs/metal_change.png)

## Targets

The table compares the specification's targets with run 22, a
clean-checkout `make signoff` of all three revisions at commit 1a59da7
(runs/release_1_2.rst), whose base and ECO figures equal run 15's of
release 1.1.1. Figures are from the whole sign-off run unless the row
names an own check.

| Target | Specification | Base `sirtaki_rpn` | ECO `sirtaki_rpn_eco` | Metal-only `sirtaki_rpn_eco_m1` |
|---|---|---|---|---|
| Power, sustained workload, typical | <= 140 mW | 127.0 mW (175.6 mW in 1.0) | 127.2 mW | 127.2 mW |
| Power at d = 1 and d = 0 (own power run, release 1.1) | | 171.6 mW on-pulse, 122.6 mW off-pulse | 171.8 mW, 122.6 mW | not measured |
| Core clock, slow corner | 8.0 ns, setup slack >= 0 | +0.355 ns (func), +1.564 ns (scan_shift) | +0.195 ns (func), +1.551 ns (scan_shift) | +0.195 ns, +1.551 ns |
| Hold, every corner and mode | >= 0 | +0.058 ns (fast) | +0.058 ns (fast) | +0.058 ns (fast) |
| E8 update paths, slow corner | base keeps 2 ns of the period | +2.43 ns (lane A), +2.54 ns (lane B) to the period | +0.341 ns, +0.289 ns (stage extraction) | as the ECO revision (lanes unchanged) |
| Record period, B = 1 | <= 12,364 cycles | 11,345 cycles (bench workload) | 11,345 cycles | 11,345 cycles |
| Read data through the four rewired gates (own report, stage extraction, run 23) | slack >= 0 at every corner and mode | not applicable | not applicable | setup +4.233 ns slow, hold +0.353 ns fast (u_regs._0997_) |
| Hand-off views, `make check-views` (run 23) | every check | 135 of 135 | 135 of 135 | 135 of 135 |
| Static IR drop | <= 3% per rail | 0.076% | 0.077% | 0.077% |
| DRC, LVS, antenna, routing | clean | clean, 0 router violations | clean, 0 router violations | clean, 0 router violations |
| Synthesized cells | about 110,000 | 130,868 | 131,217 (patched copy) | 131,057 (patched copy) |
| SRAM macros | 24 at B = 4 | 23 at B = 1, since one twiddle table serves the one butterfly unit (specification, section 4) | 23 | 23 |
| Starting utilization | 62% | 62.0% (flow/check_start.tcl) | same layout | same layout |
| Outline | rectangle, fixed at freeze | die 2,433.6 x 2,562.8 um | same | same |
| ECO cells added and moved | <= 300 | not applicable | 148 added (138 new, 10 renamed spares), 0 moved | 0 added, removed, resized or moved against the ECO layout |
| Coverage, lines and branches | >= 90% | 96.9%, 92.4% | 97.1%, 92.9% | 97.1%, 92.9% |
| Mutants | 85% and 70% caught | 96.7%, 90.0% | 96.7%, 90.0% | 96.7%, 90.0% |
| Alignment loop latency | <= 10 cycles | 8 cycles (loop trace) | 8 cycles (loop trace) | 8 cycles (loop trace) |
| clk register skew (own check) | design's own 0.3 ns | 0.255 ns slow, 0.215 ns fast | 0.255 ns, 0.214 ns | 0.255 ns, 0.214 ns |

Misses and weaknesses that the sign-off does not judge:

- Two mutant survivors of the base bench cannot be caught by a bench run,
  and three CORDIC direction mutants change no output for any input; the
  design review, sections 3.1 and 3.2, gives them.
- The enables of the clock gates are not observed by scan capture, since
  test_mode holds every gate open (specification, section 7.3).
- CAPABILITY.VERSION reads 1 in both revisions of release 1.1.1, so
  software cannot tell them apart (integration notes, section 9). The
  metal-only revision of release 1.2 reads 2 and is the one for
  production of the ECO function (integration notes, section 10).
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

## Derivative sirtaki_rpn_b4 (both levels signed off)

Release 2.0 adds the derivative `sirtaki_rpn_b4`: the same function, pins
and register map at BUTTERFLIES = 4, with all 24 SRAMs and a minimum
decimation of 2. The spectrum engine is hardened as the partition
`rpn_fft`, and the top places it against its east edge (doc/spec_derivative.rst
and its review, design review section 7). The three released revisions
build the netlists and layouts of release 1.2 byte for byte (runs 28, 29
and 43, `make check-release-netlists` and `make check-release-layouts`).

Both levels are closed on each corner's parasitics and signed off with
their die-area goals from the locked limits: `rpn_fft` SIGNOFF PASS with
29 checks (run 48) and `sirtaki_rpn_b4` SIGNOFF PASS with 30 checks (run
51, its levels check reading run 48), both from the layouts of commit
a076293. The derivative's RTL is frozen from commit b3bdd8b. The flow
writes each level's extraction at the slow, typical and fast corners'
capacitance (1.12, 1 and 0.88 times the rules' own, as sign-off takes
them), repairs the partition once more on those wires, and times both
levels flat on them. The table gives those runs' figures unless a row
names another (runs/derivative_closure.rst).

| Figure | Target | rpn_fft | sirtaki_rpn_b4 |
|---|---|---|---|
| Sign-off (runs 48 and 51) | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks |
| Die area, goal in the locked limits | 2,805,000 to 2,815,000 and 7,146,000 to 7,156,000 um2 | 2,810,732 um2 (1,749.6 x 1,606.5 um) | 7,151,040 um2 (2,591.5 x 2,759.4 um) |
| Setup, slow corner, and TNS | >= 0 | +0.130 ns, 0 | +0.129 ns, 0 |
| Hold, fast corner | >= 0 | +0.091 ns | +0.106 ns |
| Flat timing of both routed levels on corner parasitics (own check, run 50), worst of both modes | >= 0 at every corner and mode | | setup +0.024 ns (slow), hold +0.080 ns (fast); boundary +1.057 ns and +0.201 ns |
| Read address hold, flat (run 50) | >= 0 | | +0.686, +0.388 and +0.201 ns at slow, typical and fast |
| Router violations, DRC, LVS | clean | 0, clean, clean | 0, clean, clean |
| Static IR drop | 1.5 % each level, 3 % in sum | 0.077 % | 0.400 %; sum of both levels 0.477 % |
| Power, workload at decimation 2, typical | recorded | 92.7 mW | 192.3 mW with the partition's 92.7 mW, 99.6 mW of its own |
| Register skew over both levels (own check, run 49) | design's own 0.3 ns | | 0.274 ns slow, 0.178 ns typical, 0.144 ns fast |
| Clock slew, typical corner | <= 150 ps | 129.4 ps | 75.4 ps |
| Record period, workload at decimation 2 | <= 3,916 cycles | | 3,153 cycles, 4 butterfly units |
| Coverage, lines and branches | >= 90 % | 100 %, 100 % | 96.8 %, 91.9 % |
| Mutants, all and control | 85 % and 70 % | 93.3 %, 80.0 % | 93.3 %, 95.0 % |
| Synthesized cells | ceilings 100,000 and 230,000 | 46,855 | 114,680 (161,535 in both levels) |

The own scripts on the closed levels pass: floorplan (0 misses), scan
flush of all 16 chains, TM2.bR on both GDS files, equivalence of both
routed levels, the four-state reset and the loop trace (runs 49 and 50).
CI run 52 is described in runs/derivative_closure.rst, section 6.

![Routed top sirtaki_rpn_b4 with the partition merged, run 49](runs/b4_top_routed.png)

Still open for the derivative:

- Sign-off times the cells with the platform's copies of the kit's views
  (revision 0.1.3), the flow and the flat check with the kit's own
  (revision 0.1.4, with input capacitance ranges). The levels are closed
  to the stricter views, so sign-off's slacks lie up to 0.24 ns above the
  flow's at the slow corner (runs/derivative_closure.rst, section 2).
- Sign-off's DRC runs without the kit's extra rules and density, as for
  the released revisions.
- The partition's mutant survivors stand as the derivative's function
  record gives them.

## Use

The test command is `make ci`, which `.ci/run` calls. With the
derivative's three lanes it passed all 41 parts in 2,064 s (34 minutes)
from a fresh clone with an empty build folder and an empty HOME on the
machine's 15 cores at commit 50667d2 (run 44). With two of them it passed 40 parts in
2,091 s (35 minutes) at commit 07757c4 (run 38). Before them it passed all
26 parts in 1,352 s (23 minutes) at commit 54ab7b8 (run 27),
against 1,462 s at commit de7c072 (run 21) and 1,809 s at commit e50938b
(run 19), before one part moved to another lane (tool notes, section
5.3). It runs the function checks with coverage and
mutants, the unit and project tests, the flow at full size through routing
and its ECO stage with the early sign-off, the floorplan and
starting-utilization checks, the routed layout's sign-off checks
(placement, macros, supplies, routing, antennas, slack, electrical and
constraint coverage) against signoff/pending, and equivalence of the routed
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
and fails if any of them fails; run 43 passed all its twelve steps in
11,081 s (3 h 5 min) at commit 71f04ae.
`make views` and `make check-views`, with `BUILD` and `REVISION`, write and
check the hand-off views of a revision (integration notes, sections 7 and
10).

The project needs the sign-off command `signoff` installed, and the tools
for synthesis, layout, the four-state simulator and equivalence that
tools/README.rst describes. The specification is doc/specification.rst,
the interface doc/interface.rst, the integration notes doc/integration.rst
and the design review doc/design_review.rst. runs/runs.rst lists every run
that decided something.
