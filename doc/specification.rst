Meerane-BSE specification
=========================

Meerane-BSE is the beamspace channel estimator and beam selector of one
16-element subarray of an FR2 receiver. Every core cycle it takes one
subcarrier from all 16 antennas, forms 16 beams with a spatial FFT, and on
DMRS symbols estimates the channel of every beam and DMRS port over each
subband. It smooths the estimates and the beam powers across DMRS symbols,
selects the four strongest beams of each subband while tracking the beam
squint across the carrier, and on data symbols sends those four beams of
every subcarrier downstream. The selected estimates and indices leave as a
report after each DMRS symbol.

The block is a hard macro on ASAP7, implemented flat as one level named
``meerane_bse``, and closed at 1.125 GHz at the slow corner. The SoC
carries four instances, one for each 16-element subarray. A derivative
that estimates three ports per pass, ``meerane_bse_p3``, is a separate hard
macro built from the same RTL (section Three-port derivative). Ports,
registers and the outcome of colliding requests are given in the
Meerane-BSE interface specification. This document gives the function, the
number formats, the timing and the physical plan.

Sizing parameter
----------------

``PORTS`` is the number of DMRS ports estimated per pass. It is 1 to 3.
``meerane_bse`` is built at 2 and ``meerane_bse_p3`` at 3. Ports 0 and 1
are the two ports of CDM group 0, and port 2 (at ``PORTS`` = 3) is the
first port of CDM group 1. Every rule below is written for any value of
``PORTS``.

Normal operation
----------------

Upstream OFDM demodulation delivers a symbol as 3,168 beats on the antenna
stream, one subcarrier per beat, from subcarrier 0 (point A) upwards. The
first beat carries the symbol header in ``s_ant_tuser`` and the last carries
``s_ant_tlast``. A 400 MHz carrier at 120 kHz subcarrier spacing gives 3,168
subcarriers, so one symbol takes 3,168 core cycles when the beats are back to
back.

On a DMRS symbol the beams of every pilot subcarrier are despread and summed
per subband. When a subband closes, its sums are taken into a snapshot, and
the subband update unit smooths them with the stored history, updates the
smoothed beam powers, selects four beams and writes one report entry. On a
data symbol the crossbar looks up the four beams chosen for the subband of
each subcarrier and sends them on the beam stream eight cycles after the
subcarrier entered.

Symbol framing
--------------

A beat is a cycle with ``s_ant_tvalid`` high. The stream has no
backpressure, and ``s_ant_tvalid`` may fall between beats of a symbol.

- A beat with ``s_ant_tuser[0]`` (start of symbol) high opens a symbol when
  no symbol is open. The header fields are read from that beat only.
- While a symbol is open, ``s_ant_tuser`` is not read.
- A symbol closes on its beat with ``s_ant_tlast`` high, or on its 3,168th
  beat, whichever comes first. The first beat may also close it.
- A symbol that closes other than with ``s_ant_tlast`` on its 3,168th beat
  sets the sticky flag ``LENGTH_ERROR``. Its beats are still processed.
- A beat that arrives with no symbol open and without start of symbol is
  ignored and sets the sticky flag ``STRAY_BEAT``.

The beat index ``k`` counts the beats of the symbol from 0. It is the
subcarrier number.

Header fields, read from the first beat:

======================= ====== ===========================================
Field                   Bits   Meaning
======================= ====== ===========================================
start of symbol         0      opens a symbol
DMRS                    1      1 for a DMRS symbol, 0 for a data symbol
symbol number ``l``     5:2    0 to 13 within the slot
slot number ``n_s``     15:6   0 to 1,023, the slot within the frame
======================= ====== ===========================================

Spatial FFT
-----------

Antenna ``a`` (0 to 15) is complex, ``x[a] = I + jQ`` with 12-bit two's
complement parts. The beams are

    X[b] = (1/4) * sum over a of x[a] * W16^(a*b),   W16 = exp(-j*2*pi/16)

computed in two radix-4 stages. Write ``a = n + 4m`` and ``b = k1 + 4*k2``
with ``n, m, k1, k2`` in 0 to 3. Every rounding below is round half up:
``rnd(v, s) = floor((v + 2^(s-1)) / 2^s)``, an arithmetic shift right by
``s`` after adding half.

1. Stage 1, for each ``n``, a 4-point DFT over ``m`` with halving:
   ``Y[n][k1] = rnd(sum over m of x[n+4m] * (-j)^(m*k1), 1)``.
   The sums need 14 bits and ``Y`` has 13 bits in each part.
2. Twiddles: ``Z[n][k1] = Y[n][k1] * W16^(n*k1)``. For ``n*k1`` of 0 the
   value passes unchanged, and for 4 it is multiplied by ``-j`` exactly.
   The other exponents (1, 2, 3, 6, 9) use 14-bit constants ``C = round(8192
   * cos(theta))`` and ``S = round(8192 * sin(theta))`` for
   ``W16^e = cos(theta) + j*sin(theta)``, ``theta = -2*pi*e/16``, and
   ``Z = rnd((Yr*C - Yi*S) + j(Yr*S + Yi*C), 13)``, each part rounded once
   from the full sum. ``Z`` has 14 bits in each part.
3. Stage 2, for each ``k1``, a 4-point DFT over ``n`` with halving:
   ``X[k1 + 4*k2] = rnd(sum over n of Z[n][k1] * (-j)^(n*k2), 1)``.
   ``X`` has 15 bits in each part.

The twiddle constants are:

======== ========== ==========
e        C          S
======== ========== ==========
1        7568       -3135
2        5793       -5793
3        3135       -7568
6        -5793      -5793
9        -7568      3135
======== ========== ==========

Each constant multiplication is Booth-recoded at radix 4, which gives at
most seven partial products for a 14-bit constant, as described in "A
Low-energy Hybrid Radix-4/-8 Multiplier for Portable Multimedia
Applications" (section II, the conventional radix-4 multiplier).
The radix-8 and mode-switched recodings of that reference are not used.

Beam values keep their 15 bits through the despreader. Only the beam
stream saturates them to 14 bits: ``sat14(v)`` clamps to -8,192 to 8,191.

DMRS pilots
-----------

The DMRS follows configuration type 1 of 3GPP TS 38.211 "Physical channels
and modulation", clause 6.4.1.1 (PUSCH). CDM group 0 occupies the even
subcarriers (comb 0) and CDM group 1 the odd subcarriers (comb 1). Beat
``k`` is pilot ``m = floor(k/2)`` of comb ``k mod 2``. Both combs use the
same sequence element ``r(m)``: pilot ``m`` of either comb lies in the same
group of four subcarriers counted from point A, and both CDM groups take
one ``c_init``. The second holds only while the higher-layer option
``dmrs-Uplink-r16`` is not configured. With it, TS 38.211 clause
6.4.1.1.1.1 gives CDM group 1 the complement of ``n_SCID`` in ``c_init``.
The two-port block reads CDM group 0 alone, so only port 2 of the
three-port derivative depends on this (section Three-port derivative).
Release 1.4 does not support that configuration, and release 1.5 of the
derivative does (section Functional ECO: dmrs-Uplink-r16).

Gold sequence, as in TS 38.211 clause 5.2.1, with ``Nc`` = 1,600:

- ``x1(0) = 1``, ``x1(1..30) = 0``, ``x1(n+31) = x1(n+3) xor x1(n)``
- ``x2(0..30)`` are the bits of ``c_init``,
  ``x2(n+31) = x2(n+3) xor x2(n+2) xor x2(n+1) xor x2(n)``
- ``c(n) = x1(n + 1600) xor x2(n + 1600)``

The initial value, from TS 38.211 clause 6.4.1.1.1.1 with 14 symbols per
slot, is

    c_init = (2^17 * (14*n_s + l + 1) * (2*N_ID + 1) + 2*N_ID + n_SCID) mod 2^31

with ``N_ID`` (16 bits) and ``n_SCID`` (1 bit) from the configuration.
Only the low 14 bits of the product ``(14*n_s + l + 1) * (2*N_ID + 1)``
reach ``c_init``, and ``2*N_ID + n_SCID`` is below 2^17, so no carry
crosses between the two parts. The product is formed by a radix-4 Booth
multiplier. The 1,600-step advance of ``x2`` is a constant GF(2) matrix
applied to ``c_init``, and the advanced ``x1`` is a constant.

Pilot ``m`` is ``r(m) = (a + jb) / sqrt(2)`` with ``a = 1 - 2*c(2m)`` and
``b = 1 - 2*c(2m + 1)``.

Frequency-domain OCC, for pilot ``m`` with ``k' = m mod 2``:

====== ========== ================================
Port   Comb       OCC sign ``s``
====== ========== ================================
0      0          +1
1      0          +1 for even ``m``, -1 for odd ``m``
2      1          +1
====== ========== ================================

Despreading and accumulation
----------------------------

On every beat of a DMRS symbol, for each beam ``B = B_I + jB_Q`` of 15 bits,
the despread value is the product with ``a - jb``:

    D_I = a*B_I + b*B_Q,     D_Q = a*B_Q - b*B_I

which has 16 bits in each part. Each beam ``b``, port ``p`` and part (I or
Q) has one 20-bit accumulator. On every beat of the port's comb in a DMRS
symbol, the accumulator takes

    acc = sat20(s*D)          on the first pilot of the port's comb in the subband
    acc = sat20(acc + s*D)    on every other pilot of that comb

where the sum is exact before ``sat20`` clamps it to -524,288 to 524,287.
Each accumulator is one register. The full sum is in the register on the
cycle after the subband's last pilot, and is taken into the snapshot then.

Subbands
--------

The subband size is ``SUBBAND_PAIRS`` OCC pairs, 16 to 32, so a subband
holds ``P = 2 * SUBBAND_PAIRS`` pilots of each comb, or ``4 *
SUBBAND_PAIRS`` subcarriers. Subband ``j`` holds beats ``4 *
SUBBAND_PAIRS * j`` to ``4 * SUBBAND_PAIRS * (j + 1) - 1``, so an OCC pair
never straddles two subbands. A subband closes on its last beat, or when
the symbol closes.

A 3,168-beat symbol has 1,584 pilots in each comb, and therefore
``ceil(1584 / P)`` subbands, 25 to 50. The last one is partial unless ``P``
divides 1,584, and it holds at least 16 pilots of each comb (32 beats) at
every legal size. The shortest last subbands are:

============ ============== ==================
Pilots P     Subbands       Last subband
============ ============== ==================
32           50             16 pilots
36           44             36 pilots
48           33             48 pilots
56           29             16 pilots
58           28             18 pilots
64           25             48 pilots
============ ============== ==================

A subband of a DMRS symbol that closes with fewer than 32 beats can only
come from a malformed stream. It is dropped: nothing of it is stored, selected or
reported, and the sticky flag ``SUBBAND_DROPPED`` is set. Every accepted
subband therefore closes at least 32 cycles after the one before it, which
is the time that the update unit needs.

Configuration shadow copies
---------------------------

The configuration registers run on ``lite_clk``. The core reads them through
shadow copies, taken at fixed points so that a write never changes a symbol
in progress:

- ``SUBBAND_PAIRS``, ``N_ID`` and ``N_SCID`` are copied on the first beat
  of each DMRS symbol, and are kept for the data symbols that follow.
- ``WEIGHT`` is copied when the update unit accepts the first subband of a
  DMRS symbol, and is kept until the first subband of the next DMRS symbol.
  The last subband of a symbol is therefore smoothed with its own symbol's
  weight, even when the next symbol has started.

Each copy takes the register as the ``lite_clk`` edges before it left it,
written or reset. ``SUBBAND_PAIRS``, ``N_ID`` and ``N_SCID``, and the fields
of release 1.5, are copied on the edge after the one that samples the DMRS
symbol's first beat, and ``WEIGHT`` on the eighth edge after the one that
samples the last beat of the symbol's first accepted subband.

When a DMRS symbol starts with a ``SUBBAND_PAIRS`` that differs from the
copy in use, the index table is marked invalid on the edge that takes the
new copy, and the history flags are cleared in order with the subbands
(section Subband update). A ``RESTART`` command does the same two things
on the edge on which it acts.

Subband update
--------------

The update unit accepts an accepted subband's snapshot on the cycle after
its close, and is busy for 32 cycles. It processes the 16 beams, writes the
channel store and the beam-power store, writes one index table entry and
the subband's report words, all within those 32 cycles.

Estimates. Each snapshot sum is scaled to 16 bits:

    X = sat16(rnd(acc, 4))

with ``sat16`` clamping to -32,768 to 32,767. With ``w`` the 8-bit weight
copy and ``E_old`` the stored estimate, the smoothed estimate is

    E_new = E_old + rnd(w * (X - E_old), 8)     when the subband has history
    E_new = X                                    otherwise

``E_new`` always lies between ``E_old`` and ``X``, so it needs no
saturation. A weight of 0 keeps the stored estimate.

Beam powers. The instantaneous power of beam ``b`` is ``p = sum over ports
of (X_I^2 + X_Q^2)``, an unsigned value of up to 33 bits. The smoothed
power uses the same weight:

    P_new = P_old + rnd(w * (p - P_old), 8)     when the subband has history
    P_new = p                                    otherwise

Powers are computed, smoothed and compared at this full width. Only the
stored copy is coded, as a 16-bit monotonic floating-point code with a
5-bit exponent ``e`` and an 11-bit mantissa ``f``:

- encode: a value below 2,048 is stored as ``e = 0``, ``f = v``. Otherwise,
  with ``n`` the position of the leading one (11 to 32), ``e = n - 10`` and
  ``f`` is the 11 bits below the leading one, truncated.
- decode: ``v = f`` for ``e = 0``, otherwise ``v = (2048 + f) * 2^(e-1)``.

``P_old`` is the decoded stored code. The code keeps the order of the
values, so a weak but clean beam (a power of 65,522 is stored as 65,520) is
never read as zero.

History. Each of the 50 subband positions has a history flag, set when its
stores are written. A subband is smoothed with history when its flag is
set. Core reset clears every flag at once.

``RESTART`` and a change of subband size also clear every flag, in order
with the subbands. Let R be the edge on which ``RESTART`` acts, or the edge
after the one that samples the first beat of the DMRS symbol that changes
the size. Every subband whose last beat is sampled before edge R is
processed with the flags as they stood, so it is smoothed with its own
history if its flag is set, and its flag is then cleared with the rest.
Every subband whose last beat is sampled on edge R or later, which includes
every subband of the symbol that changes the size, is smoothed only with
history written after the clear, however busy the update unit is.

The clear reaches the update unit on edge R + 8, the edge on which the unit
would accept a subband whose last beat is sampled on edge R. A clear that
finds a subband in process waits for that subband's last step, when its
flag is already set, and clears that flag with the rest. The next subband
can be accepted on that edge at the earliest, and a subband accepted on the
edge of the clear reads no flag.

Beam selection
--------------

The selector takes the 16 values ``P_new`` of the subband. For the first
subband that the update unit accepts in a symbol, every beam is a
candidate. For every later subband of that symbol the candidates are the
seven beams ``(c + d) mod 16`` for ``d`` = -3 to 3, where ``c`` is the
strongest beam selected in the last accepted subband of the same symbol.
The four candidates with the largest ``P_new`` are selected, strongest
first. Equal powers go to the lower beam number (0 to 15), also where the
window wraps between beams 15 and 0.

The four beam numbers, strongest first, are written to the index table
entry of the subband, and go into the report.

Beam stream
-----------

Each data symbol is sent on the beam stream if the index table is valid on
its first beat, and otherwise is not sent at all. The index table becomes
valid when a DMRS symbol closes with ``s_ant_tlast`` on its 3,168th beat,
and a data symbol that starts on the next beat already sees it valid. It
becomes invalid on core reset, on ``RESTART``, and on a change of subband
size.

For every beat ``k`` of a sent data symbol, in subband ``j`` under the
subband size in use, the index table entry ``j`` gives the beams ``s0`` to
``s3``, and the beam stream carries one word:

================================= ==========================================
Field                             Content
================================= ==========================================
``m_beam_tdata[28i+13:28i]``      ``sat14(X_I[s_i])``, ``i`` = 0 to 3
``m_beam_tdata[28i+27:28i+14]``   ``sat14(X_Q[s_i])``
``m_beam_tuser[0]``               1 on the symbol's first beat
``m_beam_tuser[6:1]``             subband ``j``
``m_beam_tlast``                  1 on the beat that closes the symbol
================================= ==========================================

An entry that the update unit rewrites while a data symbol is sent, which
only a malformed DMRS symbol just before it can cause, is used from some beat
of that subband on, and no later beat goes back to the old entry.

The word appears eight cycles after its beat: ``m_beam_tvalid`` is sampled
high on the eighth rising edge after the edge that sampled the beat.
Between words the beam stream holds its last word.

Estimate report
---------------

After each DMRS symbol, the update unit has written one report of
``PORTS + 1`` words for each accepted subband, in subband order:

Header word:

=============== ===============================================
Bits            Content
=============== ===============================================
15:0            ``{s3, s2, s1, s0}``, the selected beams, 4 bits each
21:16           subband ``j``
25:22           symbol number ``l``
35:26           slot number ``n_s``
36              1 when the subband was smoothed with history
63:37           0
127:64          ``{code(P_new[s3]), ..., code(P_new[s0])}``, 16 bits each
=============== ===============================================

Port word ``p``, for ``p`` = 0 to ``PORTS - 1``: bits ``32i+15:32i`` hold
``E_new`` I and bits ``32i+31:32i+16`` hold ``E_new`` Q of port ``p`` for
beam ``s_i``.

Reports are built in one bank of the ping-pong output buffer and sent on
the estimate stream, with ``m_est_tlast`` on the last word. A report is
complete when its symbol has closed and the last accepted subband's words
are written. If the other bank is still being read then, the new report is
dropped whole and ``REPORT_OVERFLOW`` is set, so a reader never sees a
mixed report. After a dropped subband the whole report of that symbol is
discarded. In both cases the next report starts again at word 0 of the
same bank. A report with no words is not sent.

The update unit writes a subband's words within the 32 cycles that it
spends on the subband. When the symbol's last accepted subband is written
and the other bank is not being read, the report goes straight to the
stream, and ``m_est_tvalid`` is sampled high on rising edge 38 +
``PORTS`` after the edge that sampled the symbol's last beat. The words then
leave one a cycle while ``m_est_tready`` is high, from the first word of the
report to the word with ``m_est_tlast``.

The reader requests a word from the bank in every cycle, and the word
reaches the output register through the bank's address registers and its
read port, or waits in a one-word skid buffer when the output register is
full. A fetched word that meets a full skid buffer stays at the bank's
output, whose next read is held back, and a request behind it waits in the
bank's address registers. Both conditions are taken from registers, so
``m_est_tready`` does not reach the bank requests, and no word is read
twice.

Clocks
------

``core_clk`` (889 ps) clocks the datapath. ``lite_clk`` (1,778 ps) is
``core_clk`` divided by two inside the block and clocks the AXI4-Lite slave
and the register file. It is forwarded to the SoC on ``s_axil_aclk``, and
the SoC's AXI4-Lite master runs from that pin. The two clocks are
synchronous, so paths between them are ordinary timed paths.

The divider is one register toggled by ``core_clk`` and followed by a test
bypass multiplexer. In scan mode (``test_mode`` high) ``lite_clk`` is
``core_clk``, so every register shifts and captures on one clock.

A ``core_clk`` event that the ``lite_clk`` side must see is held as a level
(sticky flags, shadow copies). A command from the ``lite_clk`` side is a
level held for one ``lite_clk`` cycle, followed by at least one idle
``lite_clk`` cycle. The core side detects its rising edge, with its
previous-value register reset to 1, so neither reset alone can make a
command out of a level that changes under it.

Resets
------

Both resets are synchronous and active low, and each is registered at its
port before it acts.

========================= ===================================================
Reset                     Clears
========================= ===================================================
``core_rst_n``            ingress framing, pipeline valid bits, pilot
                          generator state, accumulator control, update unit,
                          history flags, index table valid flag, output
                          buffer control, estimate stream, shadow copies (to
                          the register reset values), sticky flags, command
                          detectors. It also holds the divider, so
                          ``lite_clk`` and ``s_axil_aclk`` stop low.
``s_axil_aresetn``        AXI4-Lite slave and the register file (to their
                          reset values). It acts only while ``lite_clk``
                          runs.
========================= ===================================================

Datapath registers (sample data, accumulators, snapshot, index table
entries, store contents) have no reset. Every use of them is guarded by a
reset control bit, so no output shows them before they are written.

Minimum lengths: ``core_rst_n`` low for at least 4 ``core_clk`` cycles, and
``s_axil_aresetn`` low for at least 4 ``lite_clk`` cycles while ``core_rst_n``
is high. At power-on ``core_rst_n`` is released first and ``s_axil_aresetn``
is held for at least 4 ``lite_clk`` cycles after that.

Core reset alone, in mid-traffic: the open symbol is abandoned, the beam
and estimate streams fall idle, a report being built or sent is lost, and
the ``lite_clk`` domain is frozen, not reset. A transfer on the AXI4-Lite
port in progress resumes when ``lite_clk`` restarts. Beats that arrive
after the release without a start of symbol are stray beats. The
configuration registers keep their values, and the next DMRS symbol copies
them.

AXI4-Lite reset alone: the register file returns to its reset values, and an
outstanding transfer is abandoned. The core goes on with its shadow copies
until the next DMRS symbol copies the reset values.

No port accepts a transfer while the logic behind it is in reset. A reset
first sampled low on an edge acts on the next edge of its clock, and the
ready and valid outputs behind it are low from the edge after that
(``m_est_tvalid`` and ``m_beam_tvalid`` on ``core_clk``, the AXI4-Lite
outputs on ``lite_clk``), and antenna beats sampled while ``core_rst_n`` is
low are ignored. After ``s_axil_aresetn`` is first sampled high, a request
can first be accepted on the second ``lite_clk`` edge.

Latency and throughput
----------------------

The block takes one beat every cycle and sends a data symbol's beams at the
same rate, so a back-to-back symbol takes 3,168 cycles at each stream.
The latency from the edge that samples a beat to the edge that samples its
word on the beam stream is 8 cycles, within the limit of 10. It is counted
as below, in rising edges between captures.

============================== ======
Stage                          Edges
============================== ======
Input register                 0
FFT stage 1                    1
Twiddle products               2
FFT stage 2                    1
Beam register, fork            1
Crossbar selection             1
Output register                1
Receiver's capture             1
Total                          8
============================== ======

On DMRS symbols the despreader and the accumulators follow the beam
register (two more edges), and the snapshot is loaded on the edge after a
subband's last sum.

Test mode and scan
------------------

``test_mode`` is static. It bypasses the divider, and with ``scan_en`` high
the clock gates pass the clock and the scan flip-flops shift. There are
eight chains between ``scan_in[i]`` and ``scan_out[i]``, of about equal
length, stitched by location after placement and again by clock leaf once
the clock tree is built (section Floorplan). Before stitching the RTL ties
``scan_out`` low. ASAP7's scan flip-flop has only an inverted output, so
each chain may invert. In functional mode ``test_mode`` and ``scan_en`` are
low.

Power
-----

Power is judged at TT on the testbench's sustained workload (two DMRS
symbols, each followed by two data symbols, back to back at 1,125 MHz).
The block's limits set 48 mW for one instance and add 3 mW for each SRAM
to the SRAM's Liberty power, the figure that the IR drop target assumes.
The block's own part, without those 21 mW, may therefore draw at most 27
mW. The SRAM figures rest on the macros' typical-only Liberty view and are
estimates.

Release 1.1 drew 71.6 mW on that workload (power run P0, on its routed
design):

======================== ======= ========== ==========
Class                    mW      Internal   Switching
======================== ======= ========== ==========
SRAMs, from Liberty      22.09   21.18      0.00
SRAMs, 3 mW each         21.00
Flip-flops               12.08   9.55       2.51
Combinational cells      10.01   4.05       5.93
Clock tree buffers       4.65    2.00       2.64
Hold buffers             0.96    0.75       0.21
Clock gates              0.84    0.41       0.42
Total                    71.63
======================== ======= ========== ==========

Each SRAM took 3.03 mW at its clock pin alone, on every edge, while its
``ce_in`` was high in 1.0% (channel and beam-power stores) to 2.0% (report
banks) of the cycles. The FFT took 15.5 mW, the register banks behind it
most of the rest. Of the 11,189 flip-flops, 10,606 were behind a clock
gate, but the 2,864 of the FFT and the 558 of the input register and
control stages, whose gates open on every beat, drew 9.1 of the 12.1 mW of
the flip-flops. The workload keeps
the input busy in 98% of its cycles, so gating by the valid bit alone saves
little more. The block therefore stops work that nothing reads:

- Each SRAM wrapper gates its macro's clock with the macro's ``ce``, which
  is a register. A cycle without an edge is one in which the macro would
  do nothing, so reads and writes are unchanged.
- For up to two ports the accumulators use comb 0 alone, so the comb 1
  beats of a DMRS symbol are read by nothing after the input register. The
  FFT's valid bit (``fft_in_valid``) is low for them, for the beats of a
  data symbol that is not sent, and for stray beats, and the FFT pipeline
  holds. With three ports every beat of a DMRS symbol loads. Whether a data
  symbol is sent is decided on its first beat, and the FFT, the control
  stages and the crossbar all follow that one decision.
- The beam register has one clock gate for each beam. On a DMRS symbol
  every beam loads for the despreader. On a data symbol that is sent, only
  the four beams that the index table selects for the beat's subband load.
  The table is read with the stage-4 subband number, and that one read
  both loads the crossbar's selection register and decodes ``beam_load``,
  so the selection register and the beam register load on the same edge
  (stage 5), and the stage-6 multiplexers pick exactly the beams that were
  loaded. The beams that hold keep the despreader's and the crossbar's
  inputs still.
- The despreader loads only on the comb 0 beats of a DMRS symbol (both
  combs with three ports), and the accumulators' reload and sign copies
  load only with a beat of their comb, the beat whose sum the accumulators
  take on the next edge. The adders' inputs then hold on data symbols and
  on comb 1 beats. The accumulators keep one register per bit, updated on
  every beat of their comb in a DMRS symbol.

The crossbar's selection and output registers already load only on sent
beats. Its multiplexers see the beam register change on DMRS symbols, and
isolating their 480 inputs would take gates that switch on every data
beat, so they are left as they are.

Every clock gate is a ``bse_clock_gate`` and every enable is a decode of
registers of the stage before, never of the subband's last-pilot logic.
``scan_en`` opens every gate, so every flip-flop shifts, and in capture the
gates follow their functional enables. A gate's latch follows its enable in
every low phase of the clock and keeps no state of its own, so no gate
stays closed after a reset or a change of mode.

The gates below are the ones that the plan adds or changes, with their
register counts at ``PORTS`` = 2.

================================ ============== ==================================
Gate                             Registers      Enable
================================ ============== ==================================
SRAM wrappers (one each)         one macro      ``ce``
FFT stage n, twiddles            2,384          valid bit of stage n-1 (``fft_in_valid`` for stage 1)
beam register (16)               30 each        stage-4 valid and the beam's bit of ``beam_load``
despreader (4)                   128 each       DMRS beat of comb 0 (of either comb at three ports)
accumulators (16 for each comb)  80 each        comb valid copy of the beam, a register
reload and sign copies (1/comb)  96             DMRS beat of that comb
================================ ============== ==================================

At ``PORTS`` = 3 each beam has a second accumulator gate, for the 40
accumulator bits of port 2 on comb 1, and one more copy gate holds port 2's
32 reload copies. At ``PORTS`` = 1 a beam has 40 accumulator bits.

The other gates (input register, control stages, snapshot, update unit,
selector, index table, crossbar, report buffers) are unchanged.

Floorplan
---------

The block is a rectangle 1.2 times as wide as it is tall, sized for a
starting utilization of 52%. Utilization counts the synthesized standard
cells and the SRAM footprints over the core area. With a margin ``m`` of
2.16 um between die and core on every side and ``A`` the cell and SRAM area,
the die height ``h`` solves

    (1.2*h - 2*m) * (h - 2*m) = A / 0.52

and the core is rounded to whole rows (0.27 um) and sites (0.054 um). The
outline is computed from the synthesis report on every run until RTL
freeze, and is fixed then. At ``PORTS`` = 2 the seven SRAMs take 10,589.5
um2 and the standard cells about 7,500 um2, which gives a core of about 205
by 170 um. The measured figures of each run are in runs/.

The data enters on the west and flows east. The channel-store pairs stand
along the north edge from the west, the low half of each port (beams 0 to
7) turned by 180 degrees (R180) and the high half mirrored about the x axis
(MX), so that the pin edges of a pair face one channel that the update unit
reaches from the south. The beam-power store stands in the northeast corner
with its pins to the west, and the two report buffers stand below it on the
east edge, also with their pins to the west, next to the estimate stream's
pins. The report buffers stand side by side, with a 4 um channel between
the east buffer's pin edge and the back of the west one, and rows below
them. These three are mirrored about the x axis (MX) too. Both SRAM types
have their clock pin at the top end of the pin edge in their own view, so
with these orientations every clock pin lies at the end of its pin edge
that has rows beside it, at the mouth of its channel. Below the beam-power
store a strip of four rows (1.08 um) is left between the halos, so its
clock pin, which lies above the west report buffer, also has a row beside
it. Every SRAM has a halo of 2.16 um, and rows narrower than 14 um beside a
macro are removed, because they would get no tap.

The width left over by the north row is shared out as pin channels, two
shares for each pair channel and one for the beam-power store. A share is
at most 9 um, so a pair channel of at most 18 um leaves less than one 14 um
row between its halos and holds no rows. The placer keeps the registers of
a channel at its mouth, next to the logic that they serve, so rows in a
channel would stay empty while their rails took routing tracks where the
channel's wires turn. Width beyond these shares is left at the west end of
the row, and holds rows where it is wide enough for them and their taps.
Where a share would fall under 4 um, the easternmost pair moves to a south
row, which is the arrangement at ``PORTS`` = 3 (section Three-port
derivative).

=============================== ==============================================
Ports                           Place
=============================== ==============================================
``s_ant_*``                     west edge
``m_beam_*``                    east edge, south half
``m_est_*``                     east edge, north half
``s_axil_*``, ``s_axil_aclk``   north edge, west third
``core_clk``, ``core_rst_n``    south edge, 5 um and 10 um from the southwest corner
``scan_in[i]``, ``scan_out[i]`` south edge, at the slice of die that chain ``i`` serves
``test_mode``, ``scan_en``      south edge
=============================== ==============================================

Pins on the west and east edges are on M4, and pins on the north and south
edges on M5. Each layer's tracks start at their own offset from the origin
(12 nm on M4 and M5 at a 48 nm step, 16 nm on M6 and M7 at 64 nm), and a
mirror about an axis asks the instance's origin for a different offset on
each layer, so pins on two layers of one direction could not all lie on the
top's tracks in MX, MY or R180. With one layer a direction every pin is on
track in the four orientations of the integration notes.

The pin placer spreads pins by the netlist's connections, so a change of
the RTL would move them. Once a layout is released its pins stay, and the
flow places every signal pin from a table written from that layout's final
DEF: release 1.3's for the two-port block and the speed grade
(flow/pins/meerane_bse.txt) and release 1.4's for the derivative
(flow/pins/meerane_bse_p3.txt).

Power grid:

============ ============ ========= =====================================
Layer        Width (um)   Pitch     Use
============ ============ ========= =====================================
M1, M2       0.018        each row  rails
M5           0.12         5.4       straps, also over the SRAMs
M6           0.288        5.4       straps
M7           0.544        10.8      straps
M8, M9       2.0          6.0       power only, block supply pins on M9
============ ============ ========= =====================================

The SRAMs' supply pins are M4 stripes, joined to the M5 straps over each
macro by a macro grid. M8 and M9 carry no signals, so their straps are
the widest that the deck allows, and every 16 um power bump of the SoC lands
on two or three M9 straps of its rail. Signals are routed on M2 to M7, and
clock nets are steered to M6 and M7. Taps are placed every 25 um in alternate rows.

Scan. After the floorplan every flip-flop is replaced by the ASAP7 scan
flip-flop of the same drive and threshold (SDFH). After the first global
placement the flip-flops are cut into eight slices of equal count from west
to east, and each chain runs north through the west half of its slice and
back south through the east half. ``scan_en`` drives one buffer per chain,
and each of these one buffer for every 32 flip-flops.

Once the clock tree is built, each chain keeps its flip-flops and its
enable buffers but is stitched again one clock leaf at a time. The
flip-flops of a chain are grouped by the buffer or gate that drives their
clock pin, the groups follow the serpentine above by their centres, and the
flip-flops of a group follow it in turn. A shift path then joins two leaves
only where one group ends and the next begins, so its hold time no longer
rests on the skew between leaves and the derates of their separate
branches. Order by placement alone put about 5,450 of the 11,181 shift
paths between flip-flops on two leaves, and the new order about 700. The
layout's constraints leave ``scan_en`` free, so the new shift paths are
timed and repaired for hold in every layout stage after the tree.

Clock tree. ``core_clk`` enters at the southwest corner, far from the
stores and accumulators to the north and east. The divider and its bypass
sit at the clock entry, clocked from the root and left out of leaf
balancing, and ``lite_clk`` has a trunk of its own to the northwest, where
the AXI4-Lite slave and the register file stand. Each clock gate is placed
at the middle of the clock pins that it drives, so a bank's gate stands
among its registers. An SRAM's gate goes to the row beside the macro's
clock pin, at the mouth of the pin channel, and drives the pin without a
tree buffer. The SRAM clocks join the register tree through their gates and
are built 50 ps ahead of the register leaves at the macro pin, which gives
the SRAM inputs part of their hold time without delay cells. With the gate
at the pin the lead holds at both corners, and at FF it is about 60% of its
SS figure, as the tree's own delay is.

The registers that take a port of the antenna stream straight from its
buffer are built 40 ps ahead of the register mean. Their port budgets count
from the mean arrival with a minimum input delay of 0, so every picosecond
of their own clock arrival would otherwise be delay cells in the data path.
Their inputs have 534 ps of the period for the port's path and lose 40 of
them. The paths that these registers launch lose the same time for hold.
Those from the antenna samples pass through the ingress logic, and the few
that do not, such as the copy of ``s_ant_tuser`` into the slot register,
are padded by hold repair. The lead counts in the tree's skew, which is
measured over the register clock pins, so it takes about 40 ps (SS) of the
80 ps limit. The SRAM clock pins are reported apart from the skew. It also
sets the port skew that sign-off allows the port registers, 5% of the
period (44.45 ps) from the mean arrival, which is why the lead is not
larger.

In test mode the bypass takes ``core_clk`` from the root, without the
divider, so the ``lite_clk`` registers would clock 38 ps (FF) to 73 ps (SS)
ahead of their functional arrival. Four buffers (BUFx2, LVT) on the
bypass's ``core_clk`` input stand in for the divider's clock-to-output
delay. Measured after the tree, four buffers put the ``lite_clk``
registers 1 ps (SS) and 3 ps (FF) later in test mode than in the
functional mode, and three buffers 17 ps and 7 ps earlier. Layout times the
functional mode alone, with 5 ps of hold uncertainty added between the two
clocks for that difference, and sign-off times the scan mode from its own
constraints.

The limits are 350 ps of insertion on ``core_clk``, 420 ps on
``lite_clk``, and 80 ps of skew.

RTL freeze
----------

The RTL was frozen as of commit 6829c7b. The outline is frozen with it: a
die of 209.304 by 174.420 um (36,506.8 um2) and a core of 630 rows of 3,796
sites (204.984 by 170.100 um), from the synthesis of that RTL at ``PORTS`` =
2 (run record "First routed design and sign-off"). A later synthesis is placed
in the same outline, and the layout flow stops if one would need a larger
one. The sign-off configuration holds the die to these sizes.

The RTL was changed four times after freeze. The first change came from a
second review of the design, which found logic with no function in the
mutant and coverage runs (design review, row 16). The index table and the
history flags were sized to 50 entries, the most subbands that a symbol can
hold, since entries 50 to 63 were never written or read. The discard path of
the update unit for a drop inside an open symbol, which no input reaches,
was removed.

The second change cuts power. Release 1.1 drew 71.6 mW on the sustained
workload against a limit of 48 mW, and its power table (section Power)
showed the SRAM clocks and the FFT's unread work as the causes. The SRAM
wrappers gained clock gates, the beam register one gate for each beam, and
the FFT, the despreader and the accumulators' control copies load only on
beats that are read. Ports, latency and function are unchanged.

The third change holds every RTL assertion off until the first core reset.
The assertions were held off only while the registered core reset was not
0, so a simulation from a random start state could stop on one at time 0,
before any reset had acted, and such a run tested no reset at all. Each
module with assertions now sets a flag on the first edge that samples its
core reset at 1, and the assertions are also held off until then. The flag
and the assertions stand under ```ifndef SYNTHESIS``, a macro that synthesis
defines, so they are simulation only and no synthesizable logic changes.
The synthesized netlist is the same file as that of the power change.

The fourth change repairs two faults. A RESTART or a change of
subband size could clear the history flags out of order with the subbands
in the pipeline, and the estimate reader lost two cycles after every stall
(sections Subband update and Estimate report). The history clear now
travels beside the beat pipeline through seven more registers, and the
reader holds a word at the bank's output instead of reading it again, which
takes away its sixteen re-read address registers. The change applies to
every configuration, since all are built from these units.

The three-port derivative's RTL is this RTL with its own top module
(rtl/meerane_bse_p3.sv), and was frozen as of commit d4b2170 with its
outline: a die of 233.28 by 194.40 um (45,349.6 um2) and a core of 704 rows
of 4,240 sites (228.96 by 190.08 um), from its trial synthesis at
``PORTS`` = 3 (run record "Trial synthesis at PORTS = 3"). Its layout flow
and sign-off configuration hold it to these sizes as they do the two-port
block.

The frozen outline stays through all four changes. Synthesis of the changed
RTL gives the figures below, and the starting utilization counts the macros
at their 10,589.5 um2 footprint in the frozen core of 34,867.8 um2. The
power change column took the synthesis area less the SRAM footprints,
where the floorplan script takes off the SRAMs' Liberty area (10,338.9 um2
for the seven), so its standard-cell area reads 250.6 um2 and its
utilization 0.7 points low. The first-change column was not rechecked. The
last column is a synthesis of the head of the repository at the
derivative's freeze, whose netlist is the same file as that of the power
and assertion changes, read as the floorplan script reads it.

============================= ============ ============ ============ ============ ============
Figure                        At freeze    First change Power change Assertions   Repair
============================= ============ ============ ============ ============ ============
cells (macros included)       49,590       48,549       48,339       48,339       49,199
registers                     11,429       11,189       11,189       11,189       11,180
clock gates                   184          170          190          190          190
standard-cell area            7,519.3 um2  7,360.4 um2  7,115.9 um2  7,366.5 um2  7,447.9 um2
starting utilization          51.9%        51.5%        50.8%        51.5%        51.7%
============================= ============ ============ ============ ============ ============

The repair column is a synthesis of the repaired RTL. Synthesis of the RTL
before the repair with the same tools gives 48,332 cells and 7,366.5 um2,
so the repair takes 81.4 um2 more. That is more than the registers added
and removed account for, and the growth was not traced cell by cell. The
same synthesis gives the derivative 59,281 cells and 8,937.1 um2, 18.3 um2
over its trial synthesis, so its starting utilization is 52.02% in its
frozen core of 43,520.7 um2. That is 0.02 point over the 52% at which the
outline was sized, and the synthesis still fits the frozen 704 rows, which
is the layout flow's rule for a later synthesis. The speed grade's
synthesis gives 49,602 cells and 7,476.3 um2, 51.81% against its bar of 52%
(section Speed grade).

Three-port derivative
---------------------

``meerane_bse_p3`` is a second hard macro, for an SoC that estimates three
DMRS ports per pass. Its top module holds one instance of ``meerane_bse``
with ``PORTS`` = 3, named ``u_bse``, so every instance path in its netlist
begins with ``u_bse.``. Its clocks, modes, ports, pin edges, rate and
latency limit are those of the two-port block, and the sections above apply
to it wherever they are written for any ``PORTS``. This section gives what
differs. The derivative adds its top module and changes no RTL file of the
two-port block.

============================== ===================== =====================
Figure                         ``meerane_bse``       ``meerane_bse_p3``
============================== ===================== =====================
``PORTS``                      2                     3
SRAMs                          7                     9
accumulator bits               1,280                 1,920
report words per subband       3                     4
longest report                 150 words             200 words
``ID``                         ``0x4253_0102``       ``0x4253_0103``
die                            209.304 by 174.420 um 233.28 by 194.40 um
power limit, TT, workload      48 mW                 60 mW
============================== ===================== =====================

The two-port die is frozen. The derivative's die comes from its trial
synthesis and is frozen with its RTL (section RTL freeze).

Port 2
~~~~~~

Port 2 takes the pilots of comb 1, the odd beats, with an OCC sign of +1.
Beat ``2m + 1`` carries pilot ``m`` of comb 1, which has the same element
``r(m)`` as beat ``2m`` of comb 0 while both CDM groups take one ``c_init``
(section DMRS pilots), so the despreader applies one pilot to both beats of
a pair. Under ``dmrs-Uplink-r16`` in release 1.5 the comb 1 beats take a
sequence of their own (section Functional ECO: dmrs-Uplink-r16). With three
ports every beat of a DMRS symbol is read. The FFT, the beam register and
the despreader load on both combs, where the two-port block loads comb 0
alone.

Port 2 has 32 accumulators of 20 bits (16 beams, I and Q), which brings the
block to 1,920 accumulator bits, each one register. They add on the comb 1
beats and reload on the first comb 1 pilot of a subband, which is its
second beat. A subband of a well-formed symbol ends on a comb 1 beat, so
port 2's last pilot is the subband's last beat, and its sums enter the
snapshot with those of ports 0 and 1 as section Despreading and
accumulation gives.

The update unit has six lanes, one for each port and part. The
instantaneous power ``p`` sums six squares and is at most 6 * 2^30, below
2^33, so it fits the 33 bits of section Subband update, and its code needs
an exponent of at most 22. The selector ranks the beams by this sum over
the three ports.

Report
~~~~~~

Each accepted subband gives four words: the header, then the port words of
ports 0, 1 and 2. The shortest subbands give the longest report. With
``SUBBAND_PAIRS`` = 16 a symbol has 50 subbands, the last of 16 pilots of
each comb, so a report holds at most 50 * 4 = 200 words, and a bank holds
256. The write pointer and the report length have 8 bits. The last two
subbands close 32 beats apart, and each writes its four words within its
own 32 cycles.

The first word is sampled on the 41st rising edge after the edge that
sampled the symbol's last beat (section Estimate report), and a report of
200 words leaves in 200 cycles while ``m_est_tready`` is high. With DMRS
symbols back to back, reports complete 3,168 cycles apart, and the next
report is dropped unless the last word of this one is taken at least two
cycles before the next completes (interface specification, Estimate
stream). At the shortest subbands the reader therefore has about 3,160
cycles for 200 words, one word in 16 cycles on average.

Latency and registers
~~~~~~~~~~~~~~~~~~~~~

The FFT, the beam register, the crossbar and their controls do not depend
on ``PORTS``, so the beam stream keeps its latency of 8 cycles (limit 10)
and its rate of 3,168 cycles a symbol. The update unit writes one more
report word for each subband and ends one step later, still within its 32
cycles, so a report starts one cycle later than in the two-port block.
``ID`` reads ``0x4253_0103``, and the other registers are those of the
two-port block. Release 1.5 adds two fields (section Functional ECO:
dmrs-Uplink-r16) and keeps the value of ``ID``.

Memories
~~~~~~~~

================================================= =============== ===== ==========================================
Wrapper, under ``u_bse.``                         Macro           Count Content of a word
================================================= =============== ===== ==========================================
``u_update.gen_channel_store[p].u_chan_store_lo`` fakeram7_64x256 3     beams 0 to 7 of port ``p`` in one subband
``u_update.gen_channel_store[p].u_chan_store_hi`` fakeram7_64x256 3     beams 8 to 15 of port ``p`` in one subband
``u_update.u_power_store``                        fakeram7_64x256 1     16 smoothed power codes of one subband
``u_est_out.gen_bank[k].u_out_bank``              fakeram_256x128 2     one report word
================================================= =============== ===== ==========================================

Estimates are stored as I and Q at 16 bits each. Each wrapper holds its
macro as ``u_macro``. The 64x256 footprint is 33.25 by 46.80 um and the
256x128 footprint 16.72 by 84.00 um, so the nine SRAMs take 13,701.7 um2
(10,589.5 um2 for the seven of the two-port block).

Outline
~~~~~~~

The outline follows the rule of section Floorplan, computed from the
derivative's own synthesis. The trial synthesis at ``PORTS`` = 3 (run
record "Trial synthesis at PORTS = 3") gives 8,918.8 um2 of standard cells.
With the SRAM footprints ``A`` is 22,620.5 um2, so the core needs 43,500.9
um2 at 52%. The die height that solves the equation is 194.36 um, which
rounds to 704 rows.

=========================== ==========================================
Figure                      Value
=========================== ==========================================
core                        704 rows of 4,240 sites, 228.96 by 190.08 um (43,520.7 um2)
die                         233.28 by 194.40 um (45,349.6 um2), 1.200:1
starting utilization        52.0%
=========================== ==========================================

The outline was computed on every run until the derivative's RTL freeze
and is fixed since (section RTL freeze). The sign-off configuration holds
the die to it, and the derivative's locked limits hold its area to 45,349.1
to 45,350.1 um2.

The limits planned about 60,000 cells as placed, with a ceiling of
120,000. The derivative's first full layouts measure more: 64,127 cells
after placement and 65,573 in the final layout of run D2 (taps, fill and
SRAMs not counted, as for the two-port block's 53,552), against 59,154
from synthesis. The growth of 10.9% from synthesis to the final layout is
that of the two-port block (48,332 to 53,552, 10.8%), so the planned size
of the derivative is corrected to about 66,000 placed cells, which the
locked limits now state. Nothing was added or taken out to meet the earlier
figure. The layout of release 1.9 (run D14) has 65,880 placed cells.

Floorplan
~~~~~~~~~

Seven 64x256 stores side by side take 232.75 um, more than the core's
228.96 um, so the floorplan script moves the easternmost channel-store pair
(port 2) to a south row. The north row then holds two pairs and the
beam-power store, and 62.71 um of its width is left. Shares of 9 um give
pair channels of 18.00 um and a channel of 9.00 um for the beam-power store,
and the 17.71 um that remain at the west end hold rows 15.55 um wide beside
the halo of channel store 0. The south row stands on the core's south edge,
centred, so that port 2's channel opens north into the middle of the logic.
Its low half is mirrored about the y axis (MY) and its high half keeps its
own orientation (R0), so the pin edges face the channel and both clock pins
lie at the top, at the channel's mouth. The report buffers stand below the
beam-power store as in the two-port block. Positions are the lower left
corners in die coordinates, and a clock pin is given by its centre.

======================= ======== ======== ====== ========= ===================
Macro                   x (um)   y (um)   Orient Pins face Clock pin (um)
======================= ======== ======== ====== ========= ===================
channel store 0 low     19.818   145.272  R180   east      53.05, 145.45
channel store 0 high    71.068   145.272  MX     west      71.09, 145.45
channel store 1 low     104.318  145.272  R180   east      137.55, 145.45
channel store 1 high    155.568  145.272  MX     west      155.59, 145.45
beam-power store        197.870  145.272  MX     west      197.89, 145.45
channel store 2 low     74.358   2.160    MY     east      107.59, 48.78
channel store 2 high    125.608  2.160    R0     west      125.63, 48.78
report buffer 0         193.680  55.656   MX     west      193.69, 56.08
report buffer 1         214.400  55.656   MX     west      214.41, 56.08
======================= ======== ======== ====== ========= ===================

No pair channel holds rows (section Floorplan). The gap between the
beam-power store and the report buffers is 5.62 um, and the report buffers
have 53.5 um of rows below them. Every clock pin has rows across its halo,
which the floorplan check measures against a limit of 5.4 um (two halos and
the gate strip).

The first layouts of the derivative (runs D1 and D2) stood port 2's pair
at the east edge, between the beam-power store and the report buffers,
with shares of 12.54 um. That column filled the core's height but for two
gaps of about 5.4 um, so port 2's channel opened onto a gap at each end.
Its wires reached the logic in the southwest over the low store, and the
low store also covered half of the mouth of port 1's channel. The 25.08 um
pair channels held rows that the placer left empty, with their rails across
the channel mouths. Global routing of run D2 left 187 tracks of overflow on
179 edges at the two mouths. The run record "Derivative closure" gives the
trials that led to the south row.

Both output streams keep their halves of the east edge. The ``m_beam_*``
pins (y from 79.0 to 97.2 um) and the ``m_est_*`` pins (y from 97.3 to
132.5 um) lie beside the report buffers.

Clock tree
~~~~~~~~~~

The tree is built by the script and rules of section Floorplan. The
divider, the bypass and its inverter stand in the first row from 4.97 um,
beside the ``core_clk`` pin 5.0 um from the southwest corner. The trunk to
the north and east is longer, because the die is 23.98 um wider and 19.98
um taller than the two-port die. The farthest SRAM clock pin, the
beam-power store's, lies 338 um from the ``core_clk`` pin along x and y,
against about 294 um for the same pin at ``PORTS`` = 2, and the pins of
port 2's pair lie 151 and 169 um away. Each SRAM gate is moved to its
macro's clock pin and placed on the nearest row, and the SRAM clocks are
built 50 ps ahead of the register leaves at the macro pin. The limits are the same, 350 ps of insertion on
``core_clk``, 420 ps on ``lite_clk`` and 80 ps of skew. The derivative's
figures come from its own layout runs.

Hold repair
~~~~~~~~~~~

The layout tool's hold repair mends the ends that miss the hold margin and
also pads ends that meet it narrowly, against coupling and variation. It
picks those by how little of the clock tree the launch and capture registers
share, where the 5% derate on the unshared branches is largest, and not by
skew. In run D2, 570 of the 581 hold cells between ordinary ``core_clk``
registers served ends that met the 5 ps margin at FF without them. The
derivative's repair mends only the ends under its margin, which is 8 ps in
the layout stages and 10 ps in the last repair on the routed design, where
sign-off had read the worst shift path 1.2 ps tighter than the layout did.
The two-port block keeps the repair of its release (a 5 ps margin with the
tool's padding). The run record "Derivative closure" gives the study and the
trials.

Power grid
~~~~~~~~~~

The grid of section Floorplan is built by the same script over the larger
die, with the same layers, widths and pitches, and a macro grid joins the
M4 supply pins of each of the nine SRAMs to the M5 straps over it. The M9
straps keep their 6.0 um pitch, so a 16 um bump still lands on two or three
straps of its rail. The static drop limit is 3% per rail with 3 mW for each
SRAM, 27 mW for the nine. The drop is computed on the derivative's own
layout, with the assumed bump map of the two-port block (integration notes,
section Power) at the same pitch and phase over the larger die: a 16 um pad
in every cell of 43.2 by 43.6 um, VDD bumps at x = 30.96 + 43.2 i um (five
columns), VSS bumps at x = 6.16 + 43.2 i um (six columns, the last at
222.16 um), and both in four rows at y = 21.8 + 43.6 j um, which makes 20
VDD and 24 VSS bumps (signoff/meerane_bse_p3.bump_map.csv).

Power
~~~~~

The derivative's limit is 60 mW at TT on the testbench's sustained
workload, with 3 mW added for each SRAM as in section Power: 27 mW for the
nine SRAMs and 33 mW for the rest, which includes the SRAMs' own Liberty
power. The base is the two-port block's own part in release 1.3, 22.30 mW
(43.30 mW less the 21 mW added for its seven SRAMs), and 33 mW is 1.48
times that. Port 2 adds its accumulators, two update lanes, two channel
stores and the despreader's work on comb 1. The FFT and the beam register
also load on comb 1. On the workload, whose data symbols are all sent, the
FFT then loads on every beat, against five beats in six in the two-port
block, which is a fifth more work.

Scan
~~~~

The eight chains are stitched as in section Test mode and scan, and hold
the 13,457 flip-flops of the trial synthesis, about 1,680 a chain.

Functional ECO: dmrs-Uplink-r16
-------------------------------

Release 1.5 of ``meerane_bse_p3`` supports the higher-layer option
``dmrs-Uplink-r16``. Under the option, port 2 is despread with a Gold
sequence of its own, whose ``c_init`` takes comb 1's scrambling identity
and the complement of ``n_SCID``, and ports 0 and 1 are unchanged. Two
register fields select the option and hold the identity. With the option
clear the derivative behaves bit for bit as without it. The change is a
functional ECO on the derivative's released layout, and the macro keeps
its name. Its RTL is a patched copy of the frozen RTL (section RTL freeze),
which changes ``bse_regs``, ``bse_ingress``, ``bse_pilot_gen`` and
``meerane_bse`` and adds ``bse_pilot_seed``. The two-port block is not
changed.

Initial value of CDM group 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``dmrs-Uplink-r16`` configured and 14 symbols per slot, TS 38.211
clause 6.4.1.1.1.1 gives CDM group ``lambda`` the initial value

    c_init = (2^17 * (14*n_s + l + 1) * (2*N_ID^(nbar) + 1)
              + 2^17 * floor(lambda/2) + 2*N_ID^(nbar) + nbar) mod 2^31

where ``nbar`` is ``n_SCID`` for ``lambda`` = 0 and ``1 - n_SCID`` for
``lambda`` = 1, and ``N_ID^(nbar)`` is the scrambling identity of index
``nbar`` (``scramblingID0`` or ``scramblingID1``, or the cell identity
where that is not configured). Configuration type 1 has CDM groups 0 and 1
only, so ``floor(lambda/2)`` is 0 and that term drops out. CDM group 0
(comb 0, ports 0 and 1) keeps the value of section DMRS pilots, with
``N_ID`` = ``N_ID^(n_SCID)``. CDM group 1 (comb 1, port 2) takes

    c_init1 = (2^17 * (14*n_s + l + 1) * (2*N_ID_COMB1 + 1)
               + 2*N_ID_COMB1 + (1 - n_SCID)) mod 2^31

so comb 1 uses the identity ``N_ID_COMB1`` and the complemented
``n_SCID``. Software writes into ``N_ID_COMB1`` the identity that the clause
gives CDM group 1, ``N_ID^(1-n_SCID)``, and writes ``N_SCID`` with
``n_SCID`` itself, because the block forms ``1 - n_SCID``. Both identities
follow ``n_SCID``, so a change of ``n_SCID`` needs both identity fields
written before the same DMRS symbol. As for comb 0, only the low 14 bits of
the product reach ``c_init1``, and ``2*N_ID_COMB1 + 1 - n_SCID`` is below
2^17, so no carry crosses between the two parts.

Pilot ``m`` of comb 1 is ``r1(m) = (a + jb) / sqrt(2)`` with ``a = 1 -
2*c1(2m)`` and ``b = 1 - 2*c1(2m + 1)``, where ``c1`` is the Gold sequence
of ``c_init1``. Beat ``2m + 1`` is despread with ``r1(m)`` and beat ``2m``
with ``r(m)``. Port 2 keeps its OCC sign of +1.

With ``scramblingID0`` = 100, ``scramblingID1`` = 200, ``n_SCID`` = 0, slot
0 and symbol 2, software writes ``N_ID`` = 100 and ``N_ID_COMB1`` = 200.
Comb 0 then takes ``c_init`` = 79,036,616 and comb 1 takes 157,680,017.
With both identities 0 the two values are 393,216 and 393,217.

Register fields
~~~~~~~~~~~~~~~

Two fields carry the option (interface specification, section Three-port
derivative): ``DMRS_R16`` (``CONTROL`` bit 25) and ``N_ID_COMB1``
(``SCRAMBLING`` bits 31:16). They exist only where ``PORTS`` is 3. The core
copies both with ``N_ID`` and ``N_SCID`` on the first beat of each DMRS
symbol and keeps the copies for the data symbols that follow (section
Configuration shadow copies), so a write in mid-symbol takes effect at the
next DMRS symbol. With ``DMRS_R16`` = 0 comb 1 takes ``N_ID`` and
``N_SCID``, ``N_ID_COMB1`` is not used, and both combs have one ``c_init``
as in release 1.4.

Load schedule
~~~~~~~~~~~~~

The pilot generator loads the state of a DMRS symbol in a fixed pipeline.
Edges are counted below on ``core_clk`` from edge 0, the edge that samples
the symbol's first beat into the input register. Comb 1 has a multiplier
and a 1,600-step jump of its own (``bse_pilot_seed``) beside comb 0's, so
both products are formed on edge 3 and both ``x2`` states are loaded on
edge 5. The pilot register (section Pilot broadcast) then takes the ``x2``
bits of each beat's comb, one edge before the beat is despread.

===== ======================================== ==============================================
Edge  Beats                                    Pilot generator
===== ======================================== ==============================================
0     beat 0 into the input register
1                                              shadow copies taken, start flag set
2                                              operands: ``14*n_s + l + 1`` and each comb's
                                               identity and ``n_SCID`` (comb 1 takes
                                               ``N_ID_COMB1`` and ``1 - n_SCID`` with
                                               ``DMRS_R16`` = 1, and otherwise ``N_ID`` and
                                               ``n_SCID``)
3                                              both products, low 14 bits
5     beat 0 into the beam register            ``x1`` and both ``x2`` states loaded, pilot
                                               register takes comb 0's bits
6     beat 0 despread                          pilot register takes comb 1's bits
7     beat 1 despread (port 2's first pilot)   ``x1`` and both ``x2`` states advanced by two
                                               steps, pilot register takes comb 0's bits
===== ======================================== ==============================================

Comb 1's state is therefore loaded on edge 5, one edge before the pilot
register first takes its bits on edge 6.

A DMRS symbol that starts less than three cycles after another overwrites
the operands of the earlier one on its own edge 2, before the earlier load
is complete on edge 5. The earlier symbol then has one or two beats, which
are despread with pilots that are not its own, and its only subband, of
fewer than 32 beats, is dropped (section Subbands). The later symbol loads
its operands, products and states on its own edges 2 to 5, and a load
takes precedence over an advance on the same edge, so both of its combs
are estimated correctly.

Pilot broadcast
~~~~~~~~~~~~~~~

The pilot pair (``pilot_a``, ``pilot_b``) drives the select and negate
logic of the despreader's 512 flip-flops. In release 1.4 the pair is ``x1[0]
xor x2[0]`` and ``x1[1] xor x2[1]``, one XOR behind the Gold registers.
Under the option the beat's comb decides which ``x2`` applies, and a
selection at that point would add a logic level to the broadcast. The
selection is therefore made ahead of a register. The 2-bit register
``pilot_x2_q`` is loaded on every edge on which stage 4 holds a beat of a
DMRS symbol, with the two low ``x2`` bits of the comb of the beat that
enters the beam register on that edge, chosen by the
parity of the beat in stage 4 between the values that both ``x2`` states
take on that edge (the loaded value on edge 5, the advanced value on an
advance, and otherwise the present value). The pair is then ``x1[0] xor
pilot_x2_q[0]`` and ``x1[1] xor pilot_x2_q[1]``, still one XOR behind
flip-flops, so the broadcast gains no logic level. On data symbols the register holds, so the broadcast stays still there as
in release 1.4. With the option clear both ``x2`` states are equal, and on
every DMRS beat the pair is that of release 1.4. The
slack of the broadcast's worst path at SS, in release 1.4 and after the
ECO, is given in the run record of the ECO's sign-off run.

Reset behaviour
~~~~~~~~~~~~~~~

``s_axil_aresetn`` clears ``DMRS_R16`` and ``N_ID_COMB1`` to 0, as it
clears ``N_ID``. ``core_rst_n`` clears their shadow copies to the same
values with the other shadow copies, and clears comb 1's ``x2`` state and
the pilot register (section Resets). A core reset alone keeps the register
values, and the next DMRS symbol copies them. After an AXI4-Lite reset
alone the core goes on with its copies until the next DMRS symbol copies
the reset values, which clear the option.

Latency and rate
~~~~~~~~~~~~~~~~

The change adds a second load path beside comb 0's and the pilot register,
and no stage on the path of a beat. The beam stream keeps its latency of 8
cycles and its rate of 3,168 cycles a symbol, and reports keep the timing
of section Three-port derivative. The despreader, the accumulators and
their loop are not changed, and they load on the same beats as in release
1.4.

Size
~~~~

The change adds 98 flip-flops: 17 register bits, 17 shadow bits, 17
operand bits, comb 1's 14-bit product and 31-bit ``x2`` state, and the
2-bit pilot register. Comb 1's multiplier and jump are copies of comb 0's,
whose cones hold 272 and 233 cells in release 1.4's synthesized netlist,
and the load and advance multiplexers, the write enables and the read
multiplexer add about 90 more. With about 100 buffers for the new loads on
existing nets and for repair, the estimate is 800 cells added.

ECO method
~~~~~~~~~~

The change is applied to release 1.4's routed database of the derivative,
so that its placement, its clock tree and every cell that its layout added
stay in place. ``make eco-signoff`` rebuilds that database from the frozen
sources, checks its final DEF against release 1.4's (SHA-256 beginning
``6f5c814ca44e27f1``), applies the patch in ``eco/`` to a copy of the
sources and synthesizes the copy. The ECO stage then works in three steps.

1. The change list. Release 1.4's synthesized netlist and the copy's are
   compared register by register, on random values of their registers and
   ports and, for a cone of 18 inputs or fewer, on every value. A register
   whose next state is unchanged keeps its cone. Where only the registers
   behind a cone change (the despreader now reads ``pilot_x2_q`` in place
   of ``x2_q``), the old gates stay and only the pins that read the old
   register move. Otherwise the new cone is copied from the copy's netlist
   down to the nets that the start already has. Old gates that nothing
   reads any more are removed. The list applied to release 1.4's
   synthesized netlist is proved equal to the patched RTL (``make
   eco-changes-proof``).
2. The layout. New flip-flops are scan flip-flops, each on the clock leaf
   of its nearest flip-flop of the same root clock and stitched into the
   scan chain behind its nearest chain flip-flop. A flip-flop that takes
   over the loads of a start flip-flop takes its cell. New loads on a start
   net hang behind a buffer beside its driver, and an input that release
   1.4 did not read gets a port buffer. The fill is taken out, the new
   cells are spread by the global placer around the start cells, which stand
   fixed, and legalized. Repair may only add buffers or resize new cells, and
   a start cell that it nudges aside goes back. The stage fails if a start
   cell has moved.
3. Routing and fill. The nets of the new cells are routed again from the
   start, and a new path that misses on extracted parasitics is repaired
   once more. The start's fill cells come back under their own names
   wherever no new cell stands, and the gaps are filled.

Speed grade
-----------

``meerane_bse_1g2`` is a speed grade of the two-port block, closed at 833 ps
(1.2 GHz) at SS, 0.63 V, 100 C with OCV, for an SoC whose core clock runs at
1.2 GHz. It is a drop-in for ``meerane_bse``. The function is the same cycle
for cycle, so the latency stays 8 cycles and the rate 3,168 cycles a
symbol, and the register map, ports, pin positions, outline and power
budget are those of the two-port block. The SoC's floorplan and power grid
for four instances therefore do not change. The three released
configurations stay as released. This section gives what differs.

Names and configuration
~~~~~~~~~~~~~~~~~~~~~~~

The level, top module and sign-off configuration are named
``meerane_bse_1g2`` (signoff/meerane_bse_1g2.toml, which includes the locked
signoff/meerane_bse_1g2.limits.toml), and the build folder is
build/meerane_bse_1g2. The top module (grade/rtl/meerane_bse_1g2.sv) holds
``meerane_bse`` with ``PORTS`` = 2 as ``u_bse``, as the derivative's does.
Every instance path then begins with ``u_bse.``, and the LEF macro, GDS
cell, Liberty libraries and netlist module never collide with the two-port
block's. The bench is the project's testbench with ``BSE_TOP`` =
``meerane_bse_1g2`` and ``BSE_PORTS`` = 2.

The RTL is named by the file list of the design description
(designs/meerane_bse_1g2.json). It holds the released files of rtl/ with
each file of grade/rtl in place of the released file of the same name, and
leaves out the three-port top. A unit that the speed grade changes keeps
its module name and ports and stands in a file of its own under grade/rtl.
``make grade-files`` checks that the list names exactly these files, each
once, and that no module is defined twice.

Synthesis and layout run from copies in build/meerane_bse_1g2/source. The
copy holds the RTL of the file list, the speed grade's constraints, the
released synthesis script and the released flow scripts. The speed grade's
settings (grade/settings.tcl) and its scan-chain tail (grade/scan.tcl,
section Scan below) are sourced at the end of the copied settings and scan
scripts, so they replace the released values before any stage reads them.
The copy of the flow's make rules points every stage at the copied
scripts, and making it fails if a released stage script is left in or the
library blocks and bump map are not set. grade/grade.mk sets these
variables only when ``DESIGN`` is ``meerane_bse_1g2``.

The speed grade was first planned behind a parameter in the shared files
(design review, row S1). The derivative and its ECO are built from the same
rtl/ and flow/ files as the two-port block, and the ECO starts from release
1.4's final DEF, which it checks byte for byte. Synthesis numbers cell
names in order, so one more generate branch in a shared file can rename
every later cell, which breaks that check and the rebuild of each released
layout. No file that the released blocks are built from is therefore
edited. The speed grade is a macro of its own and not a change to a
released one, so its units are sources of their own rather than a patch
applied to a copy, as the ECO's are.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

The block's neighbours in the SoC run on the same faster clock, so every
port budget keeps its share of the period, to the picosecond. The locked
limits state the clocks and budgets, and constraints/meerane_bse_1g2.func.sdc
gives them to synthesis, layout and sign-off. The scan mode runs at 10 ns
and names ports alone, so the speed grade's scan constraints are the
two-port block's.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 22

   * - Clock or port group
     - Released
     - Speed grade
     - Share of period
   * - ``core_clk``
     - 889 ps
     - 833 ps
     - one period
   * - ``lite_clk``, ``s_axil_aclk``
     - 1,778 ps
     - 1,666 ps
     - two ``core_clk`` periods
   * - antenna stream, ``m_est_tready``, ``core_rst_n``, test and scan
       inputs
     - 355 ps
     - 333 ps
     - 40% of ``core_clk``
   * - beam and estimate streams, ``scan_out``
     - 400 ps
     - 375 ps
     - 45% of ``core_clk``
   * - AXI4-Lite, each way
     - 890 ps
     - 833 ps
     - 50% of ``lite_clk``
   * - every port in the scan mode
     - 5,000 ps
     - 5,000 ps
     - 50% of 10 ns
   * - port registers from their mean (sign-off)
     - 44.45 ps
     - 41.65 ps
     - 5% of ``core_clk``

The budgets of the functional mode are maximum delays, and every minimum
delay stays 0. Uncertainty stays 27 ps for setup and 10 ps for hold, and
the derates 5% on cells and nets and 10% on the SRAMs. The limits on
insertion delay (350 ps on ``core_clk``, 420 ps on ``lite_clk``) and skew
(80 ps) are absolute and do not change. Nor do the limits on latency (10
cycles), rate (3,168 cycles a symbol), static drop (3% per rail with 3 mW
for each SRAM), cells (100,000), die area (36,506 to 36,507 um2) and power
(48 mW, section Power estimate below). SLVT stays at most 28% of the cells,
and ``make grade-slvt-units`` gives the share by unit.

The sign-off bench runs at the period of the first clock of the design
description, which gives ``core_clk`` 0.833 ns, so the workload for power
runs at 833 ps (design review, row S7). The project's own bench runs of the
speed grade take the same period.

Starting utilization
~~~~~~~~~~~~~~~~~~~~

The outline is the two-port block's frozen one (section RTL freeze), a die
of 209.304 by 174.420 um and a core of 630 rows of 3,796 sites (34,867.8
um2), which grade/settings.tcl fixes. The starting utilization stays a bar
of 52% in it (design review, row S2), which allows 18,131.2 um2 of
instances after scan replacement. Synthesized at 833 ps, the unchanged RTL
(run G2) takes 164.1 um2 more of them than at 889 ps. That is nearly all of
the half point between the two-port block's 51.5% and the bar, and 11.1
um2 are left under it.

============================ ================= =================
Figure                       ``meerane_bse``,  ``meerane_bse_1g2``,
                             889 ps            833 ps, run G2
============================ ================= =================
cells, synthesized           48,332            49,920
area, synthesized            17,705.4 um2      17,869.6 um2
instance area after scan     17,956.0 um2      18,120.1 um2
starting utilization         51.50%            51.97%
============================ ================= =================

Area added on critical paths is paid back elsewhere, with smaller cells off
the critical paths or shared logic, and never by cutting function. Every
synthesis states its figure in the floorplan report, and the layout flow
stops where a synthesis would need a larger outline than the frozen one.

Floorplan and clock
~~~~~~~~~~~~~~~~~~~

The floorplan, pins, macro placement, power grid and clock tree are built
by the released scripts in the same outline, as section Floorplan gives
them. Every pin stands where it stands in the two-port block, the SRAMs
keep their places and orientations, and ``core_clk`` enters at the same
pin, 5.0 um from the southwest corner, with the divider and its bypass at
the clock entry. The speed grade changes one value, the lead of the
antenna input registers.

Sign-off holds the registers on port paths to 5% of the period from their
mean, 41.65 ps at 833 ps against 44.45 ps at 889 ps. The antenna input
registers are built ahead of the mean for hold at FF, since their minimum
input delay is 0. At the 40 ps requested in the two-port block they
measure 38.4 ps (run R13), which would leave 3.25 ps under the new bar,
while one requested lead has come out over a range of 6 ps (design review,
row S3). The speed grade therefore asks for 33 ps, and the hold at FF on
``s_ant_*`` that the smaller lead no longer gives is paid with hold cells.
Run G5 has 1,373 hold cells, 731 of them at ports and 329 inside
``core_clk``, against 1,317 in the two-port block (``make hold-table``).

=============================================== ===================== ==========
Figure, run G5                                  SS                    FF
=============================================== ===================== ==========
lead of the antenna input registers, mean       28.6 ps (23.6 to      16.7 ps
                                                32.7 ps)
port registers from their mean, sign-off        31.7 ps               20.2 ps
port registers from their mean, own check       32.7 ps               21.0 ps
worst hold slack                                +22.6 ps              +7.3 ps
=============================================== ===================== ==========

The lead is checked once the tree is built and again on the routed design.
``make grade-port-registers`` measures, at SS and FF, the clock arrival of
every ``core_clk`` register that takes an input port or drives an output
port through combinational cells alone, against the mean arrival of all
``core_clk`` registers. It reads the database after the clock tree and the
routed database with its extracted parasitics, fails where a register lies
more than 41.65 ps from the mean, and reports the lead of the antenna input
registers apart. Scan, test and AXI4-Lite ports are left out. ``make
grade-port-registers-test`` shows it failing at a bar of 20 ps at both
corners with the earliest register named, and on a missing SPEF.

Scan
~~~~

The chains are built as section Floorplan gives them, stitched by location
after the first global placement and again by clock leaf once the tree is
built. On the second stitch the tail of each chain, the repeater input that
takes its last flip-flop to its ``scan_out`` port, moves to the chain's new
last flip-flop. The released procedure takes the first repeater after the
flip-flop as the tail. Timing repair can hang the ``scan_out`` path behind a
repeater that also drives functional loads, and moving that repeater then
takes those loads along to the scan flip-flop.

This happened in run G1, the first routed layout of the speed grade.
Timing repair had shared a repeater between a functional output and
``scan_out[6]`` and ``scan_out[7]``, and the stitch moved the functional
inverter. Sign-off found the final netlist not equal to the synthesized one
at ``m_beam_tvalid`` and ``m_beam_tdata[64]``, and every gate-level run
failed.

The speed grade's procedure (grade/scan.tcl) follows the repeaters from the
last flip-flop to the port and takes the tail after the last net that has
another load, so only repeaters that serve the chain alone move with it.
Where no net is shared, this is the first repeater, as in the released
flow. The layout log names each chain that is taken from behind a shared
repeater. In run G2 it reads as below for ``scan_out[6]``, and likewise for
``scan_out[7]``, and the final netlist passed equivalence and every
gate-level run. ::

    scan: scan_out[6] taken from rebuffer3353, behind a repeater shared with functional loads

The released flow keeps its procedure, since its files stay as released,
and its released layouts were proved equal to their RTL. A new layout from
the released scripts can still meet the fault. It then fails equivalence,
as run G1 did, while the scan shift simulation, which looks at the chains
alone, does not find it (design review, row S15).

Power estimate
~~~~~~~~~~~~~~

Power is judged as in section Power, at TT on the testbench's sustained
workload, which runs at 833 ps. The limit stays 48 mW, the two-port block's
budget, because the SoC's grid and bumps are sized for it at each instance
(design review, row S5). The two-port block drew 43.30 mW (run R13), of
which 21 mW are the 3 mW added for each of the seven SRAMs and 22.30 mW the
rest. Scaled by 889/833 the rest gives 23.80 mW and the block 44.80 mW,
which leaves 3.2 mW for added registers, faster cells and SLVT leakage.

The 3 mW for each SRAM is a fixed figure of the limits and does not follow
the clock. The SRAMs' real power may follow it, as their accesses per
second do, and scaled in the same way it would give 46.21 mW in all and
leave 1.79 mW (design review, row S14). The SRAM figures rest on the kit's
typical-only view, so the power figures of this section are estimates. The
static drop scales with the supply current, which is 1.109 times the
two-port block's at 48 mW, so the limit of 3% per rail holds while the
two-port block's drop is at most 2.71%. That drop is 0.69% on VDD and 0.75%
on VSS (run R13).

Run G5 drew 44.93 mW at TT on the workload at 833 ps, 22.20 mW of it in the
SRAMs, with a static drop of 0.78% on VDD (5.43 mV) and 0.81% on VSS
(5.64 mV). The unchanged RTL (run G2) drew 45.51 mW.

Checks of the drop-in
~~~~~~~~~~~~~~~~~~~~~

The project holds the speed grade to the two-port block's interface, and
the released configurations to their releases, with the checks below. Each
target whose name ends in ``-test`` shows its check failing on a damaged
input.

.. list-table::
   :header-rows: 1
   :widths: 30 60

   * - Check
     - Fails when
   * - ``make grade-check-lef``, ``make grade-check-lef-test``
     - the speed grade's LEF differs from the two-port block's in size, in
       any pin's layer, rectangles or direction, or in the obstructed
       layers, with the macro names aside and a tolerance of 0 nm (the test
       moves ``s_ant_tdata[0]`` and turns ``m_beam_tvalid`` into an input)
   * - ``make grade-files``, ``make grade-files-test``
     - the file list names a file that it should not, misses one or names
       one twice, or two of its files define one module (the test lists a
       released unit a second time)
   * - ``make check-library DESIGN=meerane_bse_1g2``, ``make
       check-library-test``
     - a LEF macro, Liberty library or cell, netlist module or GDS cell
       name collides between ``meerane_bse``, ``meerane_bse_1g2`` and the
       kit, or a block's views do not all carry its name (the test damages
       six libraries)
   * - ``make released-digests``, ``make released-digests-test``
     - the final DEF of ``meerane_bse``, ``meerane_bse_p3`` or
       ``meerane_bse_p3_r16`` differs from its release, one of their
       hand-off views other than the GDS differs from the views written
       from those layouts, or a view or GDS is missing (the test moves one
       arc of the two-port block's SS model, and names a view and a GDS
       that are not there)
   * - ``make grade-scan-out``, ``make grade-scan-out-test``
     - a chain does not run from ``scan_in[i]`` from flip-flop to
       flip-flop (``QN`` to ``SI``) through buffers and inverters alone to
       ``scan_out[i]``, ``scan_out[i]`` is driven through any other cell or
       from a flip-flop other than its chain's last one, or a statement of
       the netlist is not understood (the test reconnects the repeater of
       ``scan_out[6]`` to the net ahead of the output buffer of
       ``m_beam_tdata[64]`` and that of ``scan_out[0]`` to an AND gate, cuts
       chain 3 in its middle, leaves ``scan_out[2]`` undriven, drops a comma
       and reads a missing netlist, and passes a copy with 70 more spare
       flip-flops stitched into the chains)
   * - ``make grade-spares``, ``make grade-spares-test``
     - a spare or revision pair of the insertion record is missing, moved,
       resized or not fixed, a spare input leaves its group's tie net, a
       spare flip-flop's clock is not reached from its clock's root through
       buffers and inverters alone, or the reach of a kind exceeds 22 um
       (the test damages eleven copies of the final layout, sets a bar of
       1 um and reads a missing record)
   * - ``make grade-utilization``, ``make grade-utilization-test``
     - the instance area after scan replacement exceeds 52.00% of the core
       (the test puts it 0.5 um2 over the bar, and reads a missing log)

Rebuilt in the working tree beside the speed grade's files, the released
configurations give final DEFs whose SHA-256 begins with
``d94bcd75437a4903`` (``meerane_bse``), ``6f5c814ca44e27f1``
(``meerane_bse_p3``) and ``eb0116fee4b0d2b3`` (``meerane_bse_p3_r16``), each
equal to its release.

Written again from these layouts at four threads, twice, their hand-off
views were the same byte for byte as the ones written before at seven: the
LEF, the Liberty models at SS and FF, the netlist, the SPEF and the SDC of
each mode, whose digests ``make released-digests`` holds. The ECO's views
are written with its own variables from its own final layout, so they carry
the derivative's name, and its LEF is the derivative's file, since the ECO
keeps the outline and pins. The GDS holds the time it was written in the
header of its library and of every structure. A rewritten GDS differed from
the earlier one in those 221 (``meerane_bse``) or 248 date records alone, so
``make released-digests`` names it as not compared and only checks that it
is there.

Timing study
~~~~~~~~~~~~

Before any RTL change, the unchanged RTL was synthesized at 833 ps and
placed in the drop-in outline with scan flip-flops, clock gates, the 5%
derates and the 27 ps of setup uncertainty, with ideal clocks (run G2).
``make grade-study`` reports the worst setup slack at SS of each group of
paths, named by the registers that the paths end at, and again on the
routed design with propagated clocks and its own extraction. Runs G3 and G5
carry the RTL changes below. G5, the release layout, places the pins from
the two-port block's table (section Floorplan and clock), and G3 does not.

=============================== ====== ====== ====== ====== ======
Group                           Placed        Routed
------------------------------- ------------- --------------------
\                               G2     G5     G2     G3     G5
=============================== ====== ====== ====== ====== ======
FFT stage 1                     +41.4  +49.4  +18.4  +53.3  +49.1
twiddles                        +64.7  +65.5  +33.3  +48.3  +30.5
FFT stage 2                     +30.4  +26.9  +21.5  +32.3  +21.5
despreader                      +55.3  +32.2  +25.4  +29.6  +17.3
accumulator loop, all ends      +52.7  +77.1  +53.5  +72.0  +25.7
accumulator, loop alone         +105.2 +109.2 +115.9 +114.8 +90.8
update unit                     +70.4  +77.8  +35.6  +40.6  +24.1
selector                        +115.2 +79.7  +74.9  +42.8  +54.1
crossbar                        +128.8 +186.1 +108.5 +100.1 +108.4
pilot generator                 +29.4  +46.7  +22.6  +31.8  +20.4
SRAM reads                      +341.7 +340.0 +373.9 +349.4 +376.2
SRAM writes                     +302.1 +319.1 +237.1 +319.6 +322.2
input ports                     +165.5 +178.7 +137.9 +126.1 +130.8
output ports                    +156.6 +157.1 +114.6 +88.7  +113.3
AXI4-Lite                       +411.8 +320.9 +392.1 +354.1 +348.8
sign-off, worst of all groups                 +22.6  +35.5  +22.5
=============================== ====== ====== ====== ====== ======

Slack is in ps, from the layout tool's own timing, and in the last row from
sign-off at SS. The accumulator loop, the 20-bit saturating add with its
reload, sign and valid copies that the statement of work names as the path
that sets the frequency, is not the limit at 833 ps: from one accumulator
register back to one it keeps 90.8 ps or more, and its worst end is reached
from the despreader's registers. The unchanged RTL synthesized at 833 ps
meets the placed bar of +10 ps with its worst group at +29.4 ps, because
synthesis sizes every path to its own estimate of the layout and spends
164.1 um2 to do so. Routed layouts of one RTL differ by 20 to 50 ps in
groups that no change touches (G3 and G5 differ only in their pin places,
and their accumulator loops by 46 ps), so each change below was judged by
the groups it touches at placement and by area.

RTL changes
~~~~~~~~~~~

Two units are changed for timing, each in a file of its own under grade/rtl
with the released module name and ports. Release 1.7 changes a third, the
register unit, for the revision field (section ECO readiness); it keeps the
released registers and is proved equal to the released unit with its
registers free. Each is proved equal at its ports to the
released unit, cycle for cycle, by ``make grade-units-proof``: the unit is
synthesized alone and proved against the released RTL for every parameter
set that the design gives it, from a reset, because its registers differ
from the released ones. The pilot generator is proved from one cycle of
``core_reset``. The twiddle unit has no reset, so its proof starts after
two cycles with both loads asserted, which fill its two register stages
from its inputs, and states that cannot follow such a start are not
compared. Before its first load the released unit's outputs are unknown
too.

.. list-table::
   :header-rows: 1
   :widths: 16 34 34 16

   * - Unit
     - Path that called for it
     - Change
     - Result
   * - ``bse_fft_twiddle``
     - routed worst of run G1, +31.5 ps, from the stage-1 sum registers
       through the constant multipliers and their 26-bit final adders into
       the product registers (``real_cos_q``)
     - Both products of each output part go into one carry-save tree of
       radix-4 rows (the reference document "A Low-energy Hybrid
       Radix-4/-8 Multiplier for Portable Multimedia Applications",
       section II), with a constant row for the signs and the rounding
       half. Only the carry out of bits 5:0 is added before the register,
       and bits 26:6 are registered as sum and carry. The result stage
       finishes the add and the shift by 13. A part holds 43 flip-flops
       instead of 52.
     - twiddles +65.5 ps placed in G5 (G2: +64.7) and +48.3 and +30.5 ps
       routed in G3 and G5 (G2: +33.3); 18 fewer flip-flops in each of the
       8 rotating twiddles, 144 in all
   * - ``bse_pilot_gen``
     - placed worst of run G2, +29.4 ps, from ``n_id_q`` through the
       Booth recoding and selection of ``N_ID`` into ``product_q``
     - The digit selects of ``N_ID`` (one and two for each radix-4 digit)
       are recoded when the configuration is taken at the start and held
       in 14 flip-flops, and the sign is read from ``n_id_q``.
     - pilot generator +46.7 ps placed in G5 (G2: +29.4), +31.8 and
       +20.4 ps routed in G3 and G5 (G2: +22.6)

Three more changes of the plan were tried in trial syntheses and left out.
A hand-written carry-save sum with a Sklansky prefix adder in FFT stage 2
was mapped by synthesis into full adders and a mixed carry chain again, for
35 to 110 um2 more, and the version in both FFT stages needed two rows more
than the outline. Sharing the butterfly's partial sums (``a+c``, ``a-c``,
``b+d``, ``b-d``) is exact, but left FFT stage 2 between +19.8 and +33.0 ps
placed and saved area within the spread of synthesis. Keeping stage 2's
sums in carry-save form up to the register would add about 480
flip-flops, three times the area left under the bar, and was not tried.
The accumulator is not changed, and ``make check-accumulators`` finds its
1,280 bits in the synthesized and the final netlist.

With the two changes the synthesized area is 17,839.6 um2, 30.0 um2 less
than the unchanged RTL at 833 ps, and the starting utilization 51.88%
(18,090.1 um2 of instances after scan replacement, 41.1 um2 under the bar).

ECO readiness
~~~~~~~~~~~~~

Release 1.7 of the speed grade holds spare cells and a revision field, so
that a fault found after the base layers are made can be repaired by new
metal and via masks alone, and software can tell the repaired revision from
the base. Its function, ports, pin positions, outline, clocks, budgets and
locked limits are those of release 1.6, whose layout it supersedes. The
figures of this section come from the record run G7.

Spare groups. One group of 13 RVT cells (1.56 um2) stands in each tile of a
grid of 11 columns by 9 rows over the core, and the core of 204.984 by
170.1 um gives tiles of 18.6 by 18.9 um. Columns count from the west and
rows from the south. A group is one run of abutted cells in one row, placed
at the legal position nearest the centroid of the tile's free row spans. A
span is free where it is clear of the SRAMs with their 2.16 um halos, of
the placement blockages of the north row's pin channels and of the cells
already fixed (taps and the clock entry), so a tile that these cover in
part gets its group on its open side. A tile with no free span as wide as
the group gets none, and 30 tiles have no room. The channel stores cover
columns 00 to 08 of tile rows 07 and 08, the beam-power store columns 09
and 10 of the same rows, and the report buffers columns 09 and 10 of rows
02 to 05. A first trial with a grid of 10 by 8 tiles placed 54 groups and
reached 24.8 um, so the grid was made finer.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 10 10 48

   * - Kind
     - Cell
     - In a group
     - G7
     - Reach (um)
     - Use
   * - ``inv``
     - INVx1
     - 2
     - 138
     - 21.17
     - inversion, and the enable below
   * - ``buf``
     - BUFx2
     - 1
     - 69
     - 20.95
     - repeater on a long reconnection
   * - ``nand``
     - NAND2x1
     - 2
     - 138
     - 20.33
     - gating, and the enable below
   * - ``nor``
     - NOR2x1
     - 2
     - 138
     - 19.68
     - gating, and the enable below
   * - ``aoi``
     - AOI22x1
     - 1
     - 69
     - 19.25
     - multiplexer or and-or term
   * - ``oai``
     - OAI22x1
     - 1
     - 69
     - 18.77
     - multiplexer or or-and term
   * - ``xor``
     - XOR2x1
     - 1
     - 69
     - 18.74
     - parity, compare
   * - ``xnor``
     - XNOR2x1
     - 1
     - 69
     - 18.71
     - parity, compare
   * - ``flop``
     - SDFHx1
     - 1
     - 69
     - 19.47
     - new ``core_clk`` register
   * - ``lite``
     - SDFHx1
     - 2 (two tiles)
     - 4
     -
     - new ``lite_clk`` register in the register block's tiles
   * - ``tie``
     - TIELOx1
     - 1
     - 69
     - 20.22
     - holds the group's inputs low
   * - all
     -
     -
     - 901 in 69 groups, 109.1 um2
     -
     -

The reach of a kind is the largest routed (Manhattan) distance from the
centre of a standard cell to the centre of the nearest spare of that kind,
over every standard cell of the final layout. A register with an enable and
feedback fits in one group. With the spare flip-flop's inverted output
``QN``, its input is ``D = NAND(NAND(en, d), INV(NOR(en, QN)))``, which
takes ``d`` while ``en`` is high and holds the register otherwise.

Spare flip-flops. Each group's flip-flop is the design's own scan
flip-flop, with its ``CLK`` on the ``core_clk`` root net ahead of every
clock gate, so it is clocked in every core cycle and a fix that adds a
register needs no clock route. The two tiles that hold
the most ``lite_clk`` registers, those of the register block (03_05 and
03_06), hold two more flip-flops each on the
``lite_clk`` net at the output of its clock multiplexer. A ``core_clk``
flip-flop there would capture twice in each ``lite_clk`` cycle, so a
toggle written once would flip back (design review, row SP2). Every spare
flip-flop joins its clock before the tree is built and is balanced in it
like any other sink. It is stitched into the chain of its slice like any
other flip-flop, and again by clock leaf, and its ``D`` is tied low, so the
shift test passes through it and a capture loads a known value.

Revision field. ``ID`` keeps ``0x4253_0102``, because software of the
two-port block derives ``PORTS`` from it. The revision takes four bits of
``STATUS`` that read 0 in release 1.6, so the base reads as release 1.6 at
every address.

====== ============ ====== ================================================
Bits   Field        Access Meaning
====== ============ ====== ================================================
31:28  METAL_REV    RO     metal revision, 0 in the base layers
====== ============ ====== ================================================

Each bit is driven by its own tie-low cell (TIELOx1) in a wrapper of its
own (``bse_metal_rev``), with a tie-high cell (TIEHIx1) beside it that
drives nothing. A metal revision sets a bit by moving the input of the read
multiplexer from the tie-low's output to the tie-high's, one connection in
the lowest metal layers. The pairs are kept through synthesis and made
untouchable as soon as the layout reads the netlist, because tie-cell
insertion in the floorplan would otherwise replace each tie-low with one
beside each load (design review, row SP5). They are placed and fixed beside
the read-multiplexer gates that they drive, each tie-high in the same row
against its tie-low. The register unit (``bse_regs``) with the field is a
file of its own under grade/rtl, and ``make grade-units-proof`` proves it
equal to the released unit at its ports.

Flow. The spare stage (grade/spares.tcl) runs right after the first global
placement and before the chains are stitched. It places the revision pairs
and then the groups, and writes reports/spares.tsv, the insertion record of
every spare's name, kind, cell, clock, tile, place and orientation. A spare
is named ``spare_<column>_<row>_<kind><n>`` after its tile and kind, and its
group's tie net ``spare_<column>_<row>_tie``. Spare gates, tie-lows and tie
nets are untouchable and fixed from insertion, so timing and hold repair
neither resize, move, remove nor use them. The spare flip-flops are fixed
too. They are untouchable except while the chains are stitched in the
placement stage and while the tree is built and the chains are stitched
again by clock leaf in the clock-tree stage, because no pin of an
untouchable cell can be connected. Their scan and clock nets are stitched,
buffered and repaired like any other, and fillers go around every spare.

Area and power. The spares take 109.1 um2, 0.31 point of the 34,867.8 um2
that the starting utilization counts, and show in the placed figures only
(19,265 um2 of cells and SRAMs after placement in G7, 19,250 um2 in G5).
The starting utilization stays a synthesis figure of at most 52% (section
Starting utilization), and the four revision pairs count in it (51.77%).
Estimated from the kit's Liberty at TT, the spares draw about 0.1 mW on the
workload, nearly all of it at the clock pins of the 73 spare flip-flops,
since no spare gate switches. G7's total is 45.50 mW against G5's
44.93 mW, and the rest of the difference comes with the new layout's clock
and hold buffers. The limit stays 48 mW (section Power estimate).

Sign-off. The spares are not in the synthesized netlist, so sign-off's
logic items meet extra cells in the final one. On a trial layout, placed
and routed before G7, and in G7 the structure, equivalence, RTL and
gate-level items passed with nothing listed. The structural check does not
count a spare gate's output, which has no net, and finds each input tied by
a tie cell. Both equivalence items compare with ``scan_en`` low, where a
spare flip-flop's output loads only a scan input, so every spare lies
outside the compared cones and the items count the 11,059 registers of the
synthesized netlist. The gate-level runs passed on the final netlist from
random starts and from all ones.

Metal-only fix. A fix is drawn in the lower metal layers and vias with the
nearest spares of the kinds that it needs. Where it takes a spare's input,
the input is cut from the group's tie net and joined to the functional net,
and every input that it leaves stays tied. A spare gate's output has no
load and is routed to the load of the fix. A spare flip-flop's ``QN``
already drives the next scan input of its chain, and a fix adds its load
to that net, so the chain stays as it is. ASAP7's scan flip-flop has only
an inverted output, so a fix that needs the true value takes a spare
inverter, and a long reconnection is repeated with a spare buffer.

Checks. ``make grade-spares`` reads the placed and the final layout against
the insertion record and reports the spares by kind, clock and tile and the
reach of each kind. It fails where a spare is missing, moved, resized, of
another cell than its kind or not fixed, or an instance named ``spare_*``
is not in the record. It fails where a spare input is off its group's tie
net, the tie net has another driver than its tie-low, a spare gate's output
has a load, or a spare flip-flop's clock pin is not reached from its
clock's root through buffers and inverters alone. It also fails unless it
finds four revision pairs, fixed, each tie-low loaded and each tie-high
unloaded within 4 sites and a row of its tie-low, and where the reach of a
kind exceeds 22 um, which stands for the reach of about 20 um that the
speed grade asks. ``make
grade-spares-test`` shows it failing on copies of the final layout with one
fault each (a spare moved, removed, resized or added, an input untied, a
flip-flop clocked through a clock gate or from logic, a tie-high moved away,
a wrong cell in the record, an unknown cell and an unparsed line), on a
missing record, and on a reach bar of 1 um. ``make grade-scan-out`` (section
Checks of the drop-in) checks each chain's tail with the spare flip-flops
in the chains.

Metal revision 1
----------------

Revision 1 of ``meerane_bse_1g2`` makes the four sticky flags of ``STATUS``
write-one-to-clear and sets ``METAL_REV`` to 1. It is a change of the metal
and via layers of the speed grade's released layout: no cell is added,
removed, moved or resized, and the logic is made from spare cells. The
speed grade remains the base, and its files are unchanged. The register
unit and the testbench of revision 1 are patches in ``eco/`` that make
applies to copies (``make m1-source``).

Function
~~~~~~~~

With ``CLEAR_STATUS`` alone, software reads ``STATUS``, handles the flags
that it finds and then clears all four. A flag that is set between the read
and the command is lost. In revision 1 software writes back to ``STATUS``
the flags that it read, and only those are cleared.

A write to ``STATUS`` with ``s_axil_wstrb[0]`` high clears each of
``REPORT_OVERFLOW``, ``SUBBAND_DROPPED``, ``LENGTH_ERROR`` and
``STRAY_BEAT`` whose bit in ``s_axil_wdata[3:0]`` is 1 and leaves the others.
Bits 31:4 of the write are ignored, and a write with ``s_axil_wstrb[0]`` low
changes nothing. The response is ``OKAY`` in every case. ``CLEAR_STATUS``
keeps its meaning. ``TABLE_VALID``, ``ID`` and every other address keep
theirs, and ``METAL_REV`` reads 1.

Both commands raise the one clear level of section Clocks, so a clear by a
write to ``STATUS`` acts in the same core cycle as ``CLEAR_STATUS``. Let the
write be taken on the ``lite_clk`` edge at core edge k. The level is high
from k to k + 2, the clear pulse is high from k + 1 to k + 2, and the
flags that the write clears read 0 from core edge k + 2. A flag whose event
comes in the core cycle that ends at k + 2 stays set, as it does with
``CLEAR_STATUS``. The view that ``lite_clk`` reads takes the flags at
k + 3, so a read taken on the ``lite_clk`` edge at k + 4 or later returns
the cleared flags. That is the first read that a master can issue after it
has taken the write response.

The mask is four ``lite_clk`` registers. They load on the edge that raises
the clear level, under the same condition as the level's next value: from
``s_axil_wdata[3:0]`` for a write to ``STATUS``, and with all ones for
``CLEAR_STATUS``. They hold until the next clear command, so the mask is
stable in the core cycle of the pulse. The mask has no reset, since no
clear pulse comes before its first load. A mask loaded from the level's
output would load one ``lite_clk`` cycle late, from write data that the
master no longer drives, so a partial clear after ``CLEAR_STATUS`` would
clear all four flags (design review, row M4).

Change list
~~~~~~~~~~~

The patched register unit, synthesized with the speed grade's settings,
differs from the speed grade's synthesized netlist at six sinks: the four sticky flags,
the clear level and the read-multiplexer gate of bit 28. The functional
ECO's cone comparison, run on ``make m1-synth``'s netlist, found them and 33
new cells, among them the four mask registers. The change is mapped by hand onto the spare kinds in
``eco/metal_rev1_gates.txt``, with the nets of the start that already carry
a term of the new logic. ``scripts/change_list.py`` assigns each gate to the
nearest free spare of its kind, improves the choice by moves and swaps that
shorten the change's nets, and writes ``eco/metal_rev1_changes.tsv``: a row
for each of the 78 pins whose net changes. ``make m1-change-list`` writes it
again and compares it with the committed file.

================= ====== ================== ===== ===================================================
Gate              Kind   Spare              Tile  Function
================= ====== ================== ===== ===================================================
status_word       NOR2   spare_03_06_nor1   03_06 a register write to a word not above ``STATUS``
status_write_n    NAND2  spare_03_06_nand1  03_06 no write to ``STATUS`` (``s_axil_awaddr[4]`` high)
strobe_n          NAND2  spare_03_06_nand0  03_06 byte strobe 0 low or ``lite_reset``
status_clear      NOR2   spare_03_06_nor0   03_06 a clearing write to ``STATUS``
clear_load_n      NOR2   spare_03_05_nor1   03_05 neither command raises the clear level
clear_load        INV    spare_03_06_inv0   03_06 the clear level's next value, and the mask load
data0_n           INV    spare_03_06_inv1   03_06 ``s_axil_wdata[0]`` inverted
mask0_next        AOI22  spare_03_06_aoi0   03_06 next value of mask bit 0
mask0             flop   spare_03_06_lite0  03_06 mask bit 0
data1_n           INV    spare_02_06_inv0   02_06 ``s_axil_wdata[1]`` inverted
mask1_next        AOI22  spare_03_05_aoi0   03_05 next value of mask bit 1
mask1             flop   spare_03_05_lite1  03_05 mask bit 1
data2_zero        NOR2   spare_02_06_nor0   02_06 a write to ``STATUS`` with bit 2 low
mask2_next        OAI22  spare_03_06_oai0   03_06 next value of mask bit 2
mask2             flop   spare_03_06_lite1  03_06 mask bit 2
data3_zero        NOR2   spare_02_06_nor1   02_06 a write to ``STATUS`` with bit 3 low
mask3_next        OAI22  spare_03_05_oai0   03_05 next value of mask bit 3
mask3             flop   spare_03_05_lite0  03_05 mask bit 3
clear0 to clear3  NOR2   spare_03_05_nor0,  03_05  the clear pulse and mask bit i
                         spare_02_05_nor0,  02_05
                         spare_02_05_nor1,  02_05
                         spare_04_05_nor1   04_05
keep0 to keep3    INV    spare_03_05_inv1,  03_05  flag i keeps its value
                         spare_02_05_inv1,  02_05
                         spare_02_05_inv0,  02_05
                         spare_03_05_inv0   03_05
================= ====== ================== ===== ===================================================

The start nets that the change reads are the write decode's ``_029143_``
(word above ``STATUS``) and ``_029138_`` (no register write), the input
buffers' outputs of ``s_axil_awaddr[4]``, ``s_axil_wstrb[0]`` and
``s_axil_wdata[3:0]``, ``lite_reset`` inverted (``net742``), the
``CLEAR_STATUS`` level's next value after its hold buffer (``net4588``),
and ``clear_pulse`` inverted, the pulse register's ``QN`` (``_010997_``).
Each mask register is a spare ``lite_clk`` flip-flop that keeps its scan
input and its place in its chain. Its ``D`` leaves the tie net for the
mask's next value, and its ``QN``, the net that already feeds the next scan
input, gains the two functional loads. The mask holds its true value, so
``QN`` is the mask inverted, which the AOI22 and OAI22 forms and the NOR2 of
each flag take as it is.

Nets cut and joined. The clear level register's ``D`` moves from
``net4588`` to ``clear_load``. Pin ``A3`` of the four ``AO32`` gates that
form the flags' next values (``_080480_`` to ``_080483_``) moves from
``_010997_`` to ``keep0`` to ``keep3``. Each used spare input leaves its
group's tie net. Bit 28's read-multiplexer load moves from the tie-low to
the tie-high of its pair, and the tie-low takes over the tie-high's former
net ``_030137_``, which nothing reads. The change has 44 nets: 22 new,
the 5 tie nets that lose inputs, the 4 scan nets that gain loads,
``revision_bit`` of bit 28 and ``_030137_``, and 11 functional nets that
gain or lose a pin.

Gates left in place. Every start gate of the six cones stays in use, so no
output is cut. The hold buffer ``hold4587`` and the ``AND4`` before it still
form the ``CLEAR_STATUS`` term, which now feeds ``clear_load_n``. The
``AO32`` gates keep their function with ``keep`` in place of the inverted
pulse. Bit 28's tie-low is the only start cell left driving a net that
nothing reads.

Spares left
~~~~~~~~~~~

The change takes 26 of the 901 spares: 7 inverters, 2 NAND2, 9 NOR2, 2
AOI22, 2 OAI22 and the 4 ``lite_clk`` flip-flops. No ``lite_clk`` spare is
left, so a later change that needs a ``lite_clk`` register must take one
from the register block's own logic or restructure it. Every group outside
tiles 02_05, 02_06, 03_05, 03_06 and 04_05 is whole.

===== ============================================== ==================================
Tile  Taken                                          Left
===== ============================================== ==================================
02_05 inv0, inv1, nor0, nor1                         buf, nand (2), aoi, oai, xor,
                                                     xnor, flop
02_06 inv0, nor0, nor1                               inv1, buf, nand (2), aoi, oai,
                                                     xor, xnor, flop
03_05 inv0, inv1, nor0, nor1, aoi, oai, lite0, lite1 buf, nand (2), xor, xnor, flop
03_06 inv0, inv1, nand0, nand1, nor0, nor1, aoi,     buf, xor, xnor, flop
      oai, lite0, lite1
04_05 nor1                                           inv (2), buf, nand (2), nor0, aoi,
                                                     oai, xor, xnor, flop
===== ============================================== ==================================

The reach of what is left, as routed distance from every standard cell to
the nearest spare of each kind (``make m1-spares`` on the final layout):
inverter 25.38 um, buffer 21.01, NAND2 20.39, NOR2 32.45, AOI22 24.87,
OAI22 24.81, XOR2 18.77, XNOR2 18.74, ``core_clk`` flip-flop 19.36 and
tie-low 20.11 (run MR4). The four kinds over the speed grade's bar of 22 um
are those
emptied in the register block's tiles, and their farthest cells lie there.
Revision 1's check holds the reach to 33 um.

Layout stage
~~~~~~~~~~~~

``make m1-layout`` rebuilds the speed grade and stops unless its final DEF
has the SHA-256 prefix 94e0b9ac2c96ca52. The revision's stage then
runs on that database in four steps.

1. Reconnect (``eco/metal_rev1_stage.tcl``). The spares, tie nets and
   revision pairs are untouchable, and no pin of an untouchable cell can be
   connected, so exactly the change list's cells and nets are released, each
   row's cell, master and start net are checked, the pins are moved and the
   marks are set again. The stage then compares every pin of every spare and
   revision cell with the start and stops on any change outside the list
   (design review, row M2). The wiring of the 21 start nets of the change
   that have any is removed.
2. Route (``eco/metal_rev1_route.tcl``). The router moves wires of ordinary
   nets that stand in its way, whatever their wire type or untouchable
   mark. In a session opened from the patched DEF, every net outside the
   change is therefore made special, with its shapes as special wires, and
   only the change's 44 nets are routed, on M2 to M5. Special wires lose
   the clock nets' doubled spacing, so each metal shape of a clock net is
   ringed by an obstruction as wide as the extra spacing (design review,
   row M1).
3. Splice (``scripts/def_splice.py``). The change's nets are copied from the
   routing session into the patched DEF. Nothing else is taken from that
   session.
4. Final (``eco/metal_rev1_final.tcl``). The spliced DEF is read into a new
   session with the marks of step 1, and the final database, DEF, netlist
   and SPEF are written. The stage stops on a routing DRC, a wire inside a
   clock net's spacing, a wiring fault or an antenna violation. The final
   DEF is then compared with the start net by net, and every net outside
   the change, the components and the special nets must be equal.

No cell is added, removed, moved or resized, fillers included. A hold or
slew miss on a change net would be mended with a spare buffer or by its
route, and none arose.

Layers and masks
~~~~~~~~~~~~~~~~

The change's wiring lies on M1 to M5 with the vias between them, and every
layer from V5 up is unchanged, the grid's M6 to M9 included. ``make
m1-mask-list`` compares the speed grade's GDS with revision 1's layer by layer,
on the flattened shapes. It fails when a base layer (every layer outside the
metal stack M1 to V9, among them the fins, gates, active, local
interconnect and ``V0``) or a layer of the frozen table differs, or when a
cell moves. The masks that revision 1 orders are those of the layers that
changed.

===== ==================
Layer Changed polygons
===== ==================
V1    256
M2    197
V2    242
M3    216
V3    205
M4    198
V4    243
M5    113
===== ==================

M1 and its pins are unchanged, because the spares' pins are reached from
M2 through ``V1``. ``make m1-mask-list-test`` shows the comparison failing
on a copy of the speed grade's GDS with one spare inverter moved by one site,
and ``make mask-list-test`` on small written layouts with a moved cell, a
changed gate shape, a base layer present in one file only, a changed frozen
layer, an unnamed layer and a truncated file.

Sign-off of revision 1
~~~~~~~~~~~~~~~~~~~~~~

Revision 1 has its own sign-off configuration,
``signoff/meerane_bse_1g2_m1.toml``. It includes the speed grade's locked
limits, so every bar of the speed grade holds at 833 ps, and names the patched
copies for the design and the bench (``designs/meerane_bse_1g2_m1.json``).
Its frozen table starts from the speed grade's rebuilt final layout and keeps
the ports, pins, pin order, outline, placement, base layers and clock tree,
and every layer from V5 up. Its own goals hold the cells added, removed,
moved and resized at 0 and the nets rerouted at the change list's 44. The
equivalence item compares the final netlist with the patched RTL's
synthesized netlist, and the RTL item with the patched RTL. The macro keeps
the name ``meerane_bse_1g2``, and its LEF agrees with the speed grade's pin by
pin and rectangle by rectangle (``make m1-check-lef``).
``make m1-signoff`` runs it with the project's own checks and those of
revision 1 (``m1-checks``).
