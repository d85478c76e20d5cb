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

The picture shows the routed design of run R13 (`make picture`): the
channel and beam-power stores along the north edge with their shared pin
channels, the report buffers on the east edge, and the logic flowing from
the antenna pins on the west.

## Status

The design is **signed off** and released as 1.3, commit 84dbe8a (tag
1.3). Release 1.3 recovers the hold repair that release 1.2's gated SRAM
clocks had cost: 1,317 hold-repair cells in the final layout against 6,237,
53,552 placed cells against 57,878, and 43.30 mW at TT on the sustained
workload against 44.41 mW, at the same clock, outline, RTL function and
bars. Its release run R15 cloned that commit into an empty folder, ran
`make signoff` with seven threads and `--release`, and gave `SIGNOFF PASS
meerane_bse: 30 passed; not applicable: frozen, antenna, levels, faults`.
The project's proof of the final netlist against the RTL and every project
script passed. R15's final DEF is the same file as that of run R13, the
clean-checkout run at commit e0b2ca4 from which runs/signoff.csv was
recorded. tb/pending, the locked list of open items, holds its one general
row and no open item.

Each SRAM's clock pin now faces rows, so its clock gate drives it directly;
the scan chains are stitched by clock leaf once the tree is built; the
registers that take the antenna stream are clocked ahead of the others; and
in test mode four buffers stand in for the divider ahead of the `lite_clk`
registers (specification, sections Floorplan and Test mode and scan;
runs/hold_recovery.rst). The RTL assertions are held off until the first
core reset, a simulation-only change after freeze, the third (specification,
section RTL freeze), which leaves the synthesized netlist unchanged. Ports,
function, latency and the outline (209.304 by 174.420 um) are unchanged.
Releases 1.1 (commit 9702c43) and 1.2 (commit 9d0c264) stay buildable from
their tags.

| Target | Limit | Measured in R13 (equal in R15) |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 889 ps | setup slack +23.6 ps |
| Hold at SS and FF | no violation | +23.2 ps at SS, +7.0 ps at FF |
| Scan shift at 100 MHz | no violation | setup +3,595 ps at SS, hold +7.0 ps at FF |
| Insertion delay, core_clk | 350 ps | 268.2 ps mean, 278.1 ps max at SS, 168.0 ps max at FF, routed and extracted |
| Insertion delay, lite_clk | 420 ps | 283.6 ps mean, 284.1 ps max at SS |
| Clock skew | 80 ps | 48.6 ps core_clk (about 39 ps of it the input registers' lead) and 0.7 ps lite_clk at SS |
| Port register skew (sign-off) | 44.45 ps from the mean | 38.4 ps at SS, the antenna stream's input registers |
| Throughput | 3,168 cycles per symbol | 3,168 (bench `test=workload`) |
| Latency, antenna sample to its beams | 10 cycles | 8 (bench `test=workload`) |
| Size | about 50,000 cells | 48,332 synthesized, 53,552 placed with tree, hold and port buffers |
| Hold-repair cells | at most 3,632 (release 1.0) | 1,317 (6,237 in release 1.2), `make hold-table` |
| SLVT share | at most 28% of cells | 6.06% |
| Starting utilization | 52% | 50.8% in the frozen outline |
| Aspect ratio | 1.2:1 | 1.200 (209.304 x 174.420 um die) |
| Power, sustained workload, 3 mW per SRAM added | at most 48 mW at TT | 43.30 mW at TT (44.41 mW in release 1.2) |
| Static IR drop, 3 mW per SRAM | 3% per rail | VDD 0.69% (4.84 mV), VSS 0.75% (5.24 mV), with an assumed bump map |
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
| `make signoff` | every stage from a clean checkout to GDS and the hand-off views, the whole sign-off run, the equivalence proof of the final netlist with the RTL, the project's own checks, the power table by unit and class (build/meerane_bse/power_table.txt) and the hold cells by class and stage (build/meerane_bse/hold_table.txt) |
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
