Integration notes
=================

These notes are for the team that places the four Meerane-BSE macros in the
FR2 radio SoC. The ports and registers are specified in the interface
specification, and the function in the specification.

Placement and pins
------------------

The macro is a rectangle 1.2 times as wide as it is tall. Its pins sit on
the edges that face the data flow:

=============== ========================================================
Edge            Pins
=============== ========================================================
west            antenna stream (``s_ant_*``)
east, north     estimate stream (``m_est_*``)
east, south     beam stream (``m_beam_*``)
north, west     AXI4-Lite (``s_axil_*``) and the forwarded ``s_axil_aclk``
south           ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
                ``scan_out``
southwest       ``core_clk``, at the corner where the SoC's clock spine ends
=============== ========================================================

Signals use M1 to M7 inside the macro. M8 and M9 carry only power, and the
supply pins are M9 straps that the SoC's grid joins from above.

Clocks
------

Drive ``core_clk`` at 1.125 GHz from the end of the clock spine at the
southwest corner. The macro divides it by two for its AXI4-Lite slave and
forwards that clock on ``s_axil_aclk``. Clock the SoC's AXI4-Lite master
for this macro from ``s_axil_aclk``, not from a divider of its own, because
the port budgets (890 ps each way) are written against that pin. The four
instances each forward their own ``s_axil_aclk``.

In scan mode (``test_mode`` high) every register runs on ``core_clk``, and
scan shifts at 100 MHz.

Resets and power-on
-------------------

Both resets are synchronous and active low, and both need running clocks.
At power-on:

1. Start ``core_clk`` and hold both resets low.
2. Release ``core_rst_n`` after at least 4 ``core_clk`` cycles.
   ``s_axil_aclk`` starts toggling two cycles later.
3. Release ``s_axil_aresetn`` after at least 4 ``s_axil_aclk`` cycles.
4. Program ``CONTROL`` and ``SCRAMBLING``, then start the antenna stream.

While ``core_rst_n`` is low, ``s_axil_aclk`` stops low and the AXI4-Lite
domain is frozen, so an AXI4-Lite reset issued then has no effect.

Streams
-------

The beam stream carries no data until a complete DMRS symbol has been
received after reset, after ``RESTART`` or after a change of subband size.
The downstream detector should expect whole data symbols to be missing in
that time. The estimate stream has backpressure, but a reader that holds
``m_est_tready`` low for longer than one DMRS symbol loses the next report
(``REPORT_OVERFLOW``).

Power
-----

The static IR drop inside the macro is held to 3% of the supply per rail,
with 3 mW assumed for each SRAM macro. The figure is computed with the
macro fed from one VDD and one VSS power bump in every 43.2 by 43.6 um cell,
each landing on an M9 strap of its rail (the feed points are in the sign-off
configuration). With that map VDD drops 3.4% near the west edge, where the
ingress and FFT logic draw the most current and the first VDD column stands
31 um in from the edge, so the SoC's bump map must place a VDD feed near the
west edge of the macro. A sparser bump map raises the drop. The SoC's
own grid drop comes on top of this, so the SoC's budget must leave the
macro its share.
