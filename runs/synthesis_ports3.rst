Trial synthesis at PORTS = 3
============================

The trial synthesis at ``PORTS`` = 3 sizes the three-port derivative. Its
top, ``meerane_bse_p3``, holds ``meerane_bse`` with ``PORTS`` = 3 as
``u_bse``. The complete RTL was synthesized against the derivative's
functional constraints, at the slow corner with LVT and RVT cells, with
registers kept one to one with the RTL. It ran on the working tree,
before the derivative had a commit. Its reports are in
build/meerane_bse_p3/synth and its netlist is build/meerane_bse_p3/synth.v.
The two-port synthesis of the same RTL (build/meerane_bse/synth) is the
comparison.

Result
------

=============================== ================== ==================
Figure                          ``PORTS`` = 2      ``PORTS`` = 3
=============================== ================== ==================
cells (macros included)         48,332             59,154
registers                       11,189             13,457
clock gates                     190                215
SRAM macros                     5 fakeram7_64x256, 7 fakeram7_64x256,
                                2 fakeram_256x128  2 fakeram_256x128
total area                      17,705.4 um2       22,292.6 um2
standard-cell area              7,366.5 um2        8,918.8 um2
SRAM area (Liberty)             10,338.9 um2       13,373.8 um2
LVT, RVT, SLVT share of cells   17.15%, 82.85%, 0% 17.04%, 82.96%, 0%
setup slack, layout estimate    +2.5 ps            +0.25 ps
setup slack, ideal clocks       -87.1 ps           -81.7 ps
=============================== ================== ==================

The third port adds 10,822 cells (22.4%) and 1,552.3 um2 of standard cells
(21.1%). The clock gates counted are the ICGx2 cells of the netlist. The
ideal-clock figures come before any repair.

The latest path by the layout estimate runs from FFT stage 1 to a twiddle
product (``u_bse.u_fft.gen_stage1[1].sum_real_q[19]`` to
``u_bse.u_fft.gen_twiddle_row[1].gen_twiddle[1].u_twiddle.gen_rotate.real_sin_q[24]``),
logic that ``PORTS`` does not change, and meets the period with 0.25 ps to
spare. In the two-port synthesis it ran from ``u_update.power_new_q[1]``
into the selector, with 2.5 ps to spare. Under ideal clocks the worst path
at both sizes is an accumulator loop, from the reload copy ``first_q`` of
beam 13, port 0, Q to its ``acc_q`` at ``PORTS`` = 3.

The added registers all lie in the accumulators and the update unit. The
register record of the synthesis lists every RTL register except the
divider, which is a cell in the RTL.

=============================== ======= ======= ======================================
Unit                            2 ports 3 ports Added
=============================== ======= ======= ======================================
``u_accum``                     1,415   2,103   640 accumulator bits of port 2, 32
                                                reload copies, 16 comb 1 valid copies
``u_update``                    4,044   5,624   544 snapshot, 512 channel-store slots,
                                                362 in two lanes, 34 beam read, 128
                                                selector entries
other units                     5,729   5,729
=============================== ======= ======= ======================================

The 25 added clock gates are 16 accumulator gates for comb 1, one reload
copy gate for comb 1, two SRAM wrapper gates and two slot gates for port
2's channel stores, and two gates in each of the two new lanes.

Accumulators
------------

``make check-accumulators DESIGN=meerane_bse_p3`` passes on the
synthesized netlist::

    accumulator bits 1920 expected (3 ports x 16 beams x 2 parts x 20 bits)
    registers found  1920 in 96 words
    closed loops     1920 of 1920 through logic alone
    ACCUMULATORS PASS

Floorplan
---------

The floorplan script of the two-port block, run on this netlist, gives::

    synthesis report           22292.6 um2
    standard cells              8918.8 um2
    macro area                 13701.7 um2
    core                     228.96 x 190.08 um (704 rows)
    die                      233.28 x 194.40 um
    starting utilization          52.0 %
    west space                    0.00 um
    pair channel                 25.08 um
    power-store channel          12.54 um
    pairs in the north row   2
    pairs in the east column 1

================================ ======================== ========================
Figure                           ``meerane_bse`` (frozen) ``meerane_bse_p3``
================================ ======================== ========================
die                              209.304 by 174.420 um    233.28 by 194.40 um
core                             630 rows of 3,796 sites  704 rows of 4,240 sites
SRAM footprints                  10,589.5 um2             13,701.7 um2
starting utilization             51.5%                    52.0%
channel-store pairs, north row   2                        2
channel-store pairs, east column 0                        1
================================ ======================== ========================

The two-port utilization is that of this run's two-port synthesis in the
outline frozen at the two-port RTL freeze. The derivative's outline, at
1.200:1, is computed from this run as the specification derives it
(section Three-port derivative).

Port 2's pair stands on the east edge between the beam-power store and
the report buffers. The east column is 188.4 um tall in a core of 190.08
um, so the report buffers come down to 1.37 um above the core's south edge,
and no rows are left below them. Eight SRAM clock pins have rows across
their halo. The clock pin of report buffer 1
(``u_bse.u_est_out.gen_bank[1].u_out_bank.u_macro``, at 214.41, 3.95 um)
faces the 4 um channel between the buffers, and its nearest rows are 22.9
um west, beyond report buffer 0. Its clock gate cannot stand at its pin,
unlike every SRAM gate of the two-port block. The floorplan script was
changed for this: where no rows lie below the east column the report
buffers stay unmirrored, and both clock pins come to the strip of rows
above them, 2.2 and 2.8 um away (commit 39946e8; the floorplan check now
measures this). The ``m_est_*`` pins lie
beside port 2's pair, from 97.3 to 109.7 um, and the report buffers beside
the ``m_beam_*`` pins.

Not checked
-----------

This record covers synthesis, the accumulator check on the synthesized
netlist and the floorplan. Placement, scan stitching, the clock tree,
routing, hold, power, IR drop, the SLVT share after repair, the equivalence
proof and the testbench at ``PORTS`` = 3 (throughput and latency) were not
part of it, so neither the planned size of about 60,000 placed cells nor
the 60 mW limit is checked here. Figures on SRAM paths rest on
the typical-only SRAM view and are estimates.
