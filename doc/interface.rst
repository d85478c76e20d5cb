Meerane-BSE interface
=====================

This document specifies what is seen at the ports and registers of
``meerane_bse`` and of its three-port derivative ``meerane_bse_p3``, which
differs only as given in section Three-port derivative. The speed grade
``meerane_bse_1g2`` adds one read-only field (section Speed grade). The function behind
them is in the Meerane-BSE specification. Every output is driven from a
register, and every input is sampled by a register before any logic.

Ports
-----

=================== ===== ======= =========== ====================================================
Port                Dir   Width   Clock       Use
=================== ===== ======= =========== ====================================================
core_clk            in    1                   core clock, 889 ps
core_rst_n          in    1       core_clk    synchronous core reset, active low
s_ant_tvalid        in    1       core_clk    one subcarrier of 16 antennas
s_ant_tdata         in    384     core_clk    antenna ``a`` in bits ``24a+23:24a``, Q in the upper 12 bits
s_ant_tlast         in    1       core_clk    last subcarrier of the symbol
s_ant_tuser         in    16      core_clk    symbol header, read on the first beat
m_beam_tvalid       out   1       core_clk    a word of four selected beams
m_beam_tdata        out   112     core_clk    four beams, 14-bit I and Q each
m_beam_tlast        out   1       core_clk    last word of the symbol
m_beam_tuser        out   7       core_clk    start of symbol (bit 0), subband (bits 6:1)
m_est_tvalid        out   1       core_clk    report word valid
m_est_tready        in    1       core_clk    report word taken
m_est_tdata         out   128     core_clk    report word
m_est_tlast         out   1       core_clk    last word of the report
s_axil_aclk         out   1       lite_clk    forwarded ``lite_clk`` for the SoC's AXI4-Lite master
s_axil_aresetn      in    1       lite_clk    synchronous AXI4-Lite reset, active low
s_axil_awvalid      in    1       lite_clk    write address valid
s_axil_awready      out   1       lite_clk    write address ready
s_axil_awaddr       in    12      lite_clk    write byte address
s_axil_wvalid       in    1       lite_clk    write data valid
s_axil_wready       out   1       lite_clk    write data ready
s_axil_wdata        in    32      lite_clk    write data
s_axil_wstrb        in    4       lite_clk    write byte strobes
s_axil_bvalid       out   1       lite_clk    write response valid
s_axil_bready       in    1       lite_clk    write response ready
s_axil_bresp        out   2       lite_clk    write response
s_axil_arvalid      in    1       lite_clk    read address valid
s_axil_arready      out   1       lite_clk    read address ready
s_axil_araddr       in    12      lite_clk    read byte address
s_axil_rvalid       out   1       lite_clk    read data valid
s_axil_rready       in    1       lite_clk    read data ready
s_axil_rdata        out   32      lite_clk    read data
s_axil_rresp        out   2       lite_clk    read response
test_mode           in    1       static      scan and divider bypass, low in functional mode
scan_en             in    1       core_clk    scan shift enable and clock gate test enable
scan_in             in    8       core_clk    scan chain inputs
scan_out            out   8       core_clk    scan chain outputs
=================== ===== ======= =========== ====================================================

The AXI4-Lite signals are timed against ``s_axil_aclk``. The AXI4-Lite
protection signals are not implemented.

Antenna stream
--------------

The stream has no ``tready``. A beat is taken on every edge that samples
``s_ant_tvalid`` high, from the second edge that samples ``core_rst_n``
high. Framing, the header fields and the treatment of malformed
streams are given in the specification (section Symbol framing).

Beam stream
-----------

The beam stream has no ``tready`` and runs at the rate of the antenna
stream. ``m_beam_tdata``, ``m_beam_tuser`` and ``m_beam_tlast`` hold their
last values while ``m_beam_tvalid`` is low. ``m_beam_tvalid``,
``m_beam_tlast`` and ``m_beam_tuser`` are 0 after core reset, and
``m_beam_tdata`` is undefined until the first word.

Estimate stream
---------------

The estimate stream follows AXI4-Stream. Once ``m_est_tvalid`` is high,
``m_est_tdata`` and ``m_est_tlast`` hold until the cycle in which
``m_est_tready`` is high. ``m_est_tready`` may be low for any time. A report
is sent as one packet with ``m_est_tlast`` on its last word, and two
reports are never interleaved. The words of a report leave one a cycle while
``m_est_tready`` is high, from the first word to the word with
``m_est_tlast``. ``m_est_tvalid`` and ``m_est_tlast`` are 0 after core
reset. ``m_est_tdata`` and ``m_est_tlast`` hold their last values
while ``m_est_tvalid`` is low, and ``m_est_tdata`` is undefined after core
reset until the next word.

A report that is complete while the other bank is still being read is
dropped (``REPORT_OVERFLOW``). A bank counts as being read until the cycle
after the one in which its last word is taken, so a report that completes
in either of those two cycles is also dropped. A report completes on edge
34 + ``PORTS`` after the edge that samples its symbol's last beat, so it is
dropped when the other bank's last word is taken on edge 33 + ``PORTS`` or
later.

AXI4-Lite slave
---------------

Accesses are 32 bits wide at word-aligned addresses. A write is taken when
both ``s_axil_awvalid`` and ``s_axil_wvalid`` are high and no write response
is waiting; ``s_axil_awready`` and ``s_axil_wready`` are then high together
for one cycle, and the response follows on the next cycle. A read is taken
when ``s_axil_arvalid`` is high and no read data is waiting, and the data
follows on the next cycle. ``s_axil_wstrb`` selects the bytes written.

================================ ============================================
Case                             Outcome
================================ ============================================
address not in the map           ``SLVERR`` (2'b10), reads return 0, writes
                                 change nothing
address not a multiple of 4      as an address not in the map
write to ``ID``                  ``OKAY``, nothing changes
write to ``STATUS``              ``OKAY``; nothing changes in ``meerane_bse``,
                                 ``meerane_bse_p3`` and release 1.7 of
                                 ``meerane_bse_1g2``; in its revision 1 the
                                 sticky flags whose bits are 1 are cleared
                                 when ``s_axil_wstrb[0]`` is high (section
                                 Speed grade)
read of ``COMMAND``              ``OKAY``, returns 0
read and write of one register   the read returns the value before the write
taken in the same cycle
write while a symbol uses the    the register changes at once, and the core
register                         takes it at the next copy point
                                 (specification, Configuration shadow copies)
================================ ============================================

Registers
---------

======== ============== ====== ================================================
Address  Name           Access Fields
======== ============== ====== ================================================
0x000    ID             RO     ``0x4253_0100 + PORTS``
0x004    CONTROL        RW     see below
0x008    SCRAMBLING     RW     [15:0] ``N_ID``, reset 0
0x00C    COMMAND        WO     [0] ``RESTART``, [1] ``CLEAR_STATUS``
0x010    STATUS         RO     see below
======== ============== ====== ================================================

CONTROL:

======== ================ ======= ==============================================
Bits     Field            Reset   Meaning
======== ================ ======= ==============================================
5:0      SUBBAND_PAIRS    16      subband size in OCC pairs; a write outside 16
                                  to 32 is clamped into that range
23:16    WEIGHT           64      smoothing weight ``w``, the new value counts
                                  ``w/256``
24       N_SCID           0       ``n_SCID`` of the pilot sequence
======== ================ ======= ==============================================

Other bits read 0 and ignore writes.

COMMAND: writing 1 to a bit issues the command once. ``RESTART`` clears the
history flags and marks the index table invalid. ``CLEAR_STATUS`` clears
the sticky flags of ``STATUS``. Writing 0 does nothing.

STATUS:

====== ================== ========================================================
Bit    Field              Meaning
====== ================== ========================================================
0      REPORT_OVERFLOW    sticky: a complete report was dropped because the other
                          bank was still being read
1      SUBBAND_DROPPED    sticky: a subband of a DMRS symbol closed with fewer
                          than 32 beats
2      LENGTH_ERROR       sticky: a symbol closed other than with ``tlast`` on
                          its 3,168th beat
3      STRAY_BEAT         sticky: a beat arrived with no symbol open and without
                          start of symbol
8      TABLE_VALID        level: the index table is valid, so data symbols are sent
====== ================== ========================================================

A sticky flag is set on the second edge after the one that samples the
beat that causes it, and ``REPORT_OVERFLOW`` on edge 35 + ``PORTS`` after
the one that samples the last beat of the dropped report's symbol. A sticky
flag that is set and cleared in the same core cycle stays set. A command
written on the ``lite_clk`` edge at core edge k acts on core edge k + 2. A
DMRS symbol completes on the edge after the one that samples its last beat,
and a ``RESTART`` that acts on that edge wins, so ``TABLE_VALID`` is then 0.
A data symbol whose first beat is sampled on or after the edge on which
``RESTART`` acts is not sent. A read returns the flags as they were in the
``core_clk`` cycle before the read was taken.

Three-port derivative
---------------------

``meerane_bse_p3`` estimates three ports per pass (``PORTS`` = 3). Its
ports have the names, widths, directions, clocks and edges of the table
above, and its AXI4-Lite slave, register map and outcomes are those of this
document. It differs at its ports as follows.

============================================= ================== ==================
Item                                          ``meerane_bse``    ``meerane_bse_p3``
============================================= ================== ==================
top module                                    ``meerane_bse``    ``meerane_bse_p3``
``ID``                                        ``0x4253_0102``    ``0x4253_0103``
antenna beats read on a DMRS symbol           even beats         every beat
words for each accepted subband on ``m_est``  3                  4
longest report                                150 words          200 words
first word of a report, edges after last beat 40                 41
``CONTROL`` bit 25, ``SCRAMBLING`` bits 31:16 reserved           reserved in release 1.4,
                                                                 fields in release 1.5
============================================= ================== ==================

Port 2 takes its pilots from the odd beats of a DMRS symbol (comb 1), so
these beats change the derivative's estimates and powers, where the
two-port block ignores them. The first word of a report is sampled high on
the rising edge given above, counted from the edge that sampled the
symbol's last beat, when the other bank is not being read. The words of an
accepted subband come in this order, each laid out as in section Estimate
report of the specification:

====== ====================
Word   Content
====== ====================
0      header
1      port 0 estimates
2      port 1 estimates
3      port 2 estimates
====== ====================

The beam stream, its latency of 8 cycles, and the ``COMMAND`` and
``STATUS`` registers are unchanged. ``CONTROL`` and ``SCRAMBLING`` are
unchanged in release 1.4, and release 1.5 adds one field to each (below).
The pins keep their edges, and their positions follow the derivative's own
die (specification, section Three-port derivative).

Fields of release 1.5
~~~~~~~~~~~~~~~~~~~~~

Release 1.5 of ``meerane_bse_p3`` supports the higher-layer option
``dmrs-Uplink-r16`` with two register fields (specification, section
Functional ECO: dmrs-Uplink-r16). In the two-port block and in release 1.4
of the derivative their bits are reserved, read 0 and ignore writes.

======== ============ ====== ============ ======= ====== ============ ===============================================
Address  Register     Bits   Field        Reset   Access Byte strobe  Meaning
======== ============ ====== ============ ======= ====== ============ ===============================================
0x004    CONTROL      25     DMRS_R16     0       RW     3            1: comb 1 (port 2) takes ``N_ID_COMB1`` and
                                                                      the complement of ``N_SCID`` in its
                                                                      ``c_init``. 0: comb 1 takes ``N_ID`` and
                                                                      ``N_SCID``, as in release 1.4
0x008    SCRAMBLING   31:16  N_ID_COMB1   0       RW     2 and 3      scrambling identity of CDM group 1 under
                                                                      the option, bits 23:16 by strobe 2 and
                                                                      31:24 by strobe 3
======== ============ ====== ============ ======= ====== ============ ===============================================

Both fields are cleared by ``s_axil_aresetn``, as ``N_ID`` is, and keep
their values through a core reset. ``DMRS_R16`` shares byte 3 with
``N_SCID``, so a write with strobe 3 writes both. Bits 31:26 of ``CONTROL``
stay reserved. ``N_ID`` (bits 15:0 of ``SCRAMBLING``) keeps its meaning for
comb 0.

The core copies both fields with ``N_ID`` and ``N_SCID`` on the first beat
of each DMRS symbol. A write while a symbol is in progress changes the
register at once, so a read returns the new value, and the core takes it on
the first beat of the next DMRS symbol. The symbol in progress and the data
symbols after it keep the copies of their DMRS symbol.

``ID`` reads ``0x4253_0103`` in both releases. Software can tell release
1.5 from release 1.4 by writing 1 to ``DMRS_R16`` and reading it back. The
write must carry the present ``N_SCID`` in bit 24, because both share byte
3, and ``DMRS_R16`` is written back to its intended value before the next
DMRS symbol.

Speed grade
-----------

``meerane_bse_1g2`` is the two-port block closed at 833 ps (specification,
section Speed grade). Its ports, register map and outcomes are those of
``meerane_bse``, with one field in bits of ``STATUS`` that are reserved in
the other configurations.

======== ============ ====== ============ ====== ===================================================
Address  Register     Bits   Field        Access Meaning
======== ============ ====== ============ ====== ===================================================
0x010    STATUS       31:28  METAL_REV    RO     revision of the metal layers: 0 in release 1.7,
                                                 1 in revision 1 (release 1.8)
======== ============ ====== ============ ====== ===================================================

No write or reset changes ``METAL_REV``. Only a metal revision of the speed
grade changes it. ``ID`` keeps ``0x4253_0102``, so software that derives
``PORTS`` from ``ID`` is unaffected. In ``meerane_bse`` and
``meerane_bse_p3`` bits 31:28 of ``STATUS`` read 0.

Revision 1 of the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In revision 1 the four sticky flags of ``STATUS`` are write-one-to-clear.
``METAL_REV`` reads 1, and every other field and address is as in release
1.7.

====== ================== ======= ===============================================
Bit    Field              Access  Write in revision 1
====== ================== ======= ===============================================
0      REPORT_OVERFLOW    RW1C    1 clears the flag, 0 leaves it
1      SUBBAND_DROPPED    RW1C    1 clears the flag, 0 leaves it
2      LENGTH_ERROR       RW1C    1 clears the flag, 0 leaves it
3      STRAY_BEAT         RW1C    1 clears the flag, 0 leaves it
8      TABLE_VALID        RO      ignored
31:28  METAL_REV          RO      ignored, reads 1
====== ================== ======= ===============================================

A write clears flags only when ``s_axil_wstrb[0]`` is high, and the other
bits of the write are ignored. ``CLEAR_STATUS`` still clears all four. A
clear by either command acts in the same core cycle, and a flag whose event
comes in that cycle stays set. Let the write be taken on the ``lite_clk``
edge at core edge k: the flags read 0 from core edge k + 2, and a read taken
on the ``lite_clk`` edge at k + 4 or later returns them cleared. A read
taken at k or k + 2 returns the flags as they were before the write. A
master that issues its read after it has taken the write response reads at
k + 4 at the earliest, so it always sees the clear.

Software of revision 1 reads ``STATUS``, handles the flags that it finds and
writes the same value back to ``STATUS``. A flag set between the read and
the write keeps its value, since its bit in the write is 0. Software written
for the base never writes ``STATUS``, so it runs unchanged on revision 1,
and it can tell the two apart by ``METAL_REV``.
