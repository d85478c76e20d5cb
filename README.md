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

The picture shows the routed design of run R11 (`make picture`): the
channel and beam-power stores along the north edge with their shared pin
channels, the report buffers on the east edge, and the logic flowing from
the antenna pins on the west.

## Status

The design is **signed off** and released as 1.2, commit 9d0c264 (tag
1.2). Release 1.2 cuts the power on the sustained workload from 71.6 mW to
44.4 mW at TT, under the goal of 48 mW, at the same clock, outline and bars.
Its release run R12 cloned that commit into an empty folder, ran `make
signoff` with eight threads and `--release`, and gave `SIGNOFF PASS
meerane_bse: 30 passed; not applicable: frozen, antenna, levels, faults`.
The project's proof of the final netlist against the RTL and every project
script passed. R12's final DEF is the same file as that of run R11, the
clean-checkout run at commit 5739078 from which runs/signoff.csv was
recorded, and its figures equal R11's. tb/pending, the list of open items,
holds no open row.

The SRAM clocks are now gated on access, the FFT does not compute the beats
that nothing reads, and the beam register loads only the beams that are
read (specification, section Power; runs/power_recovery.rst). This was an
RTL change after freeze, the second (specification, section RTL freeze).
Ports, function, latency and the outline (209.304 by 174.420 um) are
unchanged. Release 1.1 (commit 9702c43, tag 1.1) stays buildable from its
tag.

| Target | Limit | Measured in R12 (equal to R11) |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 889 ps | setup slack +29.7 ps |
| Hold at SS and FF | no violation | +24.9 ps at SS, +7.6 ps at FF |
| Scan shift at 100 MHz | no violation | setup +3,536 ps at SS, hold +7.6 ps at FF |
| Insertion delay, core_clk | 350 ps | 264.9 ps mean, 272.4 ps max at SS, 171.9 ps max at FF, routed and extracted |
| Insertion delay, lite_clk | 420 ps | 273.7 ps mean, 274.1 ps max at SS |
| Clock skew | 80 ps | 16.4 ps core_clk and 0.9 ps lite_clk at SS |
| Throughput | 3,168 cycles per symbol | 3,168 (bench `test=workload`) |
| Latency, antenna sample to its beams | 10 cycles | 8 (bench `test=workload`) |
| Size | about 50,000 cells | 48,332 synthesized, 57,878 placed with tree, hold and port buffers |
| SLVT share | at most 28% of cells | 6.61% |
| Starting utilization | 52% | 50.8% in the frozen outline |
| Aspect ratio | 1.2:1 | 1.200 (209.304 x 174.420 um die) |
| Power, sustained workload, 3 mW per SRAM added | at most 48 mW at TT | 44.41 mW at TT (71.63 mW in release 1.1) |
| Static IR drop, 3 mW per SRAM | 3% per rail | VDD 0.72% (5.04 mV), VSS 0.65% (4.58 mV), with an assumed bump map |
| DRC, LVS, antennas | clean | 0 violations, 0 opens, 0 shorts; the kit has no antenna rules |
| Coverage | 90% lines and branches | 100% and 100% |
| Mutants | 85% and 70% caught | 100% and 85% |
| One register per accumulator bit | 1,280 registers, no partial sums | 1,280, each closing on itself, in the synthesized and the final netlist (scripts/check_accumulators.py) |
| Pins on the top's tracks | every pin, in R0, MX, MY and R180 | every pin (scripts/check_pin_tracks.py) |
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
| `make signoff` | every stage from a clean checkout to GDS and the hand-off views, the whole sign-off run, the equivalence proof of the final netlist with the RTL, the project's own checks and the power table by unit and class (build/meerane_bse/power_table.txt) |
| `make synth`, `make place`, `make route`, `make gds`, `make views` | single stages, each saving its database in build/meerane_bse |
| `make check-views` | the hand-off views read back against the final layout, as in the integration notes; `make check-views-test` shows each read-back rejecting a damaged view |
| `make sim` | every testbench run in both simulators |
| `make picture` | pictures of the placed and the routed layout (doc/layout.png is a copy of the routed one) |

build/ is the output folder. CI runs `bash .ci/run`, which installs what it
uses and calls `make ci`.

## Documents

- doc/specification.rst: function, number formats, timing, power, floorplan, clocking and the RTL freeze
- doc/interface.rst: ports, registers and the outcome of colliding requests
- doc/integration.rst: notes for the SoC team
- doc/constraints.rst: the timing constraints by mode, clock and interface
- doc/verification.rst: the reference model, the testbench and its runs
- doc/design_review.rst: the review of the plan and where each case is tested
- runs/: the table of runs and their records
