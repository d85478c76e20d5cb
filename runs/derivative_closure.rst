Derivative closure
==================

The derivative's first full pass (run D2) signed off, but global routing
left 187 tracks of overflow on 179 gcell edges, its three pair channels held
rows that the placer left empty, and 581 of its 1,518 hold-repair cells sat
between ordinary ``core_clk`` registers. This record traces each to its
cause and gives the layout that replaced D2's: run D5, recorded with
``--record``, and its release run D6. The two-port block's layout is
unchanged, and its release run is R19.

Overflow in D2
--------------

From the route log of D2::

    [INFO GRT-9010] 179 gcell edges exceed the adjusted capacity by 187 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (133.4, 142.5) (135.7, 144.8) um: 113% of what detailed routing can fill; 0.5% of the die is above 100%.

The congestion report's edges fall in two places. Each report line names
the nets on its edge, and the nets were followed to their pins in the
final DEF.

============================ ======= ===== =====================================================
Place                        Tracks  Nets  Pins on those nets
============================ ======= ===== =====================================================
south mouth of port 1's      about   562   246 pins of port 1's stores (wd_in and rd_out),
channel, x 120 to 140,       50            3 of the beam-power store, the rest logic
y 125 to 146 um
south mouth of port 2's      about   1,055 541 pins of port 2's stores, 28 of the beam-power
channel and the gap above    130           store, 11 of the report buffers, the rest logic
the report buffers, x 155 to
195, y 65 to 96 um
============================ ======= ===== =====================================================

Port 2's pair stood in an east column between the beam-power store and the
report buffers. The column filled the core's height but for two gaps of
about 5.4 um, so the pair's channel opened onto a gap at each end. Its
wires, bound for the update logic to the southwest, crossed the 5.5 um gap
and the low store on M5 to M7 only, where the edges ran out. The low store
also stood under half of the south mouth of port 1's channel (x 139.5 to
152.1 of its 127.0 to 152.1 um), so port 1's 246 data pins left through the
other half. The 25.08 um pair channels held rows 20.74 um wide, whose M1
and M2 rails crossed the channel mouths where the wires turn, and which the
placer left empty apart from their taps.

Trials
------

Each trial is a layout of the derivative's synthesized netlist through the
last repair, at four threads (T12 at seven), in the working tree between
commits 572407f and d96a3e2, with the changes named against D2's flow.
Their databases are not kept. The setup and hold columns are the layout's own final timing at
its two corners (flow constraints), not sign-off's, and the clock column is
the layout's final clock report (mean insertion and skew of ``core_clk``
at SS).

===== ====================================================== ========= ========= ============= ====== ===========
Trial Change against D2                                      Overflow  WNS after Final setup / Hold   ``core_clk``
                                                             (tracks)  placement hold (ps)   cells  (ps)
===== ====================================================== ========= ========= ============= ====== ===========
D2    none                                                   187       +29.8     +24.4 / +7.0  1,518  271.5 / 51.3
T1    port 2's pair in a south row, centred; shares capped   6         +37.6     +23.3 / +7.2  2,154  280.4 / 49.5
      at 9 um (18 um channels without rows, 17.7 um of rows
      at the west end); report buffers below the
      beam-power store
T2    south row as T1, shares as D2 (25.08 um channels with  22        +32.2     +34.4 / +7.1  1,475  310.3 / 57.8
      rows)
T3    T1 with the south row 4 sites east                     7         +29.7     +17.5 / +7.3  2,057  276.4 / 47.9
T4    east column as D2, shares capped at 9 um               362       +31.3     +17.2 / +7.5  1,577  275.8 / 52.7
T5    T1 with the hold repair below (8 ps, no padding)       7         +37.6     +19.0 / +8.1  1,015  279.9 / 49.9
T6    T5 with the south row at the east edge, under the      18        +35.2     +17.6 / +8.0  775    300.4 / 48.7
      report buffers
T7    T5 with routability-driven global placement            8         +25.7     +18.7 / +8.1  679    276.6 / 49.0
T8    T5 with a 15% reserve on M5 to M7 (25% on M2 to M4)    4         +37.6     +22.3 / +8.1  1,002  279.5 / 49.9
T9    T5 with the report buffers on the south edge,          15        +35.9     +28.2 / +8.2  895    289.9 / 49.2
      unmirrored
T10   T5 with a hold margin of 9 ps                          18        +37.6     +22.8 / +9.2  1,109  280.2 / 49.4
T11   T5 with the last repair at a 10 ps hold margin         7         +37.6     +19.0 / +10.1 1,083  279.9 / 49.9
T12   T11 with a hold margin of -100 ps on placement's setup 7         +37.6     +19.0 / +10.1 1,083  279.9 / 49.9
      repair
===== ====================================================== ========= ========= ============= ====== ===========

Moving port 2's pair out of the column removed both hot spots, since its
channel now opens north into the logic that it serves and nothing stands
under port 1's mouth. The channels' rows were the rest of port 1's spot: T2,
with the south row but the old 25.08 um channels, left 22 tracks at port 1's
mouth, and T1, with channels of 18 um that hold no rows, none there. An east
column with the narrower channels (T4) was far worse, because the 17.7 um
left at the west end moved the north row east and the column's low store
then covered more of port 1's mouth.

The south row's place was tried at the centre (T1, T5), 4 sites east of it
(T3) and at the east edge under the report buffers (T6), where the report
buffers' channel and port 2's mouth again met in one gap. Routability-driven
placement (T7) gave up 12 ps of setup after placement for one more track,
and moving the report buffers to the south edge (T9) crowded the north
channels' pin edges. A smaller routing reserve on the upper layers (T8)
cleared three of the seven edges but raised the tightest area from 104% to
110% of what the router can fill, so it was not taken.

What remains
------------

T5's global routing, which D5 repeats, ends::

    [INFO GRT-9010] 7 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (69.5, 58.1) (71.8, 60.4) um: 104% of what detailed routing can fill; 0.1% of the die is above 100%.

Every one of the seven edges is over by one track. Three lie on the pin edge
of the south row's high store (x 125.4 um), where M6 alone crosses over the
macro: their nets join pins of that store to cells that the placer set east
of the macro (x 161 to 165 um), so the wires reach the pins over it. The
other four lie 6 to 15 um above the northwest corner of the low store (x 72
um, y 54 to 64 um), on logic nets of the FFT and the update unit. Detailed
routing ends with no violation. Zero overflow was not reached: of the
trials with other floorplans, placement and routing reserves, none came
lower than T8's 4 tracks, and the target stays open in the README.

Channel rows
------------

No pair channel holds rows in either block. A share is capped at 9 um, so a
pair channel of at most 18 um leaves under 14 um between its halos
(specification, section Floorplan), as the two-port block's 15.49 um
channels already did. The derivative's 17.7 um left over goes to rows at the
west end of the north row.

Hold inside core_clk
--------------------

D2's 581 cells between ordinary ``core_clk`` registers served 587 ends. At
FF, on D2's final layout with its parasitics, each end's worst hold path
through its cells was timed and the cells' delay taken off:

========================================== ==== ===== ====== ======= ======= ======= =====
Slack without the cells (ps)               < 0  0-5   5-10   10-15   15-20   20-30   >= 30
========================================== ==== ===== ====== ======= ======= ======= =====
Ends                                       14   3     72     198     135     59      52
========================================== ==== ===== ====== ======= ======= ======= =====

So 570 of the 587 ends met the 5 ps margin without their cells. The layout
tool's repair pads ends that meet hold narrowly, against coupling and
variation, and it picks them by how little of the tree the launch and
capture registers share. The median nominal skew of these ends is 2.3 ps,
but the 5% derate on their unshared branches adds 17.6 ps (median), and
the derivative's tree split five ways under its first buffer (the two-port
block's two ways), with most registers a level deeper than in D1, so more
pairs branch apart near the root. Only 17 ends needed delay, 155 ps in all,
and clock skew covers all of it: 14 of them are the slot and symbol
registers fed from ``beat_user``, launched by the input registers that are
built 40 ps early (specification, section Clock tree). The tree's clock
gates stand at a median of 1.4 um from the middle of their registers, and
the spread of gate arrivals is no larger than in the two-port block, so
neither the tree nor the placement was the cause.

The derivative's repair now mends only the ends under its margin, with an
8 ps margin in the layout stages, which leaves no padding. Replayed on D2's
placement, that took the class from 581 to 75 cells and all classes from
1,518 to 726, with sign-off's hold at +7.0 ps (``--only slack``). In T5 the
class held 74 cells and all classes 1,015, but sign-off read its worst FF
hold path, a shift path from a snapshot register to an accumulator's first
flag across two gated leaves 28.5 ps apart, at +6.9 ps where the layout
read +8.1. The last repair on the routed design therefore aims at 10 ps
(T11), which gave +8.9 ps at sign-off for 68 more cells. The two-port block
keeps the repair of its release.

Run D5
------

T5's layout with T11's last repair was committed (d207491, ea828ec) and
built again by ``make signoff DESIGN=meerane_bse_p3
SIGNOFF_ARGS=--record`` at seven threads in the working tree, at commit
ea828ec. Its final DEF is T11's (SHA-256 beginning 6f5c814ca44e27f1), and
its synthesized netlist is D2's. The sign-off run ended::

    PASS  slack        36 of 36 items passed, 327 s
    PASS  ir           2 of 2 items passed, 803 s
    PASS  drc          3 of 3 items passed, 1148 s
            note: the deck ran on 96 of the die's 480 windows; --seed draws others
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS meerane_bse_p3: 29 passed; not applicable: frozen, antenna, levels, faults, record

and every project script passed: the final netlist's proof (EQUIVALENT, 9
SRAMs compared at their pins), the clock report and its correlation, the
views read back, the scan shift and power-on checks, the SLVT share
(9.44%), outline and pins, the accumulator check (1,920 of 1,920 in the
synthesized and the final netlist) and the floorplan check. Run D4, the
same layout with the last repair at 8 ps, had signed off with hold at
+6.9 ps before it was replaced.

================================= ============================= =============================
Figure                            D2                            D5
================================= ============================= =============================
global-route overflow             187 tracks on 179 edges       7 tracks on 7 edges
wire length (sign-off)            610,480 um                    581,215 um
setup, func, SS                   +31.3 ps                      +27.4 ps
hold, SS / FF                     +21.9 / +7.0 ps               +27.8 / +8.9 ps
scan setup, SS                    +3,564 ps                     +3,351 ps
``core_clk``, SS (extracted)      271.4 mean, 285.5 max, 51.4   279.9 mean, 289.4 max, 49.9
                                  skew (ps)                     skew (ps)
``core_clk``, FF (extracted)      165.8 mean, 179.5 max (ps)    175.9 mean, 183.8 max (ps)
``lite_clk``, SS (extracted)      280.2 mean (ps)               284.4 mean (ps)
port skew, SS (limit 44.45)       37.5 ps                       40.7 ps
SRAM clock lead, SS / FF          45.4-54.4 / 23.8-31.3 ps      43.2-55.3 / 23.5-34.9 ps
placed cells                      65,573                        65,872
hold-repair cells                 1,518                         1,083
power, TT, workload               54.91 mW                      55.18 mW
own part (limit 33 mW)            27.91 mW                      28.18 mW
IR drop, VDD / VSS                0.65% / 0.52%                 0.68% / 0.70%
SLVT share                        7.30%                         9.44%
================================= ============================= =============================

Hold-repair cells of D5 (``make hold-table``)::

    class                                place           cts  global_route         route         final         total
    SRAM inputs                             96             0             0             0             0            96
    ports                                    0           684             2             0             0           686
    scan shift                               0           115            26             0            61           202
    lite_clk/core_clk crossing               0             1             1             0             0             2
    inside core_clk                          0            23            43             0            31            97
    total                                   96           823            72             0            92          1083

The class inside ``core_clk`` fell from 581 to 97 cells. The ports' class
rose from 567 to 686: these are real misses at the margin, set by the port
budgets and the clock's insertion, which is 8 ps later at SS than in D2.
The 96 cells ahead of SRAM inputs were added in the placement stage, where
the layout tool's setup repair also mends hold at ideal clocks. The tree
then builds the SRAM clocks 43 to 55 ps early, which gives those inputs
hold time of their own, and no later stage removes hold cells. The 96 cells
serve 79 SRAM input pins (77 ``wd_in`` of the channel stores, one
``addr_in`` and one ``we_in`` of the report buffers). Timed at FF on D5's
final layout with its parasitics and the layout's constraints, with each
cell's delay and the wire after it taken off, every one of those pins still
meets hold: the worst at +7.5 ps (six ``wd_in`` pins of port 2's low store
under +10 ps), the median at +14.7 ps. The cells are therefore not needed
at the routed clocks. They stay in this release, since taking them out
changes the layout. A hold margin of -100 ps on placement's setup repair
did not keep them out (T12, the same layout as T11).

The worst setup path at SS runs inside the FFT, from a twiddle register
through 14 cells to a stage-2 sum (``make path-excerpts``)::

    launch clock 299.5 ps at the register (core_clk port 10.3 + 6 buffers 261.6 + gate ICGx8DC_ASAP7_75t_SL in u_fft 26.0 + wire 1.5)
    u_fft  gen_twiddle_row[3].gen_twiddle[0].u_twiddle.z_imag[7]/QN  SDFHx1_ASAP7_75t_R   129.6    429.1
    -      _075869_/SN                                               FAx1_ASAP7_75t_SL     84.7    563.4
    -      _075870_/CON                                              FAx1_ASAP7_75t_R      91.6    655.0
    ...    eleven more stages of 16 to 46 ps, a carry chain of full adders
    u_fft  gen_stage2[0].sum_imag_q[13]/D                            SDFHx1_ASAP7_75t_R     0.0   1085.3
    period 889.0 ps = data path 785.8 + clock skew 42.9 + clock uncertainty 27.0 - clock reconvergence pessimism 31.2 + library setup time 37.1 + slack 27.4

The launching register's clock-to-output is 129.6 ps, against 68.2 ps on
D2's worst path, and its clock arrives 42.9 ps after the capturing
register's. The excerpts of the release runs are in runs/paths/.

Release runs
------------

Commit f1d696e, which holds D5's record, was cloned into an empty folder
and both blocks were built and signed off there side by side, each with
``make signoff SIGNOFF_ARGS=--release THREADS=7`` (``DESIGN=meerane_bse_p3``
for the derivative).

Run D6 rebuilt D5's synthesized netlist and final DEF (SHA-256 beginning
6f5c814ca44e27f1) and ended::

    PASS  drc          3 of 3 items passed, 1239 s
            note: the deck ran on 96 of the die's 480 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1274 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS meerane_bse_p3: 30 passed; not applicable: frozen, antenna, levels, faults

Every project script passed on D6, among them::

    Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 9
    PASS ss: 1550 figures, at most 2 ps optimistic and 25 ps pessimistic at the ports, 2 ps on the clocks
    SCAN SHIFT PASS: 8 chains, 6988 shift cycles
    closed loops     1920 of 1920 through logic alone
    ACCUMULATORS PASS

Sign-off's own equivalence item passed with the note that 29 of its 42,806
compare points rest on 20,000 random cycles; the project's proof of the
final netlist above is complete.

Run R19 rebuilt the two-port block's synthesized netlist as release 1.3's
(SHA-256 beginning d9007b43fd8cb972) and its final DEF as R13's
(d94bcd75437a4903), and ended::

    PASS  drc          3 of 3 items passed, 1056 s
            note: the deck ran on 76 of the die's 378 windows; --seed draws others
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS meerane_bse: 30 passed; not applicable: frozen, antenna, levels, faults

with every project script passing, among them the final netlist's proof
(EQUIVALENT), the views read back (1,550 port figures a corner), the scan
shift (8 chains, 5,852 cycles) and the accumulator check (1,280 of 1,280 in
the synthesized and the final netlist).

``make check-library`` then read both blocks' views from the clone into one
library::

    LEF: 8 files, 640 macro names, 2 of them from the blocks
    netlists: meerane_bse flat, 53,559 instances of 199 cell types; meerane_bse_p3 flat, 65,881 instances of 220 cell types; 2 module names
    GDS: cells 222 in meerane_bse, 249 in meerane_bse_p3; 211 names shared, 211 identical (2 of them empty in both); 429 block cells named as kit layouts, 429 identical to the kit's
    PASS one library of meerane_bse and meerane_bse_p3 with the kit, no name collides
