Pins on the top's tracks
========================

The integration notes place three of the four instances mirrored (MY, MX
and R180), so that every clock pin faces the spine end. Release 1.0 had its
west and east pins on M4 and M6 and its north and south pins on M5 and M7.
The tracks of M4 and M5 start 12 nm from the origin at a step of 48 nm, and
those of M6 and M7 16 nm from it at 64 nm. A mirror turns a pin at c into
origin + size - c, so a mirrored instance puts its M4 pins on the top's
tracks only with its origin at 2 * 12 - size modulo 48 and its M6 pins only
at 2 * 16 - size modulo 64. The two conditions differ by 8 nm modulo 16,
whatever the size, so no origin meets both, and some pins of each mirrored
instance would have stood 8 nm or more off the top's tracks.

The new check (scripts/check_pin_tracks.py, tests/README.rst) on the final
DEF of run R8, which rebuilt release 1.0's layout from the same RTL,
constraints and flow::

    PASS R0: every pin on track with the origin at x = 0 + k * 192 and y = 0 + k * 192 (database units)
    FAIL MX: no origin puts every pin on track along y; the layers want 12 mod 64, 36 mod 48
    FAIL MY: no origin puts every pin on track along x; the layers want 8 mod 64, 0 mod 48
    FAIL R180: no origin puts every pin on track along x; the layers want 8 mod 64, 0 mod 48
    PIN TRACKS FAIL

Fix
---

The floorplan now places the pins on one layer a direction, M4 on the west
and east edges and M5 on the north and south edges (commit 353e125). The
pin sides and their order are unchanged. The abstract states
``SYMMETRY X Y`` from commit 07ab8f8 on.

Run R9 cloned commit 353e125 into an empty folder and ran ``make signoff``
with eight threads and ``SIGNOFF_ARGS=--record``. It rebuilt every stage,
ran the sign-off command, proved the final netlist equal to the RTL and ran
every project script. runs/signoff.csv holds its figures::

    PASS  slack        36 of 36 items passed, 244 s
    PASS  routing      6 of 6 items passed, 1198 s
    PASS  ir           2 of 2 items passed, 1318 s
    PASS  drc          3 of 3 items passed, 1480 s
    PASS  mutants      2 of 2 items passed, 1583 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS meerane_bse: 29 passed; not applicable: frozen, antenna, levels, faults, record

and from the pin check on its final DEF::

    PASS R0: every pin on track with the origin at x = 0 + k * 48 and y = 0 + k * 48 (database units)
    PASS MX: every pin on track with the origin at x = 0 + k * 48 and y = 36 + k * 48 (database units)
    PASS MY: every pin on track with the origin at x = 0 + k * 48 and y = 0 + k * 48 (database units)
    PASS R180: every pin on track with the origin at x = 0 + k * 48 and y = 36 + k * 48 (database units)
    PIN TRACKS PASS

Before and after
----------------

=================================== ======================== ========================
Figure                              R8 (47cabb6, 1.0 pins)   R9 (353e125)
=================================== ======================== ========================
pins on track in MX, MY and R180    no                       yes
setup slack at SS                   +23.3 ps                 +28.8 ps
hold slack at FF                    +7.2 ps                  +7.5 ps
scan setup slack at SS              +4,198 ps                +3,986 ps
core_clk insertion at SS, routed    279.3 to 291.5 ps        267.9 to 280.7 ps
core_clk skew at SS and FF          12.2 and 12.6 ps         12.8 and 12.2 ps
core_clk mean, estimate and routed  281.3 and 285.0 ps       272.2 and 275.8 ps
global route, first routes          7,330 edges over         7,811 edges over
global route, final                 11 edges over the        13 edges over the
                                    adjusted capacity        adjusted capacity
placed cells                        55,696                   56,449
hold buffers                        3,632                    4,135
SLVT share                          5.65%                    6.91%
wire length                         394,612 um               398,833 um
static drop, VDD                    0.71% (4.97 mV)          0.73% (5.11 mV)
static drop, VSS                    0.70%                    0.80% (5.60 mV)
power at TT                         71.4 mW                  71.6 mW
mutants, all and control            93.3% and 80%            93.3% and 80%
=================================== ======================== ========================

All edges over the adjusted capacity in the final global route have free
tracks, and the router finished with no violation. The tree came out 9 ps
earlier at SS and the layout took 503 more hold buffers. Both follow from a
placement that starts from other pin positions.

Release 1.1
-----------

Release 1.1 is commit 9702c43, which holds R9's record and runs/signoff.csv
and adds ``SYMMETRY X Y`` to the abstract. Its release run R10 cloned that
commit into an empty folder and ran ``make signoff`` with eight threads and
``SIGNOFF_ARGS=--release``::

    PASS  slack        36 of 36 items passed, 303 s
    PASS  drc          3 of 3 items passed, 1502 s
    PASS  mutants      2 of 2 items passed, 1602 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS meerane_bse: 30 passed; not applicable: frozen, antenna, levels, faults

Every project script that followed passed::

    PASS abstract and GDS: outline, 782 signal pins and 2 supplies agree with the DEF within 1 nm, obstructions cover M1-M7
    PASS ss: 1550 figures, at most 2 ps optimistic and 25 ps pessimistic at the ports, 2 ps on the clocks
    PASS ff: 1550 figures, at most 2 ps optimistic and 25 ps pessimistic at the ports, 2 ps on the clocks
    PASSED clock estimate correlation (0 failed)
    SCAN SHIFT PASS: 8 chains, 5852 shift cycles
    netlist: POWER ON PASS: 12 outputs known and idle over 73 samples
    PASS SLVT share 6.91% of standard cells (L 8756, R 43794, SL 3899), limit 28%
    PIN TRACKS PASS
    closed loops     1280 of 1280 through logic alone
    ACCUMULATORS PASS
    PASSED placement checks on build/meerane_bse/placed.def (0 failed)

and the equivalence proof of the final netlist with the RTL passed before
them. R10's final DEF is the same file as R9's (SHA-256 beginning
53128fab8f80810e), and its LEF states ``SYMMETRY X Y``. A CI run from a
fresh clone of 9702c43 with four threads and an empty HOME ended
``12 passed, 0 failed``.

What was not run
----------------

No instance was placed in a top in any orientation, so the pins were not
routed to from outside. The check takes the top's tracks to be the
platform's own, counted from the top's origin. A top with other track
offsets must place its instances by its own grid.
