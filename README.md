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

The picture shows the routed design of runs R9 and R10 (`make picture`):
the channel and beam-power stores along the north edge with their shared pin
channels, the report buffers on the east edge, and the logic flowing from
the antenna pins on the west.

## Status

The design is **signed off** and released as 1.1, commit 9702c43 (tag 1.1).
Its release run R10 cloned that commit into an empty folder, ran `make
signoff` with eight threads and `--release`, and gave `SIGNOFF PASS
meerane_bse: 30 passed; not applicable: frozen, antenna, levels, faults`.
The project's proof of the final netlist against the RTL and every project
script passed, the accumulator script with 1,280 of 1,280 registers on the
final netlist and the pin track check in all four orientations among them
(runs/pin_tracks.rst). R10's final DEF is the same file as that of run R9,
the clean-checkout run at commit 353e125 from which runs/signoff.csv was
recorded, and its figures equal R9's. signoff/pending is empty.

Release 1.1 differs from release 1.0 (commit eddcef6, tag 1.0, runs R6 to
R8) in the pin layers and the abstract's symmetry. Release 1.0 had pins on
two layers a direction, which a mirrored instance could not put on the top's
tracks together, and the integration notes place three of the four
instances mirrored. Every pin is now on M4 (west and east) or M5 (north and
south), on track in R0, MX, MY and R180, and the abstract states
`SYMMETRY X Y`.

The RTL was frozen at commit 6829c7b and changed once after freeze, at
commit c23b038, to remove 238 flip-flops and a path that no input reaches
(specification, section RTL freeze). The outline stays at 209.304 by
174.420 um.

| Target | Limit | Measured in R10 (equal to R9) |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 889 ps | setup slack +28.8 ps |
| Hold at SS and FF | no violation | +23.8 ps at SS, +7.5 ps at FF |
| Scan shift at 100 MHz | no violation | setup +3,986 ps at SS, hold +7.5 ps at FF |
| Insertion delay, core_clk | 350 ps | 275.8 ps mean, 280.7 ps max at SS, 174.7 ps max at FF, routed and extracted |
| Insertion delay, lite_clk | 420 ps | 280.4 ps mean, 280.9 ps max at SS |
| Clock skew | 80 ps | 12.8 ps core_clk and 0.8 ps lite_clk at SS |
| Throughput | 3,168 cycles per symbol | 3,168 (bench `test=workload`) |
| Latency, antenna sample to its beams | 10 cycles | 8 (bench `test=workload`) |
| Size | about 50,000 cells | 48,542 synthesized, 56,449 placed with tree, hold and port buffers |
| SLVT share | at most 28% of cells | 6.91% |
| Starting utilization | 52% | 51.5% in the frozen outline |
| Aspect ratio | 1.2:1 | 1.200 (209.304 x 174.420 um die) |
| Static IR drop, 3 mW per SRAM | 3% per rail | VDD 0.73% (5.11 mV), VSS 0.80% (5.60 mV), with an assumed bump map |
| DRC, LVS, antennas | clean | 0 violations, 0 opens, 0 shorts; the kit has no antenna rules |
| Coverage | 90% lines and branches | 100% and 100% |
| Mutants | 85% and 70% caught | 93.3% and 80% |
| One register per accumulator bit | 1,280 registers, no partial sums | 1,280, each closing on itself, in the synthesized and the final netlist (scripts/check_accumulators.py) |
| Pins on the top's tracks | every pin, in R0, MX, MY and R180 | every pin (scripts/check_pin_tracks.py) |
| Power, sustained workload | no limit | 71.6 mW at TT, 66.8 mW at SS (integration notes) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS |

Runs are listed in runs/index.rst. Figures on paths through the SRAMs rest on
their typical-only timing view and are estimates, and so are SRAM power and
the IR drop, which rests on it. The SoC's bump map is not part of the
project: the drop is computed with the map assumed in signoff/bump_map.csv,
which the integration notes give as a requirement. Sign-off's DRC runs on 76
of the die's 378 windows, and its LVS traces metal only. The design is flat,
so flat timing across a hierarchy does not apply.

## Building and testing

The project needs the sign-off command `signoff`, whose SIGNOFF PASS is the
project's sign-off, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, KLayout, Verilator and the tools listed in
tools/README.rst, which says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: front sign-off items (lock, design, bench, coverage, mutants), synthesis, the layout through placement, the equivalence proof of the placed netlist with the RTL and its failing case, the early sign-off run, and the project's own checks |
| `make signoff` | every stage from a clean checkout to GDS and the hand-off views, the whole sign-off run, the equivalence proof of the final netlist with the RTL, and the project's own checks |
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
