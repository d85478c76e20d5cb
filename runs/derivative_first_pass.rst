First full pass of the three-port derivative
============================================

``meerane_bse_p3`` was taken from its trial synthesis through placement,
scan stitching, the clock tree, routing, the last repairs, GDS and the
hand-off views with the flow scripts of the two-port block, and signed off
with its own configuration (``signoff run signoff/meerane_bse_p3.toml``),
which times both modes. The trial synthesis has a record of its own (run
record "Trial synthesis at PORTS = 3", run S2). Two layouts were made, both
at eight threads in the working tree: D1 with the flow of commit d4b2170,
and D2 with that of commit 39946e8, which differs from D1's in the floorplan
rule for the report buffers. D2's sign-off ran at commit 0428147, whose
changes since 39946e8 are the testbench, documents and the frozen outline
setting, which builds the same floorplan file. It ran with ``--record`` and
wrote the derivative's rows of runs/signoff.csv.

Result
------

D2's sign-off run ended::

    PASS  slack        36 of 36 items passed, 271 s
    PASS  power        3 of 3 items passed, 579 s
    PASS  ir           2 of 2 items passed, 781 s
    PASS  gatesim      20 of 20 items passed, 944 s
    PASS  clocks       13 of 13 items passed, 1025 s
    PASS  drc          3 of 3 items passed, 1167 s
            note: the deck ran on 96 of the die's 480 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1215 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS meerane_bse_p3: 29 passed; not applicable: frozen, antenna, levels, faults, record

No item failed, so there are no failing items to class. Run D3 then cloned
commit e1e1d9f into an empty folder and ran ``make signoff
DESIGN=meerane_bse_p3`` with seven threads. It rebuilt the same synthesized
netlist and the same final DEF as D2 (SHA-256 beginning 58e73a52b197ee89)
and ended::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS meerane_bse_p3: 30 passed; not applicable: frozen, antenna, levels, faults

and every project script passed in D3 as in D2.
 Every project
script that ``make signoff`` runs after the command passed on D2's layout:
the equivalence proof of the final netlist (EQUIVALENT, nine SRAMs compared
at their pins), the clock report and its estimate correlation, the views
read back (1,550 port figures at each corner within 2 ps optimistic and 25
ps pessimistic), scan shift (8 chains of 1,682 or 1,683 flops, 6,988 shift
cycles), power-on reset on the RTL and the netlist, SLVT share 7.30%, the
outline, pins on the top's tracks in R0, MX, MY and R180, 1,920 of 1,920
accumulator bits in the synthesized and the final netlist, the floorplan
check, the power table and the hold table.

D1's run, on the first floorplan, ended in ``SIGNOFF FAIL meerane_bse_p3 (not
signed off): 23 passed; failed: bench, mutants, gatesim, power, ir, goals,
record``. Every failure came from the testbench, which was being changed
for the derivative at the time and did not build (``Define or directive not
defined: '`BSE_PORTS'``): the power and drop groups need its workload run,
and the power goal then had no figure. The record failed because the
derivative had no rows yet. Every layout item (placement, routing, grid,
DRC, LVS, slack, clocks, electrical) passed, with setup +31.7 ps at SS and
hold +7.0 ps at FF.

================================== =========================== =======================
Figure                             D1                          D2
================================== =========================== =======================
synthesized cells                  59,154 (59,145 by sign-off) the same netlist
placed cells (final layout)        65,505                      65,573
worst setup at SS, after placement +16.1 ps (ideal clocks)     +29.8 ps (ideal clocks)
worst setup at SS, after the tree  +15.3 ps                    +17.6 ps
worst setup at SS, global route    +11.0 ps                    +19.7 ps
worst setup at SS, sign-off        +31.7 ps                    +31.3 ps
worst hold at FF, sign-off         +7.0 ps func and scan       +7.0 ps func and scan
worst hold at SS, sign-off         +18.8 ps                    +21.9 ps
scan setup at SS, sign-off         +3,192 ps                   +3,564 ps
hold-repair cells                  1,437                       1,518
wire length                        609,985 um                  610,480 um
power, TT, workload                not measured                54.91 mW (limit 60)
IR drop VDD, VSS                   not measured                0.65%, 0.52%
sign-off verdict                   FAIL (bench did not build)  PASS
================================== =========================== =======================

The figures up to global route are the layout's own reports; the rest are
sign-off's. Setup after placement is under ideal clocks, where the limit of
this pass was -44 ps (5% of the period).

Floorplan
---------

The floorplan script placed port 2's channel-store pair on the east edge
between the beam-power store and the report buffers, since seven stores do
not fit the north row with their channels. The east column then reaches to
1.4 um above the core's south edge. In D1 the report buffers were mirrored
as in the two-port block, and report buffer 1's clock pin faced the 4 um
channel between the buffers with the nearest row 22.9 um away, so its gate
could not stand at the pin, and D1's final layout held 23 hold cells on
SRAM inputs. The
floorplan script now leaves the buffers unmirrored where no rows lie below
the column, so both clock pins come to the strip of rows above them (2.2
and 2.8 um), and the floorplan check measures every SRAM clock pin against
the nearest row (at most 5.4 um). D1's floorplan fails that check and D2's
passes. The two-port floorplan is the same file as before.

Clock tree
----------

From the project's clock report on D2's routed and extracted layout:

================== ======================== ========================
Clock              SS                       FF
================== ======================== ========================
core_clk insertion 271.4 ps mean, 285.5 max 165.8 ps mean, 179.5 max
core_clk skew      51.4 ps                  37.0 ps
lite_clk insertion 280.2 ps mean            166.4 ps mean
SRAM lead          45.4 to 54.4 ps          23.8 to 31.3 ps
================== ======================== ========================

The limits are 350 ps of insertion on ``core_clk``, 420 ps on ``lite_clk``
and 80 ps of skew; about 40 ps of the skew is the input registers' lead, as
in the two-port block. An earlier version of this table gave the estimate on
the final layout without its parasitics (266.5 ps mean, 276.4 max, 44.4 ps
of skew at SS) and the FF figures after the tree, and called them
extracted. Sign-off's port skew reads 37.5 ps against its limit
of 44.45 ps at SS. The estimate of the final layout agrees with extraction
within the 10 ps allowed (clock estimate correlation).

Hold repair
-----------

From ``make hold-table`` on D2::

    class                                place           cts  global_route         route         final         total
    SRAM inputs                              3             0             0             0             0             3
    ports                                    0           408           156             0             3           567
    scan shift                               0           147           177             0            40           364
    lite_clk/core_clk crossing               0             0             3             0             0             3
    inside core_clk                          0           143           393             0            45           581
    total                                    3           698           729             0            88          1518

Against D1 (1,437 cells) the SRAM inputs fell from 23 to 3 and the ports
from 755 to 567, while the cells inside ``core_clk`` rose from 347 to 581.
By the layout's own final clock report D2's tree came out 13 ps later at SS
than D1's (271.5 against 258.6 ps mean) on a nearly equal placement, the
variation of the tree builder noted for the two-port block.

Power and drop
--------------

Sign-off's power at TT on the sustained workload is 54.91 mW with 3 mW added
for each of the nine SRAMs. The block's own part is 27.91 mW against the
33 mW of the budget. ``make power-table`` splits it by unit, here against
the same table of run R18 (the two-port layout of release 1.3):

=========== =========== ===========
Unit        R18 (mW)    D2 (mW)
=========== =========== ===========
u_fft       12.280      14.604
u_update    2.357       3.560
u_accum     1.753       3.146
u_ingress   2.582       2.520
u_despread  0.862       1.469
u_crossbar  1.174       1.302
u_est_out   0.701       0.716
other       0.590       0.596
total       22.299      27.913
=========== =========== ===========

The third port costs 5.61 mW. The FFT, which now loads on every beat of a
DMRS symbol, takes 2.32 mW of it, and port 2's accumulators, update lanes
and despreading most of the rest. The static drop with the assumed bump map over the larger
die (20 VDD and 24 VSS bumps) is 4.56 mV (0.65%) on VDD and 3.67 mV (0.52%)
on VSS, against 3% per rail.

Routing
-------

Global routing of D2 left 187 tracks of overflow on 179 gcell edges over the
adjusted capacity, where the two-port block left 2 edges; detailed routing
ended with no violation. The congestion report's hot spots lie at the south
mouth of port 1's pair channel, which port 2's low store half covers
(around x 136, y 140 um), and at the mouth of port 2's channel above the
report buffers (around x 174, y 80 um). The pair channels hold rows 20.74
um wide, which the placer left empty apart from their taps.

Worst paths
-----------

From ``make path-excerpts`` on D2's sign-off folder::

    Worst setup path, func, SS
      startpoint   u_bse.u_ingress.gen_input[2].group_q[49]$_DFF_P_
      endpoint     u_bse.u_fft.gen_stage1[2].sum_real_q[11]$_DFF_P_ (pin D)
      launch clock 259.8 ps at the register
      data arrival 1062.4 ps, 19 cells
      capture clock 1141.0 ps at the register
      slack        +31.3 ps (MET)

    Worst hold path, func, FF (the same path in scan)
      startpoint   u_bse.u_update.gen_part[5].smooth_carry_q[2]$_DFF_P_
      endpoint     u_bse.u_update.gen_part[5].smooth_carry_q[0]$_DFF_P_ (pin SI)
      launch clock 157.5 ps at the register
      data arrival 180.0 ps, 2 cells
      capture clock 183.2 ps at the register
      slack        +7.0 ps (MET)

    Worst port path, setup, func, SS
      startpoint   u_bse.u_est_out.m_est_tdata[81]$_DFF_P_/QN
      endpoint     m_est_tdata[81]
      slack        +144.3 ps

The two-port block at the head
------------------------------

The derivative shares every RTL, flow and constraint file with the two-port
block, and several of them changed here (the synthesis script takes the
design's top, the floorplan rule for the report buffers, the testbench).
Run R17 rebuilt the two-port block in the working tree after the floorplan
change, with the testbench being changed, and run R18 cloned commit 0428147
into an empty folder and ran ``make signoff`` with seven threads. In both
the synthesized netlist is the same file as release 1.3's (48,332 cells)
and the final DEF is R13's (SHA-256 beginning d94bcd75437a4903), and R18
ended::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS meerane_bse: 30 passed; not applicable: frozen, antenna, levels, faults

with every project script passing (final-netlist proof EQUIVALENT, clock
report and correlation, views read back, scan shift of 8 chains, power-on,
SLVT share 6.06%, outline, pins, 1,280 accumulator bits, floorplan check,
power table, hold table of 1,317 cells, path excerpts). No figure moved, so
no new record was taken. Its worst paths are in runs/paths/R18_meerane_bse.txt.

Not checked and open
--------------------

- This pass is signed off but not released: no ``--release`` run was made
  for the derivative, and its die-area goal is still to join the locked
  limits.
- The channel rows of the three pair channels (974 um2 each) hold no logic,
  and global routing overflowed at two channel mouths before detailed
  routing cleared it. Neither was changed in this pass.
- The cells inside ``core_clk`` (581) are the largest hold class, and the
  tree's depth varied by 13 ps between D1 and D2.
- The drop rests on the assumed bump map, the SRAM power and timing on their
  typical-only Liberty views, and the power on activity without cell delays.
  DRC ran on 96 of 480 windows, LVS traces metal only, and no crosstalk,
  dynamic drop or electromigration analysis was made.
- The derivative does not support the higher-layer option
  ``dmrs-Uplink-r16`` (design review, row 31); no run covers that
  configuration.
