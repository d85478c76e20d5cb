Spare cells and revision field
==============================

Release 1.7 lays out the speed grade ``meerane_bse_1g2`` again with spare
groups and the ``METAL_REV`` field (specification, section ECO readiness).
Everything else of release 1.6 stays, and the other three configurations
are not touched. All layouts here ran at seven threads.

Trial layouts
-------------

The spare stage was first tried on release 1.6's netlist in a folder of the
working tree, through the final stage. With a grid of 10 by 8 tiles it
placed 54 groups (706 cells, 85.7 um2). Sign-off's logic items ran on that
layout with an ``--out`` of their own::

    PASS  structure    7 of 7 items passed, 36 s
    PASS  equiv        6 of 6 items passed, 62 s
    PASS  rtl          7 of 7 items passed, 262 s
    PASS  gatesim      20 of 20 items passed, 282 s

No listing was needed. The spare gates' outputs have no net, their inputs
are on a net that a tie cell drives, and with ``scan_en`` low a spare
flip-flop loads only a scan input, so the equivalence items leave it out of
every compared cone. The spare report then read a reach of up to 24.8 um
(tie-low, beside the report buffers), against about 20 um asked. Cells
beside the east SRAM pair and on the west edge were farthest from a group,
because a tile column only 3.5 um wide beside the report buffers has no
room for a group. A grid of 11 by 9 tiles placed 69 groups and brought the
largest reach to 21.2 um (inverter, at an input buffer on the west edge).

Four spare flip-flops on ``lite_clk`` were first asked for in four tiles,
but the ``lite_clk`` registers stand in two tiles only, so the stage now
puts two in each of those two.

The register unit with the revision pairs changed synthesis: 49,485 cells
and 51.77% starting utilization against 49,835 and 51.88% (the read
multiplexer is smaller, and the pairs add 0.35 um2). Synthesis removed the
tie-highs, whose outputs nothing reads, until they were marked untouchable
after linking (tools/README.rst).

G7: the record run
------------------

G7 ran ``make signoff DESIGN=meerane_bse_1g2 SIGNOFF_ARGS=--record
THREADS=7`` on a clean clone of 8c231bd::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS meerane_bse_1g2: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every project script that ``make signoff`` runs passed, and ``make
grade-spares``, ``grade-scan-out``, ``grade-slvt-units`` and
``grade-port-registers`` passed on the same layout. Its final DEF has the
SHA-256 prefix 9aa6f345e8599727.

============================================ ================== ==================
Figure                                       G5 (release 1.6)   G7
============================================ ================== ==================
setup at SS / TT / FF (ps)                   +22.5 / +235.9 /   +23.1 / +234.0 /
                                             +292.0             +291.6
hold at SS / TT / FF, func and scan (ps)     +22.6 / +11.2 /    +22.7 / +12.2 /
                                             +7.3               +7.3
scan setup at SS (ps)                        +3,973.5           +3,313.3
core_clk insertion at SS, mean / max (ps)    260.6 / 269.1      240.7 / 248.8
core_clk skew at SS / FF (ps)                41.2 / 27.7        42.3 / 30.7
lite_clk insertion at SS, max; skew (ps)     269.5; 0.8         234.2; 0.6
port-register skew at SS / FF (ps)           31.7 / 20.2        33.6 / 22.2
antenna input registers' lead at SS (ps)     28.6               30.6
SLVT                                         6.27%              6.24%
hold cells (inside core_clk)                 1,373 (329)        1,739 (294)
power at TT on the workload (mW)             44.93              45.50
IR drop VDD / VSS                            0.78% / 0.81%      0.74% / 0.67%
cells synthesized / placed                   49,835 / 54,895    49,485 / 55,383
starting utilization                         51.88%             51.77%
spare cells                                  none               901 in 69 groups
============================================ ================== ==================

The worst setup paths at SS moved from the despreader to the twiddle
results of the FFT:

=========== ===================================================== ==========
Run         Path (start to end)                                   Slack (ps)
=========== ===================================================== ==========
G5          ``beam_q`` to ``despread_q`` (two paths)              +22.5, +23.9
G5          pilot generator ``multiplicand_q`` to ``product_q``   +28.9, +30.0
G5          twiddle result ``z_imag`` to ``sum_imag_q``           +30.1
G7          twiddle result ``z_real`` to ``sum_real_q`` and        +23.1, +23.2,
            ``sum_imag_q`` of FFT stage 2 (four paths)             +24.5, +27.8
G7          pilot generator ``multiplicand_q`` to ``product_q``   +28.1
=========== ===================================================== ==========

Path excerpts are in runs/paths/G7_meerane_bse_1g2.txt. The worst hold path
at FF is a shift path inside the accumulators (+7.3 ps), as in G5.

The spare flip-flops took their clock from the tree like any sink: 69 of
them are 7 buffers from the ``core_clk`` port and 4 are 3 buffers from the
``lite_clk`` source. Hold repair buffered their scan inputs where the shift
paths needed it. The hold cells grew by 366 to 1,739, most of them ahead of
SRAM inputs (343 against 100) and between the two clocks (73 against 6).
The new tree clocks the registers about 20 ps earlier at SS (mean arrival
240.7 ps against 260.6 ps), which would explain more delay ahead of the
SRAMs, whose clocks keep their 50 ps lead, and across the clocks. That was
read from the clock figures and not traced path by path. None of this is a
violation, and the specification states the hold cells as a figure, not a
bound.

Global-route overflow
---------------------

The routing stage's first global route of G7 ends with no edge over its
adjusted capacity. After the repair on the global routes, its incremental
update leaves 1 track on 1 edge over the adjusted capacity, at x = 130.0
and y = 126.0 um, in the halo beside the pins of the second channel's
eastern SRAM. Routed again from scratch, G7's final layout leaves 9 tracks
on 9 edges. Six of them form one column beside the western pins of the
first channel's eastern SRAM (x = 49.6 um, y = 126.0 to 129.4 um), and
every edge has free tracks. Detailed routing ends with no violation.

The cause lies in the pin channels of the north SRAM row. Each channel
takes the wires of about 1,500 SRAM pins, whose short stubs on M4 fill the
horizontal tracks beside the pin edges, so most wires turn south in the
first gcell column beside the pins. A cut across the mouth of the first
channel in the first trial layout counted 25 to 34 vertical wires in each column
beside the two pin edges and 7 to 16 in the middle of the channel. The
columns beside the pins stand at their adjusted capacity, and whether a
layout leaves zero or a few edges over it depends on the placement below.
Release 1.6 left 5 at the routing stage and none from scratch. G7 leaves 1
and 9.

What was tried, each on the same netlist and measured at both global
routes, and left out:

- A full global route after the repair, in place of the incremental update:
  2 edges, then 1 with the next change.
- Rows below each channel mouth filled to half (5.4 um deep), so that the
  wires could spread as they leave the channel: 2 edges at the incremental
  update and 6 routed again from scratch.
- Lower adjustments on the upper layers or on M4, and region adjustments
  over the channels, each in a session that saved nothing: from 1 to 58
  edges, with no trend that pointed to a setting.
- M4 at its whole capacity over the two channels and their halos, since
  the pins take one M4 track each along the pin edges and the channels hold
  no rows. Routed again from scratch, G7's final layout then had no edge
  over the adjusted capacity. In the routing stage of the same netlist the
  first route left 4 edges and the update after the repair 2, at the same
  mouths, one of them in a column that the M7 straps narrow to 21 tracks.

A change that opens more vertical tracks beside the pin edges, such as
wider channels or pins spread along more of each SRAM's edge, would need
another floorplan or macro placement than release 1.6's, and was not
made. The overflow stays an open item of the speed grade.

Release 1.7
-----------

A clean checkout of commit 6656227 ran, at seven threads, ``make signoff
DESIGN=meerane_bse_1g2 SIGNOFF_ARGS=--release`` (G8) and ``make signoff
DESIGN=meerane_bse_p3 SIGNOFF_ARGS=--release`` (D9) side by side, then
``make signoff SIGNOFF_ARGS=--release`` (R22) and ``make eco-signoff
SIGNOFF_ARGS=--release`` (F5) side by side::

    SIGNOFF PASS meerane_bse_1g2: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS meerane_bse_p3: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS meerane_bse: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS meerane_bse_p3_r16: 31 passed; not applicable: antenna, levels, faults

Each record check passed 16 of 16. G8 rebuilt G7's final DEF
(9aa6f345e8599727), and D9 rebuilt release 1.4's synthesized netlist and
D5's final DEF (9aac62ba6d229883, 6f5c814ca44e27f1). R22 rebuilt release
1.3's synthesized netlist and R13's final DEF (d9007b43fd8cb972,
d94bcd75437a4903), and F5 F2's final DEF (eb0116fee4b0d2b3). Every project
script that ``make signoff`` runs passed for each. G8, D9, R22 and F5 took
35, 41, 35 and 46 minutes.

In the same checkout ``make released-digests`` and
``released-digests-test``, ``make grade-checks``, ``grade-pins``,
``grade-units-proof`` and ``grade-units-proof-test`` passed. ``make
grade-overflow`` routed both final layouts again from scratch: the speed
grade's left 9 tracks on 9 edges over the adjusted capacity, as G7's, and
the two-port block's released layout (R13's) 8 on 8, with its tightest area
at the same channel mouth (x = 47.9 to 50.2 um).

CI (``bash .ci/run`` with an empty HOME, six threads, clean clone of commit
89024e2) ran the speed grade's spare report and ``scan_out`` check on the
placed layout, each with its failing case, after the earlier items, and
ended ``37 passed, 0 failed`` in 1,421 s.
