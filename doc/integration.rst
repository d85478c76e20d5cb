Integration notes
=================

Meerane-BSE is a hard macro on ASAP7 that estimates the beamspace channel of
one 16-element subarray and sends on the four strongest beams. The FR2 radio
SoC places four instances, one for each subarray. These notes give what the
SoC needs to place, feed, clock and test them. The ports and registers are
specified in the Meerane-BSE interface specification, and the function in the
Meerane-BSE specification.

Every figure names its run. Run R26 is the layout of the two-port block in
release 1.9 (commit 56dd9b9) and its whole sign-off from a clean clone,
with the project's own checks after it. It has the signal pins on M4 and
M5, M8 and M9 straps 2 um wide, each bump fed over its 16 um pad, each SRAM
clock gate beside its macro's clock pin with the pin built 50 ps ahead of
the registers, and the scan chains stitched by clock leaf. Its final DEF
has the SHA-256
``95e2dca0303d1fa6f0662bcf71cdc8def4bba24383de11d8bfd9a4cd47cfe21b``.
Run D14 is the same for the derivative (section Three-port derivative),
run F9 for the ECO of the derivative, and run G11 for the speed grade. Run R13,
the layout of release 1.3, placed the signal pins, and is named where a
figure comes from a project analysis that release 1.9's runs did not
repeat. Run R8, the layout of release 1.0, is named only where a result of
that layout is kept for comparison.

Outline and pins
----------------

The outline is a rectangle of 209.304 by 174.420 um with its origin at the
southwest corner, frozen with the RTL since release 1.0. The 782 signal pins
stand on the edges as below, in the block's own coordinates, where the
layout of release 1.3 placed them (run R13, final DEF).

======= ======================== ===== ====== ===================================
Edge    Ports                    Pins  Layer  Position (um)
======= ======================== ===== ====== ===================================
west    ``s_ant_*``              402   M4     y from 14.51 to 97.36
east    ``m_beam_*``             121   M4     y from 41.29 to 81.90
east    ``m_est_*``              131   M4     y from 87.28 to 122.99
north   ``s_axil_*``             108   M5     x from 60.11 to 69.71, the
                                              forwarded ``s_axil_aclk`` at
                                              62.89, and the unread
                                              ``s_axil_wdata[31:25]`` at 5.10
                                              to 5.68
south   ``core_clk``             1     M5     x = 5.00
south   ``core_rst_n``           1     M5     x = 10.00
south   ``test_mode``            1     M5     x = 68.84
south   ``scan_en``              1     M5     x = 93.52
south   ``scan_in``,             16    M5     x from 13.98 to 195.32, each pair
        ``scan_out``                          below the eighth of the die that
                                              its chain serves
======= ======================== ===== ====== ===================================

The supply pins are straps on M9, 2 um wide, running from y = 2.15 to
172.27 um. Each rail has 34 of them at a pitch of 6 um, VSS centred at
x = 3.16 + 6k um and VDD at x = 6.16 + 6k um (k from 0 to 33).

The SoC must route nothing across the block. The abstract obstructs M1 to M8
over the whole outline, and on M9 the block's own straps leave gaps of 1 um.
The SoC reaches the straps from above, with its bump pads only (see Power).

Orientation
-----------

``core_clk`` must face the end of the chip's clock spine. It stands on the
south edge 5.0 um from the southwest corner, and R0, MY, MX and R180 each
bring it to a different corner:

=========== ===== ============ ======== ======== ================= ========
Orientation DEF   ``core_clk`` Antenna  Output   AXI4-Lite         Scan and
                               stream   streams                    test
=========== ===== ============ ======== ======== ================= ========
R0          N     southwest    west     east     north, west third south
MY          FN    southeast    east     west     north, east third south
MX          FS    northwest    west     east     south, west third north
R180        S     northeast    east     west     south, east third north
=========== ===== ============ ======== ======== ================= ========

MY and R180 reverse the order of the pins along the north and south edges,
and MX and R180 along the east and west edges.

Every signal pin lands on a routing track of the SoC in all four orientations
when the point at which DEF places the instance has an x that is a multiple of
48 nm, and a y that is a multiple of 48 nm in R0 and MY or 36 nm above one in
MX and R180. scripts/check_pin_tracks.py, which ``make checks`` runs, solves
for these positions from the final DEF (run R26). It assumes that the SoC uses
the platform's own tracks, counted from its own origin. Release 1.0 had its
pins on two layers a direction (M4 and M6 on the west and east, M5 and M7 on
the north and south). The tracks of each pair start at offsets that no one
mirrored position meets for both layers, so its pins could not all be on
track in MX, MY or R180 (the same check on the final DEF of run R8).

Where the four instances stand two by two around one spine end, each takes the
orientation that brings its clock pin to the corner facing that end. This is a
suggestion that follows from the pin sides alone. The SoC's floorplan, the
source of the antenna streams and the sinks of the outputs decide.

=================================== ===========
Instance, seen from the spine end   Orientation
=================================== ===========
northeast                           R0
northwest                           MY
southeast                           MX
southwest                           R180
=================================== ===========

The four clock pins then stand 5.0 um from the corners that meet at the spine
end. The antenna
pins of all four face the channel between the two columns, mostly in the half
of the edge nearer the spine end, so that channel carries all four antenna
streams (1,608 pins). The output streams leave on the outer east and west
edges, the AXI4-Lite ports on the outer north and south edges, and the scan
and test pins face the channel between the two rows.

Clocks
------

Drive ``core_clk`` at 1.125 GHz from the end of the clock spine. The macro
divides it by two for its AXI4-Lite slave and forwards that clock on
``s_axil_aclk``. In scan mode (``test_mode`` high) every register runs on
``core_clk``, and scan shifts at 100 MHz.

The insertion delay below runs from the ``core_clk`` pin to the register
clock pins of the routed design with its extracted parasitics, with the pin
driven by ``BUFx4_ASAP7_75t_R`` as the constraints assume (run R26, the
project's clock report). Each register counts with the middle of its early and
late arrival. ``lite_clk`` reaches its registers through the divider at the
clock entry, which is part of its figures.

========== ====== ========= ========= ========= ========= =========
Clock      Corner Registers Min (ps)  Mean (ps) Max (ps)  Skew (ps)
========== ====== ========= ========= ========= ========= =========
core_clk   SS     11,105    201.4     240.1     249.2     47.9
core_clk   FF     11,105    125.9     151.5     162.7     36.9
lite_clk   SS     74        248.9     249.5     249.8     0.9
lite_clk   FF     74        148.8     149.4     149.7     0.9
========== ====== ========= ========= ========= ========= =========

The SoC balances its registers on the ``core_clk`` interfaces against the
mean, which moves by 89 ps from SS to FF. The minimum and most of the skew
belong to the input registers of the antenna stream, which take their ports
straight from the port buffers and are built about 40 ps ahead of the mean.
Sign-off reads the earliest of them 38.8 ps ahead at SS and 25.7 ps at FF,
within its limit of 44.45 ps (run R26). Their budgets still count from the
mean. The SRAM clock pins are built ahead of the registers, by 39.3 to
44.3 ps at SS and 20.9 to 27.5 ps at FF, and take part in no port path.

``s_axil_aclk`` rises on every second rising edge of ``core_clk``. Its arrival
at the pin, after the rising edge at ``core_clk`` and with 5 fF on the pin and
the 5% derates of the constraints, was measured with scripts/port_timing.tcl
on the final netlist and SPEF of run R26:

========= ======== ========
Arrival   SS (ps)  FF (ps)
========= ======== ========
early     222.7    136.6
late      260.3    158.6
========= ======== ========

Clock the SoC's AXI4-Lite master for this macro from ``s_axil_aclk``, not from
a divider of its own, because the AXI4-Lite port budgets (890 ps each way)
count from the clock at that pin. The four instances each forward their own
``s_axil_aclk``. At the top the forwarded clock is defined on the instance's
pin, as shown under Timing models.

Port budgets
------------

A budget is the SoC's share of a port path. For an input it is the latest
arrival at the pin after the clock edge, and for an output the time that the
SoC needs after the pin. Budgets on ``core_clk`` count from the edge as it
reaches the block's registers, at the mean insertion under Clocks. Budgets
on the AXI4-Lite ports count from ``s_axil_aclk`` at its pin. Every minimum
delay is 0, so hold is checked at every port against the same edge. The block
is timed with ``BUFx4_ASAP7_75t_R`` driving every input and 5 fF on every
output.

================ ======================================== ===== ====== ======== ===============
Interface        Ports                                    Dir   func   scan     Counts from
================ ======================================== ===== ====== ======== ===============
antenna stream   ``s_ant_tvalid``, ``s_ant_tdata``,       in    355 ps 5,000 ps ``core_clk`` at
                 ``s_ant_tlast``, ``s_ant_tuser``                               the registers
beam stream      ``m_beam_*``                             out   400 ps 5,000 ps ``core_clk`` at
                                                                                the registers
estimate stream  ``m_est_tvalid``, ``m_est_tdata``,       out   400 ps 5,000 ps ``core_clk`` at
                 ``m_est_tlast``                                                the registers
estimate stream  ``m_est_tready``                         in    355 ps 5,000 ps ``core_clk`` at
                                                                                the registers
core reset       ``core_rst_n``                           in    355 ps 5,000 ps ``core_clk`` at
                                                                                the registers
test and scan    ``test_mode``, ``scan_en``, ``scan_in``  in    355 ps 5,000 ps ``core_clk`` at
                                                                                the registers
scan             ``scan_out``                             out   400 ps 5,000 ps ``core_clk`` at
                                                                                the registers
AXI4-Lite        ``s_axil_aresetn``, ``s_axil_aw*``,      in    890 ps 5,000 ps ``s_axil_aclk``
                 ``s_axil_w*``, ``s_axil_bready``,                              at the pin
                 ``s_axil_ar*``, ``s_axil_rready``
AXI4-Lite        ``s_axil_awready``, ``s_axil_wready``,   out   890 ps 5,000 ps ``s_axil_aclk``
                 ``s_axil_b*``, ``s_axil_arready``,                             at the pin
                 ``s_axil_r*``
================ ======================================== ===== ====== ======== ===============

In the functional mode ``test_mode`` and ``scan_en`` are held at 0, so their
budget counts in the scan mode only. In the scan mode ``core_clk`` has a period
of 10 ns and ``s_axil_aclk`` is ``core_clk`` through the bypass.

Resets and power-on
-------------------

Both resets are synchronous and active low, and both need running clocks.

=================== ================= ============================ ============================
Reset               Clock             Minimum length               At power-on
=================== ================= ============================ ============================
``core_rst_n``      ``core_clk``      4 ``core_clk`` cycles        released first
``s_axil_aresetn``  ``s_axil_aclk``   4 ``s_axil_aclk`` cycles     released at least 4
                                      while ``core_rst_n`` is high ``s_axil_aclk`` cycles after
                                                                   ``core_rst_n``
=================== ================= ============================ ============================

At power-on:

1. Start ``core_clk`` and hold both resets low.
2. Release ``core_rst_n`` after at least 4 ``core_clk`` cycles.
   ``s_axil_aclk`` first rises on the second ``core_clk`` edge that samples
   ``core_rst_n`` high.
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

The SoC feeds each rail through flip-chip bumps over the block. Its bump map
was not available, so the block was signed off with an assumed map
(signoff/bump_map.csv), which the SoC's map must match or exceed:

- one VDD and one VSS bump in every cell of 43.2 by 43.6 um over the block,
  20 of each rail,
- each bump a pad of 16 um on the M9 straps, joined to every strap of its rail
  that it covers.

================ ======================================= =======================
Rail             Bump columns, x (um)                    Bump rows, y (um)
================ ======================================= =======================
VDD              30.96, 74.16, 117.36, 160.56, 203.76    21.8, 65.4, 109.0, 152.6
VSS              6.16, 49.36, 92.56, 135.76, 178.96      21.8, 65.4, 109.0, 152.6
================ ======================================= =======================

The positions are bump centres in the block's own coordinates. A 16 um pad
covers two or three straps of each rail wherever it stands, so it finds its
rail over a mirrored instance as well. The drop figures below hold for the
positions listed.

The static drop inside the block, at TT on the sustained workload and with
3 mW for each SRAM as the specification assumes, is below. The two variants
of the map come from the project's analysis of run R13's layout, which was
not repeated on release 1.9's layout.

=============================================== ================ ================ =================
Feed                                            VDD              VSS              Source
=============================================== ================ ================ =================
assumed map, 16 um pads                         4.29 mV (0.61%)  4.35 mV (0.62%)  R26, sign-off
assumed map, each bump one square of strap      7.02 mV (1.00%)  6.37 mV (0.91%)  R13, project's
width                                                                             analysis
one bump in four (every other column and row,   6.49 mV (0.93%)  6.68 mV (0.95%)  R13, project's
6 bumps of each rail 86.4 by 87.2 um apart),                                      analysis
16 um pads
=============================================== ================ ================ =================

The sign-off drop of run R26 peaks at a clock buffer at the west edge (3.7,
47.3 um) on VDD and at an output buffer at the east edge (206.8, 32.4 um) on
VSS. The project's analysis (scripts/ir_breakdown.tcl) solves the grid of a
layout with sign-off's instance power and 3 mW added to each SRAM, and feeds
each rail only through the boxes that scripts/bump_feeds.py writes for a map
with ``--boxes``. On run R13's layout and with the assumed map it gave that
run's sign-off drop (4.84 mV on VDD, 5.24 mV on VSS) at the same pins on
both rails. For the single squares each bump is moved to the centre of the
nearest strap of its rail and given ``--pad 2``. The first column of VSS
bumps stands midway between two VSS straps, and either choice gives
6.37 mV. The specification allows 3% of the supply per rail, 21 mV at
0.70 V, shared between the levels of the hierarchy because their drops add.
With the assumed map the SoC's own grid, package and bumps may therefore drop
at most 16.71 mV (2.39%) on VDD and 16.65 mV (2.38%) on VSS (run R26). With
one bump in four, 14.51 mV (2.07%) is left on VDD and 14.32 mV (2.05%) on
VSS (run R13).

Sign-off's power check of run R26 gives 43.77 mW for one instance at TT on
the testbench's sustained workload, 21.61 mW of it in the standard cells
and 22.16 mW in the SRAMs: 1.16 mW from the kit's SRAM Liberty and 21.00 mW
from the 3 mW added for each of the seven SRAMs. Each SRAM is clocked only
in the cycles that access it, 1% to 2% of the cycles of this workload, so
its Liberty power follows its access rate. The SRAM Liberty is typical only
(0.70 V, 25 C), so the same figure enters every corner, and every SRAM
figure is an estimate.

The power and current at each corner below come from the project's
analysis of run R13's layout, which was not repeated on release 1.9's
layout. Its SRAM column holds 1.18 mW from the kit's SRAM Liberty and the
same 21.00 mW.

====== ============== =============== ========== ========== ==========
Corner Supply         Standard cells  SRAMs      Total      Current
====== ============== =============== ========== ========== ==========
TT     0.70 V, 25 C   21.36 mW        22.18 mW   43.54 mW   62.2 mA
SS     0.63 V, 100 C  17.56 mW        22.18 mW   39.74 mW   63.1 mA
FF     0.77 V, 0 C    27.92 mW        22.18 mW   50.10 mW   65.1 mA
====== ============== =============== ========== ========== ==========

The supplies are the ``nom_voltage`` of the kit's Liberty at each corner. The
figures come from scripts/power_corner.tcl, which reads the corner's Liberty
as the layout flow does, the final netlist with its extracted SPEF and the
functional constraints, and sets on every pin the activity that sign-off's
power check recorded from the workload. On the sign-off extraction and
netlist of run R13 it gives 43.29 mW at TT, against 43.30 mW from that
run's sign-off, and the layout's extraction in the table adds 0.25 mW,
nearly all of it switching power. At SS the 20 VDD bumps of the assumed map
carry 3.2 mA each on average. The command for one corner, after ``signoff run
signoff/meerane_bse.toml --only power,ir --out build/signoff-ir``, is::

    CORNER=ss SRAM_MW=3 PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
      NETLIST=build/meerane_bse/final.v SPEF_FILE=build/meerane_bse/final.spef \
      SDC_FILE=constraints/meerane_bse.func.sdc \
      ACTIVITY=build/signoff-ir/activity/activity.tcl \
      sta -no_splash -threads 4 -exit scripts/power_corner.tcl

Scan
----

Scan runs with ``test_mode`` high, which bypasses the divider so that every
register shifts and captures on ``core_clk``, at up to 100 MHz. ``scan_en``
high shifts the chains and also opens every clock gate. The eight chains run
from ``scan_in[i]`` to ``scan_out[i]``. Their lengths and polarity follow the
layout, and scripts/scan_shift.tcl reads them from the final netlist. Each
scan flip-flop passes on its inverted output, so a chain of odd length
inverts. In run R26:

====== ============= ========
Chain  Flip-flops    Inverts
====== ============= ========
0      1,397         yes
1      1,398         no
2      1,397         yes
3      1,398         no
4      1,397         yes
5      1,398         no
6      1,397         yes
7      1,398         no
====== ============= ========

The 11,180 flip-flops load in 1,398 shift cycles, 14 us at 100 MHz.

Hand-off views
--------------

``make views`` writes the hand-off views into ``build/meerane_bse/views``
from the final database of the layout, each view in a session of its own.
The figures in this section come from the final database of run R26 unless
another run is named.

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
shapes on M4 and M5, 24 nm along the edge and 84 nm deep, at the positions
listed under Outline and pins. Every layer that the block uses is blocked
over the whole die, which covers M1 to M8. M9 holds nothing in the block but
the 34 VDD and 34 VSS straps, which are pins, so it carries no blockage and
the straps stay open to the SoC's grid from above. The abstract states
``SYMMETRY X Y``, since every pin lands on the SoC's tracks in MX, MY and
R180 as well (see Orientation). Every read-back of the views below is still
made in R0, and no instance was placed mirrored. The abstract has no antenna
figures, since the kit has no antenna rules.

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
and its clock insertion is that of the ``lite_clk`` registers, not of the
``core_clk`` registers that the SoC balances against. On the final database
of run R13, with no input slew, it gives 281.95 ps at SS, the latest
``lite_clk`` register through the divider, where the ``core_clk`` registers
have 276.85 ps, and 167.79 ps at FF against 167.53 ps. The views step
therefore measures both on the same timer and writes them into the model: the
insertion of ``core_clk`` over the input slew, and the early and late arrival
of the forwarded clock over the input slew and the load on ``s_axil_aclk``.

The early insertion of ``core_clk`` in the models (0.11 ps at SS in run R26)
is that of the divider's register, which stands beside the pin at the root
of the tree and takes part in no port path. The SoC should balance its tree
on the register figures under Clocks, not on that value.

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

Timed so with 890 ps budgets, no derates and no uncertainty, every setup
and hold figure of the 100 AXI4-Lite ports that have a path came out more
pessimistic on the model than on the flat design, which needs no multicycle
paths since its registers run on ``lite_clk`` (run R13):

========== ==================== ====================
Ports      SS                   FF
========== ==================== ====================
outputs    12.8 to 13.3 ps      6.9 to 7.1 ps
inputs     31.3 to 49.9 ps      17.5 to 27.1 ps
========== ==================== ====================

The forwarded clock and the AXI4-Lite registers share the ``lite_clk`` tree
up to its last branch, and in run R13 the flat design took 13.0 ps of
reconvergence credit for that shared part at SS, which a model cannot give
the top. The inputs lose more, since the model's setup and hold checks
carry the derates of the functional constraints.

No port path passes through an SRAM: in run R13 the timer found no path from
an input to an SRAM pin, nor from an SRAM to an output. The arcs of the
models therefore carry no delay of the typical-only SRAM view. The minimum
period that the models state for ``core_clk`` (873.7 ps at SS, 484.6 ps at
FF) comes from the internal paths, the SRAM paths among them, and is an
estimate. The models have no power data, the area they state (19,110 um2) is
that of the cells and not of the outline (36,507 um2), and no crosstalk is
modelled.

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
  reset and scan figures by up to 0.83 ps in R26, the most optimistic figure
  was 0.23 ps off, and 2 ps is a fifth of the hold uncertainty.
- A model figure may be at most 25 ps more pessimistic. The layout tool's
  timer, which writes the models, takes other delays than sign-off's timer
  through some AND-OR cells, so a few AXI4-Lite inputs read later setup and
  hold requirements (17.7 ps at most in R26). Pessimism costs the top margin
  and hides no failure, and 25 ps stays below the setup uncertainty of 27 ps.
- The insertion and the forwarded clock, 2 ps either way, since an error in
  either direction misleads the top's clock tree and its hold checks.

Later setup and hold requirements, later latest outputs and earlier earliest
outputs count as pessimistic. Results on the final database of run R26:

========================================= ======================== ========================
Figure                                    SS                       FF
========================================= ======================== ========================
outline and 782 signal pins               equal                    equal
insertion of ``core_clk``, max rise       243.92 ps flat,          161.35 ps flat,
                                          244.06 ps model          161.34 ps model
``s_axil_aclk`` rise, late                260.28 ps flat,          158.55 ps flat,
                                          260.33 ps model          158.57 ps model
most optimistic port figure               0.23 ps                  0.23 ps
most pessimistic port figure              17.73 ps, hold of        9.00 ps, hold of
                                          ``s_axil_wdata[22]``     ``s_axil_wdata[22]``
streams, reset and scan ports             within 0.83 ps           within 0.33 ps
========================================= ======================== ========================

The SPEF of R26 annotates every net that has a load. Of the 60,863 nets,
223 are open cell outputs, with a driver and no load, which have no wire to
extract. Both SDC files read without a warning.

``make check-views-test`` damages a copy of one view for each read-back
(``tests/cases/damage_views.py``) and passes only when each read-back rejects
its copy with the finding expected:

=================================================== ===========================
Damage                                              Finding
=================================================== ===========================
``s_ant_tdata[0]`` moved 0.5 um along the west edge pin box differs from the
in the LEF                                          DEF
``SYMMETRY`` statement taken out of the LEF         LEF states no symmetry
die area 1 um smaller at the east and north in the  GDS outline differs from
GDS                                                 the DEF
clock to output of ``m_beam_tvalid`` 50 ps earlier  clock to output optimistic
in the SS model                                     against the flat design
first net with a load left out of the SPEF          net without parasitics
``u_clkdiv.u_bypass/Y`` misspelt in the functional  pin not found
SDC
=================================================== ===========================

Both blocks in one library
~~~~~~~~~~~~~~~~~~~~~~~~~~

An SoC that uses both macros loads their views into one library together
with the kit's. ``make check-library`` reads the views of both blocks from
``build/meerane_bse/views`` and ``build/meerane_bse_p3/views``, whatever
``DESIGN`` is, with the kit's files that the GDS step names (the technology
LEF, the standard-cell LEFs and GDS of the three threshold flavours and the
two SRAM LEFs) and the kit's Liberty files of those flavours and SRAMs at
SS and FF. It fails when a LEF macro is defined twice, a Liberty library
name or cell name is used by both blocks or by a block and the kit, a
netlist module is defined in both netlists or named as a kit cell, a
netlist instantiates a cell that neither it nor the kit defines, a GDS cell
name is present in both blocks or in a block and the kit with different
content, or a block's LEF macro, Liberty cells, netlist top module and GDS
top cell do not all carry the block's name. Two GDS cells are identical
when their shapes, flattened and merged on every layer and datatype, leave
nothing in an XOR, and their texts agree in string and position. The
hierarchy below a cell is not compared, since the SoC's merge keeps one
cell of each name. A missing or unreadable view fails the check before
anything is compared.

On the two-port views of run R17 (final DEF equal to R13's) and the
derivative's of run D5, the check ends with ``PASS one library of
meerane_bse and meerane_bse_p3 with the kit, no name collides``:

================== =========================================================
View               Result
================== =========================================================
LEF                640 macro names in 8 files, 2 of them the blocks', none
                   defined twice
Liberty            libraries ``meerane_bse_ss``, ``meerane_bse_ff``,
                   ``meerane_bse_p3_ss`` and ``meerane_bse_p3_ff`` with one
                   cell each, against 32 kit files and 638 kit cell names
netlists           both flat, 53,559 and 65,881 instances, every cell type a
                   kit cell
GDS                222 and 249 cells, 211 names in both (196 standard cells,
                   13 vias and the 2 empty SRAM cells), all identical, and
                   all 429 standard cells identical to the kit's layouts
================== =========================================================

The via cells (``VIA_*``) are written from the DEF's via definitions, so an
SoC layout streamed the same way can hold cells of the same names, which
its own merge must compare.
``make check-library-test`` links the derivative's views into six folders,
damages one view in each (``tests/cases/damage_library.py``) and passes
only when the check rejects each with the finding expected: the LEF macro
renamed ``meerane_bse``, the SS library renamed ``meerane_bse_ss``, an
empty module ``meerane_bse`` added to the netlist, one M1 shape of
``INVx1_ASAP7_75t_R`` moved by 18 nm in the GDS, the LEF cut in half, and
the GDS taken out.

Three-port derivative
---------------------

``meerane_bse_p3`` is a separate macro for an SoC that estimates three DMRS
ports per pass. Its top module holds the two-port RTL at ``PORTS`` = 3 as
``u_bse``, and its netlist is flat. It has nine SRAMs (seven
``fakeram7_64x256`` and two ``fakeram_256x128``), reads ``0x4253_0103``
from ``ID`` and sends four estimate words for each accepted subband, at
most 200 in a report (interface specification, section Three-port
derivative). The notes above hold for it except as given here.

Its figures come from run D14, the derivative's layout in release 1.9
(commit 56dd9b9) and its whole sign-off from a clean clone, with the
project's own checks after it. The layout stands port 2's channel-store
pair in a south row (run record "Derivative closure") and keeps the pins
where the layout of release 1.4 placed them (run D5). The final DEF of D14
has the SHA-256 beginning ``e52cedfe898a7ecf``. Every measured figure of
the derivative stands in the table below, with the run and the report that
gave it.

======================================== ==================================== ===========================
Figure                                   Value                                Run and source
======================================== ==================================== ===========================
die                                      233.28 by 194.40 um                  D5 (release 1.4), final
                                                                              DEF and LEF
power, TT, sustained workload            55.02 mW                             D14, sign-off
SRAMs, of the power                      28.51 mW (27.00 mW assumed, 1.51 mW  D14, sign-off
                                         from the kit's SRAM Liberty)
standard cells, of the power             26.51 mW                             D14, sign-off
own part of the block, limit 33 mW       28.02 mW                             D14, power table
supply current, TT, 0.70 V               78.6 mA                              D14, sign-off power
static drop, VDD                         5.13 mV (0.73%)                      D14, sign-off
static drop, VSS                         4.66 mV (0.67%)                      D14, sign-off
drop left to the SoC, VDD                15.87 mV (2.27%)                     D14, sign-off drop
drop left to the SoC, VSS                16.34 mV (2.33%)                     D14, sign-off drop
``core_clk`` insertion, SS               min 260.0, mean 298.8, max 307.4 ps  D14, clock report
``core_clk`` skew, SS                    47.3 ps over 13,373 registers        D14, clock report
``core_clk`` insertion, FF               min 163.4, mean 188.1, max 196.0 ps  D14, clock report
``core_clk`` skew, FF                    32.6 ps                              D14, clock report
``lite_clk`` insertion, SS               min 300.2, mean 301.6, max 304.5     D14, clock report
                                         ps, skew 4.3 ps over 74 registers
``lite_clk`` insertion, FF               min 172.9, mean 174.6, max 176.8     D14, clock report
                                         ps, skew 3.9 ps
port register farthest from the          39.2 ps at SS, 25.4 ps at FF (limit  D14, sign-off
``core_clk`` mean                        44.45 ps)
SRAM clock pins, SS                      36.5 to 47.1 ps ahead of the         D14, clock report
                                         register mean
SRAM clock pins, FF                      18.4 to 28.9 ps ahead                D14, clock report
``s_axil_aclk`` rise at the pin, SS      270.4 ps early, 313.9 ps late        D14, port timing of the
                                                                              final netlist and SPEF
``s_axil_aclk`` rise at the pin, FF      161.0 ps early, 185.8 ps late        D14, port timing
``core_clk`` insertion in the models     max rise 297.33 ps at SS, 192.99 ps  D14, Liberty views
                                         at FF
``core_rst_n`` in the SS model           setup -79.20 ps, hold 175.79 ps      D14, Liberty views
``core_rst_n`` in the FF model           setup -82.52 ps, hold 136.92 ps      D14, Liberty views
``core_clk`` minimum period, models      871.8 ps at SS, 481.2 ps at FF       D14, Liberty views
                                         (estimates)
cell area, models                        23,955.1 um2                         D14, Liberty views
models, most optimistic port figure      0.31 ps at SS, 0.18 ps at FF, of     D14, views read-back
                                         1,550 port figures a corner
models, most pessimistic port figure     9.45 ps at SS, 5.09 ps at FF (setup  D14, views read-back
                                         of ``s_axil_arvalid``)
scan chains 0 to 7                       1,681 flip-flops each, inverting     D14, scan shift
scan load                                1,681 shift cycles, 16.8 us at 100   D14, scan shift
                                         MHz
======================================== ==================================== ===========================

The SRAM figures rest on the kit's typical-only SRAM Liberty and on the
3 mW assumed for each SRAM, and are estimates. The clock report's figures
come from the routed design with its extracted parasitics, and the arrival
of ``s_axil_aclk`` is measured as under Clocks, with 5 fF on the pin. The
setup and hold figures of ``core_rst_n`` count from the ``core_clk`` edge at
its pin, so a negative setup figure allows the reset to change after that
edge.

Pins
~~~~

The abstracts of both blocks have the same 784 pins: 782 signal pins (481
inputs and 301 outputs) with the same names, directions, layers, edges and
shapes, and the supply pins ``VDD`` and ``VSS`` on M9. The Liberty files of
both blocks at each corner have the same 782 pins with the same directions,
grouped in the same 14 buses, and the same two supply pins. The pins differ
only in their positions along the edges, and the supply pins in their
number of straps.

======= ======================== ===== ====== ===================================
Edge    Ports                    Pins  Layer  Position (um)
======= ======================== ===== ====== ===================================
west    ``s_ant_*``              402   M4     y from 42.64 to 127.98
east    ``m_beam_*``             121   M4     y from 79.02 to 97.16
east    ``m_est_*``              131   M4     y from 97.26 to 132.49
north   ``s_axil_*``             108   M5     x from 14.89 to 77.68, the
                                              forwarded ``s_axil_aclk`` at
                                              57.52, and the unread
                                              ``s_axil_wdata[31:25]`` at 5.10
                                              to 5.68
south   ``core_clk``             1     M5     x = 5.00
south   ``core_rst_n``           1     M5     x = 10.00
south   ``test_mode``            1     M5     x = 66.16
south   ``scan_en``              1     M5     x = 106.67
south   ``scan_in``,             16    M5     x from 15.47 to 217.79, each pair
        ``scan_out``                          below the eighth of the die that
                                              its chain serves
======= ======================== ===== ====== ===================================

The positions are pin centres in the block's own coordinates, where the
layout of release 1.4 placed them (run D5, abstract). The supply pins are
38 straps of each rail, 2 um wide, from y = 2.15 to 192.25 um, with VSS
centred at x = 3.16 + 6k um and VDD at x = 6.16 + 6k um (k from 0 to 37).

``core_clk`` stands 5.0 um from the southwest corner, as in the two-port
block, so section Orientation holds. The grid on which every signal pin
lands on the SoC's tracks differs, because the derivative's pins stand at
other offsets. The point at which DEF places the instance must have an x
that is a multiple of 48 nm in R0 and MX or 24 nm above one in MY and
R180, and a y that is a multiple of 48 nm in R0 and MY or 24 nm above one
in MX and R180 (scripts/check_pin_tracks.py on the final DEF of run D14).

Clocks and resets
~~~~~~~~~~~~~~~~~

The clocks, the resets with their minimum lengths and the power-on
sequence are those of sections Clocks and Resets and power-on, and the
specification's limits on insertion and skew apply unchanged. The SoC
balances its registers on the ``core_clk`` interfaces against the mean
insertion of the table, and the port budgets count from it. As in the
two-port block, the minimum and most of the skew belong to the input
registers of the antenna stream, and the early insertion in the models is
that of the divider register at the clock entry, which takes part in no
port path. The forwarded clock is defined at the top as
shown under Timing models.

Power and bumps
~~~~~~~~~~~~~~~

The SoC's bump map was not available, so the derivative was signed off with
an assumed map (signoff/meerane_bse_p3.bump_map.csv), which the SoC's map
must match or exceed. It keeps the pitch, phase and pads of the two-port
map (signoff/bump_map.csv, 20 bumps of each rail) over the larger die: one
VDD and one VSS bump in every cell of 43.2 by 43.6 um, each a 16 um pad on
the M9 straps and joined to every strap of its rail that it covers. The
wider die takes a sixth column of VSS bumps, and a fifth row would stand
beyond the north edge.

====== ================================================ ========================== ======
Rail   Bump columns, x (um)                             Bump rows, y (um)          Bumps
====== ================================================ ========================== ======
VDD    30.96, 74.16, 117.36, 160.56, 203.76             21.8, 65.4, 109.0, 152.6   20
VSS    6.16, 49.36, 92.56, 135.76, 178.96, 222.16       21.8, 65.4, 109.0, 152.6   24
====== ================================================ ========================== ======

The positions are bump centres in the block's own coordinates, and the
drop figures of the table hold for them. The specification's limit of 3%
per rail is shared between the levels of the hierarchy, so the SoC's own
grid, package and bumps may drop no more than the table leaves to it.

Pilot sequence of port 2
~~~~~~~~~~~~~~~~~~~~~~~~

Port 2 is the first port of CDM group 1, read on the odd subcarriers with
the pilot sequence of comb 0. Both CDM groups must then take one
``c_init``, so the SoC must not configure the higher-layer option
``dmrs-Uplink-r16``, under which TS 38.211 gives CDM group 1 the complement
of ``n_SCID`` (specification, section DMRS pilots). This is a stated
restriction of release 1.4's derivative (design review, row 31). Release
1.5 lifts it (section Release 1.5 of the derivative below).

Views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

``make views DESIGN=meerane_bse_p3`` writes the views of section Hand-off
views as ``meerane_bse_p3.*`` into ``build/meerane_bse_p3/views``. The GDS
holds seven ``fakeram7_64x256`` and two ``fakeram_256x128`` instances as
empty cells. The views were read back as the two-port block's are (``make
check-views DESIGN=meerane_bse_p3``, run D14), and the SPEF annotates every
net that has a load. The remaining sections of these notes were not
measured again for the derivative.

Release 1.5 of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 of ``meerane_bse_p3`` supports ``dmrs-Uplink-r16``. It is a
functional ECO on the derivative's layout and keeps the macro name, so the
SoC replaces the derivative's views with those of ``make eco-signoff`` in
``build/meerane_bse_p3_r16/views``. Its figures come from record run F9 of
release 1.9, the ECO on the derivative's layout of run D14 (final DEF
SHA-256 beginning 1c36e62ec1dc37e2).

Software sets ``DMRS_R16`` (``CONTROL`` bit 25) and writes comb 1's
identity into ``N_ID_COMB1`` (``SCRAMBLING`` bits 31:16), with the
identity that TS 38.211 gives CDM group 1 (interface specification, section
Fields of release 1.5). With ``DMRS_R16`` clear the block behaves as the
derivative at its ports: the derivative's ten bench runs give equal
digests of both output streams on the derivative's RTL and on the ECO's
(``make eco-stream``, release 1.9).

=================== ===========================================================
View                Against the derivative's
=================== ===========================================================
LEF                 the same file, byte for byte (outline, pins, obstructions)
Liberty, SS and FF  ``s_axil_wdata[25]`` to ``[31]`` gain setup and hold arcs,
                    and the setup of ``s_axil_awaddr`` and ``s_axil_wstrb[3]``
                    now also reaches the new fields' write enables; the
                    figures were compared arc by arc for release 1.5 (run F2)
                    and not again
Netlist, SPEF, GDS  changed by the ECO: 855 cells added, 27 removed, none moved
SDC of each mode    the same budgets, written against other reference
                    registers nearest the mean clock arrival
=================== ===========================================================

The AXI4-Lite figures stay within the port budgets of ``lite_clk``, which
the sign-off run checks. Every input port is now read and has a port
buffer. In run F9, power on the sustained workload is 55.19 mW at TT with
the option clear (own part 28.19 mW against 33 mW), and the drop is 0.73%
on VDD and 0.67% on VSS, with the same assumed bump map. Power with the
option set was measured for release 1.5 (run F2, 55.42 mW) and not again.
``core_clk`` arrives at 299.0 ps mean and 314.9 ps at most at SS, and
``lite_clk`` at 303.2 ps mean and 307.0 ps at most, since the 17 new ``lite_clk`` register bits hang
on that tree's leaves. Sign-off holds every port register within 39.4 ps of
the mean at SS and 25.5 ps at FF. The one-library check of both blocks
(``make eco-check-library``) was run for release 1.5 and not again.

Speed grade at 1.2 GHz
----------------------

``meerane_bse_1g2`` is the two-port block closed at 833 ps (1.2 GHz) at SS,
for an SoC whose core clock runs at 1.2 GHz. It is a drop-in for
``meerane_bse``, with the same function cycle for cycle, the same ports, pin
positions and outline, and the same power budget (specification, section
Speed grade). The notes above hold for it except as given here.

Its figures come from run G11, the speed grade's record run of release 1.9
(final DEF SHA-256 beginning 94e0b9ac2c96ca52), the layout of the released
views. Revision 1 keeps them (section Revision 1).

Macro and views
~~~~~~~~~~~~~~~

The SoC places ``meerane_bse_1g2`` where it would place ``meerane_bse``. The
LEF macro, the GDS top cell, the Liberty libraries and the netlist module
carry that name, and the netlist is flat, so both macros can stand in one
library (section Both blocks in one library). ``make views
DESIGN=meerane_bse_1g2`` writes the views of section Hand-off views as
``meerane_bse_1g2.*`` into ``build/meerane_bse_1g2/views``, with the seven
SRAMs as empty cells in the GDS, and ``make check-library
DESIGN=meerane_bse_1g2`` reads them into one library with the two-port
block's views and the kit's. The views of the speed grade's record run G11
are the ones to hand over.

What the SoC changes
~~~~~~~~~~~~~~~~~~~~

Drive ``core_clk`` at 1.2 GHz (833 ps). The forwarded ``s_axil_aclk`` then
runs at 600 MHz (1,666 ps), and the SoC's AXI4-Lite master is still clocked
from it. Every port budget keeps its share of the period, and counts from
the same reference as under Port budgets. Every minimum delay stays 0, and
the scan mode keeps its 10 ns period and its 5,000 ps budgets.

================ ======================================== ===== ================ ===================
Interface        Ports                                    Dir   ``meerane_bse``  ``meerane_bse_1g2``
================ ======================================== ===== ================ ===================
antenna stream   ``s_ant_tvalid``, ``s_ant_tdata``,       in    355 ps           333 ps
                 ``s_ant_tlast``, ``s_ant_tuser``
beam stream      ``m_beam_*``                             out   400 ps           375 ps
estimate stream  ``m_est_tvalid``, ``m_est_tdata``,       out   400 ps           375 ps
                 ``m_est_tlast``
estimate stream  ``m_est_tready``                         in    355 ps           333 ps
core reset       ``core_rst_n``                           in    355 ps           333 ps
test and scan    ``test_mode``, ``scan_en``, ``scan_in``  in    355 ps           333 ps
scan             ``scan_out``                             out   400 ps           375 ps
AXI4-Lite        inputs as under Port budgets             in    890 ps           833 ps
AXI4-Lite        outputs as under Port budgets            out   890 ps           833 ps
================ ======================================== ===== ================ ===================

Time the macro with the speed grade's own timing models,
``meerane_bse_1g2_ss.lib`` and ``meerane_bse_1g2_ff.lib``, which are written
from its own layout as section Timing models gives. The two-port block's
models do not serve for it, because its clock insertion and port figures
differ. The forwarded clock is defined at the top and the AXI4-Lite paths
are given their second ``core_clk`` period as shown there.

The SoC balances its registers on the ``core_clk`` interfaces against the
mean insertion below, measured on the routed design of run G11 with its
extracted parasitics (``make check-clocks``). The antenna input registers
are built 33 ps ahead of the mean, not about 40 ps, and measure 29.7 ps at
SS and 16.7 ps at FF on average (``make grade-port-registers``). Sign-off
holds every port register within 41.65 ps of the mean and reads 32.3 ps at
SS and 21.2 ps at FF.

========== ====== ========== ========== ==========
Clock      Corner Mean (ps)  Max (ps)   Skew (ps)
========== ====== ========== ========== ==========
core_clk   SS     238.0      246.2      40.8
core_clk   FF     148.2      154.0      27.1
lite_clk   SS     240.5      241.0      1.2
========== ====== ========== ========== ==========

Power stays within the two-port block's budget of 48 mW at TT on the
sustained workload. Run G11 drew 45.42 mW at TT with the workload at
833 ps, 22.18 mW of it in the SRAMs. Sign-off's static drop in run G11 is
0.64% on VDD (4.49 mV) and 0.77% on VSS (5.36 mV) with the same assumed
bump map (section Power). The SRAM
figures rest on the typical-only SRAM view and are estimates.

What does not change
~~~~~~~~~~~~~~~~~~~~

The abstract is the two-port block's but for the macro name. ``make
grade-check-lef`` compares the speed grade's LEF with the two-port block's
and fails on any difference in size, in any pin's layer, rectangles or
direction, or in the obstructed layers, at a tolerance of 0 nm. Sections
Outline and pins and Orientation therefore hold as written, and so does
the assumed bump map under Power. The resets, their minimum lengths in
cycles and the power-on sequence, the streams and the register map are
unchanged, and the beam stream keeps its latency of 8 cycles. Scan has the
same eight chains at up to 100 MHz, and their lengths and polarity come
from the speed grade's own layout, which scripts/scan_shift.tcl reads from
the final netlist.

Spare cells and revision field
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since release 1.7, ``meerane_bse_1g2`` holds spare cells and a revision
field that a metal change can set (specification, section ECO readiness).
It keeps the LEF, pins, outline, port budgets and power budget of the
speed grade, so the notes above hold for it, and ``make grade-check-lef``
holds its abstract to the two-port block's. Its views are written from its
record run G11. The SoC sees the spares in the
netlist and the scan chains, and the revision in one register field.

The hand-off netlist holds the spares as instances named
``spare_<column>_<row>_<kind><n>``. A spare gate's output is left
unconnected, and its inputs are on its group's net
``spare_<column>_<row>_tie``, which the group's tie-low cell drives. A lint
of the SoC's netlist may report these outputs and constant inputs, which
are intended. A spare flip-flop has its ``D`` on the tie net, its clock on
the block's tree and its scan input and output in a chain. No spare
reaches a functional output. The revision bits are four pairs of tie cells,
``u_tie_low`` and ``u_tie_high`` in the register block (``u_bse.u_regs``),
and each tie-high drives nothing.

The spare flip-flops lengthen the chains by 73 flip-flops in all. Whether a
chain inverts depends on its flip-flops' inverted outputs and on the
inverters on its path, as under Scan, and the chains load in as many shift
cycles as the longest holds flip-flops, at up to 100 MHz. The lengths and
polarities below are those that the project's scan shift check traced and
shifted in the record run G11.

====== ============= ========
Chain  Flip-flops    Inverts
====== ============= ========
0      1,390         no
1      1,390         no
2      1,391         yes
3      1,390         no
4      1,390         no
5      1,391         yes
6      1,390         no
7      1,391         yes
all    11,123
====== ============= ========

``STATUS`` bits 31:28 are ``METAL_REV``, read-only. They read 0 on the
speed grade, and a metal revision sets them.
``ID`` keeps ``0x4253_0102``, so software that derives ``PORTS`` from it
is unchanged. Software that compares the whole of ``STATUS`` with a value
must mask bits 31:28, or it will fail on a metal revision.

Revision 1
~~~~~~~~~~

Revision 1 of ``meerane_bse_1g2`` changes the metal and via layers of the
speed grade's layout to make the sticky flags of ``STATUS`` write-one-to-clear
(interface, section Revision 1 of the speed grade; specification, section
Metal revision 1). The macro keeps its name, cells, places, pins, outline,
clocks, port budgets and power budget. Its LEF agrees with the speed
grade's pin by pin and rectangle by rectangle (``make m1-check-lef``); the
file lists the supply pins first, since the final database is read from
DEF. A floorplan of the SoC built for the speed grade therefore takes
revision 1 unchanged, and the notes above hold for it, the clock, port,
power and drop figures of run G11 included.

The SoC replaces these views with revision 1's: the netlist (26 spare cells
now join functional nets, and four spare ``lite_clk`` flip-flops hold the
clear mask in their scan chains, whose lengths and polarities are
unchanged), the Liberty models at SS and FF, the SPEF and the GDS. In the
models the AXI4-Lite write inputs gain paths through the change to the clear
level and the mask registers. The SDC of both modes is unchanged.

A metal revision orders only the masks of the layers that changed. ``make
m1-mask-list`` compares the two GDS files and gives V1, M2, V2, M3, V3, M4,
V4 and M5. Every base layer, M1, and every layer from V5 up, the grid's
M6 to M9 included, equal the speed grade's, and no cell moved.

Software tells revision 1 from the base by ``STATUS`` bits 31:28
(``METAL_REV``): 0 on the speed grade, 1 in revision 1. ``ID`` is
``0x4253_0102`` in both. On revision 1, software clears the flags that it
has handled by writing them back to ``STATUS`` with byte strobe 0, and a
flag set after its read stays set. ``CLEAR_STATUS`` still clears all four.
Software written for the speed grade runs unchanged, since it never writes
``STATUS``. Software that compares the whole of ``STATUS`` must mask bits
31:28, as section Spare cells and revision field asks.

What was not checked
--------------------

- The SoC's bump map was not available. The drop figures rest on the assumed
  map under Power and on the two variants of it given there.
- The drop is static. No dynamic drop was computed.
- The kit's Liberty of both SRAMs is typical only, so their timing at SS and
  FF and their power at every corner are estimates. The kit has no layout of
  either SRAM, and LVS treats them as black boxes.
- The activity for power comes from a simulation without cell delays, so
  glitch power is left out.
- No crosstalk delay or noise was analysed. The timer counts the extracted
  coupling capacitance as capacitance to ground.
- The ASAP7 technology LEF states no current density limits, so neither the
  grid nor the signal wires were checked for electromigration.
- The kit has no antenna rules, so antennas were not checked and the abstract
  has no antenna figures.
- Sign-off runs DRC on a sample of windows (76 of the two-port die's 378 in
  run R26, 96 of the derivative's 480 in run D14). LVS traces the metal to
  the pins and extracts no devices.
- The timing models cover the functional mode only.
- The figures of release 1.9 come from its record runs R26, D14, F9 and
  G11. The ECO's power with the option set, its Liberty compared arc by arc
  with the derivative's, and the one-library check were not measured again
  in release 1.9.
- Some figures come from project analyses that release 1.9's record runs
  did not repeat, and were not measured again on its layouts. They keep the
  run named with them: the drop with the two variants of the bump map, the
  power and current at each corner, the model writer's own insertion of
  ``core_clk``, the AXI4-Lite ports timed on the models with multicycle
  paths and the search for port paths through an SRAM (run R13), and the
  one-library check (runs R17 and D5, and the ECO's views of run F2).
- The one-library check compares the two blocks with the kit, not with the
  SoC's own layout and libraries.
- The block is timed with ``BUFx4_ASAP7_75t_R`` on every input and 5 fF on
  every output. The SoC's own drivers and loads are timed only at the top.
- No instance was placed in MX, MY or R180. The abstract states
  ``SYMMETRY X Y``, and every read-back of the views is still made in R0.
