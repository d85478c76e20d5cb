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

Hand-off views
--------------

``make views`` writes the hand-off views into ``build/meerane_bse/views``
from the final database of the layout, each view in a session of its own.
The figures in this section come from the final database of run R3
(commit 681d897).

========================= ===================================================
File                      Content
========================= ===================================================
``meerane_bse.gds``       layout, with the standard cells merged and the
                          SRAMs as empty cells
``meerane_bse.lef``       abstract: outline, pins and obstructions
``meerane_bse.v``         netlist of the final layout, without tap and fill
                          cells
``meerane_bse.spef``      parasitics extracted from the routed layout
``meerane_bse_ss.lib``    timing model at SS (0.63 V, 100 C), functional mode
``meerane_bse_ff.lib``    timing model at FF (0.77 V, 0 C), functional mode
``meerane_bse.func.sdc``  constraints of the functional mode
``meerane_bse.scan.sdc``  constraints of the scan mode
========================= ===================================================

Layout and abstract
~~~~~~~~~~~~~~~~~~~

The GDS is streamed by KLayout from the final DEF, with the kit's layouts of
the standard cells in the three threshold flavours. The kit has no layout of
either SRAM: its ``gds`` folder holds only standard-cell libraries, with no
file for ``fakeram7_64x256`` or ``fakeram_256x128``, and the platform's own
flow lets those cells stay empty. The five ``fakeram7_64x256`` and two
``fakeram_256x128`` instances are therefore empty cells of those names in the
GDS, placed as in the DEF. The SoC must merge the memory layouts by cell name
before its own DRC and LVS.

The outline of the abstract is 209.304 by 174.420 um. The 782 signal pins are
24 by 84 nm shapes on M4 to M7 at the edges listed under Placement and pins.
Every layer that the block uses is blocked over the whole die, which covers
M1 to M8. M9 holds nothing in the block but the ten VDD and ten VSS straps,
which are pins, so it carries no blockage and the straps stay open to the
SoC's grid from above. The abstract has no antenna figures, since the kit has
no antenna rules.

Timing models
~~~~~~~~~~~~~

Each model is written with one corner loaded, from the routed database and
its extracted parasitics, under the functional constraints without their
``set_driving_cell`` lines, which would count the port driver into every arc.
The models cover the functional mode only. Scan timing at the top is done on
the netlist and SPEF with the scan constraints.

The setup and hold checks of the models include the derates of the
functional constraints (5% on cells and nets, 10% on the SRAMs). The delay
arcs, from ``core_clk`` to the outputs and to the forwarded clock, do not, so
the top derates the block's delays as it derates any cell's. The clock
insertion is given without derates.

The model writer leaves out the arc from ``core_clk`` to ``s_axil_aclk``,
and its clock insertion takes the ``lite_clk`` registers without the divider
ahead of them (271.5 ps at SS where the ``core_clk`` registers have
262.3 ps). The views step therefore measures both on the same timer and
writes them into the model: the insertion of ``core_clk`` over the input
slew, and the early and late arrival of the forwarded clock over the input
slew and the load on ``s_axil_aclk``.

At the top, the forwarded clock is defined on the instance's pin, and the
model gives its latency::

    create_generated_clock -name s_axil_aclk -source [get_pins u_bse/core_clk] \
      -divide_by 2 [get_pins u_bse/s_axil_aclk]

The divided clock is inside the model, so the AXI4-Lite checks and arcs refer
to rising edges of ``core_clk``, and a path between the master on
``s_axil_aclk`` and the block is timed over one ``core_clk`` period unless
it is given the second one that ``lite_clk`` has::

    set inputs [get_pins -of_objects [get_cells u_bse] -filter "direction == input && name =~ s_axil_*"]
    set outputs [get_pins -of_objects [get_cells u_bse] -filter "direction == output && name =~ s_axil_*"]
    set_multicycle_path -setup 2 -end -from [get_clocks s_axil_aclk] -to $inputs
    set_multicycle_path -hold 1 -end -from [get_clocks s_axil_aclk] -to $inputs
    set_multicycle_path -setup 2 -start -through $outputs -to [get_clocks s_axil_aclk]
    set_multicycle_path -hold 1 -start -through $outputs -to [get_clocks s_axil_aclk]

Timed so on the SS model with 890 ps budgets and no derates, three AXI4-Lite
ports came out 14 to 53 ps more pessimistic than the flat design
(``s_axil_awvalid``, ``s_axil_araddr[4]``, ``s_axil_rdata[3]``, run R3). The
forwarded clock and the AXI4-Lite registers share the ``lite_clk`` tree up to
the trunk, and a model gives the top no reconvergence credit for that shared
part.

No port path passes through an SRAM: in run R3 the timer found no path from
an input to an SRAM pin, nor from an SRAM to an output. The arcs of the
models therefore carry no delay of the typical-only SRAM view. The minimum
period that the models state for ``core_clk`` (875.9 ps at SS, 483.9 ps at
FF) comes from the internal paths, the SRAM paths among them, and is an
estimate. The models have no power data, the area they state (19,450 um2) is
that of the cells and not of the outline (36,507 um2), and the parasitics
carry no coupling, so no crosstalk is modelled.

SDC
~~~

The SDC of each mode is written by the timer from the mode's file under
constraints/, with both corners loaded. The port budgets, which the source
files give against the mean clock arrival, are written out against the
register nearest that mean at both corners, so the files stand without the
sign-off command's helper. They keep the block's own driving cells and loads,
and serve to time the netlist and SPEF of the block, alone or flat in the
SoC. The source files are the reference for the budgets themselves
(Timing constraints).

Read-back
~~~~~~~~~

``make check-views`` reads each view back as its consumer would, and
``make signoff`` runs it. Each read-back fails when a file is missing, a tool
stops or a report can't be parsed.

=============== ============================ =========================================
Read-back       Consumer                     Holds
=============== ============================ =========================================
abstract, GDS   Python with KLayout          outline, every pin's layer and box, the
                                             supply straps on M9 and the blockage of
                                             M1 to M7 against the final DEF
timing models   OpenSTA, the model in a      setup and hold at every input, clock to
                wrapper against the flat     output at every output, the insertion of
                netlist and SPEF             ``core_clk`` and the forwarded clock, at
                                             SS and FF
parasitics      OpenSTA                      the SPEF reads against the netlist and
                                             annotates every net that has a load
SDC             OpenSTA                      each mode's file reads against the
                                             netlist without a warning
=============== ============================ =========================================

The timing read-back times the flat design and a wrapper around the model
under the same clocks, case analysis, loads and cell derates, with every
input and output given a delay of zero against ``core_clk``. The slack at
each port then reads as the model's own figure. The flat side also has the
divided clock and the SRAM derates, which are inside the model.

The tolerances are these:

- Outline and pins, 1 nm, one DEF database unit. The views come from the same
  database, so any difference is a fault.
- A model figure may be at most 2 ps more optimistic than the flat design.
  Interpolation between the characterized slews and loads moved the stream,
  reset and scan figures by up to 0.8 ps in R3, the most optimistic figure
  was 0.36 ps off, and 2 ps is a fifth of the hold uncertainty.
- A model figure may be at most 25 ps more pessimistic. The layout tool's
  timer, which writes the models, takes other delays than sign-off's timer
  through some AND-OR cells, so a few AXI4-Lite inputs read later setup and
  hold requirements (18.9 ps at most, in R3). Pessimism costs the top margin
  and hides no failure, and 25 ps stays below the setup uncertainty of
  27 ps.
- The insertion and the forwarded clock, 2 ps either way, since an error in
  either direction misleads the top's clock tree and its hold checks.

Later setup and hold requirements, later latest outputs and earlier earliest
outputs count as pessimistic. Results on the final database of run R3:

========================================= ======================== ========================
Figure                                    SS                       FF
========================================= ======================== ========================
outline and 782 signal pins               equal                    equal
insertion of ``core_clk``, max rise       262.38 ps flat,          167.38 ps flat,
                                          262.32 ps model          167.38 ps model
``s_axil_aclk`` rise, late                289.91 ps flat,          174.39 ps flat,
                                          289.98 ps model          174.38 ps model
most optimistic port figure               0.36 ps                  0.20 ps
most pessimistic port figure, hold of     18.93 ps                 9.18 ps
``s_axil_araddr[4]``
streams, reset and scan ports             within 0.8 ps            within 0.4 ps
========================================= ======================== ========================

The SPEF annotates all 64,080 nets that have a load. The other 221 nets are
open outputs of full adders, with a driver and no load, which have no wire
to extract. Both SDC files read without a warning.

``make check-views-test`` damages a copy of one view for each read-back
(``tests/cases/damage_views.py``) and passes only when each read-back rejects
its copy with the finding expected:

=================================================== ===========================
Damage                                              Finding
=================================================== ===========================
``s_ant_tdata[0]`` moved 0.5 um along the west edge pin box differs from the
in the LEF                                          DEF
die area 1 um smaller at the east and north in the  GDS outline differs from
GDS                                                 the DEF
clock to output of ``m_beam_tvalid`` 50 ps earlier  clock to output optimistic
in the SS model                                     against the flat design
first net with a load left out of the SPEF          net without parasitics
``u_clkdiv.u_bypass/Y`` misspelt in the functional  pin not found
SDC
=================================================== ===========================
