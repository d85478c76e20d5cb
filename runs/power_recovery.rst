Power recovery
==============

Release 1.1 drew 71.6 mW at TT on the testbench's sustained workload, and
the limits now set a goal of at most 48 mW for one instance. 21 mW of that
figure are the 3 mW that the limits add for each of the seven SRAMs, so
the block's own part had to fall from 50.6 mW to 27 mW or less at the same
clock, outline and bars.

Each step was measured with the sign-off command's power and IR groups on
the routed design (``signoff run signoff/meerane_bse.toml --only power,ir``,
with an output folder of its own), and sorted by unit and cell class with
scripts/power_table.py. The runs are named W0 to W2. SRAM figures rest on
the macros' typical-only Liberty view and are estimates.

W0: release 1.1
---------------

W0 ran on the layout of release 1.1 (final DEF of runs R9 and R10, SHA-256
beginning 53128fab8f80810e)::

    PASS  power        3 of 3 items passed, 418 s
    PASS  ir           2 of 2 items passed, 734 s
    figures: power_mw=71.625

The SRAMs drew 22.09 mW from their Liberty, 21.18 mW of it internal power
at the clock pin: 1.345 pJ on every edge, 3.03 mW a macro, while the
workload's activity has ``ce_in`` high in 1.03% (channel and beam-power
stores) and 1.9% to 2.0% (report banks) of the cycles. No SRAM clock was
gated. Of the 11,189 flip-flops, 10,606 sat behind one of the 170 clock
gates, but the gates of the FFT, the input register and the control stages
open on every beat, and the workload keeps the input busy in 98% of its
cycles. The FFT alone drew 15.5 mW.

Diagnosis. Three kinds of work were read by nothing. At ``PORTS`` = 2 the
accumulators use comb 0 alone, so the FFT computed every comb 1 beat of a
DMRS symbol for no reader, a sixth of all its beats. On a data symbol the
crossbar reads four of the 16 beams, yet the whole beam register loaded on
every beat, and the despreader's adders followed it. The despreader loaded
on comb 1 beats too, and the accumulators' reload and sign copies, clocked
on every cycle, kept the adders switching on data symbols.

W1: the RTL change
------------------

The fix is in the specification (sections Power and RTL freeze): SRAM
clocks gated by their registered ``ce``, the FFT held on comb 1 beats of DMRS
symbols, one gate for each beam of the beam register loading only the beams
that are read, and the despreader and the reload and sign copies loading
only with comb 0. W1 ran on a layout of that RTL without the later hold of
the FFT on unsent data symbols, which the workload does not exercise
because it sends every data symbol. Its layout lost the SRAM clock lead
(hold repair put 2,957 cells ahead of SRAM inputs, 7,178 in all)::

    PASS  power        3 of 3 items passed, 648 s
    PASS  ir           2 of 2 items passed, 1212 s
    figures: power_mw=43.721

W2: the layout change
---------------------

The SRAM clock lead is now set at the macro pin behind its gate, and every
clock gate is placed at the middle of the clock pins that it drives
(commit 5739078). W2 is the power group of run R11, the clean-checkout
sign-off of that commit with ``--record``::

    PASS  power        3 of 3 items passed, 1170 s
    PASS  goals        9 of 9 items passed, 0 s
    figures: ... power_mw=44.409 ...
    SIGNOFF PASS meerane_bse: 29 passed; not applicable: frozen, antenna, levels, faults, record

The lead came to 32 to 47 ps at SS and 16 to 25 ps at FF in the layout's
own report, and the core_clk mean insertion rose from 228 ps in W1's
layout to 265 ps, so the clock tree buffers took 0.75 mW more. Hold repair
put 4,460 cells in, 2,036 of them ahead of SRAM inputs, against 7,178 and
2,957 in W1 (6,237 and 8,884 in the final layouts, after the last
repairs). The SRAM inputs switch only when the stores are written, so
those cells draw little.

The lead was chosen from layouts of the same RTL at four threads, judged
on the layout's own clock and timing reports:

======================== =============== =============== ===============
Lead asked               45 ps (R11)     55 ps           75 ps
======================== =============== =============== ===============
SRAM lead at SS          32 to 47 ps     40 to 65 ps     67 to 86 ps
SRAM lead at FF          16 to 25 ps     23 to 34 ps     40 to 52 ps
core_clk mean at SS      265 ps          280 ps          338 ps
hold cells, final        6,237           4,962           4,547
worst setup SS, hold FF  +23.8, +7.6 ps  +20.8, +7.3 ps  +18.7, +7.4 ps
======================== =============== =============== ===============

At 75 ps the insertion comes within 4 ps of its 350 ps limit and the
tree's estimate misses the extracted figure by 10.1 ps, over the 10 ps
that the clock check allows. Asked for 60 ps or more, the tree builder
adds a level to the whole tree. 55 ps would save about 1,300 hold cells
for 15 ps more insertion; it was found after R11 had been recorded at 45
ps and was not taken into the release. The lead at FF stays at about half
the lead at SS because six of the seven SRAM gates stand outside their
pin channels, which hold no rows, 23 to 49 um from the pin, and the wire
and the tree buffer after the gate keep their delay at FF. Setting the
lead on the gate's own clock pin, or moving each gate's clock pin up the
tree after it was built, gave more SRAM hold cells (3,601 and 1,502) and,
in the second case, 35 ps of skew.

Before and after
----------------

By class, in mW at TT, the block's own power without the 21 mW added for
the SRAMs:

======================== ======= ======= =======
Class                    W0      W1      W2
======================== ======= ======= =======
SRAMs, from Liberty      22.09   1.18    1.18
Flip-flops               12.08   9.29    9.55
Combinational cells      10.01   7.33    7.05
Clock tree buffers       4.65    2.84    3.59
Hold buffers             0.96    1.19    1.13
Clock gates              0.84    0.88    0.91
Own part                 50.63   22.72   23.41
Total with 21 mW         71.63   43.72   44.41
======================== ======= ======= =======

By unit, in mW at TT (every class, SRAMs from Liberty only):

============== ======= ======= =======
Unit           W0      W1      W2
============== ======= ======= =======
u_fft          15.55   12.23   12.60
u_update       17.81   2.54    2.67
u_est_out      6.65    0.64    0.75
u_accum        3.10    1.77    1.73
u_ingress      3.04    2.87    2.95
u_despread     2.22    0.94    0.94
u_crossbar     1.70    1.15    1.20
u_pilot        0.20    0.19    0.20
u_regs         0.13    0.12    0.14
other          0.23    0.27    0.23
============== ======= ======= =======

The static drop fell with the power: VDD 0.73% (5.11 mV) and VSS 0.80%
(5.60 mV) in W0, VDD 0.65% (4.54 mV) and VSS 0.71% (4.96 mV) in W1, VDD
0.72% (5.04 mV) and VSS 0.65% (4.58 mV) in W2.

Not done
--------

Operand isolation of the crossbar's multiplexers on DMRS symbols was not
built: it would take about 480 gates that switch on every data beat, for
about 0.2 mW. The FFT's own logic, 12.6 mW in W2, works on every beat that is
read, and no change to it was tried. Glitch power is not counted, since the
workload's activity comes from a simulation without cell delays.

Release 1.2
-----------

Run R12 cloned commit 9d0c264, which carries R11's record, into an empty
folder and ran ``make signoff`` with eight threads and ``--release``::

    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS meerane_bse: 30 passed; not applicable: frozen, antenna, levels, faults

Its final DEF is the same file as R11's (SHA-256 beginning
17e2315f81cd919a), its power is 44.409 mW, and every project script passed.
That commit is release 1.2 (tag 1.2).
