# Sirtaki-RPN

Sirtaki-RPN is a pulsed residual phase-noise analyzer core in IHP SG13G2 at
125 MHz. Two alignment lanes track the DUT delay during each pulse, four CORDICs
turn the aligned channels into phase, and the phase difference of each path is
unwrapped, gap-filled and decimated into records. A 2,048-point FFT with
BUTTERFLIES = 1 transforms each packed record, and the cross-spectrum A times
conjugate B is averaged and streamed out. The block is one flat level,
`sirtaki_rpn`, with 23 SRAM macros. The RTL is frozen from commit 48977b5,
and the outline is fixed with it (specification, sections 6.2 and 9).

The block is **signed off**: the whole sign-off run of `signoff` on the
layout built by `make finish` ended SIGNOFF PASS with nothing pending
(build/signoff/full3, runs/signoff.rst, runs/signoff_full_excerpt.txt).
runs/runs.rst lists every run that decided something.

![Routed layout](runs/layout.png)

The table compares the specification's targets with that run and with the
project's own checks on the same layout.

| Target | Specification | Measured (run 7) |
|---|---|---|
| Core clock, slow corner | 8.0 ns, setup slack >= 0 | +0.195 ns (func), +1.894 ns (scan_shift) |
| Hold, every corner and mode | >= 0 | +0.063 ns (fast) |
| Record period, B = 1 | <= 12,364 cycles | 11,345 cycles (bench workload) |
| Static IR drop | <= 3% per rail | 0.067% |
| DRC, LVS, antenna, routing | clean | clean, 0 router violations |
| Synthesized cells | about 110,000 | 130,782 |
| Starting utilization | 62% | 62.0% (flow/check_start.tcl) |
| Outline | rectangle, fixed at freeze | die 2,433.6 x 2,562.8 um, core 2,413.4 x 2,540.2 um |
| Coverage, lines and branches | >= 90% | 98.4%, 96.4% |
| Mutants | 85% and 70% caught | 93.3%, 90.0% |
| Alignment loop latency | <= 10 cycles | 8 cycles (trace compare) |
| Power (bench workload) | | 175.7 mW |

Misses and weaknesses that the sign-off does not judge:

- The clk tree spreads 0.419 ns over its registers at the slow corner
  (tests/layout/check_layout.tcl), over the design's own 0.3 ns target; the
  specification sets no skew limit, and setup and hold pass with it.
- Some FFT banks are clocked up to 0.29 ns after the mean of their registers,
  where the plan taps SRAM clocks ahead of them, because the tree left their
  read registers' leaves full.
- Four mutant survivors cannot be caught by a bench run; the design review,
  section 3.2, gives the reasons.
- The Liberty views leave out path exceptions with -through or -to, so they
  are slightly pessimistic.

The test command is `make ci`: the function checks with coverage and
mutants, the unit and project tests, the flow at full size through routing
and its ECO stage with the early sign-off, the floorplan and
starting-utilization checks, the routed layout's sign-off checks
(placement, macros, supplies, routing, antennas, slack, electrical and
constraint coverage) against signoff/pending, and equivalence of the routed
netlist. For the ECO revision it runs the function checks with coverage,
the unit tests, the loop trace, the null ECO and the ECO stage on the new
base layout. The ECO revision's mutants and the sign-off of its layout are
not part of CI (tool notes, section 5.1). `make signoff` runs the whole
sign-off command `signoff`, which the project needs installed, and the
project's own scripts; `make views` writes the hand-off views. The tools
behind synthesis, layout, the four-state simulator and equivalence are
described in tools/README.rst. The specification is doc/specification.rst,
the interface doc/interface.rst and the integration notes
doc/integration.rst.
