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

The picture shows the routed design of run R13 (`make picture`): the
channel and beam-power stores along the north edge with their shared pin
channels, the report buffers on the east edge, and the logic flowing from
the antenna pins on the west.

## Status

Release 1.8, commit 37dfbd2, adds metal revision 1 of the speed grade
`meerane_bse_1g2` on release 1.7's base layers, and holds the four
configurations of release 1.7 unchanged. Each of the five was signed off
with `--release` from one clean checkout of that commit (runs MR3, G9,
R23, D10 and F6).

- Revision 1 of `meerane_bse_1g2` makes `STATUS` bits 3:0 write-one-to-clear
  and sets `METAL_REV` to 1. The logic is 22 spare gates and the four
  spare `lite_clk` flip-flops, reconnected in release 1.7's layout: no cell
  is added, removed, moved or resized, and only the change's 44 nets are
  routed, on M2 to M5 (43 of them rerouted by sign-off's count). The GDS
  differs from release 1.7's in V1, M2, V2, M3, V3, M4, V4 and M5 alone.
  It closes at 833 ps with release 1.7's figures: setup +23.1 ps at SS,
  hold +7.3 ps at FF, 45.50 mW (record run MR2, runs/metal_rev1.rst). Its
  final DEF, SHA-256 beginning 0f55d7c35062cd38, was rebuilt by MR3.
- The speed grade's release 1.7 is revision 1's base and stays as released
  (final DEF equal to G7's, 9aa6f345e8599727; its views rebuild byte for
  byte). It holds 69 spare groups and the field `METAL_REV` in `STATUS`
  bits 31:28 (record run G7, runs/spare_cells.rst). Release 1.6's
  speed-grade layout stays buildable from 7a09909.
- The two-port block `meerane_bse` stays as released in 1.3 (final DEF
  equal to R13's, SHA-256 beginning d94bcd75437a4903), the derivative
  `meerane_bse_p3` as released in 1.4 (D5's, 6f5c814ca44e27f1), and the ECO
  `meerane_bse_p3_r16` as released in 1.5 (F2's, eb0116fee4b0d2b3). Their
  LEF, Liberty, netlist, SPEF and SDC views rebuild byte for byte
  (`make released-digests`).

Open items:

- Speed grade, global routing. The routing stage's global route, after its
  repair, leaves 1 track on 1 edge over the adjusted capacity, and G7's
  final layout routed again from scratch leaves 9 on 9, all with free
  tracks and with no violation after detailed routing. They stand beside
  the SRAM pins at the mouths of the north SRAM row's pin channels, where
  every M4 track carries a pin and the columns next to the pins reach
  their capacity. Release 1.6 left 5 and none, and the two-port block's
  released layout, routed again from scratch in the release checkout,
  leaves 8. Neither a full route after
  the repair, half-filled rows below the mouths, nor M4 at its whole
  capacity in the channels cleared both counts, and no floorplan or macro
  change was made (runs/spare_cells.rst). Revision 1's final layout, routed
  again from scratch, leaves 3 on 3 at the same mouths (`make m1-overflow`).
- Speed grade, hold cells. The new layout has 1,739 against release 1.6's
  1,373, 243 more of them ahead of SRAM inputs and 67 more between the two
  clocks, with the tree about 20 ps earlier at SS; this was read from the
  clock figures and not traced path by path.
- Metal revision 1, spares left. All four `lite_clk` spares are taken, so
  a later fix that needs a `lite_clk` register has none. Inverters, NOR2,
  AOI22 and OAI22 are left within 25.4, 32.5, 25.1 and 25.0 um of every
  cell, over release 1.7's 22 um, since the register block's tiles gave
  them up; revision 1's spare check bars 33 um.
- Metal revision 1, bench. The locked testbench checks `METAL_REV` as 0 and
  runs on release 1.7. Revision 1 runs a patched copy, whose new run
  `status_clear` places only the stray beat's event to the cycle, so a
  clear that won over the other three flags' events would pass it. Two
  control mutants in unchanged logic survive, as in earlier draws
  (doc/verification.rst).
- Metal revision 1, change-list proof. The project's equivalence proof of
  the change list pairs the four spare flip-flops with the mask registers
  only when its copy of the netlist gives them the registers' names;
  sign-off's equiv and rtl items pair them unaided. Its failing case ends
  undecided rather than with a counterexample (tools/README.rst).
- Speed grade, RTL changes. Routed slack of one RTL moves by 20 to 50 ps
  between layouts, so the changed units were judged at placement and by
  area. The faster stage-2 adder and the carry-save stage-2 registers of
  the plan were tried or weighed and left out (specification, section Speed
  grade).
- Speed grade, spares. Their own power (about 0.1 mW) is an estimate from
  the kit's Liberty.
- CI builds the released configurations to placement only, so their final
  DEFs and views are compared in the working tree and in the release runs
  (design review, row S12).
- The released flow's scan-chain tail can move a functional inverter where
  timing repair hangs a scan output behind it; only the speed grade's copy
  avoids it. The released layouts are proved equal to their RTL and are not
  affected.
- Global routing of the ECO. Routed again from scratch, the ECO's final
  layout leaves 14 tracks of overflow on 14 edges and release 1.4's 12 on
  12, all at release 1.4's two hot spots, none on a net of the ECO
  (runs/functional_eco.rst).
- The ECO's pilot broadcast lost 19.7 ps of its 103.5 ps at SS, and its scan
  hold at FF is +6.9 ps against release 1.4's +8.9 ps
  (runs/functional_eco.rst).
- 96 hold cells ahead of the derivative's SRAM inputs come from the
  placement stage at ideal clocks and are not needed at the routed clocks;
  they stay, since taking them out changes release 1.4's layout
  (runs/derivative_closure.rst).
- Release 1.4's derivative keeps its restriction on `dmrs-Uplink-r16`
  (design review, row 31); only the ECO lifts it.
- All blocks rest on the kit's typical-only SRAM views, activity from a
  simulation without delays, an assumed bump map, sampled DRC (76 of 378
  windows for the two-port block and the speed grade, 96 of 480 for the
  derivative and the ECO) and LVS of the metal only, with no crosstalk,
  dynamic drop or electromigration analysis.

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
releases 1.4 and 1.5 with `make signoff DESIGN=meerane_bse_p3
SIGNOFF_ARGS=--release THREADS=7`, and release 1.5's ECO, after the
derivative's run in the same checkout, with `make eco-signoff
SIGNOFF_ARGS=--release THREADS=7`, and the speed grade of releases 1.6 and
1.7 with `make signoff DESIGN=meerane_bse_1g2 SIGNOFF_ARGS=--release
THREADS=7`, followed by `make grade-checks DESIGN=meerane_bse_1g2` once the
two-port block's views are built, and release 1.8's revision 1 of the speed
grade, after the speed grade's run in the same checkout, with `make
m1-signoff SIGNOFF_ARGS=--release THREADS=7`. Release 1.7's speed grade supersedes
release 1.6's, which stays buildable from 7a09909. The sign-off command compares the project with the locked
limits of the day. A checkout of release 1.3 or earlier lacks the
derivative's limits file, so its lock check fails on that file alone. No
release before 1.4 was rebuilt against today's lock in full.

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

### Two-port block

| Target | Limit | Measured in R13 (equal in R15 and R19) |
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

The picture shows the routed design of run D5 (`make picture
DESIGN=meerane_bse_p3`), whose final DEF release run D6 rebuilt: two
channel-store pairs and the beam-power store along the north edge, port 2's
pair in the south row with its channel opening north into the logic, and
the report buffers on the east edge below the beam-power store.

| Target | Limit | Measured in D6 (equal in D5) |
|---|---|---|
| Core clock at SS, 5% OCV | 889 ps | setup slack +27.4 ps (+37.6 ps after placement, ideal clocks) |
| Hold at SS and FF | no violation | +27.8 ps at SS, +8.9 ps at FF, func and scan |
| Scan shift at 100 MHz | no violation | setup +3,351 ps at SS |
| Insertion delay, core_clk | 350 ps | 279.9 ps mean, 289.4 ps max at SS, 183.8 ps max at FF, routed and extracted |
| Insertion delay, lite_clk | 420 ps | 284.4 ps mean at SS |
| Clock skew | 80 ps | 49.9 ps core_clk at SS |
| Port register skew (sign-off) | 44.45 ps from the mean | 40.7 ps at SS |
| Throughput, latency | 3,168 cycles per symbol, 10 cycles | 3,168 and 8 (bench `test=workload`) |
| Size | 120,000 cells (about 66,000 planned as placed) | 59,154 synthesized, 65,872 placed |
| Outline | 52%, 1.2:1, die area 45,349.1 to 45,350.1 um2 | 233.28 by 194.40 um (45,349.6 um2), 52.0%, frozen |
| Global-route overflow | none | 7 tracks on 7 edges (187 in D2), open |
| Hold-repair cells | no more than D2's 1,518 | 1,083, of them 97 inside core_clk (`make hold-table`) |
| SLVT share | at most 28% of cells | 9.44% |
| Power, sustained workload, 3 mW per SRAM added | at most 60 mW at TT | 55.18 mW (own part 28.18 mW, budget 33 mW) |
| Static IR drop, 3 mW per SRAM | 3% per rail | VDD 0.68%, VSS 0.70%, with the assumed bump map |
| DRC, LVS | clean | 0 violations (96 of 480 windows), 0 opens, 0 shorts |
| Coverage, mutants | 90%; 85% and 70% | 100% lines and branches; 30 of 30 and 18 of 20 (survivors 97 and 98, doc/verification.rst) |
| One register per accumulator bit | 1,920 registers | 1,920, each closing on itself, synthesized and final netlist |
| Sign-off | SIGNOFF PASS with `--release` | SIGNOFF PASS (D6) |

### Functional ECO of the derivative: dmrs-Uplink-r16

![Cells added by the ECO](doc/layout_p3_r16.png)

The picture shows the 850 cells that the ECO added to the final layout of
run F2 (`make eco-picture`), among the SRAMs: most stand beside the pilot
generator in the northwest, and a few beside the register block and the
antenna inputs. Every other cell is release 1.4's, in its place.

| Target | Limit | Measured in F2 (record run; release run F3 rebuilt its final DEF) |
|---|---|---|
| Frozen: ports, pins, pin order, outline, placement | unchanged | unchanged; 850 cells added, 19 removed (listed by name), 0 resized, 0 moved, 1,273 nets rerouted |
| Cells moved, cells added | 0; at most 1,600 (twice the estimate of 800) | 0; 850 |
| Core clock at SS, 5% OCV | 889 ps | setup slack +27.4 ps (D6: +27.4), +242.2 at TT, +294.3 at FF |
| Hold at SS and FF | no violation | func +26.3 ps at SS, +8.9 ps at FF; scan +23.9 ps at SS, +6.9 ps at FF |
| Scan shift at 100 MHz | no violation | setup +3,352 ps at SS; 98 flip-flops stitched in (chains of 1,682 to 1,756) |
| Pilot broadcast (own timing, SS) | no logic level added | one XOR behind flip-flops as before; +83.8 ps (D5: +103.5 ps) |
| Insertion delay | 350 ps core_clk, 420 ps lite_clk | 278.7 ps mean, 291.8 ps max core_clk; 289.1 ps mean, 297.9 ps max lite_clk at SS |
| Clock skew | 80 ps | 51.1 ps core_clk at SS, 35.0 ps at FF |
| Port register skew (sign-off) | 44.45 ps from the mean | 40.8 ps at SS |
| Throughput, latency | 3,168 cycles per symbol, 10 cycles | 3,168 and 8 (bench `test=workload`) |
| SLVT share | at most 28% of cells | 9.38% |
| Outline | die area 45,349.1 to 45,350.1 um2 | 45,349.6 um2, release 1.4's |
| Global-route overflow | no worse than release 1.4 | 14 tracks on 14 edges against 12 for release 1.4, both routed again from scratch (open, see Status) |
| Power, sustained workload | at most 60 mW at TT | 55.36 mW with the option clear (own part 28.36 mW), 55.42 mW with it set (`make eco-power-option`) |
| Static IR drop | 3% per rail | VDD 0.68%, VSS 0.70% |
| DRC, LVS | clean | 0 violations (96 of 480 windows), 0 opens, 0 shorts |
| Coverage, mutants | 90%; 85% and 70% | 100% lines and branches; 30 of 30 and 18 of 20 |
| One register per accumulator bit | 1,920 registers | 1,920 in the synthesized and the final netlist |
| Equivalence | final netlist equal to the patched RTL | sign-off's equiv with the resynthesized netlist and the project's proof with the patched RTL both pass; the change list alone is proved too |
| Option clear | release 1.4's outputs | equal output digests on the ten runs of release 1.4 (`make eco-stream`) |
| Sign-off | SIGNOFF PASS with `--release` | SIGNOFF PASS (F3, record 16 of 16) |

### Speed grade at 1.2 GHz

![Routed layout of the speed grade](doc/layout_1g2.png)

The picture shows the routed design of run G7, whose final DEF release run
G8 rebuilt. The SRAMs, pins and clock entry stand where the two-port
block's do. The spare groups stand on a grid of 11 by 9 tiles
(doc/spares_1g2.png, `make grade-spares-picture`).

| Target | Limit | Measured in G7 (record run) |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 833 ps | setup slack +23.1 ps; +234.0 ps at TT, +291.6 ps at FF |
| Placed, ideal clocks, SS | +10 ps | +25.4 ps (pilot generator); study by group (`make grade-study`) |
| Accumulator loop | no partial sums, 1,280 registers | +97.6 ps register to register (routed, layout timing); 1,280 of 1,280 bits in the synthesized and final netlist |
| Hold at SS and FF | no violation | +22.7 ps at SS, +12.2 ps at TT, +7.3 ps at FF, func and scan |
| Scan shift at 100 MHz | no violation | setup +3,313.3 ps at SS |
| Insertion delay, core_clk | 350 ps | 240.7 ps mean, 248.8 ps max at SS, 158.7 ps max at FF, routed and extracted |
| Insertion delay, lite_clk | 420 ps | 233.9 ps mean, 234.2 ps max at SS |
| Clock skew | 80 ps | 42.3 ps core_clk at SS, 30.7 ps at FF; 0.6 ps lite_clk |
| Port register skew (sign-off) | 41.65 ps from the mean | 33.6 ps at SS, 22.2 ps at FF; antenna input registers 30.6 ps ahead on average (33 ps asked) |
| Throughput, latency | 3,168 cycles per symbol, 10 cycles | 3,168 and 8 (locked bench, `test=workload`) |
| Size | about 50,000 cells | 49,485 synthesized, 55,383 placed |
| Starting utilization | at most 52% in the two-port outline | 51.77% (18,050.8 of 34,867.8 um2; two-port block 51.50%) |
| Outline and pins | the two-port block's | die 36,506.8 um2; LEF equal to the two-port block's, 784 pins and 850 rectangles (`make grade-check-lef`) |
| Spare cells | about 60 groups, each kind within about 20 um routed of every cell | 69 groups, 901 cells, 109.1 um2; 69 flip-flops on core_clk and 4 on lite_clk; largest reach 21.2 um (inverter), 18.7 to 21.0 um for the other kinds; all present, fixed, tied and on their trees at placement and in the final layout (`make grade-spares`) |
| Revision field | `METAL_REV` reads 0, `ID` 0x4253_0102 | locked bench passes; four tie-low and tie-high pairs, fixed, each pair in one row; register unit proved equal to the released one (`make grade-units-proof`) |
| Hold-repair cells | stated | 1,739, of them 294 inside core_clk, 731 at ports and 343 ahead of SRAM inputs |
| SLVT share | at most 28% of cells | 6.24%; by unit from 1.0% (estimate output) to 12.7% (register block) (`make grade-slvt-units`) |
| Power, sustained workload at 833 ps, 3 mW per SRAM added | at most 48 mW at TT | 45.50 mW (22.20 mW in the SRAMs) |
| Static IR drop | 3% per rail | VDD 0.74% (5.14 mV), VSS 0.67% (4.67 mV), with the assumed bump map |
| Global-route overflow | none | 1 edge over the adjusted capacity at the routing stage and 9 when routed again from scratch (`make grade-overflow`), all with free tracks (open, see Status) |
| DRC, LVS | clean | 0 violations (76 of 378 windows), 0 opens, 0 shorts |
| Coverage, mutants | 90%; 85% and 70% | 100% lines and branches; 100% and 85% |
| Equivalence | final netlist equal to the RTL | sign-off's equiv and `make equiv-final`; each changed unit proved equal to the released one (`make grade-units-proof`) |
| Scan outputs | driven from each chain's last flop | `make grade-scan-out`: 8 chains of 1,391 and 1,392 flops, 73 spares among them |
| Released configurations | final DEFs and views unchanged | `make released-digests`: d94bcd75437a4903, 6f5c814ca44e27f1, eb0116fee4b0d2b3 and 21 views; the GDS named as not compared |
| Sign-off | SIGNOFF PASS with `--release` | SIGNOFF PASS (G7 with `--record`; G8 with `--release`, record 16 of 16) |

### Metal revision 1 of the speed grade

![Cells and nets of revision 1](doc/metal_rev1.png)

The picture shows the 33 cells of revision 1's change list and the wiring
of its nets in the final layout of run MR2, whose DEF equals MR1's, from
which it was drawn (`make m1-picture`), around the
register block below the channel stores; every other cell and wire is left
out. Its sign-off configuration is signoff/meerane_bse_1g2_m1.toml, which
includes the speed grade's locked limits.

| Target | Limit | Measured in MR2 (record run, a6e2fc3; MR3 at 37dfbd2 rebuilt its final DEF) |
|---|---|---|
| Metal only: ports, pins, pin order, outline, placement, base layers, clock tree | unchanged from release 1.7's final layout | unchanged (sign-off's frozen item) |
| Cells added, removed, moved, resized | 0 each | 0, 0, 0, 0 |
| Nets rerouted | at most the change list's 44 | 43 (the 44th, the tie-high's unread net, has no wiring) |
| Frozen layers | every layer above the change's highest, M5 | V5 to M9 unchanged; GDS changed in V1 to M5 alone, no base layer and no cell (`make m1-mask-list`) |
| Core clock at SS, 5% OCV | 833 ps | setup slack +23.1 ps; +234.4 ps at TT, +291.9 ps at FF |
| Hold at SS and FF | no violation | +22.7 ps at SS, +12.2 ps at TT, +7.3 ps at FF, func and scan |
| Paths through the change (layout timing, extracted) | no violation | setup +213.1 ps at SS (`s_axil_awaddr[1]` to mask bit 2), hold +36.0 ps at FF (`s_axil_wdata[3]` to mask bit 3); mask to flags +427.4 ps setup at SS, +71.6 ps hold at FF |
| Scan shift at 100 MHz | no violation | setup +3,313.0 ps at SS; chains as in release 1.7 |
| Insertion delay and skew | release 1.7's, with the tree's wiring unchanged | equal to release 1.7's: core_clk 240.7 ps mean, 248.8 ps max, 42.3 ps skew at SS, 158.7 ps max and 30.7 ps skew at FF; lite_clk 233.9 ps mean, 0.6 ps skew (`make check-clocks`); tree unchanged (frozen item) |
| Port register skew (sign-off) | 41.65 ps from the mean | 33.6 ps at SS, 22.2 ps at FF |
| Throughput, latency | 3,168 cycles per symbol, 10 cycles | 3,168 and 8 (patched bench, `test=workload`) |
| SLVT share | at most 28% of cells | 6.24%, as release 1.7; hold-repair cells 1,739, as release 1.7 |
| Outline | the two-port block's | 209.304 by 174.420 um; LEF agrees with release 1.7's and the two-port block's pin by pin, in another order of pins (`make m1-check-lef`) |
| Power, sustained workload at 833 ps | at most 48 mW at TT | 45.50 mW |
| Static IR drop | 3% per rail | VDD 0.74%, VSS 0.67% |
| Global-route overflow, routed again from scratch | no worse than release 1.7's 9 edges | 3 tracks on 3 edges (`make m1-overflow`) |
| DRC, LVS | clean | 0 violations (76 of 378 windows), 0 opens, 0 shorts |
| Coverage, mutants | 90%; 85% and 70% on the patched bench | 100% lines and branches; 100% and 90% |
| One register per accumulator bit | 1,280 of 1,280 | 1,280 in the synthesized and the final netlist |
| Function | write-one-to-clear; `METAL_REV` 1, `ID` 0x4253_0102 | patched bench passes on the RTL (11 runs, `status_clear` among them) and on the final netlist (gatesim); it fails on release 1.7's register unit |
| Equivalence | final netlist equal to the patched RTL's synthesis and to the patched RTL | sign-off's equiv and rtl; the change list applied to release 1.7's netlist proved equal to the patched RTL (`make m1-changes-proof`) |
| Spares | exactly the change list's connections, every other spare as in release 1.7 | `make m1-spares`: 26 used, 875 left; reach of what is left 18.7 to 32.5 um |
| Sign-off | SIGNOFF PASS with `--record`, then `--release` | SIGNOFF PASS (MR2 with `--record`; MR3 with `--release`) |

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
- runs/paths/: worst-path excerpts of sign-off runs, written by `make path-excerpts`: G7 and G5 (the speed grade of releases 1.7 and 1.6), F3 (release 1.5's ECO), R19 and D6 (release 1.4, whose layouts R20 and D7 rebuilt), R18 (release 1.3's layout, rebuilt at the head before 1.4) and D2 (the derivative's first full pass)
