# Meerane-BSE

Meerane-BSE is the beamspace channel estimator and beam selector of one
16-element subarray in an FR2 massive-MIMO receiver. Every core cycle it takes
one subcarrier from 16 antennas, forms 16 beams with a spatial FFT, estimates
the channel of every beam and DMRS port per subband on DMRS symbols, tracks the
four strongest beams across the carrier, and on data symbols sends those four
beams of every subcarrier downstream. It is a hard macro on ASAP7 for
1.125 GHz at the slow corner, flat, with one level named `meerane_bse`, about
50,000 cells and seven SRAMs.

![Routed layout](doc/layout.png)

The picture shows the routed design of run R1 (runs/first_routed.rst): the
channel and beam-power stores along the north edge with their shared pin
channels, the report buffers on the east edge, and the logic flowing from the
antenna pins on the west.

## Status

The RTL is frozen at commit 6829c7b, with the outline fixed at 209.304 by
174.420 um. The design is **not signed off**. The last whole sign-off run,
R3 from a clean checkout at commit 681d897, gave SIGNOFF OPEN with one open
item, the static VDD drop with an assumed SoC bump map. That item and the
clock report's estimate after the tree stand in signoff/pending with their
figures and causes.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 889 ps | setup slack +23.1 ps | R3, sign-off timing |
| Hold at SS and FF | no violation | +22.2 ps at SS, +7.1 ps at FF | R3, sign-off timing |
| Scan shift at 100 MHz | no violation | setup +3,615 ps, hold +7.1 ps | R3, sign-off timing |
| Insertion delay, core_clk | 350 ps | 311 ps mean, 319 ps max at SS routed; 376 ps max by the estimate after the tree (open) | R3, clock report |
| Insertion delay, lite_clk | 420 ps | 322 ps mean, 323 ps max at SS | R3, clock report |
| Clock skew | 80 ps | 14.7 ps core_clk, 1.2 ps lite_clk | R3, clock report |
| Throughput | 3,168 cycles per symbol | 3,168 | R3, bench `test=workload` |
| Latency, antenna sample to its beams | 10 cycles | 8 | R3, bench `test=workload` |
| Size | about 50,000 cells | 49,583 synthesized, 56,979 placed with tree, hold and port buffers | R3 |
| SLVT share | at most 28% of cells | 4.7% | R3 |
| Starting utilization | 52% | 51.9% | P1 |
| Aspect ratio | 1.2:1 | 1.200 (209.304 x 174.420 um die) | R3 |
| Static IR drop, 3 mW per SRAM | 3% per rail | VDD 3.40% (open), VSS 2.10%, with an assumed bump map | R3 |
| DRC, LVS, antennas | clean | 0 violations, 0 opens, 0 shorts; the kit has no antenna rules | R3 |
| Coverage | 90% lines and branches | 100% and 100% | R3 |
| Mutants | 85% and 70% caught | 96.7% and 85% | R3 |
| One register per accumulator bit | 1,280 registers, no partial sums | 1,280, each closing on itself | R3 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, open: ir (VDD) | R3 |

Runs are listed in runs/index.rst. Figures on paths through the SRAMs rest on
their typical-only timing view and are estimates. The design is flat, so flat
timing across a hierarchy does not apply.

## Building and testing

The project needs the sign-off command `signoff`, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Verilator and the
tools listed in tools/README.rst, which says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: front sign-off items (lock, design, bench, coverage, mutants), synthesis, the layout through placement, the equivalence proof of the placed netlist, the early sign-off run, and the project's own checks |
| `make signoff` | every stage from a clean checkout to GDS and the hand-off views, the whole sign-off run, and the project's own checks |
| `make synth`, `make place`, `make route`, `make gds`, `make views` | single stages, each saving its database in build/meerane_bse |
| `make check-views` | the hand-off views read back against the final layout, as in the integration notes; `make check-views-test` shows each read-back rejecting a damaged view |
| `make sim` | every testbench run in both simulators |
| `make picture` | pictures of the placed and the routed layout (doc/layout.png is a copy of the routed one) |

build/ is the output folder. CI runs `bash .ci/run`, which installs what it
uses and calls `make ci`.

## Documents

- doc/specification.rst: function, number formats, timing, floorplan, clocking and the RTL freeze
- doc/interface.rst: ports, registers and the outcome of colliding requests
- doc/integration.rst: notes for the SoC team
- doc/constraints.rst: the timing constraints by mode, clock and interface
- doc/verification.rst: the reference model, the testbench and its runs
- doc/design_review.rst: the review of the plan and where each case is tested
- runs/: the table of runs and their records
