Whole sign-off from a clean checkout
====================================

Run R3 cloned the repository at commit 681d897, ran ``make signoff`` with
eight threads and ``--record``, and so rebuilt every stage from synthesis to
GDS and the hand-off views before the sign-off command. The verdict was
SIGNOFF OPEN: 27 checks passed and the one open item is the static drop on
VDD with the assumed bump map, which signoff/pending lists. The figures went
into runs/signoff.csv.

Lines from the report::

    PASS  slack        36 of 36 items passed, 147 s
    PASS  clocks       13 of 13 items passed, 663 s
    PASS  gatesim      20 of 20 items passed, 769 s
    PASS  drc          3 of 3 items passed, 802 s
    OPEN  ir           1 of 2 items passed, 826 s
            fail drop/VDD: 3.4017 % (at most 3), 23.8 mV at clkbuf_leaf_1__013081_ (10.908, 12.15)
    PASS  mutants      2 of 2 items passed, 869 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: bench_cycles_per_symbol=3168 bench_latency_cycles=8 synth_cells=49583 die_area_um2=36507
    core_area_um2=24795 cell_area_um2=9105.3 wire_length_um=3.9879e+05 power_mw=71.327 period_ns=0.889
    setup_slack_ns=0.023113 hold_slack_ns=0.007099 timed_endpoints=61335 exceptions=3 excepted_endpoints=0
    SIGNOFF OPEN meerane_bse (not signed off): 27 passed; open: ir; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Against the routed run R1, before the M8 and M9 strap pitch was halved:

=============================== ================== ==================
Figure                          R1                 R3
=============================== ================== ==================
setup slack, func, SS           +18.6 ps           +23.1 ps
hold slack, func, FF            +7.0 ps            +7.1 ps
core_clk mean arrival, SS       267 ps             314 ps
VDD drop, assumed bump map      4.01% (R2)         3.40%
VSS drop, assumed bump map      2.50% (R2)         2.10%
SLVT share                      5.6%               4.7%
=============================== ================== ==================

The project's own checks then ran on the same build. The scan shift through
all eight chains of the final netlist, the four-state power-on run, the
SLVT share, the outline, the floorplan and scan targets and the
accumulator structure passed. The clock report passed on the routed design
(core_clk 304 to 319 ps at SS with 14.7 ps of skew, lite_clk 322 to 323 ps
with 1.2 ps) but failed after the tree, where its own wire estimate gives
core_clk 355 to 376 ps. That item stands in signoff/pending. The rise of
about 45 ps in insertion came with the denser M8 and M9 straps and was not
traced in this run.

DRC ran on 76 of the die's 378 windows, as the sign-off command samples a
die of this size. LVS traces metal only. Figures on SRAM paths are
estimates.
