Meerane-BSE verification
========================

Meerane-BSE is verified at its ports by one self-checking testbench,
``meerane_bse_tb`` (tb/meerane_bse_tb.sv), against a transaction-level
reference model, the package ``bse_model_pkg`` (tb/bse_model_pkg.sv). Both
are written from the Meerane-BSE specification and the Meerane-BSE interface
specification alone, and serve both sizes of the block: ``meerane_bse`` with
two ports and its derivative ``meerane_bse_p3`` with three. The design stands
once in the bench, as ``dut``, with no parameter overridden, and the bench
never looks inside it.

The top and its port count reach the bench as two macros, which the bench's
``defines`` in the design description of each size set:

============================= ================== ===============
Design description            ``BSE_TOP``        ``BSE_PORTS``
============================= ================== ===============
design.json                   ``meerane_bse``    2
designs/meerane_bse_p3.json   ``meerane_bse_p3`` 3
============================= ================== ===============

``BSE_PORTS`` sets the model's port count, and with it the words per
subband on the estimate stream (``PORTS + 1``) and the value of ``ID``. A
build without either macro stops at compilation, and a port count that does
not match the top fails every run.

Reference model
---------------

The model is told what the bench does at the ports and when: every antenna
beat with the edge that samples it, every register write and read with the
edge of its handshake, and the edges on which each reset is first sampled
low and high. From these it builds:

- every beam-stream word, with the edge that must sample it (eight edges
  after its beat),
- every report word in order, with its packet boundary, and the edge of
  each report's first word,
- the value of ``STATUS`` at any edge, and the value and response of every
  other register read.

It computes the spatial FFT with its roundings and constants, the Gold
sequence and ``c_init`` of 3GPP TS 38.211 "Physical channels and
modulation" (clauses 5.2.1 and 6.4.1.1.1.1), despreading and the
saturating accumulators, subband framing and the drop rule, the shadow
copies, smoothing, beam powers and their floating-point code, the history
flags, tracking selection, the index table and its validity, report
overflow and discard, and the sticky flags, each from the formulas of the
specification. At three ports it despreads port 2 on the comb 1 pilots with
OCC sign +1, adds its squares to the beam powers, and reports it as the last
word of each subband. Its FFT, Gold sequence, ``c_init``, power code
and rounding were compared once with an independent calculation of the same
formulas: 200 random and full-scale vectors agree bit for bit, and the FFT
stays within 2.02 LSB of a floating-point DFT.

A ``RESTART`` and each report's hand-over are placed on their exact edges.
A ``COMMAND`` write taken on edge k acts on edge k + 2, before the beat
sampled on that edge. It clears the index table's validity and the history
flags in order with the beats, so a subband or symbol that closes on an
earlier edge is decided with the flags as they were, and every beat from
edge k + 2 on sees them cleared. A change of size is ordered the same
way from the first beat of the DMRS symbol that makes it. A report whose
symbol's last beat is sampled on edge L is handed to the reader on edge
L + 34 + ``PORTS``. It is dropped when the last word of the report before it
is taken on edge L + 33 + ``PORTS`` or later, because a bank counts as being
read until the edge after its last word. Otherwise the reader is free, and
the report's first word must be sampled on edge L + 38 + ``PORTS``.

Every other internal event is placed in a window after the port event that
causes it:

================================================ ======================== ================
Event                                            Window after             Cycles
================================================ ======================== ================
register write, or a command's ``STATUS`` flags  its handshake            0 to 8
shadow copy or core decision                     its beat                 -2 to 24
sticky flag or ``TABLE_VALID``                   its beat                 0 to 16
``REPORT_OVERFLOW``                              the close of its symbol  0 to 96
================================================ ======================== ================

A register write whose window meets a copy point, a ``STATUS`` read that
falls inside a flag's window, or a core decision inside the window of a
``RESTART`` that a reset may have cut would have no single expected
outcome. The model reports each such case as a fault of the bench, and the
run fails. The runs are timed to stay clear of them.

Testbench
---------

``core_clk`` runs at ``+period_ns`` (0.889 ns when absent). The bench drives
and samples every port on the falling edge of ``core_clk``. The AXI4-Lite
master is stepped on the rising edges of ``s_axil_aclk``, the forwarded
divided clock, and judges each handshake after the edge on which it
happens, so a clock stopped by core reset can never fake one. A write can
also be timed to be taken on a chosen ``lite_clk`` edge. It is queued four
core edges before that edge with the master idle, and the run fails when it
is taken on another edge. All random choices come from ``$urandom``, seeded
by ``+seed`` where given.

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
  value,
- every antenna at one value, so that only beam 0 carries signal and each
  pilot adds exactly ``4h(1 - j)`` to the beam 0 sums of its port, for a
  channel ``h`` that the bench chooses pilot pair by pilot pair.

Only the ports that the design estimates carry signal, so a channel with a
path or a value for port 2 gives the same stimulus to the two-port block as
one without. At three ports the exact channel sends each port on its own
comb alone. At two ports it sends ports 0 and 1 on comb 1 as well, so that
an accumulator that also loads on comb 1 is seen.

The estimate reader raises ``m_est_tready`` at random at a set rate, holds
it low, stalls for a number of edges from the edge that first shows a word,
or holds a report's last word until a chosen edge.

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
     - Every word in order with its ``tlast``, none lost or doubled. A
       word on every edge with ``m_est_tready`` high from the first word
       of a report to its ``tlast``, and the first word on the edge that
       the model gives. ``tdata`` and ``tlast`` held until
       ``m_est_tready``, and held while ``m_est_tvalid`` is low (``tdata``
       from the first word after core reset on). ``tvalid`` low during
       core reset and ``tlast`` 0 after it.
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
       saturation reached at both ends, the estimate of every sum set
       near the rounding limit, and the history bit (bit 36) pinned for
       chosen subbands.
   * - completeness
     - Every expected word arrived, at least the planned number of words
       were compared, and among them estimates of every port and every
       pinned history bit that the run relies on.
   * - watchdog
     - 400,000 cycles per run.

A run prints ``BENCH PASS`` as its last line only when every check passed
and no fault of the bench was reported. Otherwise it prints the first
mismatches and ``BENCH FAIL``.

Runs
----

Each run is selected by ``+test=NAME``, and the same ten runs serve both
sizes. The rows are those of the table in the design review. Times were
measured on the RTL and bench of commit 0428147 in Verilator, with a period
of 0.889 ns, on one core, at two and at three ports. The last four rows are
further phases of ``config`` and ``overflow``. Sign-off's design item
allows at most twelve runs in a bench, and the ECO's patched bench has
twelve, so the cases of the history clear follow the checks of ``config``
and the stalling reader those of ``overflow`` in the same simulation. Each
phase starts from power-on, ends with the checks that end a run, counted for
the phase alone, and prints its counts. The phases were not timed, and their
lengths are given below in core cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 44 20 8 8 8

   * - Run
     - Stimulus
     - Specification sections
     - Rows
     - Time, 2 ports
     - Time, 3 ports
   * - ``workload``
     - Two DMRS and four data symbols back to back (slot 19, symbols 2,
       3, 4, 11, 12 and 13), two paths per port with squint and noise,
       ``m_est_tready`` random at 60%. Prints ``FIGURE
       cycles_per_symbol`` and ``FIGURE latency_cycles``.
     - Normal operation, Latency and throughput
     - 7
     - 0.2 s
     - 0.4 s
   * - ``gaps``
     - A data symbol before any DMRS symbol, then symbols with 3% to 20%
       idle cycles inside and 1, 2, 11 or 37 between, and a stream that
       stops after its last beat.
     - Symbol framing, Latency and throughput
     - 6, 14
     - 0.2 s
     - 0.2 s
   * - ``subbands``
     - 32, 48 and 64 pilots with port 0 driven and every other port
       silent, then port 0 silent and every other port driven after
       ``RESTART``. 56 pilots with a 16-pilot last subband.
     - Subbands, DMRS pilots
     - 1, 2
     - 0.3 s
     - 0.6 s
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
     - 0.3 s
     - 0.3 s
   * - ``config``
     - The register map. ``WEIGHT`` written 60 beats before a DMRS symbol
       ends, and a new size written between a DMRS symbol and its data
       symbols. ``RESTART`` and ``CLEAR_STATUS`` against symbols that
       start on either core-cycle parity, and a clear during a run of
       stray beats.
     - Configuration shadow copies, Clocks; interface sections AXI4-Lite
       slave and Registers
     - 3, 11, 12
     - 0.9 s
     - 0.8 s
   * - ``tracking``
     - Exact ties, with the window across beams 15 and 0 (port 2 repeats
       port 0 on comb 1). A beam that
       drifts from 2 to 9.5 with a second one outside the window. A weak
       clean beam (16 LSB per antenna) with and without history.
       Smoothing at a weight of 255 that lands exactly on the rounding
       half, for the estimates and for a power.
     - Beam selection, Subband update
     - 10
     - 0.3 s
     - 0.6 s
   * - ``saturation``
     - Full-scale antennas: the beam stream at 8191 and -8192, the
       accumulators at both limits, and sums that reach a limit and come
       back within a subband. Three DMRS symbols, each after
       ``RESTART``, with sums set near the rounding limit of the
       estimates (below).
     - Spatial FFT, Despreading and accumulation, Subband update
     - none
     - 0.2 s
     - 0.3 s
   * - ``overflow``
     - ``m_est_tready`` held low across two reports, then a report read
       halfway and held.
     - Estimate report
     - none
     - 0.2 s
     - 0.4 s
   * - ``resets``
     - Power-on with no reset for a random time, then both resets at
       their minimum lengths, each port used on the first cycle after its
       reset. Core reset alone inside a DMRS symbol (with a report and a
       register read in flight) and inside a data symbol, the AXI4-Lite
       reset alone, and both together inside a data symbol.
     - Resets; interface section Antenna stream
     - 4, 14
     - 0.5 s
     - 0.4 s
   * - ``reset_phases``
     - ``s_axil_aresetn``, then ``core_rst_n``, asserted at each of eight
       core-cycle offsets around a ``COMMAND`` write. After an odd number
       of commands, each reset alone.
     - Clocks, Resets
     - 4, 13
     - 0.3 s
     - 0.5 s
   * - ``config``, phase ``history_size``
     - ``SUBBAND_PAIRS`` 24 and ``RESTART``, then three DMRS symbols. A
       size of 16 pairs is written during the second symbol (33
       subbands), and the third starts on the beat after the second's
       last, while the second's last subband is still on its way to the
       update unit. Bit 36 is pinned to 1 in every subband of the second
       report and to 0 in all 50 of the third.
     - Configuration shadow copies, Subband update
     - 11
     - not timed
     - not timed
   * - ``config``, phase ``history_restart``
     - ``SUBBAND_PAIRS`` 22 (36 subbands). Timed writes of ``RESTART``
       taken 0, 1 and 4 edges after the edge that samples the last beat
       of a DMRS symbol. Each restarted symbol is pinned smoothed in all
       36 subbands, and the symbol after it, 200 cycles later, is pinned
       without history in all 36.
     - Subband update; interface section Registers
     - none
     - not timed
     - not timed
   * - ``config``, phase ``history_busy``
     - ``WEIGHT`` 1. Two driven DMRS symbols at 16 pairs, a new size
       written during the second, then twelve DMRS symbols of 32 beats
       back to back, each closed by ``s_ant_tlast``, which keep the update
       unit busy, and four more after a gap. The short symbols are silent,
       so their estimates must be exactly zero. A timed ``RESTART`` in
       each run of short symbols acts on the edge that samples a short
       symbol's last beat in one run and on the edge after it in the
       other, with bit 36 pinned around both.
     - Configuration shadow copies, Subband update
     - 11
     - not timed
     - not timed
   * - ``overflow``, phase ``est_stall``
     - Reports of two DMRS symbols and four one-subband DMRS symbols,
       read by a reader that stalls for 1 to 12 edges in turn, on the
       first and last words of every report and on 30% of the others.
       Then a report's last word is held until two edges, and then one
       edge, before the next report's hand-over, so that the next report
       is sent the first time and dropped the second.
     - Estimate report; interface section Estimate stream
     - none
     - not timed
     - not timed

The four phases take these numbers of core cycles, and with them
``config`` runs for 95,449 cycles and ``overflow`` for 32,811 at two ports:

==================== ============ ============== ==============
Phase                Two ports    Three ports    Speed grade
==================== ============ ============== ==============
``history_size``     9,922        9,974          9,922
``history_restart``  23,128       23,164         23,128
``history_busy``     7,272        7,272          7,272
``est_stall``        12,358       12,362         12,358
==================== ============ ============== ==============

Together the ten runs without the four phases took 3.7 s of simulation at two ports and
4.7 s at three in the sign-off command's Verilator build (its figure
``rtl_simulation_s`` in build/bench_p3/so_two_port_seed1 and
build/bench_p3/so_seed1), and about 6 s and 7 s in the four-state simulator
with four threads, where each run includes its own compilation. Every run
passes on the present RTL at both sizes and on the speed grade, in both
simulators.

On the RTL of commit 5c51da6 ``config`` and ``overflow`` fail in the three
tops. Their first phases already fail there on the estimate monitor's gap
check, so the history phases were also run on that RTL with the repaired
estimate reader, where ``config`` fails on the history bits alone. Each
phase fails for its own reason. ``history_size`` reports "slot 36 symbol 3
subband 32: history bit 0, expected 1". ``history_restart`` reports bit 36
of subband 35 as 0 in symbols 2, 4 and 6 and as 1 in symbols 3 and 5.
``history_busy`` reports non-zero estimates of silent ports in the short
symbols, and bit 36 mismatches. ``est_stall`` reports "no estimate word on
an edge with m_est_tready high inside a report" about 100 times. On the
two-port top the eight other runs with a random or held reader also fail
there on that check, while ``resets`` and ``reset_phases`` pass.

The last three symbols of ``saturation`` start without history, so each
estimate is ``X`` itself. Every antenna carries the same value, and in each
subband the bench chooses ``h`` pair by pair so that one part (I or Q) of one
port on each comb sums to exactly a target. The targets are ``524280 -
2^(i+3)`` for ``i`` = 0 to 15, each the smallest sum that rounds to 32,768
with one bit cleared, and the limits 524,280, 524,272, -524,288, -524,280,
-8, 8, 0 and 262,136. Over the three symbols every part of every port meets
every ``i``. At two ports comb 1 repeats comb 0. The bench checks that beam 0
is the strongest and that the aimed estimate is ``sat16(rnd(sum, 4))``, as
well as comparing every word with the model.

In ``reset_phases`` the outcome of a command cut by ``s_axil_aresetn``
depends on the edge that the reset reaches. The command must have acted
when its write response was taken before the reset was first sampled, must
not have acted when its write was never taken, and may have acted either
way otherwise. A later stray beat must still set ``STRAY_BEAT``, so no
command appears after either reset.

Functional ECO: dmrs-Uplink-r16
-------------------------------

Release 1.5 of ``meerane_bse_p3`` is verified at three ports with the bench
and model of the patched copy, to which the ECO's patch applies the same
change as to the RTL. The model takes comb 1's ``c_init`` from the copies
of ``DMRS_R16``, ``N_ID_COMB1``, ``N_ID`` and ``N_SCID`` made on each DMRS
symbol's first beat (specification, section Functional ECO:
dmrs-Uplink-r16) and despreads the comb 1 beats with that sequence, and the
antenna driver builds the comb 1 pilots of its channels the same way. The
register checks take ``CONTROL`` bit 25 and ``SCRAMBLING`` bits 31:16 as
read-write at three ports and as reserved at two, so ``config`` now expects
bit 25 to read back on the derivative. The design description of the
patched copy lists the ten runs above and two more:

.. list-table::
   :header-rows: 1
   :widths: 14 56 20 10

   * - Run
     - Stimulus
     - Specification sections
     - Rows
   * - ``comb1``
     - Two paths per port with noise, ``m_est_tready`` random at 80%. The
       example of the specification (``N_ID`` 100, ``N_ID_COMB1`` 200,
       ``n_SCID`` 0, slot 0, symbol 2), with the model's ``c_init`` checked
       against the typed-in 79,036,616 and 157,680,017, then both
       identities 0 with every port driven by the exact channel (393,216
       and 393,217). One DMRS symbol at each of the 14 symbol positions at
       random slots, the last at slot 1,023 with ``N_ID_COMB1`` = 65,535,
       with random identities, ``n_SCID`` alternating and the option clear
       on every fourth symbol. Each symbol's fields are written in
       mid-symbol during the DMRS symbol before it. Fields written in the
       last subband of a DMRS symbol and inside a data symbol. Two DMRS
       starts one and then two cycles apart, where the short symbol's
       subband is dropped (``STATUS`` 0x106) and the next symbol, with
       other fields, is estimated in full. Two DMRS symbols with the option
       set and idle cycles between beats: single idle cycles after odd and
       even beats, runs of two to five, one right after the first beat and
       one before the last, and random gaps elsewhere, with their
       ``c_init`` values typed in. Port 2's words are counted against the
       plan, 50 for each DMRS symbol.
     - Functional ECO: dmrs-Uplink-r16; interface section Three-port
       derivative
     - 31, E4, E5
   * - ``comb1_resets``
     - Reset values of both fields, and each of their bytes written alone,
       with the AXI4-Lite ready at 50%. With the option set, core reset
       alone at beat 2 of a DMRS symbol (inside comb 1's load) and at beat
       1,400 of another, each followed on the first cycle after the reset
       by a DMRS symbol and by a read, queued during the reset, that must
       return the kept fields. AXI4-Lite reset alone at beat 900 of a DMRS
       symbol with the option set: that symbol keeps its copies, the first
       reads return the reset values, and the next DMRS symbol takes them
       (the model's ``c_init`` of both combs checked as that of ``N_ID`` 0
       and ``n_SCID`` 0). The option set again afterwards.
     - Functional ECO: dmrs-Uplink-r16, Resets; interface section
       Three-port derivative
     - none

With ``DMRS_R16`` clear the derivative must behave bit for bit as release
1.4. The patched bench prints, before its verdict, a line ``STREAM beam
0x... est 0x...`` with two 64-bit FNV-1a signatures, one over every
beam-stream word that it samples (data, ``tuser``, ``tlast`` and the edge)
and one over every estimate word taken (data, ``tlast`` and the edge). The
runs of the derivative's own design description never start a DMRS symbol
with the option set. They are built with the patched bench once on the
frozen RTL and once on the patched RTL, and the ``STREAM`` lines of each
run must be equal (``make eco-stream``, in Verilator). ``make
eco-stream-test`` shows the comparison refusing one altered digest. The
workload run takes ``+dmrs_r16`` to set the option with comb 1's identity
0x3C5A, for the power with the option set; the listed runs do not pass it.
On the frozen RTL ``config`` fails on the read-back of ``CONTROL`` bit 25,
which that RTL reserves, and its line is compared all the same. Register
reads and ``STATUS`` are not in the signatures, and the model checks them
in each build.

Speed grade: meerane_bse_1g2
----------------------------

The speed grade is verified with the project's testbench and model as they
stand, with ``BSE_TOP`` = ``meerane_bse_1g2`` and ``BSE_PORTS`` = 2 from its
design description. Its function is the two-port block's cycle for cycle,
so the model's latency of 8 cycles and every run of the two-port block
apply unchanged, and the ten runs above run at the speed grade's period
of 833 ps. Nothing stands in tb/pending. Sign-off's bench, coverage, mutant
and gate-level items run on it as on the two-port block, and in record run
G5 gave 100% of lines and branches and 100% and 85% of mutants caught,
with the mutants drawn from every unit, the two changed ones among them.

Each changed unit is proved equal to the released unit of the same name at
its ports for every input sequence after its start (``make
grade-units-proof``, specification, section Speed grade), and the
equivalence of the final netlist with the speed grade's RTL is proved by
sign-off's equiv and by ``make equiv-final``. No simulation compares the
changed units with the released ones, since the checker decided both.

Metal revision 1 of the speed grade
-----------------------------------

Revision 1 (specification, section Metal revision 1) is verified with a copy
of the bench and model that ``eco/metal_rev1_bench.patch`` changes, applied
by ``make m1-source``. The model reads ``METAL_REV`` as 1 on every
``STATUS`` read and treats a write to ``STATUS`` with byte strobe 0 as a
clear of the flags whose bits are 1, in the same window as
``CLEAR_STATUS``. Every run of the speed grade passes on the copy, and one
run is added.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - ``status_clear``
     - Four flags are set by short DMRS symbols while the first report is
       held. Each of the 16 masks is written to ``STATUS`` with all four set,
       with random upper strobes and random or all-ones bits 31:4, and only
       the masked flags clear. The eight strobe values with bit 0 low and a
       write of ``0xFFFF_FFF0`` clear nothing. ``CLEAR_STATUS`` after a
       partial clear clears all four, and partial clears of 0x1 and 0x2
       after ``CLEAR_STATUS`` clear only their flags (design review, row
       M4). A flag set after the read and before the clearing write stays
       set. A stray beat taken one edge before to two edges after the write
       of each command shows the clear acting in the same core cycle for
       both, and the beat whose event lands in that cycle keeps its flag.
       Reads taken with the write and two, four and six core edges after it
       show the cleared flags from k + 4 on. ``ID`` and ``METAL_REV`` are
       read.

The copy fails on release 1.7's register unit (88 failed checks, the first
``STATUS 00000000, the test expects 10000000`` on the ``METAL_REV`` read).
Hand-made mutants of the patched unit were each caught by
``status_clear``: the mask loaded one ``lite_clk`` cycle late, mask bits 2
and 3 swapped, strobe 0 ignored, a ``STATUS`` write clearing all four, the
mask taken from bits 7:4 as well, the clear winning over the stray beat's
event, and the clear one core cycle late. A "clear wins" mutant on
``REPORT_OVERFLOW`` is not caught, because only the stray beat's event can
be placed to the cycle by the bench; the other flags share its RTL
expression. The sweep assumes that a stray beat reaches ``STRAY_BEAT`` two
core edges after it is taken, which was measured on the RTL and is not a
stated figure.

Sign-off's mutants on the patched RTL (run MR1 in the working tree, the
draw of the record run being the same) left two control survivors, both
in logic that revision 1 does not change. Number 98 gives the ``RESTART``
edge detector's previous value the inverse of the command level in core
reset, and number 99 resets ``lite_phase`` to 1. They are the mutants 97
and 98 of the three-port draw 1 in the table above, with the same status.
Each was written into the patched unit by hand and passed ``status_clear``,
``config``, ``resets`` and ``reset_phases`` in Verilator. The history runs
were not tried on them, and no run was added for them.

Running the bench
-----------------

The sign-off command builds the bench with Verilator (``--binary
--timing``) and runs it from the project root once for each run listed in
design.json. A local build needs behavioural models of the kit cells that
the RTL instantiates, which are in tb/cells/ for local runs only:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module meerane_bse_tb \
     -DBSE_TOP=meerane_bse_p3 -DBSE_PORTS=3 \
     tb/cells/*.sv rtl/models/*.sv rtl/*.sv tb/bse_model_pkg.sv tb/meerane_bse_tb.sv
   obj_dir/Vmeerane_bse_tb +test=workload +period_ns=0.889

The macros are those of the table above, here for three ports.

The bench also runs unchanged in the team's four-state simulator (see
tools/). ``make sim`` runs every run in both simulators.

Coverage
--------

The sign-off command measures line and branch coverage of the RTL over all
runs together in Verilator, and requires 90% of each. Constant functions and
code that the port count switches off are not counted (36 points at either
size). The figures below come from the first draw of each size in section
Mutants, with the ten runs of section Runs without their four later phases, on the RTL and bench of
commit 0428147, where the assertions are held off until reset. The flags
that hold them off (section Limitations) are counted too, and add 12 lines
and 6 branches.

======== ===================================== ==================== ====================
Ports    Run (``--out``)                       Lines                Branches
======== ===================================== ==================== ====================
2        build/bench_p3/so_two_port_seed1      617 of 617 (100%)    245 of 245 (100%)
3        build/bench_p3/so_seed1               617 of 617 (100%)    245 of 245 (100%)
======== ===================================== ==================== ====================

Every line and branch is reached at both sizes, and nothing is excluded from
the count. The second draws give the same figures.

Mutants
-------

The sign-off command draws mutants from the RTL and runs the bench on each,
with ``--seed`` for another draw. It requires 26 of 30 caught over all
modules and 14 of 20 in the control logic. Mutants that the command proves
equivalent, or sets aside by its rule for RAM pins, are replaced and not
counted. Both sizes were drawn with both seeds on the RTL and bench of
commit 0428147, with its ten runs and four threads:

.. code-block:: sh

   signoff run signoff/meerane_bse.toml --only bench,coverage,mutants -j 4 \
     --out build/bench_p3/so_two_port_seed1
   signoff run signoff/meerane_bse.toml --only bench,coverage,mutants -j 4 --seed 2 \
     --out build/bench_p3/so_two_port_seed2
   signoff run signoff/meerane_bse_p3.toml --only bench,coverage,mutants -j 4 \
     --out build/bench_p3/so_seed1
   signoff run signoff/meerane_bse_p3.toml --only bench,coverage,mutants -j 4 --seed 2 \
     --out build/bench_p3/so_seed2

Each ended in ``SIGNOFF PARTIAL`` with bench, coverage and mutants passed.

====== ====== ======== ========== ============= ============ ============
Ports  Seed   Set      Caught     Survivors     Proved       Set aside
                                                equivalent
====== ====== ======== ========== ============= ============ ============
2      1      all      30 of 30
2      1      control  17 of 20   93, 94, 102   97
2      2      all      28 of 30   1, 22         4            8, 12
2      2      control  19 of 20   101           102          96, 103
3      1      all      30 of 30                 28
3      1      control  18 of 20   97, 98                     107
3      2      all      30 of 30                              4, 21
3      2      control  19 of 20   98            109          104
====== ====== ======== ========== ============= ============ ============

A number belongs to its own draw and size, so control mutant 98 of draw 1 at
three ports is another mutant than 98 of draw 2. A mutant is set aside
without proof, by the command's rule, as changing only a RAM's idle pins,
unused reads or order of words, or scan mode.

At two ports draw 1 and draw 2 over all modules give the numbers and
survivors of release 1.3. In draw 2 the command now sets control mutant 96
aside by its rule, where release 1.3 counted it a survivor and gave 18 of 20.
Its status in the table below still holds. Mutant 102 of draw 2 sets bit 3
of the update unit's step counter on every idle cycle. It was a survivor on
the RTL of the power change (commit 243d532), where the command's proof did
not finish, and that draw gave 17 of 20 in the control logic. On the RTL of
release 1.1 the same draws gave 29 of 30 and 16 of 20 (seed 1) and 28 of 30
and 18 of 20 (seed 2).

At three ports draw 1 first left mutant 5 of all modules alive: bit 2 of the
test for a rounding overflow of port 2's I part stuck at 1, so that a sum
of 524,248 gave 32,767 instead of 32,766. The runs had no sum that close to
the limit. The limit symbols of ``saturation`` were added for it, and catch
it. They meet every bit of that test for every part of every port at both
sizes.

The survivors and their status:

.. list-table::
   :header-rows: 1
   :widths: 7 7 8 39 39

   * - Ports
     - Seed
     - Number
     - Mutant
     - Status
   * - 2
     - 1
     - 93
     - The snapshot capture ignores ``running``.
     - Equivalent. ``step`` is 0 whenever the update unit is idle, so
       ``step == STEP_CAPTURE`` only holds while it runs.
   * - 2
     - 1
     - 94
     - A pending report discard waits for the update unit to go idle
       instead of issuing after ``STEP_END``.
     - Cannot be observed. The discard moves by at most five cycles, and
       no report word or report end reaches the output buffer in that
       time. A discard is pending only after a drop, so the next accepted
       subband closes at least 33 cycles after the one in the update
       unit, and writes its words 24 cycles after that.
   * - 2
     - 1
     - 102
     - The comb enable register of beam 4 in bse_accum resets to 1, so
       those accumulators load during core reset.
     - Cannot be observed. Every subband reloads its accumulators on its
       first pilot of each comb, so a value loaded before is never summed.
   * - 2
     - 2
     - 1
     - The status view in bse_regs is loaded on every core edge instead of
       on the edges where ``lite_clk`` falls.
     - Cannot be observed in simulation without delays. The view still
       changes on the core edge before every ``lite_clk`` rising edge, so
       each read returns the same value. What it would change is the hold
       timing between the two clock trees, which timing analysis checks.
   * - 2
     - 2
     - 22
     - The write enable of one channel-store macro is stuck high, so the
       read at the start of a subband also writes.
     - Cannot be observed with the macro model, which returns the replaced
       word on a write. The word written is overwritten by the same
       subband's own write before any read, and after a core reset in
       between the history flags are clear, so it is never read with
       history. A macro that returned no data on a write would show it.
   * - 2
     - 2
     - 96 (set aside)
     - The send decision that ``fft_in_valid`` takes on a symbol's first
       beat is stuck at 1, so the FFT loads the first beat of a data
       symbol that is not sent.
     - Cannot be observed, because it changes power only. The beam
       register loads by ``beam_load``, which follows the send flag that
       the control stages carry (``send_q``, unchanged), so the extra FFT
       load is read by nothing. The workload sends every data symbol, so
       the mutant does not change the power figure either.
   * - 2
     - 2
     - 101
     - The update unit accepts on ``snap_accept`` alone, without
       ``snap_close``.
     - Equivalent. ``snap_accept`` is only ever high together with
       ``snap_close``, since both come from the same stage registers.
   * - 3
     - 1
     - 97
     - The edge detector of ``RESTART`` in bse_regs takes the inverse of
       the command level as its previous value outside core reset, so the
       command acts one core cycle later.
     - Not seen by the runs of that draw, which kept every command clear
       of the points where its edge matters. ``history_busy`` times a
       ``RESTART`` to act on the edge that samples a subband's last beat,
       where a command one cycle late leaves that subband its history,
       and the mutant was not run against it. A level still high when
       core reset ends can at most give a ``RESTART`` just after the
       reset, when the index table is invalid and the history flags are
       clear anyway.
   * - 3
     - 1
     - 98
     - ``lite_phase`` in bse_regs resets to 1, so the status view is loaded
       on the core edges where ``lite_clk`` rises instead of those where
       it falls.
     - Cannot be observed in simulation without delays, as mutant 1 of
       draw 2 at two ports. A read sees the flags one core cycle later than
       without the mutant, which the flag windows of the model absorb.
       What it changes is the hold timing between the two clock trees,
       which timing analysis checks.
   * - 3
     - 2
     - 98
     - ``valid_stage2`` in bse_fft16 resets to 1, so the twiddle results,
       and after the reset the stage 2 and beam registers, may load values
       that no beat brought.
     - Cannot be observed, because it changes power only. The despreader
       and the crossbar read the beam register only under the control
       stages, which core reset clears, and every beat that they read
       loads the beams it needs itself.

Equivalent here means that the RTL behaves the same from every state
after reset, for the reason given. The command's own proof did not finish
for these mutants, so it counts them as survivors. On the RTL of release
1.1 each two-port survivor but 96 of draw 2, under its number of then, was
also run in every run with three seeds and three start states (zeros, ones
and random) in Verilator, and none failed where the unmutated design
passed. That was not repeated on later RTL, and the status of 96 of draw 2
and of the three-port survivors rests on the reasoning in the table.

The record runs of release 1.9 drew with the default seed, on the repaired
RTL and the bench with the four phases, in every configuration:

=============== =========== =========== ========== ========== ============= ========== ==========
Configuration   Lines       Branches    All        Control    Survivors     Proved     Set aside
                                                                            equivalent
=============== =========== =========== ========== ========== ============= ========== ==========
two-port R26    620 of 620  250 of 250  30 of 30   17 of 20   94, 95, 103   98
derivative D14  620 of 620  250 of 250  30 of 30   19 of 20   99            28         95, 110
speed grade G11 666 of 666  266 of 266  30 of 30   19 of 20   99            14, 18, 29 95, 109
revision 1 MR5  670 of 670  272 of 272  30 of 30   19 of 20   100           14, 18, 29 95, 110
ECO F9          662 of 662  284 of 284  30 of 30   19 of 20   101           29         96
=============== =========== =========== ========== ========== ============= ========== ==========

The survivors are mutants of the table above under new numbers: 94, 95 and
103 of the two-port block are 93, 94 and 102 of draw 1 at two ports (the
capture that ignores ``running``, the discard that waits for the idle
update unit, and beam 4's comb enable reset to 1), and 99 of the derivative
and the speed grade and 100 of revision 1 and 101 of the ECO are the ``lite_phase`` reset of
98 of draw 1 at three ports, and their status there holds. The mutants set
aside are in the estimate reader: ``read_held`` of bank 1
stuck at 1, which only adds reads of the word that the bank already shows,
and ``read_bank``'s reset value inverted, which no hand-over reads.

The step counter mutant (102 of draw 2 above, then 101) was also run by
hand from random starts on commit 47cabb6. The RTL with the mutant written
in and the unmutated RTL, each built in Verilator with ``--x-initial
unique``, ran the ten runs with ``+seed`` and ``+verilator+seed`` at 1, 2
and 3 and ``+verilator+rand+reset`` at 0, 1 and 2, 90 runs each. Both gave
70 passes, and 20 of the 30 random starts stopped at time 0 on an RTL
assertion before any reset had acted, so those 20 runs showed nothing of
the mutant. On the RTL with the assertions held off until reset, both were
run the same way again (section Limitations), and all 90 runs of each pass.

Gate-level runs
---------------

The sign-off command also runs every run on the synthesized and the final
netlist, from three random starts and from all ones. At three ports this was
run on the synthesized netlist and on the final netlist of the layout then in
build/meerane_bse_p3:

.. code-block:: sh

   signoff run signoff/meerane_bse_p3.toml --only gatesim -j 4 --out build/bench_p3/so_p3_gatesim

Every run passes on both netlists from all four starts (20 of 20 items), on
the final netlist of run D2 as well (D2's whole sign-off, 20 of 20). At two
ports the bench of commit 0428147 ran on both netlists in run R18, the whole
sign-off of a clean checkout of that commit, and every run passed there
too. These gate-level results are of the ten runs without their four later phases.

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
RTL with the assertions held off until reset, and again on the RTL and bench
of commit 0428147 at both sizes, from the project root:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --x-initial unique --top-module meerane_bse_tb \
     -DBSE_TOP=TOP -DBSE_PORTS=N \
     tb/cells/*.sv rtl/models/*.sv rtl/*.sv tb/bse_model_pkg.sv tb/meerane_bse_tb.sv
   obj_dir/Vmeerane_bse_tb +test=RUN +period_ns=0.889 +seed=S +verilator+seed+S +verilator+rand+reset+R

TOP and N are those of the size, RUN is each of the ten runs, without their four later phases, of
section Runs, S is 1, 2 and 3, and R is 0 (zeros), 1 (ones) and 2 (random),
90 runs at each size. The runs at commit 0428147 are in
build/bench_p3/random2 and build/bench_p3/random3. The last four runs are
not in the table.

=============== ====== ===================== ===================== ============ ============
Start state     Runs   Two ports, held off   Two ports, held off   Two ports    Three ports
                       only in reset         until reset           0428147      0428147
=============== ====== ===================== ===================== ============ ============
zeros (R = 0)   30     30 passed             30 passed             30 passed    30 passed
ones (R = 1)    30     30 passed             30 passed             30 passed    30 passed
random (R = 2)  30     10 passed, 20         30 passed             30 passed    30 passed
                       stopped at time 0
=============== ====== ===================== ===================== ============ ============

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
clock trees, a load of an accumulator before its reload, an index table
entry loaded while its own subband is still being selected, a
``CLEAR_STATUS`` that acts a cycle later within its window, or an FFT stage
that loads while nothing reads it. A ``RESTART`` a cycle late is seen at
most on the edge that ``history_busy`` times (mutant 97 above).

The history and stall runs have these weaknesses:

- ``history_restart`` takes ``RESTART`` at three of the five offsets after
  a symbol's last beat (0, 1 and 4 edges). A check symbol that also takes
  the next ``RESTART`` hides the fault, so each offset needs two symbols,
  and all five would take about 36,000 cycles.
- In ``history_busy`` the first short report is dropped while the report
  before it is still being read. The first subband of the new size is
  therefore checked through the zero estimates of later reports, not by its
  own bit 36.
- A report's first word and a timed write fall on the same edges on the
  RTL of commit 5c51da6 as on the present RTL, so neither the first-word
  check nor the timing of the writes ever failed on an RTL. Each was seen
  to fail only on a copy of the bench or model altered for the purpose.

Both sizes are simulated. ``PORTS`` = 1, which the model also covers, has
no top and no run. Scan and ``test_mode`` are held low throughout.
