# Meerane-BSE

Meerane-BSE is the beamspace channel estimator and beam selector of one
16-element subarray in an FR2 massive-MIMO receiver. Every core cycle it takes
one subcarrier from 16 antennas, forms 16 beams with a spatial FFT, estimates
the channel of every beam and DMRS port per subband on DMRS symbols, tracks the
four strongest beams across the carrier, and on data symbols sends those four
beams of every subcarrier downstream. It is a hard macro on ASAP7 for
1.125 GHz at the slow corner, flat, with one level named `meerane_bse`, about
50,000 cells and seven SRAMs. A three-port derivative, `meerane_bse_p3`,
is a second macro built from the same RTL.

![Routed layout](doc/layout.png)

The picture shows the routed design of run R13 (`make picture`): the
channel and beam-power stores along the north edge with their shared pin
channels, the report buffers on the east edge, and the logic flowing from
the antenna pins on the west.

## Status

The two-port block is **signed off** and released as 1.3, commit 84dbe8a.
Release 1.3 recovers the hold repair that release 1.2's gated SRAM clocks
had cost: 1,317 hold-repair cells in the final layout against 6,237, 53,552
placed cells against 57,878, and 43.30 mW at TT on the sustained workload
against 44.41 mW, at the same clock, outline, RTL function and bars. Its
release run R15 cloned that commit into an empty folder, ran `make signoff`
with seven threads and `--release`, and gave `SIGNOFF PASS meerane_bse: 30
passed; not applicable: frozen, antenna, levels, faults`, with the proof of
the final netlist against the RTL and every project script passing. R15's
final DEF is the same file as that of run R13, from which runs/signoff.csv
was recorded.

The head of the repository still builds that block: run R18 cloned commit
0428147 into an empty folder and ran `make signoff` with seven threads. Its
synthesized netlist is the same file as release 1.3's, its final DEF is
R13's (SHA-256 beginning d94bcd75437a4903), and it gave `SIGNOFF PASS
meerane_bse: 30 passed` with the record check at 16 of 16 and every project
script passing. The commits after 0428147 change documents and records,
the derivative's layout picture, the Makefile's handling of the
derivative's folders in CI, and the output of the power-table and
path-excerpt scripts; none of them changes what the two-port layout or the
sign-off command reads.

The three-port derivative `meerane_bse_p3` (three DMRS ports per pass, nine
SRAMs, the same clock, rate, latency limit, modes and pins) is built from
the same RTL with `make DESIGN=meerane_bse_p3`. Its first full pass, run D2,
gave `SIGNOFF PASS meerane_bse_p3: 29 passed` with `--record`, and its
RTL and outline (233.28 by 194.40 um) are frozen. Run D3 rebuilt it from a
clean checkout of commit e1e1d9f to the same final DEF and gave `SIGNOFF
PASS meerane_bse_p3: 30 passed` with the record check at 16 of 16. It has
not been released (runs/derivative_first_pass.rst). Nothing stands open in tb/pending or
signoff/pending for either block.

Each SRAM's clock pin faces rows, so its clock gate drives it directly;
the scan chains are stitched by clock leaf once the tree is built; the
registers that take the antenna stream are clocked ahead of the others; and
in test mode four buffers stand in for the divider ahead of the `lite_clk`
registers (specification, sections Floorplan and Test mode and scan;
runs/hold_recovery.rst).

### Releases

Tags are kept for convenience, but a clone may not carry them, so each
release is named here by its commit. Each rebuilds from a clean checkout of
that commit with `make signoff SIGNOFF_ARGS=--release THREADS=7` (eight
threads for 1.0 to 1.2, as their release runs used). The sign-off command
compares the project with the locked limits of the day, which now include
the derivative's limits file; a checkout of release 1.3 lacks that file, so
its lock check fails on it alone (`signoff lock` there reports 1 of 2 locked
files missing). No release was rebuilt against today's lock in full.

| Release | Commit | Release run | Block |
|---|---|---|---|
| 1.0 | eddcef6 | R6 | `meerane_bse` |
| 1.1 | 9702c43 | R10 | `meerane_bse` |
| 1.2 | 9d0c264 | R12 | `meerane_bse` |
| 1.3 | 84dbe8a | R15 | `meerane_bse` |

### Two-port block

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
| Starting utilization | 52% | 51.5% in the frozen outline (synthesis of the head) |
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

### Three-port derivative

![Routed layout of the derivative](doc/layout_p3.png)

The picture shows the routed design of run D2 (`make picture
DESIGN=meerane_bse_p3`): two channel-store pairs and the beam-power store
along the north edge, port 2's pair on the east edge between the beam-power
store and the report buffers, which stand unmirrored so that their clock
pins meet rows.

| Target | Limit | Measured in D2 |
|---|---|---|
| Core clock at SS, 5% OCV | 889 ps | setup slack +31.3 ps (+29.8 ps after placement, ideal clocks) |
| Hold at SS and FF | no violation | +21.9 ps at SS, +7.0 ps at FF, func and scan |
| Scan shift at 100 MHz | no violation | setup +3,564 ps at SS |
| Insertion delay, core_clk | 350 ps | 266.5 ps mean, 276.4 ps max at SS, routed and extracted |
| Insertion delay, lite_clk | 420 ps | 279.4 ps mean at SS |
| Clock skew | 80 ps | 44.4 ps core_clk at SS |
| Port register skew (sign-off) | 44.45 ps from the mean | 37.5 ps at SS |
| Throughput, latency | 3,168 cycles per symbol, 10 cycles | 3,168 and 8 (bench `test=workload`) |
| Size | 120,000 cells (about 66,000 planned as placed) | 59,154 synthesized, 65,573 placed |
| Outline | 52%, 1.2:1 from its own synthesis | 233.28 by 194.40 um, 52.0%, frozen |
| Power, sustained workload, 3 mW per SRAM added | at most 60 mW at TT | 54.91 mW (own part 27.91 mW) |
| Static IR drop, 3 mW per SRAM | 3% per rail | VDD 0.65%, VSS 0.52%, with the assumed bump map |
| DRC, LVS | clean | 0 violations (96 of 480 windows), 0 opens, 0 shorts |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% and 100%; 30 and 18 (seed 1), 30 and 19 (seed 2) |
| One register per accumulator bit | 1,920 registers | 1,920, each closing on itself, synthesized and final netlist |
| Hold-repair cells | -- | 1,518 (`make hold-table`) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed), not released |

## Building and testing

The project needs the sign-off command `signoff`, whose SIGNOFF PASS is the
project's sign-off, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, KLayout, Verilator and the tools listed in
tools/README.rst, which says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: for the two-port block the front sign-off items (lock, design, bench, coverage, mutants), synthesis, the layout through placement, the equivalence proof of the placed netlist with the RTL and its failing case, the early sign-off run and the project's own checks; then for the derivative its front items, synthesis, placement, early sign-off, placed equivalence and the floorplan and accumulator checks |
| `make signoff` | every stage from a clean checkout to GDS and the hand-off views, the whole sign-off run, the equivalence proof of the final netlist with the RTL, the project's own checks, the power table by unit and class (build/meerane_bse/power_table.txt), the hold cells by class and stage (build/meerane_bse/hold_table.txt) and the worst path excerpts (build/meerane_bse/paths.txt) |
| `make synth`, `make place`, `make route`, `make gds`, `make views` | single stages, each saving its database in build/meerane_bse |
| `make check-views` | the hand-off views read back against the final layout, as in the integration notes; `make check-views-test` shows each read-back rejecting a damaged view |
| `make sim` | every testbench run in both simulators |
| `make picture` | pictures of the placed and the routed layout (doc/layout.png and doc/layout_p3.png are copies of the routed ones, reduced to 640 pixels) |
| `make ... DESIGN=meerane_bse_p3` | any of these for the three-port derivative, in build/meerane_bse_p3 |

build/ is the output folder. CI runs `bash .ci/run`, which installs what it
uses and calls `make ci`.

## Documents

- doc/specification.rst: function, number formats, timing, power, floorplan, clocking and the RTL freeze
- doc/interface.rst: ports, registers and the outcome of colliding requests
- doc/integration.rst: notes for the SoC team
- doc/constraints.rst: the timing constraints by mode, clock and interface
- doc/verification.rst: the reference model, the testbench and its runs
- doc/design_review.rst: the review of the plan and where each case is tested
- runs/: the table of runs and their records, among them the derivative's first full pass (runs/derivative_first_pass.rst)
- runs/paths/: worst-path excerpts of sign-off runs, written by `make path-excerpts`: R18 (release 1.3's layout, rebuilt at the head) and D2 (the derivative's first full pass)
