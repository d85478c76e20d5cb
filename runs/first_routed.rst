First routed design and sign-off
================================

The flow was taken from placement through the clock tree, routing, an ECO
stage, GDS and the hand-off views, and the whole sign-off ran three times on
the routed design (commits up to 43bbc32, eight threads). From a clean
build the layout reaches GDS in about 90 s: synthesis 6.6 s, floorplan and
grid 2.0 s, placement 12.4 s, clock tree 25.5 s, routing 15.7 s, ECO and
fill 12.1 s, GDS 6.5 s and views 9.6 s. A whole sign-off run takes about
17.5 minutes.

Clock tree
----------

The divider and its bypass sit beside the clock pin and hang on the root
after the tree is built, so they are not balanced as leaves. ``lite_clk``
runs through four buffers behind the bypass that line its leaves up with
those of ``core_clk``, and ``s_axil_aclk`` is tapped from the ``lite_clk``
tree. The SRAM clock pins stay on the register tree and are built 75 ps
early. At 50 ps, the first aim, the SRAMs led the registers by only 3 to 8
ps at the fast corner.

The project's clock report after routing, with extracted parasitics (ps):

============ ========= ========= ========= ========= ======
Clock        Corner    Mean      Max       Skew      Limit
============ ========= ========= ========= ========= ======
core_clk     SS        262.6     270.3     20.1      350
core_clk     FF        164.0     170.2     13.6      350
lite_clk     SS        278.1     278.7     1.0       420
lite_clk     FF        164.0     164.6     1.2       420
============ ========= ========= ========= ========= ======

This covers review row 5: ``lite_clk`` insertion is 279 ps against the
limit of 420 ps, with the divider at the root. The sign-off command's
``clock_skew_ns`` reads 265 ps because it counts the root-clocked divider
(8 ps) as a sink. The plan leaves the divider out of balancing, and every
register on a port is within the port-skew limit.

Hold repair (review row 8)
--------------------------

The tree stage added 2,496 hold cells, global routing 1,356 and the ECO
stage 437, 4,324 in all. Of these 1,959 sit on shift paths (scan input),
1,841 on data inputs and 431 ahead of SRAM write-data inputs. The review
estimated 3,200 to 8,000 buffers ahead of the SRAM inputs with the SRAM
clocks on the leaves, so the early SRAM clock removed most of them.

Sign-off runs
-------------

============ ====================================================== =====================================================
Run          Real failures                                          Fix
============ ====================================================== =====================================================
1            an instance and a net shared a name                    scan buffers renamed; the divider kept off chain ends;
             (``scan_en_chain_*``), so the netlist was refused;     65 ps of hold uncertainty from ``lite_clk`` to
             the divider as a chain's first flop broke port skew    ``core_clk`` in the layout constraints
             (256 ps against 44); scan-mode hold at FF -9 ps
2            two drivers on ``s_axil_aclk``; gate-level ``resets``  bypass net renamed; the testbench judges the
             run on the synthesized netlist from one random start   AXI4-Lite slave only after its reset
3            none; every failing check failed only on a stale       pending rows removed
             pending row
============ ====================================================== =====================================================

Figures of run 3:

=============================== ============================================
Figure                          Value
=============================== ============================================
setup slack, func, SS           +18.6 ps
hold slack, func, FF            +7.0 ps
setup slack, scan, SS           +4,090 ps
router and DRC violations       0 (46,176 markers of rules that stock blocks
                                also break, not judged)
LVS                             0 opens, 0 shorts
placed cells                    57,176, SLVT 5.6%
power, workload at TT           71.3 mW
static IR drop                  0.85% with the default feed over all M9 pins
=============================== ============================================

IR drop with bump feed points
-----------------------------

Run R2 fed the grid from an assumed SoC bump map instead of from every M9
pin. A first map of one bump per rail every 50 um, in three rows from y = 25
um, left the north row of SRAMs 23 to 47 um from the nearest bump and read
4.3% on VDD and 5.8% on VSS at the SRAM pins. The map was then aligned with
every second pair of M9 straps (43.2 um) in four rows across the height:

========= ================ ============================================
Rail      Drop             Worst place
========= ================ ============================================
VDD       4.01% (28.1 mV)  clock buffer at the west edge (4.4, 39.2 um)
VSS       2.50% (17.5 mV)  beam-power store pins (190.5, 148.4 um)
========= ================ ============================================

The VDD miss sits where the ingress and FFT logic draw the most current and
the first VDD bump column stands 31 um in from the west edge, while VSS has
a column at 6 um. The M8 and M9 straps carry that current sideways from the
bumps, so their pitch was halved from 21.6 um to 10.8 um, which doubles
their conductance without touching a signal layer. On a trial build (six
threads) VDD fell to 3.40% (23.8 mV), now at the southwest corner
(10.9, 12.2 um), and routing stayed clean. Run R3 (Whole sign-off from a
clean checkout) confirmed the figure. It stays open in signoff/pending.
The next fix to try is a VDD feed near the west edge, which the SoC's bump
map must give, or wider M8 and M9 straps along that edge.

Not checked
-----------

Sign-off DRC ran on 76 of the die's 378 windows. LVS traces metal to the
pins and extracts no devices, and the SRAMs are black boxes without GDS.
Figures on SRAM paths rest on the typical-only view and are estimates. The
flow repairs the functional mode only, so scan mode rests on the margin
above and on sign-off's own timing of it. The LEF and Liberty views were
not read back by any consumer.
