Timing constraints
==================

Meerane-BSE is timed in two modes, each with its own SDC file under
constraints/. The functional mode is the main one and is also the file that
synthesis and the layout flow read. Times are in picoseconds and loads in
femtofarads, because the ASAP7 Liberty files use those units.

======= ================================ ========= ======== ===========================
Mode    File                             test_mode scan_en  core_clk period
======= ================================ ========= ======== ===========================
func    constraints/meerane_bse.func.sdc 0         0        889 ps
scan    constraints/meerane_bse.scan.sdc 1         free     10,000 ps (scan shift at 100 MHz)
======= ================================ ========= ======== ===========================

The three-port derivative ``meerane_bse_p3`` has the same ports, clocks,
budgets and modes. Its files (constraints/meerane_bse_p3.func.sdc,
constraints/meerane_bse_p3.scan.sdc and constraints/meerane_bse_p3.flow.sdc)
differ from the two-port ones only where an instance is named: its
netlist holds the two-port block under ``u_bse``, so the divided clock is
defined on ``u_bse.u_clkdiv.u_bypass/Y``. The scan mode names ports alone,
and its file sources the two-port one. Everything below holds for both
blocks.

Clocks
------

============ ======================================= =========== ===========
Clock        Defined on                              func        scan
============ ======================================= =========== ===========
core_clk     port ``core_clk``                       889 ps      10,000 ps
lite_clk     ``u_clkdiv.u_bypass/Y``, divided by 2   1,778 ps    not defined
s_axil_aclk  port ``s_axil_aclk``, from the bypass   1,778 ps    10,000 ps
============ ======================================= =========== ===========

The divided clock is defined on the output of the bypass multiplexer and not
on the divider flop, because the clock tree builder fails on a clock that
starts at a register output. Its source latency is traced from ``core_clk``
through the divider flop and the bypass, so the divider's clock-to-output
counts against ``lite_clk`` as it does in silicon. In the functional mode the
case analysis on ``test_mode`` disables the bypass input that carries
``core_clk``, so the ``lite_clk`` registers see ``lite_clk`` alone. In the
scan mode the bypass passes ``core_clk``, and every register is timed on it.

``s_axil_aclk`` is the forwarded copy of ``lite_clk``. The SoC's AXI4-Lite
master is clocked from that pin, so the AXI4-Lite port delays count from the
clock as it leaves the block, and the ``lite_clk`` tree latency up to the pin
is part of every AXI4-Lite port path.

Every clock has a setup uncertainty of 27 ps and a hold uncertainty of 10 ps.
``core_clk`` and ``lite_clk`` are synchronous, and the paths between them are
ordinary timed paths. Hold between the two depends on how closely the
``lite_clk`` trunk follows the ``core_clk`` leaves, and what remains is left to
hold repair. Note that a session that loads the slow and the fast corner
together gives the divided clock the slow latency up to the divider at both
corners, so hold misses between the clocks are judged one corner at a time.

Ports
-----

Port delays are written against the mean clock arrival at the registers
(``at_mean_arrival``), which is the clock edge before the tree is built. Every
input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries 5 fF.

=============================================== ============ ============ ============
Ports                                           Reference    func (max)   scan (max)
=============================================== ============ ============ ============
``s_ant_*`` inputs                              core_clk     355 ps in    5,000 ps in
``m_beam_*``, ``m_est_*`` outputs               core_clk     400 ps out   5,000 ps out
``m_est_tready``, ``core_rst_n``                core_clk     355 ps in    5,000 ps in
``test_mode``, ``scan_en``, ``scan_in``         core_clk     355 ps in    5,000 ps in
``scan_out``                                    core_clk     400 ps out   5,000 ps out
``s_axil_*`` inputs and outputs                 s_axil_aclk  890 ps       5,000 ps
=============================================== ============ ============ ============

Every minimum delay is 0, so hold is checked at every port. With 889 ps and
an input budget of 355 ps, a port register is left 534 ps less the setup time
and the uncertainty. The AXI4-Lite budget of 890 ps each way leaves 888 ps of
the 1,778 ps ``lite_clk`` period inside the block.

Variation
---------

Cells and nets are derated by 5% early and late. The two SRAM macros have a
typical timing view only, so they are derated by 10% each way, and every
figure on an SRAM path is an estimate.

Exceptions
----------

The two modes hold only the case analysis in the table above. There is no
false path, multicycle path or clock group, and each generated clock on an
inner pin carries its reason in the SDC.

Layout constraints
------------------

The layout flow reads constraints/meerane_bse.flow.sdc, which sources the
functional file and changes it in three ways. Sign-off never reads it.

``scan_en`` is left free, so that the shift paths from each scan
flip-flop's output to the next one's scan input are timed at 889 ps and get
hold repair in the same pass as the functional paths. ``test_mode`` stays at
0, because with the bypass open ``core_clk`` would reach the AXI4-Lite
registers and their 890 ps budgets would be timed against 889 ps.

Paths from the ``scan_en`` port get a multicycle of 6 for setup and 5 for
hold. The port is a static test pin: the specification holds it low in the
functional mode, where the sign-off file holds it at 0 by case analysis, and
it changes only in the scan mode, whose own file times it at 10 ns with a
5 ns input budget. The multicycle gives layout the same time (six cycles
less the 355 ps input delay), so it removes no check that sign-off makes.

The hold uncertainty between ``lite_clk`` and ``core_clk`` is raised to 15
ps in both directions. In the scan mode the bypass clocks the ``lite_clk``
registers from ``core_clk`` through four buffers that stand in for the
divider (specification, section Floorplan), which puts them within 4 ps of
their functional arrival at SS and FF, and layout repairs the functional
mode alone. Before those buffers the bypass clocked them 39 ps (FF) to 75
ps (SS) early, and the layout kept 65 ps here; the first routed run without
any margin had missed scan-mode hold at the fast corner by 9 ps.
