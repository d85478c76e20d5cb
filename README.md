# Meerane-BSE

Meerane-BSE is the beamspace channel estimator and beam selector of one
16-element subarray in an FR2 massive-MIMO receiver. Every core cycle it takes
one subcarrier from 16 antennas, forms 16 beams with a spatial FFT, estimates
the channel of every beam and DMRS port per subband on DMRS symbols, tracks the
four strongest beams across the carrier, and on data symbols sends those four
beams of every subcarrier downstream. It is a hard macro on ASAP7 for
1.125 GHz at the slow corner, flat, with one level named `meerane_bse`, about
50,000 cells and seven SRAMs.

![Placed layout](doc/layout.png)

The picture shows the placed design of run P1 (runs/index.rst): the
channel and beam-power stores along the north edge, the report buffers on the
east edge, and the logic flowing from the antenna pins on the west.

## Status

The design is **not signed off**. The RTL, the testbench and the layout flow
through detailed placement are in place at commit 3c9773e. The clock tree,
routing, GDS and the whole sign-off run are still open, and every open
sign-off item is listed in signoff/pending.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 889 ps | +28.8 ps of setup slack after placement, ideal clocks | P1 |
| Throughput | 3,168 cycles per symbol | 3,168 | bench `test=workload` |
| Latency, antenna sample to its beams | 10 cycles | 8 | bench `test=workload` |
| Size | about 50,000 cells | 51,741 placed (49,590 synthesized) | P1, S1 |
| SLVT share | at most 28% of cells | 4.6% | P1 |
| Starting utilization | 52% | 51.9% | P1 |
| Aspect ratio | 1.2:1 | 1.200 (209.30 x 174.42 um die) | P1 |
| Insertion delay | 350 ps core, 420 ps divided | not built yet | |
| Clock skew | 80 ps | not built yet | |
| Hold at SS and FF | no violation | not timed yet | |
| Static IR drop | 3% per rail | not run yet | |
| Sign-off | SIGNOFF PASS | not run yet | |

## Building and testing

The project needs the sign-off command `signoff`, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Verilator and the
tools listed in tools/README.rst, which says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: front sign-off items (lock, design, bench), synthesis, the layout through placement, the equivalence proof of the placed netlist, the early sign-off run, and the floorplan and accumulator checks |
| `make synth` | synthesis into build/meerane_bse/synth.v |
| `make place` | floorplan, power grid, scan and placement |
| `make sim` | every testbench run in both simulators |
| `make picture` | the layout picture |

build/ is the output folder. CI runs `bash .ci/run`, which installs what it
uses and calls `make ci`.

## Documents

- doc/specification.rst: function, number formats, timing, floorplan and clocking
- doc/interface.rst: ports, registers and the outcome of colliding requests
- doc/integration.rst: notes for the SoC team
- doc/constraints.rst: the timing constraints by mode, clock and interface
- doc/verification.rst: the reference model, the testbench and its runs
- doc/design_review.rst: the review of the plan and where each case is tested
- runs/: the table of runs and their records
