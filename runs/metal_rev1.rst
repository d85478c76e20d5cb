Metal revision 1 of the speed grade
===================================

Revision 1 makes the sticky flags of ``STATUS`` write-one-to-clear in
``meerane_bse_1g2`` by a change of the metal and via layers of release
1.7's layout (specification, section Metal revision 1). Every layout here
ran at seven threads, and each rebuilt release 1.7's final DEF
(9aa6f345e8599727) before the revision's stage ran.

Change list
-----------

The patched register unit, synthesized with the speed grade's copy of the
synthesis script, has 49,548 cells and 11,063 registers against release
1.7's 49,492 and 11,059. The functional ECO's cone comparison
(``scripts/eco_diff.py``) between the two synthesized netlists found six
changed sinks (the four flags, the clear level and bit 28's read-multiplexer
gate) and 33 new cells, 4 of them the mask registers, in the library's full
set (``OA331``,
``AO332``, ``AND5`` among them), none of which a spare group holds. The
logic was therefore mapped by hand onto the spare kinds over nets of the
start (``eco/metal_rev1_gates.txt``): 22 gates and the four ``lite_clk``
spare flip-flops. The first assignment, gate by gate in the file's order,
put the two halves of flag 3's clear 37 um apart (04_05 and 02_05), so the
generator now improves the assignment by moves and swaps that shorten the
change's nets. The first list left bit 28's tie-low with no net, and the
tie-high's own start net ``_025935_`` with no pin, so the tie-low now takes
that net over.

``make m1-changes-proof`` applies the list to release 1.7's final netlist
and proves the result against the patched RTL. With the spare flip-flops
under their own names the checker found no partner for them and ended
undecided. With the mask registers' names in the proof's copy it gave
EQUIVALENT in 1 minute. A list whose first flag is kept by mask bit 1 ends
undecided, which the proof takes as a failure (tools/README.rst).

Trial of the logic items
------------------------

Before any routing, the list was written into a copy of the start's DEF
(connections only) and sign-off's logic items ran on it with an ``--out``
of their own::

    PASS  structure    7 of 7 items passed, 48 s
    PASS  equiv        6 of 6 items passed, 112 s
    PASS  frozen       17 of 17 items passed, 138 s
    PASS  rtl          7 of 7 items passed

Sign-off's equiv and rtl items paired the spare flip-flops with the mask
registers by their own handling of renamed registers, so no instance takes
a register's name and the frozen item counts no rename. No ``except`` entry
and no listing were needed. The structure item counts the bit-28 tie-low's
unread net as it counted the tie-high's in release 1.7.

The stage
---------

The reconnect step released 28 cells and 6 nets from their untouchable
mark, moved 78 pins and marked them again, and found no other spare or
revision pin changed. The routing session held 62,274 nets with 1,020,532
shapes as special wiring and routed the change's 44 nets. The first route
on M2 to M5 put a new wire inside the doubled spacing of ``lite_clk``'s
trunk, which the router no longer saw once the trunk was special wiring;
the final step caught it. Each shape of a clock net is now ringed by an
obstruction as wide as the extra spacing (3,048 of them), and the route is
clean. Routing on M2 to M7 used M6; M2 to M5 was kept, since the removed
wiring of the joined nets already reached M5. The whole stage takes about
40 seconds::

    metal eco: 78 pins reconnected, 44 nets changed (22 new, 0 emptied and removed), 21 wired nets unrouted up to M5, 28 cells and 6 nets released and marked again
    held nets: 62274 equal to the start, 44 change nets
    change wiring: new up to M5 (M1 M2 M3 M4 M5), removed up to M5 (M1 M2 M3 M4 M5)
    metal eco final: 0 DRC violations, 0 places inside a non-default rule's spacing, 0 wiring faults, 0 antenna violations, 1005 dont_touch marks

The layout tool's timing of the final database, through every change net
(``reports/metal_eco.timing.rpt``), gave at least +213.1 ps of setup at SS,
from ``s_axil_awaddr[1]`` to mask bit 2, and +36.0 ps of hold at FF, from
``s_axil_wdata[3]`` to mask bit 3. The ``lite_clk`` mask reaches the
``core_clk`` flags with +427.4 ps of setup at SS and +71.6 ps of hold at
FF. The clock report moved by 0.1 ps at most.

Runs
----

MR1 ran ``make m1-signoff THREADS=7`` in the working tree at f3f6832 with
its documents not yet written. Every item passed but ``record``, which only
a ``--record`` run can pass::

    SIGNOFF FAIL meerane_bse_1g2_m1 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

A first start of MR2 on e6953fe was stopped ten minutes in, once the
project's own proof of the final netlist (``make equiv-final``), run on
MR1's layout, was seen to need the mask registers' names as the change
list's proof does. The proof now reads a named copy and passed on MR1's
layout, as did every other script that ``make signoff`` runs.

MR2 ran ``make m1-signoff SIGNOFF_ARGS=--record THREADS=7`` on a clean clone
of a6e2fc3::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS meerane_bse_1g2_m1: 30 passed; not applicable: antenna, levels, faults, record

Its final DEF has the SHA-256 prefix 0f55d7c35062cd38, as MR1's had. Every
project script that ``make signoff`` runs passed, and so did the revision's
checks. ``make m1-signoff`` at a6e2fc3 then ran ``make released-digests``,
which failed because that clone had built the speed grade alone and none of
the other released views, so the target now runs apart from the revision's
checks, in the release checkout.

MR3 ran ``make m1-signoff SIGNOFF_ARGS=--release THREADS=7`` on a clean
clone of the release commit 37dfbd2, after the speed grade's release run G9
in the same checkout::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS meerane_bse_1g2_m1: 31 passed; not applicable: antenna, levels, faults

Its final DEF equals MR2's (0f55d7c35062cd38), and G9's equals G7's
(9aa6f345e8599727).

The other four configurations were signed off with ``--release`` in the
same checkout, and each rebuilt its released final DEF byte for byte::

    SIGNOFF PASS meerane_bse_1g2: 30 passed; not applicable: frozen, antenna, levels, faults      (G9, 9aa6f345e8599727)
    SIGNOFF PASS meerane_bse_p3: 30 passed; not applicable: frozen, antenna, levels, faults       (D10, 6f5c814ca44e27f1)
    SIGNOFF PASS meerane_bse: 30 passed; not applicable: frozen, antenna, levels, faults          (R23, d94bcd75437a4903)
    SIGNOFF PASS meerane_bse_p3_r16: 31 passed; not applicable: antenna, levels, faults           (F6, eb0116fee4b0d2b3)

Each gave record 16 of 16. In the same checkout ``make released-digests``
and its failing case passed, with release 1.7's speed-grade DEF and views
among the released ones, and so did ``make grade-checks``,
``grade-units-proof`` and its failing case, ``m1-overflow`` (release 1.7
9 edges, revision 1 3) and ``m1-picture``, whose picture equals the one in
doc/metal_rev1.png before reduction. Every project script of ``make
signoff`` and every revision check passed in MR3.

In the same checkout R23, the two-port block's release run, was first
started beside G9 and D10 while MR2 still ran in another clone. With four
sign-off runs at once the machine ran out of memory and the kernel ended
R23's sign-off during its placement item; the layout and views it had
written were complete. R23's sign-off was started again from those files
once MR3's had ended, and the other runs were not touched.

============================================ ================== ==================
Figure                                       G7 (release 1.7)   MR2
============================================ ================== ==================
setup at SS / TT / FF (ps)                   +23.1 / +234.0 /   +23.1 / +234.4 /
                                             +291.6             +291.9
hold at SS / TT / FF (ps)                    +22.7 / +12.2 /    +22.7 / +12.2 /
                                             +7.3               +7.3
scan setup at SS (ps)                        +3,313.3           +3,313.0
core_clk mean, max, skew at SS (ps)          240.7, 248.8, 42.3 240.7, 248.8, 42.3
port-register skew SS / FF (ps)              33.6 / 22.2        33.6 / 22.2
power at TT (mW)                             45.50              45.50
IR drop VDD / VSS                            0.74% / 0.67%      0.74% / 0.67%
cells added, removed, moved, resized         (new layout)       0, 0, 0, 0
nets rerouted                                (new layout)       43
overflow routed again from scratch           9 edges            3 edges
coverage, mutants                            100/100, 100/85    100/100, 100/90
============================================ ================== ==================

The 44th net of the list, ``_025935_``, has no wiring in either layout,
which is why sign-off counts 43 rerouted. TT and FF setup moved by under
half a picosecond, on paths that the joined reset and strobe nets touch.

Mutants. The draw on the patched RTL left control mutants 98 and 99, in
logic that revision 1 does not change (doc/verification.rst).

Masks. ``make m1-mask-list`` on release 1.7's and MR2's GDS:

    mask list: PASS, 8 layers changed (V1 254 shapes, M2 191, V2 231, M3 213, V3 202, M4 203, V4 253, M5 117)

with 487,191 placed cells on each side and none moved, added, removed or
swapped. ``make m1-mask-list-test`` rejected a copy of release 1.7's GDS
with ``spare_00_00_inv0`` moved by one site:
``FAIL: cell spare_00_00_inv0 (INVx1_ASAP7_75t_R) moved by (0.054, 0.000) um``.

Spares. ``make m1-spares`` passed on the final layout with the change
list's 78 connections, 1,611 inputs of the spares left on their tie nets,
and every spare flip-flop on its tree; ``m1-spares-test`` rejected its 8
damaged cases.

CI. ``.ci/run`` with an empty HOME on a clean clone of 5d2fc0c, with the
release checkout's last checks running beside it for its first minutes::

    45 passed, 0 failed

in 1,661 s, of which the revision's steps (its lock, design and bench
items, the mask list's cases, release 1.7's speed grade laid out to its
final DEF and checked, the change list, the stage and the spare check with
its failing cases) are the last eight.

Not run or not checked: the new paths' hold rests on the layout's and
sign-off's static timing, with no gate-level simulation with delays; the
lite-to-core mask paths were not traced beyond their slack; no second
revision was rehearsed on the spares left.
