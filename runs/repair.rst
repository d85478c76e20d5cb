Repair of the history clear and the estimate reader
===================================================

Two faults sat in units that every configuration shares. A ``RESTART`` or a
change of subband size raised the history clear at the head of the beat
pipeline, and the update unit applied it as soon as it was idle, so a
subband that closed before the clear but was still in the pipeline was
accepted after it and kept its flag, and a busy update unit held the clear
back for a whole run of subbands (specification, section Subband update).
The estimate reader dropped a fetched word that met a full skid buffer and
read it again, which cost two cycles after every stall (section Estimate
report). Both are repaired in the RTL, and the five configurations are laid
out again from it. Every layout here ran at seven threads.

RTL
---

The clear now passes seven more registers beside the beat pipeline and
reaches the update unit on edge R + 8, where R is the edge on which it is
raised. A subband whose last beat is sampled on edge S is accepted on
S + 8, so every subband that closed before the clear is accepted before it.
A clear that finds a subband in process waits for that subband's last step.

The first repair of the reader (a793f2e) kept every requested word in a
three-word queue, with requests counted in a register. It passed the bench,
but its synthesis stopped the derivative's floorplan (run D11)::

    Error: floorplan.tcl, 78 floorplan: synthesis needs 706 rows of 4252 sites,
    more than the frozen outline of 704 of 4240

and put the speed grade at 52.1% against its bar of 52%. The queue took
about 100 um2. The second repair (3bcb995) keeps the one-word skid buffer
and holds a word that meets it full at the bank's output, whose next read
waits in the bank's address registers. No word is read twice, so the
sixteen re-read address registers go. Synthesis of the three tops, with the
same tools before and after the repair:

==================== ============== ============== ============== ==============
Figure               Two-port,      Two-port,      Derivative,    Speed grade,
                     before         repaired       repaired       repaired
==================== ============== ============== ============== ==============
cells                48,332         49,199         59,281         49,602
registers            11,189         11,180         13,448         11,050
standard-cell area   7,366.5 um2    7,447.9 um2    8,937.1 um2    7,476.3 um2
starting utilization 51.5%          51.7%          52.02%         51.81%
==================== ============== ============== ============== ==============

Before the repair the derivative had 59,154 cells and 8,918.8 um2, and the
speed grade 49,492 cells. The record runs' own synthesis counts differ by a
few cells from these (49,192, 59,272 and 49,595). The derivative's figure is 0.02 point over the
52% at which its outline was sized, and fits the frozen 704 rows.

Bench
-----

The bench gained the cases of the faults and a check that fails whenever
``m_est_tvalid`` is low on an edge with ``m_est_tready`` high inside a
report (doc/verification.rst). The first record runs (2a06e59) stopped at
sign-off's design item::

    FAIL  design       13 of 14 items passed, 90 s
            fail bench/runs: 14 runs (at most 12)

The ECO's bench already has twelve runs, so the cases became phases of
``config`` and ``overflow`` (2ec3080), and every bench keeps its count of
runs.

Pins
----

The first layouts of the repaired RTL (runs R24 and D12) closed, but the
pin placer, which spreads pins by the netlist's connections, moved the 121
beam-stream pins of the two-port block along the east edge and 28 of the
derivative's, which ``make grade-pins`` found against release 1.3's table. The speed grade already placed its pins
from that table. The two-port block and the derivative now do the same,
from tables written from release 1.3's and release 1.4's final DEFs
(56dd9b9). The speed grade's final DEF is the same file with the table read
by the released flow (94e0b9ac2c96ca52).

ECO of the derivative and revision 1
------------------------------------

The ECO's netlist difference is the one of release 1.5: 15 read-data gates
removed, 729 cells and 98 flip-flops added. Its stage also removes the
inverters that fed only those gates, 12 on the derivative with its table
pins, and the frozen table lists them by their new names.

Revision 1's gate list names nets of the start. Each start net and gate was
traced from the same named registers, port buffers and tie cells in release
1.7's and in the repaired final netlist, and each pair's cone was compared
by random simulation (2,000 of 2,000 vectors agreeing; a wrong pair
disagreed). The flag logic keeps its four ``AO32`` gates on
``clear_pulse``'s ``QN``, and the list's logic is unchanged.

========================= ============= ==========================================
Release 1.7               Repaired      Net or gate
========================= ============= ==========================================
``_021160_``              ``_029143_``  word above ``STATUS`` (write error decode)
``_021154_``              ``_029138_``  no register write
``net2635``               ``net2657``   ``s_axil_awaddr[4]`` after its input buffer
``net2669``               ``net2691``   ``s_axil_wstrb[0]`` after its input buffer
``net794``                ``net742``    ``lite_reset`` inverted
``net5354``               ``net4588``   ``CLEAR_STATUS`` level's next value, after
                                        its hold buffer
``net2644`` to            ``net2666``,  ``s_axil_wdata[3:0]`` after their input
``net2662``               ``net2677``,  buffers
                          ``net2683``,
                          ``net2684``
``_011005_``              ``_010997_``  ``clear_pulse``'s ``QN``
``_025935_``              ``_030137_``  bit 28's tie-high output, unread
``_077057_`` to           ``_080480_``  ``AO32`` gates of the four flags
``_077060_``              to
                          ``_080483_``
========================= ============= ==========================================

The fresh change list takes the same 26 spares, 78 pins and 44 nets, with
551.3 um of half-perimeter against 557.8 um on release 1.7's base.

Layouts and sign-off
--------------------

The speed grade's working-tree layout G10 ran sign-off's logic, layout and
timing items with an ``--out`` of their own before the bench was final: 18
checks passed, setup +27.8 ps at SS and hold +7.5 ps at FF, and the goals
failed only for the figures of the checks left out. Run MR4 redid
revision 1 on G10's layout in a worktree (``m1-change-list``,
``m1-layout``, ``m1-checks``, all passed).

The record runs each ran the whole ``make signoff`` with ``--record`` from
a clean clone at seven threads, two or three at a time, with the project's
own checks; the ECO and revision 1 ran after their bases in the same clone.
G11 and MR5 ran at 2ec3080, the others at 56dd9b9, whose files for the
speed grade's layout differ from 2ec3080's only in where the pin table is
read, and the speed grade's final DEF is the same file at both::

    SIGNOFF PASS meerane_bse: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF PASS meerane_bse_p3: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF PASS meerane_bse_p3_r16: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS meerane_bse_1g2: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF PASS meerane_bse_1g2_m1: 29 passed; not applicable: lock, antenna, levels, faults, record

============================== ========== ========== ========== ========== ==========
Figure                         R26        D14        F9         G11        MR5
============================== ========== ========== ========== ========== ==========
setup slack at SS              +19.1 ps   +23.4 ps   +13.1 ps   +27.8 ps   +27.8 ps
hold slack at FF               +7.1 ps    +8.7 ps    +5.3 ps    +7.5 ps    +7.5 ps
power at TT                    43.77 mW   55.02 mW   55.19 mW   45.42 mW   45.42 mW
core_clk insertion, SS mean    240.1 ps   298.8 ps   299.0 ps   238.0 ps   as G11
port register skew, SS         38.8 ps    39.2 ps    39.4 ps    32.3 ps    32.3 ps
hold-repair cells              1,318      1,094      1,168      1,432      as G11
placed cells                   53,637     65,880     66,708     54,894     54,894
final DEF                      95e2dca0   e52cedfe   1c36e62e   94e0b9ac   cf3addfb
============================== ========== ========== ========== ========== ==========

The ECO's first sign-off, at seven threads beside two other sign-off runs, was
ended by the kernel for want of memory after its design item; it was
started again on the same layout with four threads and passed. The ECO
lost 10.3 ps of setup slack against its base D14 and holds +5.3 ps at FF
(scan and func), against +6.9 ps in release 1.5.

Against release 1.8 the two-port block lost 4.5 ps of setup slack (R13:
+23.6 ps) and the derivative 4.0 ps (D5: +27.4 ps), and the speed grade
gained 4.7 ps (G7: +23.1 ps); hold stayed between +7.1 and +8.7 ps at FF.
Power rose by 0.47 mW in the two-port block and fell by 0.16 mW in the
derivative and 0.08 mW in the speed grade. The two-port block's layout is
that of a changed netlist under the same settings, so these moves are of
the size that earlier releases saw between layouts of one RTL, and no cause
was traced path by path.

Release runs
------------

Four configurations were signed off again with ``--release`` from one
clean clone of 3d5be9a, whose files for their layouts and checks are those
of the release commit, with the layouts at seven threads::

    SIGNOFF PASS meerane_bse_1g2: 29 passed; not applicable: lock, frozen, antenna, levels, faults     (G12)
    SIGNOFF PASS meerane_bse: 29 passed; not applicable: lock, frozen, antenna, levels, faults         (R27)
    SIGNOFF PASS meerane_bse_p3: 30 passed; not applicable: frozen, antenna, levels, faults            (D15)
    SIGNOFF PASS meerane_bse_1g2_m1: 31 passed; not applicable: antenna, levels, faults               (MR6)

Each passed its record item (16 of 16) and rebuilt its record run's final
DEF byte for byte. The clone's path did not reach the lock at first, so G12
and R27 list the lock as not applicable; the lock item passed on the same
clone afterwards (``signoff run ... --only lock``), and D15 and MR6 checked
it. Every project script of ``make signoff`` passed in each of the four,
MR6's ``m1-checks`` among them, and R27 was followed by ``make grade-checks
DESIGN=meerane_bse_1g2``, which passed. D15's first start was stopped by a watchdog of free memory before
its sign-off began; its layout stood and its sign-off ran again at four
threads. Revision 1's run MR6 followed G12 in the same clone, pulled
forward to 6fdd9f3 for MR5's record rows. The ECO's release run would have
started after D15 and ended after this session's time, so it was not made,
and F9 is the ECO's sign-off of release 1.9.

Not run or not checked
----------------------

- The two-port block's, the derivative's and the ECO's final layouts were
  not routed again from scratch for their overflow.
- The ECO's own timing of the pilot broadcast (run record "Functional ECO
  of the derivative") was not measured again.
- The history cases cover three of the five ``RESTART`` offsets of the
  filed case, and two timing checks of the bench were seen to fail only on
  altered copies of it (doc/verification.rst).
- CI was not run on this machine for the release commit; its steps are
  among those that the record runs passed.
