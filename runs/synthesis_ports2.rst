First synthesis at PORTS = 2
============================

The complete RTL was synthesized at ``PORTS`` = 2 against the functional
constraints, at the slow corner with LVT and RVT cells, to size the block and
to fix ``PORTS``. Registers were kept one to one with the RTL.

Result
------

=============================== ==============================
Figure                          Value
=============================== ==============================
cells (macros included)         49,590
registers                       11,429
clock gates                     184
SRAM macros                     5 fakeram7_64x256, 2 fakeram_256x128
total area                      17,858 um2
standard-cell area              7,519 um2
SRAM area                       10,339 um2
LVT, RVT, SLVT share of cells   19.4%, 80.6%, 0%
setup slack, layout estimate    +2 ps at 889 ps
setup slack, ideal clocks       -152 ps, before any repair
=============================== ==============================

The synthesis log gives::

    Note: [FLOW-040] 49590 cells, 11429 of them registers, area 17858.3; the clock of 889 ps is met
    with 2 ps to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)

The worst path runs from a twiddle product register to the second FFT stage
(``u_fft.gen_twiddle_row[0].gen_twiddle[3].u_twiddle.z_imag[0]`` to
``u_fft.gen_stage2[3].sum_imag_q[58]``).

A first placement of this netlist, with scan flops swapped in and the chains
stitched, held 51,734 cells, of which 4.6% were SLVT after repair, with
+28.8 ps of setup slack under ideal clocks.

Decision
--------

The planned size is 50,000 placed cells, and 51,734 lies within 4% of it.
One port fewer would remove a whole port's accumulators, channel stores and
update datapath, far more than the difference, so ``PORTS`` stays at 2.

Not checked
-----------

Hold, the clock tree and routed timing were not part of this run. The figures
on SRAM paths rest on the typical-only SRAM view and are estimates.
