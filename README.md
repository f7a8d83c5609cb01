# Sirtaki-RPN

Sirtaki-RPN is a pulsed residual phase-noise analyzer core in IHP SG13G2 at
125 MHz. Two alignment lanes track the DUT delay during each pulse, four CORDICs
turn the aligned channels into phase, and the phase difference of each path is
unwrapped, gap-filled and decimated into records. A 2,048-point FFT with
BUTTERFLIES = 1 transforms each packed record, and the cross-spectrum A times
conjugate B is averaged and streamed out. The block is one flat level,
`sirtaki_rpn`, with 23 SRAM macros. The RTL is frozen from commit 48977b5,
and the outline is fixed with it (specification, sections 6.2 and 9).

Release 1.0 delivers two revisions with the same pins, outline and register
map. The base revision `sirtaki_rpn` is the frozen RTL. The ECO revision
`sirtaki_rpn_eco` makes each alignment loop hold its delay for the first 4
gated samples of a pulse and take half steps for the next 12 (specification,
section 3.1.11). It was made on the base's routed database by adding 132
cells and reusing 30 spare gates and 10 spare flops, with the macros, pins
and clock tree frozen.

![Routed layout of the base revision](runs/layout.png)

## Status

Both revisions passed the whole sign-off command `signoff` in run 9, a
`make signoff` from a clean checkout at commit cb70389 (SIGNOFF PASS,
runs/signoff.rst and runs/eco.rst, lines in runs/signoff_full_excerpt.txt
and runs/eco_full_excerpt.txt). The release runs of both configurations,
`signoff run --release` at commit 33fd0d1 on the same layouts, ended
SIGNOFF PASS as well (runs/release.rst). The hand-off views of both
revisions pass all 135 checks of `make check-views` (integration notes,
section 7.1).

The block is **not fully signed off**, because one of the project's own
checks misses its target and stands in signoff/pending: the clk registers
spread 0.338 ns at the slow corner (0.232 ns fast) against the design's own
0.3 ns, on both layouts. The specification sets no skew limit, and setup and
hold pass at every corner and mode with it. Three tree designs missed the
target, and runs/clock_tree.rst gives them with the arrivals by region,
gating and depth. Every other own check passes on both layouts.

## Targets

The table compares the specification's targets with run 9. Figures are from
the whole sign-off run unless the row names an own check.

| Target | Specification | Base `sirtaki_rpn` | ECO `sirtaki_rpn_eco` |
|---|---|---|---|
| Core clock, slow corner | 8.0 ns, setup slack >= 0 | +0.338 ns (func), +1.641 ns (scan_shift) | +0.400 ns (func), +1.621 ns (scan_shift) |
| Hold, every corner and mode | >= 0 | +0.030 ns (fast) | +0.030 ns (fast) |
| E8 update paths, slow corner | base keeps 2 ns of the period (6 ns bound) | +0.338 ns under the 6 ns bound | +0.455 ns (lane A), +0.758 ns (lane B) to the period |
| Record period, B = 1 | <= 12,364 cycles | 11,345 cycles (bench workload) | 11,345 cycles |
| Static IR drop | <= 3% per rail | 0.124% | 0.124% |
| DRC, LVS, antenna, routing | clean | clean, 0 router violations | clean, 0 router violations |
| Synthesized cells | about 110,000 | 130,782 | 131,138 (patched copy) |
| SRAM macros | 24 at B = 4 | 23 at B = 1, since one twiddle table serves the one butterfly unit (specification, section 4) | 23 |
| Starting utilization | 62% | 62.0% (flow/check_start.tcl) | same layout |
| Outline | rectangle, fixed at freeze | die 2,433.6 x 2,562.8 um | same |
| ECO cells added and moved | <= 300 | | 142 added (132 new, 10 renamed spares), 0 moved |
| Coverage, lines and branches | >= 90% | 98.4%, 96.4% | 98.4%, 96.4% |
| Mutants | 85% and 70% caught | 93.3%, 90.0% | 93.3%, 90.0% |
| Alignment loop latency | <= 10 cycles | 8 cycles (loop trace) | 8 cycles (loop trace) |
| clk register skew (own check) | design's own 0.3 ns | 0.338 ns slow, open | 0.338 ns slow, open |
| Power (bench workload) | | 175.6 mW | 175.8 mW |

Misses and weaknesses that the sign-off does not judge:

- The clk register skew above, listed in signoff/pending.
- Four mutant survivors of the base bench cannot be caught by a bench run;
  the design review, section 3.2, gives the reasons.
- CAPABILITY.VERSION reads 1 in both revisions, so software cannot tell them
  apart (integration notes, section 9).
- The Liberty views leave out path exceptions with -through or -to, so they
  are slightly pessimistic (integration notes, section 7.2).

## Use

The test command is `make ci`, which `.ci/run` calls. From a fresh checkout
it passed all 21 parts in 24 minutes at commit eb79432 (tool notes, section
5). It runs the function checks with coverage and
mutants, the unit and project tests, the flow at full size through routing
and its ECO stage with the early sign-off, the floorplan and
starting-utilization checks, the routed layout's sign-off checks
(placement, macros, supplies, routing, antennas, slack, electrical and
constraint coverage) against signoff/pending, and equivalence of the routed
netlist. For the ECO revision it runs the function checks with coverage,
the unit tests, the loop trace, the null ECO and the ECO stage on the new
base layout. `make signoff` rebuilds both revisions from a clean checkout to
GDS, runs the whole sign-off command on each and the project's own scripts
on each layout, and fails if any of them fails. `make views` writes the
hand-off views of a revision (integration notes, section 7).

The project needs the sign-off command `signoff` installed, and the tools
for synthesis, layout, the four-state simulator and equivalence that
tools/README.rst describes. The specification is doc/specification.rst,
the interface doc/interface.rst, the integration notes doc/integration.rst
and the design review doc/design_review.rst. runs/runs.rst lists every run
that decided something.
