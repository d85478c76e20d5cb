Hold-repair recovery
====================

Release 1.2 met its power goal, but its final layout held 6,237
hold-repair cells, against 4,135 in release 1.1 and 3,632 in release 1.0,
and 57,878 placed cells against 56,449. The aim of release 1.3 was to bring
the hold cells back to at most 3,632 at their cause, with the same clock,
outline, RTL function and bars, and without raising power above 1.2's 44.41
mW.

Hold cells are counted and classed with ``make hold-table``
(scripts/hold_cells.tcl and scripts/hold_table.py). Each cell of the final
layout is classed by the endpoints and start points that it serves, and
credited to the first saved stage whose list holds it. Steps H1 to H7 were
laid out from the synthesized netlist of release 1.2, which the RTL of 1.3
reproduces byte for byte, at four threads unless noted, and judged on the
layout's own clock and timing reports after the tree, at global route and in
the final layout. The power figures are the sign-off command's power group
on the routed design (``signoff run signoff/meerane_bse.toml --only
power,ir``, each with an output folder of its own).

H0: release 1.2
---------------

The final layout of runs R11 and R12 (final DEF SHA-256 beginning
17e2315f81cd919a), from sign-off's report.json of R12 and the layout's own
clock report:

=================================== =====================
Figure                              R12
=================================== =====================
hold-repair cells                   6,237
placed cells                        57,878
cell area                           9,101.3 um2
power at TT, workload               44.41 mW
SRAM lead at SS, FF                 32 to 47 ps, 16 to 25 ps
core_clk mean insertion, SS         267.2 ps (sign-off), 264.9 ps (own report)
core_clk skew, SS                   16.4 ps
worst setup at SS, func and scan    +29.7 ps, +3,536 ps
worst hold at FF, func and scan     +7.6 ps, +7.6 ps
=================================== =====================

Hold cells by class and by the stage that added them::

    class                        place    cts  global_route  route  final  total  mixed
    SRAM inputs                     54   2277            24      0      0   2355    244
    ports                            0   1308           169      0     24   1501     36
    scan shift                       0    749           881      0    352   1982     26
    lite_clk/core_clk crossing       0     98            56      0      3    157    144
    inside core_clk                  0     28           204      0     10    242      0
    total                           54   4460          1334      0    389   6237    450

Diagnosis. Four causes account for 95% of the cells.

- SRAM inputs. Both SRAM types have their clock pin at the top of the pin
  edge. The stores of the north row face their pins into channels without
  rows, so six of the seven clock gates stood 23 to 49 um from their pins,
  behind a tree buffer whose wire delay does not shrink at FF. The lead came
  to half its SS figure at FF, where the macros' 50 ps hold time is decided,
  and the ``wd_in`` pins of the five 64 by 256 stores took 2,313 cells.
- Scan shift. The chains were stitched by location before the tree, and in
  1,671 of the 1,673 padded links the two flip-flops hung from different
  leaves. Their clocks arrive within a picosecond, but the derates of 5% on
  the unshared branches, the 10 ps uncertainty and the 5 ps margin exceed a
  direct QN to SI wire at FF. A further 117 cells sat on 14 links from
  ``lite_clk`` to ``core_clk``.
- Ports. 1,381 cells sat on ``s_ant_tdata`` into the input registers,
  about 3.6 a bit. The minimum input delay of 0 counts from the mean clock
  arrival, so each bit needs the input register's derated clock arrival
  above the mean, plus uncertainty, hold time and margin, as delay in its
  data path.
- Crossings. Every crossing cell ran from ``lite_clk`` into the shadow
  copies, and paid for the 65 ps hold uncertainty that the layout's
  constraints set from ``lite_clk`` to ``core_clk`` for the scan mode. In
  scan mode the bypass took ``core_clk`` without the divider, and the
  ``lite_clk`` registers clocked 39 ps (FF) to 75 ps (SS) early, against
  their functional arrival (measured on layout H1's final database).

The steps
---------

Each step keeps those before it.

==== ========================================================== ============
Step Change                                                     Commit
==== ========================================================== ============
H1   SRAMs turned so that each clock pin is at its channel's    99f618a
     mouth, next to rows; each gate drives its pin directly
H2   chains stitched again one clock leaf at a time after the   a7755b3
     tree
H3   four rows under each macro of the east column, so the      99f618a
     beam-power store's gate stands at its pin too
H4   input registers of the antenna stream built 40 ps ahead    a7755b3
H5   four buffers on the bypass's test input; the extra 55 ps   a7755b3
     of hold uncertainty from ``lite_clk`` to ``core_clk`` gone
H6   SRAM lead 55 ps
H7   SRAM lead 50 ps and 5 ps of hold uncertainty each way      e0b2ca4
     between the clocks; tree and routing at eight threads
==== ========================================================== ============

Hold cells of the final layout by class, and the other figures of each
final layout. Placed cells here count the instances of the final netlist,
which gives 57,885 for R12.

=================== ====== ====== ====== ====== ====== ====== ====== ======
Figure              H0     H1     H2     H3     H4     H5     H6     H7
=================== ====== ====== ====== ====== ====== ====== ====== ======
SRAM inputs         2,355  276    234    109    427    437    51     101
ports               1,501  1,527  1,597  1,361  723    696    674    626
scan shift          1,982  2,054  234    269    292    280    321    270
crossing            157    193    211    205    169    4      63     37
inside core_clk     242    186    211    278    316    347    226    178
hold cells          6,237  4,236  2,487  2,222  1,927  1,764  1,335  1,212
instances           57,885 55,532 53,803 54,468 54,178 54,018 53,909 53,821
core_clk mean, SS   264.9  232.0  233.3  267.0  238.2  239.1  270.7  262.1
power (mW)          44.41  43.77  43.52  43.90  --     43.53  43.98  --
setup SS (ps)       +23.8  +19.3  +17.1  +17.2  +15.8  +24.5  +15.0  +22.1
hold FF (ps)        +7.6   +8.8   +8.4   +7.2   +6.9   +6.9   +7.0   +7.1
=================== ====== ====== ====== ====== ====== ====== ====== ======

Insertion, setup and hold are the layout's own final reports; the power of
H4 and H7 was not measured on its own. H1 to H7 were not signed off.

H1. The SRAM gates moved to 2.6 to 3.8 um from their pins and lost the
tree buffer, except the beam-power store's, which stood 9.5 um away above
the west report buffer, with a buffer after it. The lead came to 34 to 38 ps
at SS and 21 to 26 ps at FF, and the cells ahead of SRAM inputs fell from
2,355 to 276. The tree also came out about 30 ps shorter.

H2. The chains keep their flip-flops, slices and enable buffers. Shift pairs
on two leaves fell from 5,453 to 676, and shift-path cells from 2,054 to
234.

H3. The strip gave the beam-power store's gate a row at its pin. The tree
builder then built one level deeper (path depth 5 to 8, 502 buffers against
473), which no later step undid on purpose: the tree's depth moved between
layouts of nearly the same placement.

H4. 401 input registers were built ahead, at 35 ps below the mean at SS in
the tree's estimate. Port cells fell from 1,361 to 723, and the registers
that they drive took few: only the copy of ``s_ant_tuser`` into the slot
register shows among the larger groups (20 cells in H5). The tree's skew,
measured over the register clock pins, rose to 43 ps with the lead in it.

H5. Measured after the tree of H4 in both modes at each corner, with the
``lite_clk`` registers' mean arrival against that of the functional mode:

==================== ============ ============
Buffers (BUFx2, LVT) SS           FF
==================== ============ ============
none                 -73.3 ps     -37.9 ps
three                -17.4 ps     -6.9 ps
four                 +1.1 ps      +3.4 ps
==================== ============ ============

With four, the crossing cells fell from 169 to 4.

H6 and H7. With the gates at their pins, the lead asked came out at both
corners in proportion to the tree (45 ps: 27 to 33 ps at SS and 15 to 22
at FF; 55 ps: 49 to 51 and 29 to 31; 50 ps: 48 to 50 and 29). 55 ps took the
SRAM cells to the 51 that placement adds before the tree, but the tree came
out 31 ps longer and drew 0.45 mW more than H5. 50 ps was taken, with
insertion 262 ps against the 350 ps limit and the estimate of the final
layout 7.5 ps below the extracted figure (10 ps allowed).

What remains. The ports class is still the largest: at FF the 40 ps lead
comes to about 24 ps, and each bit of ``s_ant_tdata`` still needs about
1.6 cells. The SRAM cells left are those that the setup repair of the
placement stage adds under ideal clocks, where the lead does not yet exist.
Most cells inside ``core_clk`` are on the FFT's beam register, loaded from
the stage-2 sums under other clock gates, and are added at global route.
The hold repair margin stays at 5 ps: the sign-off hold at FF was +7.6 ps
in release 1.2, and the difference between the modes is up to 3.4 ps.

Release run
-----------

Run R13 cloned commit e0b2ca4 into an empty folder and ran ``make
signoff`` with seven threads and ``--record``::

    PASS  slack        36 of 36 items passed, 669 s
    PASS  power        3 of 3 items passed, 1408 s
    PASS  clocks       13 of 13 items passed, 1765 s
    figures: ... cell_area_um2=8694.1 ... power_mw=43.299 ... setup_slack_ns=0.023567 hold_slack_ns=0.007007 ...
    SIGNOFF PASS meerane_bse: 29 passed; not applicable: frozen, antenna, levels, faults, record

Run R14, the same commit with ``--release``, ran beside R13 and so against
release 1.2's record, and failed its record check on the three figures
that the change moves (cell area, power, wire length), which is what the
record check is for; its final DEF is the same file as R13's (SHA-256
beginning d94bcd75437a4903). The release run is R15, at commit 84dbe8a,
which commits R13's record (README and runs/index.rst).

Hold cells of R13's final layout::

    class                        place    cts  global_route  route  final  total  mixed
    SRAM inputs                     72      2            55      0      7    136     12
    ports                            0    404            41      0    246    691     31
    scan shift                       0     96            93      0     33    222      3
    lite_clk/core_clk crossing       0      1             2      0      0      3      2
    inside core_clk                  0     52           204      0      9    265      0
    total                           72    555           395      0    295   1317     48

=================================== ======================== ========================
Figure                              R12 (release 1.2)        R13 (release 1.3)
=================================== ======================== ========================
hold-repair cells                   6,237                    1,317
placed cells                        57,878                   53,552
cell area                           9,101.3 um2              8,694.1 um2
power at TT, workload               44.41 mW                 43.30 mW
clock tree power                    4.52 mW                  4.04 mW
hold buffers, clock buffers (table) 1.13 mW, 3.59 mW         0.42 mW, 3.09 mW
SRAM lead at SS, FF                 32 to 47 ps, 16 to 25 ps 45 to 52 ps, 25 to 31 ps
core_clk mean insertion, SS         264.9 ps                 268.2 ps
core_clk skew, SS                   16.4 ps                  48.6 ps (input lead in it)
port skew, core_clk, SS             --                       38.4 ps (limit 44.45 ps)
worst setup at SS, func and scan    +29.7 ps, +3,536 ps      +23.6 ps, +3,595 ps
worst hold at FF, func and scan     +7.6 ps, +7.6 ps         +7.0 ps, +7.0 ps
wire length                         397,263 um               430,000 um
IR drop, VDD and VSS                0.72%, 0.65%             0.69%, 0.75%
=================================== ======================== ========================

The SRAM lead and insertion are the layout's own extracted clock report,
and the hold and clock buffer power comes from ``make power-table`` (R12 and
R15). In R15 the seven SRAM clock gates stand 2.7 to 5.6 um from their
macro pins, each driving its pin directly.

Wire length
-----------

Sign-off's ``wire_length_um`` is the sum of the routed segments of every
signal net in the final DEF (routing group of report.json). For R13 it is
430,000.137 um, read from ``signoff run signoff/meerane_bse.toml --only
routing`` on the same DEF, so the 430000 of runs/signoff.csv is that figure
at six significant digits, not an estimate or a rounded reading. Release
1.2's layout was rebuilt from a clean checkout of commit 9d0c264 at eight
threads, and its final DEF is R12's (SHA-256 beginning 17e2315f81cd919a);
the same group on it gives 397,263.031 um. ``scripts/wire_classes.py``
splits both DEFs by net class and SRAM pin group, with totals equal to
sign-off's:

=========================== ============ ============ ==========
Nets                        R12 (um)     R13 (um)     Change
=========================== ============ ============ ==========
SRAM pins                   86,880       137,556      +50,676
hold-repair cells           36,189       6,663        -29,526
other logic                 141,589      155,508      +13,919
scan inputs                 96,637       96,032       -605
ports                       15,164       13,024       -2,140
clock                       20,804       21,217       +413
total                       397,263      430,000      +32,737
=========================== ============ ============ ==========

Most of the rise is on the SRAM read data. The channel stores' ``rd_out``
nets grew from 20,905 to 56,942 um and the beam-power store's from 7,563 to
16,510 um, while their ``wd_in`` nets grew by 8,353 um. In the macro's own
frame the 64 ``rd_out`` pins lie in the lowest 3.1 um of the pin edge and
the clock pin at its top. Release 1.2 placed the north-row stores unmirrored
in y, so the read data left at the channel's mouth. Release 1.3 mirrors
them in y to bring the clock pin to the mouth, and the read data now leaves
43 um up the channel, whose rows are half blocked. The wires to the SRAM
inputs no longer pass through hold-repair cells, so length that was counted
under the hold cells (29,526 um less) is now counted under the SRAM pins.
The read data, which never had hold cells, account for 45,000 um of the
rise, against
the 2,219 SRAM-input hold cells that the change removed; at 43.30 mW the
release still draws 1.11 mW less than release 1.2. Rotating the stores so
that both the clock pin and the read data meet rows was not tried.
