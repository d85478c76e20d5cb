Static VDD drop closed
======================

Run R3 (commit 681d897) failed one sign-off item, ``ir`` on VDD::

  FAIL  ir           2 of 3 items passed
          fail drop/VDD: 3.40% (23.8 mV) over 3.0%

The worst pin was a clock leaf buffer at (10.9, 12.2) um in the southwest
corner. The assumed bump map puts its first VDD column at x = 30.96 um, so
the whole west strip lay 20 to 24 mV down, against 9 to 12 mV under the
eastern bumps. VSS, whose first column stands at x = 6.16 um, reached
14 mV.

Where the drop was
------------------

The drop at the worst pin was split by layer with the project's own script
(scripts/ir_breakdown.tcl), which repeats the sign-off analysis on R3's
layout and R3's sign-off power table, with 3 mW added to each SRAM as
sign-off does for the IR analysis, and gives the same 23.81 mV. With the
feed currents fixed, the drop at a pin is the sum over all wires of each
wire's share, and a layer's share is what one percent more resistance on
that layer adds to the drop, times one hundred. The shares below add up to
the drop within the 0.1 mV that the voltage file resolves. The same split
of R4's worst pin (after the fix below) is given beside it.

============================== ========================== ==========================
Layer or via stack             R3, clkbuf_leaf_1__013081_ R4, clkbuf_leaf_2__012732_
                               at (10.9, 12.2) um         at (6.6, 47.3) um
============================== ========================== ==========================
M9                             14.2 mV (60%)              0.5 mV
V8                             0.3 mV                     0.1 mV
M8                             4.1 mV (17%)               0.8 mV
V7                             0.1 mV                     0.0 mV
M7                             0.9 mV                     0.3 mV
V5 and V6                      0.1 mV                     0.2 mV
M6                             1.4 mV                     0.7 mV
M5                             0.7 mV                     0.5 mV
V1 to V4                       0.8 mV                     0.9 mV
M3 and M4                      0.0 mV                     0.0 mV
M2 rails                       0.7 mV                     0.5 mV
M1 rails                       0.5 mV                     0.3 mV
total                          23.8 mV                    4.8 mV (4.97 mV solved)
============================== ========================== ==========================

A second view makes one group of layers near ideal (a thousandth of its
resistance) and reads the worst and the mean drop again, anywhere in the
macro. The fall from 23.81 mV shows where the drop is held. These shares
overlap and do not add up.

================================ ============== =============
Layers made near ideal           Worst (mV)     Mean (mV)
================================ ============== =============
none (R3 as signed off)          23.81          13.13
M9                               6.41           1.72
M8                               14.45          10.47
M6                               16.03          12.33
M1 and M2 rails                  16.54          12.77
M5                               19.41          13.59
M7                               19.60          12.92
================================ ============== =============

M9 held 60% of the drop and M8 17%, so the drop was lateral on M9 and M8,
as suspected, with M9 the larger share. Each bump was modelled as one
1.6 um square on a 1.6 um strap, so its 5 mA spread along 0.25 ohm per um of strap before the
first via arrays to M8 took it, which alone accounts for some 7 mV under
every bump. M8 came next, carrying the current west from the first VDD
column.

Within 20 um of the worst pin the cells draw 2.79 mW (4.0 mA), 1.4 times
the mean power density of the macro:

==================================================== ======== ======
Cells within 20 um of (10.9, 12.2) um                 mW       Share
==================================================== ======== ======
u_fft                                                 0.962    34%
logic without a unit name, repair and port buffers    0.947    34%
u_ingress                                             0.321    12%
clock entry, trunk and leaf buffers                   0.300    11%
hold buffers                                          0.264     9%
==================================================== ======== ======

The clock root and its buffers draw a ninth of the local current, so moving
them would not have closed the drop.

Fix
---

Two changes, both in commit 5ad3216.

- Each bump is a 16 um pad, as the sign-off configuration has said since the
  feed points were added, and it feeds every strap of its rail under it over
  those 16 um. The map itself (signoff/bump_map.csv) is unchanged.
  scripts/bump_feeds.py writes the feed points from the final layout into
  signoff/meerane_bse.bumps.toml, which the sign-off configuration
  includes, and ``[[rebuilt]]`` holds it equal to the layout.
- M8 and M9 carry no signals, so their straps went from 1.6 um at a 10.8 um
  pitch to 2.0 um, the widest that the deck allows, 1.0 um apart at a 6.0 um
  pitch. Each rail covers a third of both layers, up from 15%, and every pad
  lands on two or three straps of its rail.

Result
------

The changed RTL (commit c23b038) was laid out with this grid and run
through ``signoff run --only power,ir`` (run R4 below)::

  PASS  power        3 of 3 items passed
  FAIL  ir           2 of 3 items passed
          fail pending/drop/VDD: nothing fails under the pending row meerane_bse:ir:drop/VDD: remove the row
  VDD.log: Worstcase IR drop: 4.97e-03 V   Percentage drop  : 0.71 %
  VSS.log: Worstcase IR drop: 4.91e-03 V   Percentage drop  : 0.70 %

The pending row was removed. The same script on R4's layout separates the
two changes and shows the margin against a sparser map, here every other
column and row of bumps (6 of 20, 86.4 by 87.2 um apart):

============================================ ============== =========
VDD feed and grid                            Worst (mV)     Drop
============================================ ============== =========
R3 grid, one square a bump (R3)              23.81          3.40%
R3 grid, 16 um pads                          8.89           1.27%
R4 grid, one square a bump                   8.20           1.17%
R4 grid, 16 um pads (sign-off, R4)           4.97           0.71%
R4 grid, pads, 6 of the 20 bumps             10.09          1.44%
============================================ ============== =========

After the grid change, global routing of R4 ended with no gcell edge short
of tracks (11 edges over the capacity adjusted for the routing reserve, all
with free tracks), and detailed routing with no violation. Sign-off timing
of R4 gave +23.3 ps of setup slack at SS and +7.2 ps of hold at FF, and
scan setup +4,198 ps. The grid is above M7, so it moved no signal
wire directly, but it moved the placement and with it the clock tree.
On R3's synthesis, the new grid together with the new clock wire price
(run E1) gave 308.7 ps of mean core_clk insertion at SS against R3's
311.4 ps, and R4, with the changed RTL, 285.0 ps (runs/clock_insertion.rst).

Either change alone meets 3%. With the R4 grid and pads, no single group of
layers holds more than 1.9 mV (the via stacks, V1 to V8 together). Current
density is not judged, since the ASAP7 technology LEF has no limits.
