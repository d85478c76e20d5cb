Speed grade at 1.2 GHz
======================

``meerane_bse_1g2`` is the two-port block closed at 833 ps at SS with the
function, ports, pins, outline and power budget of ``meerane_bse``
(specification, section Speed grade). Every run below used the speed
grade's copies of the sources and flow in its build folder, and the
released configurations' files were not edited. The layouts of G1 to G3
ran at eight threads in the working tree, and G4 and G5 at seven threads
from clean checkouts.

Timing study of the unchanged RTL
---------------------------------

Synthesized at 833 ps, the unchanged RTL took 17,869.6 um2 against
17,705.4 um2 at 889 ps, a starting utilization of 51.97% against the bar
of 52%. Synthesis reported::

    [FLOW-040] 49927 cells, 11189 of them registers, area 17869.6; the clock of 833 ps is met with
    19 ps to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)

Placed with ideal clocks, its worst setup slack at SS was +29.4 ps, in the
pilot generator (``n_id_q`` to ``product_q``), and FFT stage 2 followed at
+30.4 ps. The accumulator loop had +105.2 ps from register to register.
The table by group is in the specification (section Speed grade, Timing
study). The deficit that the plan derived from the two-port block's slack
at 889 ps, 32.4 ps on the worst path, did not appear, because synthesis at
833 ps sized the paths for the shorter period.

G1: the scan tail moved a functional inverter
---------------------------------------------

The first routed layout (G1) failed sign-off's equiv, rtl and gatesim
groups and its power and drop runs::

    FAIL  equiv        5 of 6 items passed, 232 s
            fail outputs: 2 of 293 outputs differ from the synthesised netlist: m_beam_tvalid, m_beam_tdata[64]
    FAIL  gatesim      10 of 20 items passed, 1002 s
            fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: MISMATCH
            edge 3239: beam word due on edge 3239 (subband 0) did not appear

The placed netlist was proved equal to the RTL, and the final one was not,
so the fault lay between placement and the end of the flow. In the placed
netlist the inverter ``_061412_`` reads ``m_beam_tvalid``'s register and
drives the output buffer, and setup repair had hung ``scan_out[7]`` behind
a second inverter on that inverter's output. After the clock tree the flow
stitches the chains again by clock leaf, and its procedure for a chain's
tail takes the first repeater on the way from the last flip-flop to
``scan_out``. It took ``_061412_`` and connected it to the new last
flip-flop, so ``m_beam_tvalid`` came from a scan neighbour; chain 6 did the
same to ``m_beam_tdata[64]``. The speed grade's tail procedure
(grade/scan.tcl) keeps the path but cuts it after the last net that serves
anything else::

    scan: scan_out[6] taken from rebuffer3353, behind a repeater shared with functional loads
    scan: scan_out[7] taken from rebuffer3318, behind a repeater shared with functional loads

The released flow keeps its procedure, because its files are not edited.
Its three releases are not affected, since their final netlists are proved
equal to their RTL, but a change that moves setup repair could meet the
same fault there.

G2: sign-off of the unchanged RTL
---------------------------------

With the new tail, the final netlist of the unchanged RTL was proved equal
to the RTL, and sign-off without ``--record`` passed every check but the
record, which had no row yet::

    SIGNOFF FAIL meerane_bse_1g2 (not signed off): 29 passed; failed: record; ...

Setup at SS was +22.6 ps, from the antenna input registers into FFT stage
1, and hold at FF +7.2 ps; power 45.51 mW at TT.

G3 and G4: the changed units, first signed off
----------------------------------------------

The twiddle unit and the pilot generator were changed (specification,
section Speed grade, RTL changes) after 19 trial syntheses and placements,
11 of them routed. Synthesis of commit 5ca9935::

    [FLOW-040] 49835 cells, 11059 of them registers, area 17839.6; the clock of 833 ps is met with
    26 ps to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)

G3 signed off that layout in the working tree with ``--record``:
``SIGNOFF PASS meerane_bse_1g2: 29 passed``, setup at SS +35.5 ps and hold
at FF +8.4 ps. Its row was not kept. Edits to grade/grade.mk during the
run made the project scripts that ``make signoff`` runs after the command
rebuild the layout, so they would have read another database than sign-off
had. G4 repeated the run from a clean checkout of commit 8fe4f1e at seven
threads and gave the same figures and the same final DEF as the working
tree at seven threads (SHA-256 beginning 10c892768c6cad3a).

G4 failed the abstract comparison, which its views made possible for the
first time::

    FAIL pin m_beam_tdata[34] M4 RECT 209.22 45.12 209.304 45.144 in meerane_bse, 209.22 50.496 209.304 50.52 in meerane_bse_1g2

Each stream's pins kept their edge and range, but the pin placer orders
pins by the netlist's connections, and the speed grade's netlist differs
from the two-port block's. The flow copy now places every signal pin from a
table written from release 1.3's final DEF (grade/pins.txt, ``make
grade-pins``), and the layout log reads ``pins: 782 signal pins placed at
the two-port block's places``. G4's row was not kept either.

G5: the record run
------------------

G5 ran ``make signoff DESIGN=meerane_bse_1g2 SIGNOFF_ARGS=--record
THREADS=7`` on a clean checkout of commit e81722d and ended::

    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed, 1229 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS meerane_bse_1g2: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its final DEF (SHA-256 beginning 674f6877e403d2b8) is the one that the
working tree built at seven threads from the same commit, and the project
scripts ran there on it: the proof of the final netlist (EQUIVALENT), the
clock checks routed and extracted, the views read back (1,550 figures at
SS and at FF within 2 ps optimistic and 25 ps pessimistic), scan shift,
power-on, the outline and pins, 1,280 of 1,280 accumulator bits, the
floorplan check, the hold table and every target of ``make grade-checks``.

=================================== ============ ============ ============
Figure                              G2           G5           Limit
=================================== ============ ============ ============
setup at SS                         +22.6 ps     +22.5 ps     0
setup at TT / FF                    +239.5 /     +235.9 /     0
                                    +293.6 ps    +292.0 ps
hold at SS / TT / FF                +23.9 /      +22.6 /      0
                                    +13.4 /      +11.2 /
                                    +7.2 ps      +7.3 ps
scan setup at SS                                 +3,973.5 ps  0
port registers from the mean, SS    33.7 ps      31.7 ps      41.65 ps
power at TT, workload at 833 ps     45.51 mW     44.93 mW     48 mW
static drop VDD / VSS               0.69%        0.78% /      3%
                                                 0.81%
cells synthesized / placed          49,920 /     49,828 /     100,000
                                    55,243       54,895
registers                           11,189       11,059
hold cells                          2,140        1,373
SLVT share                          6.48%        6.27%        28%
starting utilization                51.97%       51.88%       52%
=================================== ============ ============ ============

Cells are as sign-off counts them. The speed grade's final layout, routed
again from scratch by ``make grade-overflow``, has no global-route overflow,
like the two-port block's. The routing stage's global route, after the
repair on its global routes, left 5 tracks on 5 edges over the adjusted
capacity, each edge with free tracks, at the mouths of the pin channels of
the north SRAM row (near x = 37 and x = 132 um), where the two-port block's
own route leaves 2. Detailed routing ends with no violation. A change of the
channels or of the macro placement to clear them was not made.

Release 1.6
-----------

A clean checkout of commit 7a09909 ran, at seven threads, ``make signoff
SIGNOFF_ARGS=--release`` for ``meerane_bse_1g2`` (G6) and
``meerane_bse_p3`` (D8) side by side, then for ``meerane_bse`` (R21) and
``make eco-signoff SIGNOFF_ARGS=--release`` (F4) side by side::

    SIGNOFF PASS meerane_bse_1g2: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS meerane_bse_p3: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS meerane_bse: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS meerane_bse_p3_r16: 31 passed; not applicable: antenna, levels, faults

Each record check passed 16 of 16. G6 rebuilt G5's final DEF (674f6877e403d2b8),
R21 and D8 rebuilt the synthesized netlists of releases 1.3 and 1.4
(d9007b43fd8cb972, 9aac62ba6d229883), and ``make released-digests`` passed
on the final DEFs of R13, D5 and F2 (d94bcd75437a4903, 6f5c814ca44e27f1,
eb0116fee4b0d2b3). Every project script that ``make signoff`` runs passed
for each, and ``make grade-checks``, ``grade-pins``,
``grade-units-proof``, ``grade-units-proof-test`` and ``grade-overflow``
passed in the same checkout. G6, D8, R21 and F4 took 37, 42, 35 and 43 minutes.

CI (``bash .ci/run`` with an empty HOME, six threads, clean clone of commit
e419318) ran the speed grade's file list, lock, design and bench items,
synthesis, placement, starting utilization, placed equivalence, early
sign-off and floorplan and accumulator checks after those of the released
configurations, and ended ``33 passed, 0 failed`` in 1,235 s.
