# Meerane-BSE

Meerane-BSE is the beamspace channel estimator and beam selector of one
16-element subarray in an FR2 massive-MIMO receiver. Every core cycle it takes
one subcarrier from 16 antennas, forms 16 beams with a spatial FFT, estimates
the channel of every beam and DMRS port per subband on DMRS symbols, tracks the
four strongest beams across the carrier, and on data symbols sends those four
beams of every subcarrier downstream. It is a hard macro on ASAP7 for
1.125 GHz at the slow corner, flat, with one level named `meerane_bse`, about
50,000 cells and seven SRAMs. A three-port derivative, `meerane_bse_p3`,
is a second macro built from the same RTL, and its functional ECO
`meerane_bse_p3_r16` adds the option `dmrs-Uplink-r16` to it. The speed
grade `meerane_bse_1g2` is the two-port block closed at 833 ps (1.2 GHz), a
drop-in with the same function cycle for cycle, pins, outline and power
budget, and its metal revision 1 makes the sticky flags of `STATUS`
write-one-to-clear by a change of the metal and via layers alone.

![Routed layout](doc/layout.png)

The picture shows the routed design of run R26 (`make picture`): the
channel and beam-power stores along the north edge with their shared pin
channels, the report buffers on the east edge, and the logic flowing from
the antenna pins on the west.

## Status

Release 1.9, commit 7b09bc3, repairs two faults in units that all five
configurations share, and lays each configuration out again from the
repaired RTL. A `RESTART` or a change of subband size now clears the
history flags in order with the subbands in the pipeline, so no subband is
smoothed with history from before the clear, and the estimate stream sends
a word on every edge with `m_est_tready` high, where it lost two cycles
after every stall (specification, sections Subband update and Estimate
report; runs/repair.rst). Ports, pins, outlines, port budgets, clocks and
the register map are unchanged: the two-port block and the speed grade
keep release 1.3's pins and the derivative release 1.4's. The derivative's
ECO is made again by its stage on the new derivative, and revision 1 of
the speed grade by its metal-only stage on the new speed grade. Each
configuration was signed off with `--record` from a clean checkout (runs
R26, D14, F9, G11 and MR5), and four of them again with `--release` from
one clean checkout (G12, R27, D15 and MR6; runs/repair.rst, section
Release runs). The ECO's release run was not made.

- Two-port block `meerane_bse`: setup +19.1 ps at SS, hold +7.1 ps at FF,
  43.77 mW (R26). Final DEF 95e2dca0303d1fa6.
- Derivative `meerane_bse_p3`: setup +23.4 ps, hold +8.7 ps, 55.02 mW
  (D14). Final DEF e52cedfe898a7ecf.
- ECO `meerane_bse_p3_r16`: 855 cells added and 27 removed on the new
  derivative, none moved; setup +13.1 ps, hold +5.3 ps at FF, 55.19 mW
  (F9). Final DEF 1c36e62ec1dc37e2.
- Speed grade `meerane_bse_1g2`: setup +27.8 ps at 833 ps, hold +7.5 ps,
  45.42 mW (G11). Final DEF 94e0b9ac2c96ca52.
- Revision 1 `meerane_bse_1g2_m1`: the same 26 spares, 78 pins and 44 nets
  on the new base, no cell added, removed, moved or resized, 43 nets
  rerouted by sign-off's count, the GDS changed in V1 to M5 alone; setup
  +27.8 ps, hold +7.5 ps, 45.42 mW, as its base (MR5). Final DEF
  cf3addfb88c1b198, equal to run MR4's.
- The ECO's and the revision's scripts serve the new layouts as they
  served release 1.8's, so none was set aside. Releases 1.0 to 1.8 stay
  buildable from their commits (section Releases).

Open items:

- ECO, release run and margins. The ECO's sign-off of release 1.9 is its
  record run F9; its run with `--release` could only start after the
  derivative's and was not made. Its setup slack is +13.1 ps at SS, 10.3 ps
  less than its base D14's, and its hold +5.3 ps at FF (release 1.5: +6.9
  ps); the pilot broadcast's own timing was not measured again.
- Derivative, starting utilization. The repaired RTL synthesizes to
  8,937.1 um2 of standard cells, 18.3 um2 more than the synthesis that
  sized the frozen outline, so the derivative stands at 52.02% against the
  52% of its outline. It fits the frozen 704 rows, which is the layout
  flow's rule for a later synthesis, and the area was not paid back
  (specification, section RTL freeze).
- Bench. The history cases take `RESTART` at three of the five offsets
  after a symbol's last beat; in the busy case the first short report is
  dropped, so its subband is checked through later reports; and the
  monitor's first-word edge and the timed writes were seen to fail only on
  altered copies of the bench (doc/verification.rst). Sign-off allows at
  most twelve runs in a bench, so the new cases are phases of `config` and
  `overflow`.
- Global routing. After the routing stage's repair the global route leaves
  4 tracks on 4 edges over the adjusted capacity in the two-port block and
  in the speed grade, and 6 on 6 in the derivative, all with free tracks
  and with no violation after detailed routing. Routed again from scratch,
  the speed grade's final layout leaves 5 and revision 1's 4 (`make
  m1-overflow`); the two-port block's, the derivative's and the ECO's were
  not routed again from scratch for this release.
- Metal revision 1, spares left. All four `lite_clk` spares are taken.
  Inverters, NOR2, AOI22 and OAI22 are left within 25.4, 32.5, 24.9 and
  24.8 um of every cell, over the speed grade's 22 um, since the register
  block's tiles gave them up; revision 1's spare check bars 33 um.
- Metal revision 1, bench. Revision 1 runs a patched copy of the bench,
  whose run `status_clear` places only the stray beat's event to the
  cycle, so a clear that won over the other three flags' events would pass
  it (doc/verification.rst).
- Metal revision 1, change-list proof. The project's equivalence proof of
  the change list pairs the four spare flip-flops with the mask registers
  only when its copy of the netlist gives them the registers' names;
  sign-off's equiv and rtl items pair them unaided. Its failing case ends
  undecided rather than with a counterexample (tools/README.rst).
- Mutants. Each sign-off draw leaves survivors in the control logic that
  the runs do not reach: 3 of 20 in the two-port block and 1 of 20 in the
  derivative, the speed grade and revision 1; doc/verification.rst gives
  each one's status.
- Speed grade, RTL changes. Routed slack of one RTL moves by 20 to 50 ps
  between layouts, so the changed units were judged at placement and by
  area. The faster stage-2 adder and the carry-save stage-2 registers of
  the plan were tried or weighed and left out (specification, section Speed
  grade).
- Speed grade, spares. Their own power (about 0.1 mW) is an estimate from
  the kit's Liberty.
- CI builds the configurations to placement only, so their final DEFs and
  views are compared in the working tree and in the release runs (design
  review, row S12).
- The released flow's scan-chain tail can move a functional inverter where
  timing repair hangs a scan output behind it; only the speed grade's copy
  avoids it. The released layouts are proved equal to their RTL and are not
  affected.
- Derivative, hold cells. 210 hold cells ahead of the derivative's SRAM
  inputs come from the placement stage at ideal clocks, and were not traced
  against the routed clocks (`make hold-table DESIGN=meerane_bse_p3`).
- The derivative keeps its restriction on `dmrs-Uplink-r16`
  (design review, row 31); only its ECO lifts it.
- All blocks rest on the kit's typical-only SRAM views, activity from a
  simulation without delays, an assumed bump map, sampled DRC (76 of 378
  windows for the two-port block and the speed grade, 96 of 480 for the
  derivative and the ECO) and LVS of the metal only, with no crosstalk,
  dynamic drop or electromigration analysis.
- The integration notes give some figures of earlier layouts, named by
  their runs, that the record runs did not measure again (integration
  notes, section What was not checked).

Each SRAM's clock pin faces rows, so its clock gate drives it directly;
the scan chains are stitched by clock leaf once the tree is built; the
registers that take the antenna stream are clocked ahead of the others; and
in test mode four buffers stand in for the divider ahead of the `lite_clk`
registers (specification, sections Floorplan and Test mode and scan;
runs/hold_recovery.rst). Nothing stands open in tb/pending or
signoff/pending.

### Releases

Tags are kept for convenience, but a clone may not carry them, so each
release is named here by its commit. Each rebuilds from a clean checkout of
that commit with `make signoff SIGNOFF_ARGS=--release THREADS=7` (eight
threads for 1.0 to 1.2, as their release runs used), the derivative of
releases 1.4 and later with `make signoff DESIGN=meerane_bse_p3
SIGNOFF_ARGS=--release THREADS=7`, and the ECO of releases 1.5 and later,
after the derivative's run in the same checkout, with `make eco-signoff
SIGNOFF_ARGS=--release THREADS=7`, and the speed grade of releases 1.6 and
later with `make signoff DESIGN=meerane_bse_1g2 SIGNOFF_ARGS=--release
THREADS=7`, followed by `make grade-checks DESIGN=meerane_bse_1g2` once the
two-port block's views are built, and revision 1 of the speed grade of
releases 1.8 and later, after the speed grade's run in the same checkout,
with `make m1-signoff SIGNOFF_ARGS=--release THREADS=7`. Each release
supersedes the one before, which stays buildable from its commit. The
sign-off command compares the project with the locked limits of the day. A
checkout of release 1.3 or earlier lacks the derivative's limits file, so
its lock check fails on that file alone. No release before 1.4 was rebuilt
against today's lock in full.

| Release | Commit | Release run | Block |
|---|---|---|---|
| 1.0 | eddcef6 | R6 | `meerane_bse` |
| 1.1 | 9702c43 | R10 | `meerane_bse` |
| 1.2 | 9d0c264 | R12 | `meerane_bse` |
| 1.3 | 84dbe8a | R15 | `meerane_bse` |
| 1.4 | f1d696e | R19 and D6 | `meerane_bse` and `meerane_bse_p3` |
| 1.5 | a69d1a9 | R20, D7 and F3 | `meerane_bse`, `meerane_bse_p3` and its ECO `meerane_bse_p3_r16` |
| 1.6 | 7a09909 | G6, R21, D8 and F4 | `meerane_bse`, `meerane_bse_p3`, its ECO `meerane_bse_p3_r16` and the speed grade `meerane_bse_1g2` |
| 1.7 | 6656227 | G8, R22, D9 and F5 | the same four, with spare cells and `METAL_REV` in the speed grade |
| 1.8 | 37dfbd2 | MR3, G9, R23, D10 and F6 | the same four, and revision 1 of the speed grade (`meerane_bse_1g2_m1`), whose base is release 1.7's speed grade |
| 1.9 | 7b09bc3 | G12, R27, D15 and MR6 (the ECO's F9 with `--record` only) | the same five, laid out again from the repaired RTL |

### Two-port block

| Target | Limit | Measured in R26 (record run, 56dd9b9) |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 889 ps | setup slack +19.1 ps; +251.5 ps at TT, +312.7 ps at FF |
| Hold at SS and FF | no violation | +23.6 ps at SS, +13.0 ps at TT, +7.1 ps at FF, func and scan |
| Scan shift at 100 MHz | no violation | setup +4,241.5 ps at SS |
| Insertion delay, core_clk | 350 ps | 240.1 ps mean, 249.2 ps max at SS, 162.7 ps max at FF, routed and extracted |
| Insertion delay, lite_clk | 420 ps | 249.5 ps mean, 249.8 ps max at SS |
| Clock skew | 80 ps | 47.9 ps core_clk and 0.9 ps lite_clk at SS; 36.9 ps core_clk at FF |
| Port register skew (sign-off) | 44.45 ps from the mean | 38.8 ps at SS, 25.7 ps at FF, the antenna stream's input registers |
| Throughput | 3,168 cycles per symbol | 3,168 (bench `test=workload`) |
| Latency, antenna sample to its beams | 10 cycles | 8 (bench `test=workload`) |
| Size | about 50,000 cells | 49,192 synthesized, 53,637 placed with tree, hold and port buffers |
| Hold-repair cells | at most 3,632 (release 1.0) | 1,318, of them 274 inside core_clk (`make hold-table`) |
| SLVT share | at most 28% of cells | 6.33% |
| Starting utilization | 52% | 51.7% in the frozen outline (7,447.9 um2 of standard cells) |
| Aspect ratio | 1.2:1 | 1.200 (209.304 x 174.420 um die) |
| Pins | release 1.3's | every signal pin from release 1.3's table (`make grade-pins`) |
| Power, sustained workload, 3 mW per SRAM added | at most 48 mW at TT | 43.77 mW at TT (22.16 mW in the SRAMs) |
| Static IR drop, 3 mW per SRAM | 3% per rail | VDD 0.61% (4.29 mV), VSS 0.62% (4.35 mV), with an assumed bump map |
| DRC, LVS, antennas | clean | 0 violations (76 of 378 windows), 0 opens, 0 shorts; the kit has no antenna rules |
| Coverage | 90% lines and branches | 100% and 100% |
| Mutants | 85% and 70% caught | 100% and 85% (17 of 20) |
| One register per accumulator bit | 1,280 registers, no partial sums | 1,280, each closing on itself, in the synthesized and the final netlist (scripts/check_accumulators.py) |
| Pins on the top's tracks | every pin, in R0, MX, MY and R180 | every pin (scripts/check_pin_tracks.py) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (R26 with `--record`; R27 with `--release`, record 16 of 16) |

Runs are listed in runs/index.rst. Figures on paths through the SRAMs rest on
their typical-only timing view and are estimates, and so are SRAM power and
the IR drop, which rests on it. The SoC's bump map is not part of the
project: the drop is computed with the map assumed in signoff/bump_map.csv,
which the integration notes give as a requirement. Sign-off's DRC runs on 76
of the die's 378 windows, and its LVS traces metal only. The design is flat,
so flat timing across a hierarchy does not apply.

### Three-port derivative

![Routed layout of the derivative](doc/layout_p3.png)

The picture shows the routed design of run D14 (`make picture
DESIGN=meerane_bse_p3`): two channel-store pairs and the beam-power store
along the north edge, port 2's pair in the south row with its channel
opening north into the logic, and the report buffers on the east edge below
the beam-power store.

| Target | Limit | Measured in D14 (record run, 56dd9b9) |
|---|---|---|
| Core clock at SS, 5% OCV | 889 ps | setup slack +23.4 ps; +228.3 ps at TT, +285.6 ps at FF |
| Hold at SS and FF | no violation | +20.3 ps at SS, +12.8 ps at TT, +8.7 ps at FF, func and scan |
| Scan shift at 100 MHz | no violation | setup +4,042.8 ps at SS |
| Insertion delay, core_clk | 350 ps | 298.8 ps mean, 307.4 ps max at SS, 196.0 ps max at FF, routed and extracted |
| Insertion delay, lite_clk | 420 ps | 301.6 ps mean, 304.5 ps max at SS |
| Clock skew | 80 ps | 47.3 ps core_clk at SS, 32.6 ps at FF; 4.3 ps lite_clk |
| Port register skew (sign-off) | 44.45 ps from the mean | 39.2 ps at SS, 25.4 ps at FF |
| Throughput, latency | 3,168 cycles per symbol, 10 cycles | 3,168 and 8 (bench `test=workload`) |
| Size | 120,000 cells (about 66,000 planned as placed) | 59,272 synthesized, 65,880 placed |
| Outline | 52%, 1.2:1, die area 45,349.1 to 45,350.1 um2 | 233.28 by 194.40 um (45,349.6 um2), frozen; the synthesis stands at 52.02% (see Status) |
| Pins | release 1.4's | every signal pin from release 1.4's table |
| Global-route overflow | none | 6 tracks on 6 edges over the adjusted capacity at the routing stage, open |
| Hold-repair cells | no more than D2's 1,518 | 1,094, of them 38 inside core_clk and 362 ahead of SRAM inputs (`make hold-table`) |
| SLVT share | at most 28% of cells | 4.96% |
| Power, sustained workload, 3 mW per SRAM added | at most 60 mW at TT | 55.02 mW (own part 28.02 mW, budget 33 mW) |
| Static IR drop, 3 mW per SRAM | 3% per rail | VDD 0.73% (5.13 mV), VSS 0.67% (4.66 mV), with the assumed bump map |
| DRC, LVS | clean | 0 violations (96 of 480 windows), 0 opens, 0 shorts |
| Coverage, mutants | 90%; 85% and 70% | 100% lines and branches; 30 of 30 and 19 of 20 (doc/verification.rst) |
| One register per accumulator bit | 1,920 registers | 1,920, each closing on itself, synthesized and final netlist |
| Sign-off | SIGNOFF PASS with `--release` | SIGNOFF PASS (D14 with `--record`; D15 with `--release`, record 16 of 16) |

### Functional ECO of the derivative: dmrs-Uplink-r16

![Cells added by the ECO](doc/layout_p3_r16.png)

The picture shows the 855 cells that the ECO added to the derivative's
final layout (run F9, `make eco-picture`), among the SRAMs: most stand in
one cluster in the northwest below the channel stores, and a few along the
north edge near the AXI4-Lite pins. Every other cell is the derivative's,
in its place.

| Target | Limit | Measured in F9 (record run, 56dd9b9) |
|---|---|---|
| Frozen: ports, pins, pin order, outline, placement | unchanged | unchanged; 855 cells added, 27 removed (listed by name), 0 resized, 0 moved, 1,237 nets rerouted |
| Cells moved, cells added | 0; at most 1,600 (twice the estimate of 800) | 0; 855 |
| Core clock at SS, 5% OCV | 889 ps | setup slack +13.1 ps (D14: +23.4), +228.2 at TT, +285.5 at FF |
| Hold at SS and FF | no violation | func +20.2 ps at SS, +5.3 ps at FF; scan +20.2 ps at SS, +5.3 ps at FF |
| Scan shift at 100 MHz | no violation | setup +4,042.4 ps at SS; 98 flip-flops stitched in |
| Pilot broadcast (own timing, SS) | no logic level added | not measured again for this release |
| Insertion delay | 350 ps core_clk, 420 ps lite_clk | 299.0 ps mean, 314.9 ps max core_clk at SS, 199.5 ps max at FF; 303.2 ps mean, 307.0 ps max lite_clk at SS |
| Clock skew | 80 ps | 54.9 ps core_clk at SS, 36.1 ps at FF; 6.2 ps lite_clk |
| Port register skew (sign-off) | 44.45 ps from the mean | 39.4 ps at SS, 25.5 ps at FF |
| Throughput, latency | 3,168 cycles per symbol, 10 cycles | 3,168 and 8 (bench `test=workload`) |
| SLVT share | at most 28% of cells | 4.95% |
| Outline | die area 45,349.1 to 45,350.1 um2 | 45,349.6 um2, the derivative's |
| Global-route overflow | no worse than the derivative | not routed again from scratch for this release (open, see Status) |
| Power, sustained workload | at most 60 mW at TT | 55.19 mW (own part 28.19 mW) with the option clear; with it set not measured again (`make eco-power-option`) |
| Static IR drop | 3% per rail | VDD 0.73% (5.13 mV), VSS 0.67% (4.66 mV) |
| DRC, LVS | clean | 0 violations (96 of 480 windows), 0 opens, 0 shorts |
| Coverage, mutants | 90%; 85% and 70% | 100% lines and branches; 30 of 30 and 19 of 20 |
| One register per accumulator bit | 1,920 registers | 1,920 in the synthesized and the final netlist |
| Equivalence | final netlist equal to the patched RTL | sign-off's equiv with the resynthesized netlist and the project's proof with the patched RTL both pass; the change list alone is proved too |
| Option clear | the derivative's outputs | equal output digests on the derivative's ten runs (`make eco-stream`) |
| Sign-off | SIGNOFF PASS with `--release` | SIGNOFF PASS (F9 with `--record`; the release run was not made, see Status) |

### Speed grade at 1.2 GHz

![Routed layout of the speed grade](doc/layout_1g2.png)

The picture shows the routed design of run G11. The SRAMs, pins and clock
entry stand where the two-port block's do. The spare groups stand on a
grid of 11 by 9 tiles (doc/spares_1g2.png, `make grade-spares-picture`).

| Target | Limit | Measured in G11 (record run, 2ec3080) |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 833 ps | setup slack +27.8 ps; +245.1 ps at TT, +297.2 ps at FF |
| Placed, ideal clocks, SS | +10 ps | +32.3 ps (FFT stage 2); study by group (`make grade-study`) |
| Accumulator loop | no partial sums, 1,280 registers | +110.1 ps register to register at placement; 1,280 of 1,280 bits in the synthesized and final netlist |
| Hold at SS and FF | no violation | +23.3 ps at SS, +14.2 ps at TT, +7.5 ps at FF, func and scan |
| Scan shift at 100 MHz | no violation | setup +3,631.2 ps at SS |
| Insertion delay, core_clk | 350 ps | 238.0 ps mean, 246.2 ps max at SS, 154.0 ps max at FF, routed and extracted |
| Insertion delay, lite_clk | 420 ps | 240.5 ps mean, 241.0 ps max at SS |
| Clock skew | 80 ps | 40.8 ps core_clk at SS, 27.1 ps at FF; 1.2 ps lite_clk |
| Port register skew (sign-off) | 41.65 ps from the mean | 32.3 ps at SS, 21.2 ps at FF; antenna input registers 29.7 ps ahead on average (33 ps asked) |
| Throughput, latency | 3,168 cycles per symbol, 10 cycles | 3,168 and 8 (bench `test=workload`) |
| Size | about 50,000 cells | 49,595 synthesized, 54,894 placed |
| Starting utilization | at most 52% in the two-port outline | 51.81% (18,065.7 of 34,867.8 um2; two-port block 51.73%) |
| Outline and pins | the two-port block's | die 36,506.8 um2; LEF equal to the two-port block's, 784 pins and 850 rectangles (`make grade-check-lef`) |
| Spare cells | about 60 groups, each kind within about 20 um routed of every cell | 69 groups, 901 cells; 69 flip-flops on core_clk and 4 on lite_clk; largest reach 21.2 um (inverter), 18.7 to 21.0 um for the other kinds; all present, fixed, tied and on their trees at placement and in the final layout (`make grade-spares`) |
| Revision field | `METAL_REV` reads 0, `ID` 0x4253_0102 | bench passes; four tie-low and tie-high pairs, fixed, each pair in one row |
| Hold-repair cells | stated | 1,432, of them 284 inside core_clk, 747 at ports and 114 ahead of SRAM inputs |
| SLVT share | at most 28% of cells | 5.74%; by unit from 0.2% (clock tree) and 1.3% (estimate output) to 11.8% (despreader) and 11.6% (register block) (`make grade-slvt-units`) |
| Power, sustained workload at 833 ps, 3 mW per SRAM added | at most 48 mW at TT | 45.42 mW (22.18 mW in the SRAMs) |
| Static IR drop | 3% per rail | VDD 0.64% (4.49 mV), VSS 0.77% (5.36 mV), with the assumed bump map |
| Global-route overflow | none | 4 edges over the adjusted capacity at the routing stage and 5 when routed again from scratch (`make m1-overflow`), all with free tracks (open, see Status) |
| DRC, LVS | clean | 0 violations (76 of 378 windows), 0 opens, 0 shorts |
| Coverage, mutants | 90%; 85% and 70% | 100% lines and branches; 100% and 95% |
| Equivalence | final netlist equal to the RTL | sign-off's equiv and `make equiv-final` |
| Scan outputs | driven from each chain's last flop | `make grade-scan-out`: 8 chains of 1,390 and 1,391 flops, 73 spares among them |
| Released configurations | final DEFs and views rebuild | `make released-digests`: the final DEFs of the five configurations and their views; the GDS named as not compared |
| Sign-off | SIGNOFF PASS with `--release` | SIGNOFF PASS (G11 with `--record`; G12 with `--release`, record 16 of 16) |

### Metal revision 1 of the speed grade

![Cells and nets of revision 1](doc/metal_rev1.png)

The picture shows the 33 cells of revision 1's change list and the wiring
of its nets in the final layout of run MR5 (`make m1-picture`), around the
register block below the channel stores; every other cell and wire is left
out. Its sign-off configuration is signoff/meerane_bse_1g2_m1.toml, which
includes the speed grade's locked limits.

| Target | Limit | Measured in MR5 (record run, 2ec3080) |
|---|---|---|
| Metal only: ports, pins, pin order, outline, placement, base layers, clock tree | unchanged from the speed grade's final layout | unchanged (sign-off's frozen item) |
| Cells added, removed, moved, resized | 0 each | 0, 0, 0, 0 |
| Nets rerouted | at most the change list's 44 | 43 (the 44th, the tie-high's unread net, has no wiring) |
| Frozen layers | every layer above the change's highest, M5 | V5 to M9 unchanged; GDS changed in V1 to M5 alone, no base layer and no cell (`make m1-mask-list`) |
| Core clock at SS, 5% OCV | 833 ps | setup slack +27.8 ps; +245.8 ps at TT, +297.2 ps at FF |
| Hold at SS and FF | no violation | +23.3 ps at SS, +14.2 ps at TT, +7.5 ps at FF, func and scan |
| Paths through the change (layout timing, extracted) | no violation | setup +225.1 ps at SS, hold +43.4 ps at FF (run MR4, whose final DEF MR5 rebuilt) |
| Scan shift at 100 MHz | no violation | setup +3,631.6 ps at SS; chains as in the speed grade |
| Insertion delay and skew | the speed grade's, with the tree's wiring unchanged | tree unchanged (frozen item) |
| Port register skew (sign-off) | 41.65 ps from the mean | 32.3 ps at SS, 21.2 ps at FF |
| Throughput, latency | 3,168 cycles per symbol, 10 cycles | 3,168 and 8 (patched bench, `test=workload`) |
| Outline | the two-port block's | 209.304 by 174.420 um; LEF agrees with the speed grade's and the two-port block's pin by pin, in another order of pins (`make m1-check-lef`) |
| Power, sustained workload at 833 ps | at most 48 mW at TT | 45.42 mW |
| Static IR drop | 3% per rail | VDD 0.64%, VSS 0.77% |
| Global-route overflow, routed again from scratch | no worse than the speed grade's | 4 tracks on 4 edges, against 5 for the speed grade (`make m1-overflow`) |
| DRC, LVS | clean | 0 violations (76 of 378 windows), 0 opens, 0 shorts |
| Coverage, mutants | 90%; 85% and 70% on the patched bench | 100% lines and branches; 100% and 95% |
| One register per accumulator bit | 1,280 of 1,280 | 1,280 in the synthesized and the final netlist |
| Function | write-one-to-clear; `METAL_REV` 1, `ID` 0x4253_0102 | patched bench passes on the RTL (11 runs, `status_clear` among them) and on the final netlist (gatesim) |
| Equivalence | final netlist equal to the patched RTL's synthesis and to the patched RTL | sign-off's equiv and rtl; the change list applied to the speed grade's netlist proved equal to the patched RTL (`make m1-changes-proof`) |
| Spares | exactly the change list's connections, every other spare as in the speed grade | `make m1-spares`: 26 used, 875 left; reach of what is left 18.7 to 32.5 um |
| Sign-off | SIGNOFF PASS with `--record`, then `--release` | SIGNOFF PASS (MR5 with `--record`; MR6 with `--release`, record 16 of 16) |

## Building and testing

The project needs the sign-off command `signoff`, whose SIGNOFF PASS is the
project's sign-off, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, KLayout, Verilator and the tools listed in
tools/README.rst, which says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: for the two-port block the front sign-off items (lock, design, bench, coverage, mutants), synthesis, the layout through placement, the equivalence proof of the placed netlist with the RTL and its failing case, the early sign-off run and the project's own checks; then for the derivative its front items, synthesis, placement, early sign-off, placed equivalence and the floorplan and accumulator checks; then the ECO's patch applied with its lock, design and bench items; then for the speed grade its file list, lock, design and bench items, synthesis, placement, starting utilization, placed equivalence, early sign-off, the floorplan and accumulator checks, and the spare report and scan_out check of the placed layout with their failing cases; then for the metal revision its lock, design and bench items, the mask list's written cases, the speed grade laid out to its final DEF and checked, the change list, the revision's stage and its spare check with their failing cases |
| `make signoff` | every stage from a clean checkout to GDS and the hand-off views, the whole sign-off run, the equivalence proof of the final netlist with the RTL, the project's own checks, the power table by unit and class (build/meerane_bse/power_table.txt), the hold cells by class and stage (build/meerane_bse/hold_table.txt) and the worst path excerpts (build/meerane_bse/paths.txt) |
| `make synth`, `make place`, `make route`, `make gds`, `make views` | single stages, each saving its database in build/meerane_bse |
| `make check-views` | the hand-off views read back against the final layout, as in the integration notes; `make check-views-test` shows each read-back rejecting a damaged view |
| `make check-library` | both blocks' views read into one library with the kit's, failing on any macro, cell, module or GDS cell name that collides; `make check-library-test` shows it rejecting six damaged libraries |
| `make sim` | every testbench run in both simulators |
| `make picture` | pictures of the placed and the routed layout (doc/layout.png and doc/layout_p3.png are copies of the routed ones, reduced to 640 pixels) |
| `make ... DESIGN=meerane_bse_p3` | any of these for the three-port derivative, in build/meerane_bse_p3 |
| `make eco-signoff` | the derivative's ECO: the released derivative rebuilt and its final DEF checked, the patch applied to a copy and synthesized, the change list and its proof, the ECO stage on the routed database, the views, the whole sign-off of signoff/meerane_bse_p3_r16.toml and the project's own checks, in build/meerane_bse_p3_r16 |
| `make eco-sim`, `make eco-stream`, `make eco-front` | the ECO's bench in both simulators; its output digests against the frozen RTL's; its lock, design and bench items (in CI) |
| `make eco-start-test`, `make eco-stream-test` | the start check refusing a DEF with one cell moved; the digest comparison refusing an altered digest |
| `make eco-check-library`, `make eco-overflow`, `make eco-power-option`, `make eco-picture` | the two-port block's and the ECO's views in one library; the overflow of both final layouts routed again; power with the option set; the picture of the cells added |
| `make ... DESIGN=meerane_bse_1g2` | any of the shared targets for the speed grade, built from the copies that grade/grade.mk makes in build/meerane_bse_1g2/source |
| `make grade-checks DESIGN=meerane_bse_1g2` | the speed grade's own checks, each with its failing case: file list, timing study by group, port registers after the tree and routed, SLVT by unit, the LEF against the two-port block's, starting utilization, one library with the two-port block, the scan_out drivers, and the spare cells and revision pairs |
| `make grade-spares`, `make grade-scan-out`, `make grade-spares-picture` | the spares and revision pairs against the insertion record, at placement and in the final layout, with the reach by kind; each scan_out traced to its chain's last flop; the picture of the spares |
| `make m1-signoff` | metal revision 1 of the speed grade: the released speed grade rebuilt and its final DEF checked, the patches applied to copies and the copy synthesized, the revision's stage on the routed database, the views, the whole sign-off of signoff/meerane_bse_1g2_m1.toml with the project's own checks, and the revision's checks (`m1-checks`), in build/meerane_bse_1g2_m1 |
| `make m1-layout`, `make m1-sim`, `make m1-front`, `make m1-picture` | the revision's final layout; its bench in both simulators; its lock, design and bench items (in CI); the picture of its cells and nets |
| `make m1-change-list`, `make m1-changes-proof`, `make m1-spares`, `make m1-mask-list`, `make m1-overflow`, `make m1-check-lef` | the committed change list against a fresh one; its proof against the patched RTL; the spares against the change list; the GDS against the speed grade's by layer; overflow of both final layouts routed again; the LEF against the speed grade's. `m1-start-test`, `m1-changes-proof-test`, `m1-spares-test`, `m1-mask-list-test` and `mask-list-test` show each failing on a damaged input |
| `make grade-units-proof`, `make grade-pins`, `make grade-overflow`, `make released-digests` | the changed units proved against the released ones; the pin table against the two-port block's final DEF; overflow routed again from scratch; the released final DEFs and hand-off views against their releases (`released-digests-test` shows it failing) |

build/ is the output folder. CI runs `bash .ci/run`, which installs what it
uses and calls `make ci`.

## Documents

- doc/specification.rst: function, number formats, timing, power, floorplan, clocking and the RTL freeze
- doc/interface.rst: ports, registers and the outcome of colliding requests
- doc/integration.rst: notes for the SoC team
- doc/constraints.rst: the timing constraints by mode, clock and interface
- doc/verification.rst: the reference model, the testbench and its runs
- doc/design_review.rst: the review of the plan and where each case is tested
- runs/: the table of runs and their records, among them the derivative's first full pass (runs/derivative_first_pass.rst), its closure (runs/derivative_closure.rst), its functional ECO (runs/functional_eco.rst), the speed grade (runs/speed_grade.rst), its spare cells (runs/spare_cells.rst) and its metal revision 1 (runs/metal_rev1.rst)
- runs/paths/: worst-path excerpts of sign-off runs, written by `make path-excerpts`: R26, D14, F9, G11 and MR5 (the record runs of release 1.9), G7 and G5 (the speed grade of releases 1.7 and 1.6), F3 (release 1.5's ECO), R19 and D6 (release 1.4, whose layouts R20 and D7 rebuilt), R18 (release 1.3's layout, rebuilt at the head before 1.4) and D2 (the derivative's first full pass)
