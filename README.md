# Sirtaki-RPN

Sirtaki-RPN is a pulsed residual phase-noise analyzer core in IHP SG13G2 at
125 MHz. Two alignment lanes track the DUT delay during each pulse, four CORDICs
turn the aligned channels into phase, and the phase difference of each path is
unwrapped, gap-filled and decimated into records. A 2,048-point FFT with
BUTTERFLIES = 1 transforms each packed record, and the cross-spectrum A times
conjugate B is averaged and streamed out. The block is one flat level,
`sirtaki_rpn`, with 23 SRAM macros. It is **not signed off**: the last whole
sign-off run ended SIGNOFF FAIL on the items listed in signoff/pending.

![Routed layout](runs/layout.png)

The table compares the specification's targets with the last whole sign-off
run (runs/signoff_full_excerpt.txt, layout built by `make finish` from commit
of the RTL at B = 1).

| Target | Specification | Measured |
|---|---|---|
| Core clock, slow corner | 8.0 ns, setup slack >= 0 | -0.089 ns (3 SRAM read endpoints) |
| Hold, all corners | >= 0 | +0.052 ns |
| Record period, B = 1 | <= 12,364 cycles | 11,345 cycles (bench workload) |
| Static IR drop | <= 3% per rail | 0.08% |
| DRC, LVS, antenna, routing | clean | clean |
| Synthesized cells | about 110,000 | 130,782 |
| Utilization with macros | 62% at start | 64.5% final |
| Coverage, lines and branches | >= 90% | 98.2%, 96.1% |
| Mutants | 85% and 70% caught | passed |
| Power (workload) | | 178 mW |

The test command is `make ci` (function checks with mutants, unit and project
tests, the flow at full size through routing with early sign-off, the routed
layout's sign-off checks against signoff/pending, and equivalence).
`make signoff` runs the whole sign-off command `signoff` and the project's own
scripts. The tools behind synthesis, layout, the four-state simulator and
equivalence are described in tools/README.rst. The specification is
doc/specification.rst, the interface doc/interface.rst and the integration notes
doc/integration.rst.
