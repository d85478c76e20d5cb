Meerane-BSE verification
========================

Meerane-BSE is verified at its ports by one self-checking testbench,
``meerane_bse_tb`` (tb/meerane_bse_tb.sv), against a transaction-level
reference model, the package ``bse_model_pkg`` (tb/bse_model_pkg.sv). Both
are written from the Meerane-BSE specification and the Meerane-BSE interface
specification alone. The design stands once in the bench, as ``dut``, with
its default parameters (``PORTS`` = 2), and the bench never looks inside it.

Reference model
---------------

The model is told what the bench does at the ports and when: every antenna
beat with the edge that samples it, every register write and read with the
edge of its handshake, and the edges on which each reset is first sampled
low and high. From these it builds:

- every beam-stream word, with the edge that must sample it (eight edges
  after its beat),
- every report word in order, with its packet boundary,
- the value of ``STATUS`` at any edge, and the value and response of every
  other register read.

It computes the spatial FFT with its roundings and constants, the Gold
sequence and ``c_init`` of 3GPP TS 38.211 "Physical channels and
modulation" (clauses 5.2.1 and 6.4.1.1.1.1), despreading and the
saturating accumulators, subband framing and the drop rule, the shadow
copies, smoothing, beam powers and their floating-point code, the history
flags, tracking selection, the index table and its validity, report
overflow and discard, and the sticky flags, each from the formulas of the
specification. Its FFT, Gold sequence, ``c_init``, power code
and rounding were compared once with an independent calculation of the same
formulas: 200 random and full-scale vectors agree bit for bit, and the FFT
stays within 2.02 LSB of a floating-point DFT.

The specification fixes the order of events but not every internal delay.
The model therefore places each internal event in a window after the port
event that causes it:

================================== ======================== ================
Event                              Window after             Cycles
================================== ======================== ================
register write or command acts     its handshake            0 to 8
shadow copy or core decision       its beat                 -2 to 24
sticky flag or ``TABLE_VALID``     its beat                 0 to 16
report complete                    the close of its symbol  0 to 96
================================== ======================== ================

A write or command whose window meets a copy point or a core decision, a
``STATUS`` read that falls inside a flag's window, or a report whose
overflow decision meets the end of the previous report would have no single
expected outcome. The model reports each such case as a fault of the bench,
and the run fails. The runs are timed to stay clear of them.

Testbench
---------

``core_clk`` runs at ``+period_ns`` (0.889 ns when absent). The bench drives
and samples every port on the falling edge of ``core_clk``. The AXI4-Lite
master is stepped on the rising edges of ``s_axil_aclk``, the forwarded
divided clock, and judges each handshake after the edge on which it
happens, so a clock stopped by core reset can never fake one. All random
choices come from ``$urandom``, seeded by ``+seed`` where given.

The antenna driver sends symbol plans: DMRS or data symbols with header
fields as in NR, optional idle cycles before and inside a symbol, an early
or missing ``tlast``, random ``s_ant_tuser`` inside a symbol, and stray
beats. While a beat is idle, and during core reset, the data, user and last
inputs carry random values. The antenna samples come from one of these
channels:

- a set of paths per port, each steered at a beam that may drift across the
  carrier, with pilots on DMRS symbols, random QPSK on data symbols and
  uniform noise,
- an exact channel on antennas 0, 4, 8 and 12 in multiples of 4, for which
  every FFT rounding is exact, so every pilot despreads to the same value,
  a silent port sums to exactly zero, and beam powers tie exactly,
- full-scale antennas (2047 or -2048) steered at one beam, or all at one
  value.

The checks are:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Rule
   * - beam stream
     - Every word at its exact edge, with data, ``tuser`` and ``tlast``,
       and no other word. ``tdata``, ``tuser`` and ``tlast`` held while
       ``m_beam_tvalid`` is low, and ``tuser`` and ``tlast`` 0 after core
       reset.
   * - estimate stream
     - Every word in order with its ``tlast``. ``tdata`` and ``tlast``
       held until ``m_est_tready``, and held while ``m_est_tvalid`` is low
       (``tdata`` from the first word after core reset on). ``tvalid``
       low during core reset and ``tlast`` 0 after it.
   * - registers
     - Data and response of every read and write, including clamping,
       byte strobes, unmapped and unaligned addresses, and a read and a
       write taken on one edge.
   * - ``STATUS``
     - Against the model, and against the value that the run means to
       show.
   * - AXI4-Lite
     - ``awready`` with ``wready``, responses held until ready, no
       response without a request, every ready and valid output low from
       the second edge of ``s_axil_aresetn``, and every access complete
       within 200 cycles of ``s_axil_aclk``.
   * - explicit properties
     - A silent port's estimates are zero, pinned selections, the
       strongest beam and a non-zero power code for a weak beam,
       saturation reached at both ends.
   * - completeness
     - Every expected word arrived, and at least the planned number of
       words were compared.
   * - watchdog
     - 400,000 cycles per run.

A run prints ``BENCH PASS`` as its last line only when every check passed
and no fault of the bench was reported. Otherwise it prints the first
mismatches and ``BENCH FAIL``.

Runs
----

Each run is selected by ``+test=NAME``. The rows are those of the table in
the design review. Times are for the present RTL in Verilator, with a
period of 0.889 ns, on one core.

.. list-table::
   :header-rows: 1
   :widths: 12 50 22 8 8

   * - Run
     - Stimulus
     - Specification sections
     - Rows
     - Time
   * - ``workload``
     - Two DMRS and four data symbols back to back (slot 19, symbols 2,
       3, 4, 11, 12 and 13), two paths per port with squint and noise,
       ``m_est_tready`` random at 60%. Prints ``FIGURE
       cycles_per_symbol`` and ``FIGURE latency_cycles``.
     - Normal operation, Latency and throughput
     - 7
     - 0.3 s
   * - ``gaps``
     - A data symbol before any DMRS symbol, then symbols with 3% to 20%
       idle cycles inside and 1, 2, 11 or 37 between, and a stream that
       stops after its last beat.
     - Symbol framing, Latency and throughput
     - 6, 14
     - 0.3 s
   * - ``subbands``
     - 32, 48 and 64 pilots with port 0 driven and port 1 silent, then
       the reverse after ``RESTART``. 56 pilots with a 16-pilot last
       subband.
     - Subbands, DMRS pilots
     - 1, 2
     - 0.4 s
   * - ``early_tlast``
     - Last subbands of 16 to 31 beats (dropped, report discarded), a
       20-beat one stretched by idle cycles, a 40-beat last subband
       (kept), a symbol closed on its first beat, 3,168 beats without
       ``tlast``, stray beats, start of symbol inside a symbol, a data
       symbol closed early. A 2-beat last subband dropped while the
       subband before it, whose history flag differs, is still in the
       update unit, and a full symbol after it.
     - Symbol framing, Subbands, Subband update, Estimate report
     - 2, 15
     - 0.4 s
   * - ``config``
     - The register map. ``WEIGHT`` written 60 beats before a DMRS symbol
       ends, and a new size written between a DMRS symbol and its data
       symbols. ``RESTART`` and ``CLEAR_STATUS`` against symbols that
       start on either core-cycle parity, and a clear during a run of
       stray beats.
     - Configuration shadow copies, Clocks; interface sections AXI4-Lite
       slave and Registers
     - 3, 11, 12
     - 0.6 s
   * - ``tracking``
     - Exact ties, with the window across beams 15 and 0. A beam that
       drifts from 2 to 9.5 with a second one outside the window. A weak
       clean beam (16 LSB per antenna) with and without history.
       Smoothing at a weight of 255 that lands exactly on the rounding
       half, for the estimates and for a power.
     - Beam selection, Subband update
     - 10
     - 0.3 s
   * - ``saturation``
     - Full-scale antennas: the beam stream at 8191 and -8192, the
       accumulators at both limits, and sums that reach a limit and come
       back within a subband.
     - Spatial FFT, Despreading and accumulation
     - none
     - 0.1 s
   * - ``overflow``
     - ``m_est_tready`` held low across two reports, then a report read
       halfway and held.
     - Estimate report
     - none
     - 0.2 s
   * - ``resets``
     - Power-on with no reset for a random time, then both resets at
       their minimum lengths, each port used on the first cycle after its
       reset. Core reset alone inside a DMRS symbol (with a report and a
       register read in flight) and inside a data symbol, the AXI4-Lite
       reset alone, and both together inside a data symbol.
     - Resets; interface section Antenna stream
     - 4, 14
     - 0.4 s
   * - ``reset_phases``
     - ``s_axil_aresetn``, then ``core_rst_n``, asserted at each of eight
       core-cycle offsets around a ``COMMAND`` write. After an odd number
       of commands, each reset alone.
     - Clocks, Resets
     - 4, 13
     - 0.4 s

Together the ten runs take 2.5 s of simulation in the sign-off command's
Verilator build (its figure ``rtl_simulation_s``), and about 11 s in the
four-state simulator, where each run includes its own compilation. Every
run passes on the present RTL in both simulators.

In ``reset_phases`` the outcome of a command cut by ``s_axil_aresetn``
depends on the edge that the reset reaches. The command must have acted
when its write response was taken before the reset was first sampled, must
not have acted when its write was never taken, and may have acted either
way otherwise. A later stray beat must still set ``STRAY_BEAT``, so no
command appears after either reset.

Running the bench
-----------------

The sign-off command builds the bench with Verilator (``--binary
--timing``) and runs it from the project root once for each run listed in
design.json. A local build needs behavioural models of the kit cells that
the RTL instantiates, which are in tb/cells/ for local runs only:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module meerane_bse_tb \
     tb/cells/*.sv rtl/models/*.sv rtl/*.sv tb/bse_model_pkg.sv tb/meerane_bse_tb.sv
   obj_dir/Vmeerane_bse_tb +test=workload +period_ns=0.889

The bench also runs unchanged in the team's four-state simulator (see
tools/). ``make sim`` runs every run in both simulators.

Coverage
--------

The sign-off command measures line and branch coverage of the RTL over all
runs together in Verilator, and requires 90% of each. Code that ``PORTS`` =
2 switches off, such as the comb 1 accumulators, is not counted. The figures
below come from ``signoff run signoff/meerane_bse.toml --only coverage``
with the ten runs listed above, on the RTL with the assertions held off
until reset. The flags that hold them off (section Limitations) are counted
too, and add 12 lines and 6 branches.

====================================== ==================== ====================
Measurement                            Lines                Branches
====================================== ==================== ====================
ten runs                               617 of 617 (100%)    245 of 245 (100%)
====================================== ==================== ====================

Every line and branch is reached, and nothing is excluded from the count.

Mutants
-------

The sign-off command draws mutants from the RTL and runs the bench on each
(``signoff run signoff/meerane_bse.toml --only mutants``, with ``--seed``
for another draw). It requires 26 of 30 caught over all modules and 14 of
20 in the control logic. Mutants that the command proves equivalent, or
sets aside by its rule for RAM pins, are replaced and not counted. Both
draws were run again on the RTL with the assertions held off until reset,
with four threads (``-j 4``):

====== =========== ========== ===============================
Seed   Set         Caught     Survivors
====== =========== ========== ===============================
1      all         30 of 30
1      control     17 of 20   93, 94, 102
2      all         28 of 30   1, 22
2      control     18 of 20   96, 101
====== =========== ========== ===============================

In draw 1 the command proved control mutant 97 equivalent and drew another.
In draw 2 it proved mutant 4 of all modules and 102 of the control logic
equivalent, and set mutants 8 and 12 of all modules and 103 of the control
logic aside by its rule, without proof, as changing only a RAM's idle pins,
unused reads or order of words, or scan mode. Mutant 102 sets bit 3 of the
update unit's step counter on every idle cycle. It was a survivor on the
RTL of the power change (commit 243d532), where the command's proof did
not finish, and that draw gave 17 of 20 in the control logic. Its place is
now taken by mutant 104, which the bench catches. Draw 1, and
draw 2 over all modules, gave the same numbers and survivors as on the
power change's RTL. On the RTL of release 1.1 the same draws gave 29 of 30
and 16 of 20 (seed 1) and 28 of 30 and 18 of 20 (seed 2). The numbers
below are those of the new draws. The survivors and their status:

.. list-table::
   :header-rows: 1
   :widths: 8 8 42 42

   * - Seed
     - Number
     - Mutant
     - Status
   * - 1
     - 93
     - The snapshot capture ignores ``running``.
     - Equivalent. ``step`` is 0 whenever the update unit is idle, so
       ``step == STEP_CAPTURE`` only holds while it runs.
   * - 1
     - 94
     - A pending report discard waits for the update unit to go idle
       instead of issuing after ``STEP_END``.
     - Cannot be observed. The discard moves by at most five cycles, and
       no report word or report end reaches the output buffer in that
       time. A discard is pending only after a drop, so the next accepted
       subband closes at least 33 cycles after the one in the update
       unit, and writes its words 24 cycles after that.
   * - 1
     - 102
     - The comb enable register of beam 4 in bse_accum resets to 1, so
       those accumulators load during core reset.
     - Cannot be observed. Every subband reloads its accumulators on its
       first pilot of each comb, so a value loaded before is never summed.
   * - 2
     - 1
     - The status view in bse_regs is loaded on every core edge instead of
       on the edges where ``lite_clk`` falls.
     - Cannot be observed in simulation without delays. The view still
       changes on the core edge before every ``lite_clk`` rising edge, so
       each read returns the same value. What it would change is the hold
       timing between the two clock trees, which timing analysis checks.
   * - 2
     - 22
     - The write enable of one channel-store macro is stuck high, so the
       read at the start of a subband also writes.
     - Cannot be observed with the macro model, which returns the replaced
       word on a write. The word written is overwritten by the same
       subband's own write before any read, and after a core reset in
       between the history flags are clear, so it is never read with
       history. A macro that returned no data on a write would show it.
   * - 2
     - 96
     - The send decision that ``fft_in_valid`` takes on a symbol's first
       beat is stuck at 1, so the FFT loads the first beat of a data
       symbol that is not sent.
     - Cannot be observed, because it changes power only. The beam
       register loads by ``beam_load``, which follows the send flag that
       the control stages carry (``send_q``, unchanged), so the extra FFT
       load is read by nothing. The workload sends every data symbol, so
       the mutant does not change the power figure either.
   * - 2
     - 101
     - The update unit accepts on ``snap_accept`` alone, without
       ``snap_close``.
     - Equivalent. ``snap_accept`` is only ever high together with
       ``snap_close``, since both come from the same stage registers.

Equivalent here means that the RTL behaves the same from every state
after reset, for the reason given. The command's own proof did not finish
for these mutants, so it counts them as survivors. On the RTL of release
1.1 each of these mutants but 96 of draw 2, under its number of then, was
also run in every run with three seeds and three start states (zeros, ones
and random) in Verilator, and none failed where the unmutated design
passed. That was not repeated on the power change's RTL,
and mutant 96 of draw 2 is new with it: its status rests on the reasoning
in the table.

The step counter mutant (102 of draw 2 above, then 101) was also run by
hand from random starts on commit 47cabb6. The RTL with the mutant written
in and the unmutated RTL, each built in Verilator with ``--x-initial
unique``, ran the ten runs with ``+seed`` and ``+verilator+seed`` at 1, 2
and 3 and ``+verilator+rand+reset`` at 0, 1 and 2, 90 runs each. Both gave
70 passes, and 20 of the 30 random starts stopped at time 0 on an RTL
assertion before any reset had acted, so those 20 runs showed nothing of
the mutant. On the RTL with the assertions held off until reset, both were
run the same way again (section Limitations), and all 90 runs of each pass.

Readings of the specification
-----------------------------

Where the specification leaves a case open, the bench takes the reading
below.

- Whether a data symbol's subband of fewer than 32 beats sets
  ``SUBBAND_DROPPED`` is not stated. No run makes one, and the model
  reports one as a fault of the bench.
- A beat is taken once ``core_rst_n`` has been high for one cycle. A beat
  on the edge that first samples ``core_rst_n`` high is therefore not taken.
  The bench drives none there, and sends its first symbol on the next edge.
- Each reset is registered at its port before it acts. A reset first
  sampled low on edge t acts on edge t + 1, so the outputs must be idle
  when sampled on edge t + 2 and later, and a beam word due on edge t + 1
  is still expected.
- A ``COMMAND`` write cut by ``s_axil_aresetn`` is judged as in
  ``reset_phases`` above.
- A command under core reset cannot be observed, because core reset does
  everything that ``RESTART`` and ``CLEAR_STATUS`` do. The core-reset trials
  check that the write completes when ``lite_clk`` restarts and that no
  command appears afterwards.
- A flag set and cleared in the same core cycle is tested by clearing
  during a run of stray beats, since the bench cannot place both events in
  one cycle.
- A ``COMMAND`` write with ``s_axil_wstrb[0]`` low is taken to issue
  nothing. It is not exercised.

Limitations
-----------

Verilator starts every register at zero, and the sign-off command offers no
random start state to the bench. The resets run therefore starts the design
with both resets high for a random number of cycles, from whatever state the
simulator gives it, before the joint minimum-length reset. Random and
all-ones starts are covered by the gate-level runs of the sign-off command
and by four-state simulation, which starts from unknown values.

Every RTL assertion is held off while the registered core reset is not 0,
and also until an edge of ``core_clk`` has sampled that reset at 1. Before
then the state of the design is arbitrary, and an assertion on it tells
nothing. The flag that records the first reset stands beside the assertions
under ```ifndef SYNTHESIS``, so synthesis reads neither, and the netlist is
unchanged (Meerane-BSE specification, section RTL freeze). Held off only in
reset, the assertions stopped 20 of 30 runs from a random start at time 0,
before any reset had acted. These runs were repeated in Verilator on the
RTL with the assertions held off until reset, from the project root:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --x-initial unique --top-module meerane_bse_tb \
     tb/cells/*.sv rtl/models/*.sv rtl/*.sv tb/bse_model_pkg.sv tb/meerane_bse_tb.sv
   obj_dir/Vmeerane_bse_tb +test=RUN +period_ns=0.889 +seed=S +verilator+seed+S +verilator+rand+reset+R

RUN is each of the ten runs of design.json, S is 1, 2 and 3, and R is 0
(zeros), 1 (ones) and 2 (random), 90 runs in all.

=============== ====== ================================= =====================
Start state     Runs   Held off only in reset            Held off until reset
=============== ====== ================================= =====================
zeros (R = 0)   30     30 passed                         30 passed
ones (R = 1)    30     30 passed                         30 passed
random (R = 2)  30     10 passed, 20 stopped at time 0   30 passed
=============== ====== ================================= =====================

The 20 stopped runs were the random starts at seeds 1 and 2 of each of
the ten runs, ten on
``a_send_valid`` in bse_crossbar and ten on the assertion in bse_est_out.
Held off until reset, every run ends in ``BENCH PASS`` and no assertion
fails. With one assertion in each of bse_crossbar, bse_est_out and
bse_subband_update inverted by hand, the workload run from a random start
still fails on all three, so the flag does not keep them off after the
first reset.

In the four-state simulator the resets run holds ``core_rst_n`` unknown,
not high, until the first reset, and the two-state runs keep the level
high. The design starts unknown there. While the assertions were held off
only in reset, that unknown level was what kept the one in bse_est_out off
before any reset had acted. They now wait for the first reset in any case,
so the level no longer matters to them, and every run passes in both
simulators (``make sim``).

The mutants in the table above that cannot be observed are the weaknesses
of the bench. It cannot see which clock edge a macro uses, a write enable
raised during a read of the same word, the status view's timing between the
clock trees, a load of an accumulator before its reload, or an index
table entry loaded while its own subband is still being selected.

Only ``PORTS`` = 2 is simulated. The model also covers 1 and 3 (port 2 on
comb 1), but no run uses them. Scan and ``test_mode`` are held low
throughout.
