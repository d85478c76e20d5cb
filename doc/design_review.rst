Design review
=============

The plan was reviewed against the statement of work before design work
started, by working concrete cases through it: ordinary operation, limits,
malformed input and mode changes, and the timing, area and clock budgets.
A second review of the plan added six cases (rows 10 to 15), a review
of the design after RTL freeze added row 16, and a review of the power plan
(specification, section Power), given only the statement of work and the
specification, added rows 17 to 23. A review of the clocking and
floorplan change for hold repair, given the same two documents, added rows
24 to 30. A review of the three-port derivative, given the statement of
work and the specification with the derivative's sections, added rows 31
to 34, and row 35 was found while the derivative's floorplan was written
into the specification. Rows 36 to 38 were found in the results of the
derivative's first full pass (run D2). A review of the plan for the
derivative's functional ECO (``dmrs-Uplink-r16`` in release 1.5), given the
statement of work, that plan and the released specification, added rows E1
to E5. A review of the change itself, given the statement of work, the
plan and the patch with its specification, added rows E6 to E8. A review of
the plan for the speed grade ``meerane_bse_1g2`` (release 1.6), given the
statement of work, that plan and the two-port block's worst paths and
figures, added rows S1 to S7, and a review of the change as built, given
the statement of work, the plan and a description of the change, added rows
S8 to S15. A review of the plan for spare cells and a metal-programmable
revision in the speed grade (release 1.7), given the statement of work,
that plan and the released speed grade's figures, added rows SP1 to SP6.
A review of the plan for metal revision 1 of the speed grade (release 1.8),
given the statement of work, that plan, the released register unit and
documents and the sign-off command's notes on frozen layouts and ECOs,
added rows M1 to M4.
Each row below was shown by a failing case, and the fix is part of the
specification, or for rows E1 and E2 of the ECO's flow and sign-off
configuration, and for the speed grade's rows of the files that they name. The last column names the bench run or layout run that
covers it. Bench runs are named by their plusargs, as the verification plan
lists them.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 30 16

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - An odd subband size splits OCC pairs. At 51 pilots the pair (1580,
       1581) straddles two subbands, every subband leaks 1/51 of port 1 into
       port 0, and the 3-pilot last subband sums 3h0 - h1.
     - serious
     - The subband size is programmed in OCC pairs, 16 to 32 (32 to 64
       pilots), so a pair never straddles two subbands.
     - ``test=subbands``: sizes 32, 48 and 64 pilots with one port driven
       and the other silent, zero leakage checked
   * - 2
     - A short last subband overwrites the single snapshot. At 51 pilots
       subbands 30 and 31 end 6 cycles apart, while reading the snapshot
       takes 16.
     - serious
     - Even sizes only, so the last subband has at least 16 pilots (32
       beats). The update unit finishes a subband within 32 cycles, and a
       subband of fewer than 32 beats is dropped and flagged.
     - ``test=subbands`` (32 and 56 pilots), ``test=early_tlast``
   * - 3
     - One-cycle events between ``core_clk`` and ``lite_clk`` are lost or
       doubled. ``lite_clk`` rises on even core edges and 3,168 is even, so a
       one-cycle strobe launched on an even edge is never seen by a
       ``lite_clk`` register, and a one-lite-cycle write strobe is seen
       twice by ``core_clk``.
     - serious
     - Shadow copies and sticky flags are ``core_clk`` registers read as
       levels. A command is a one-lite-cycle level whose rising edge the core
       detects once.
     - ``test=config``: changes and commands on both ``lite_clk`` phases,
       symbols starting on both parities
   * - 4
     - The joint reset leaves the AXI4-Lite domain unreset. Released on the
       same edge, the divider has held ``lite_clk`` low throughout, so no
       ``lite_clk`` edge saw ``s_axil_aresetn`` low.
     - serious
     - The divider is held by ``core_rst_n`` alone. At power-on
       ``core_rst_n`` is released first and ``s_axil_aresetn`` is held for at
       least 4 ``lite_clk`` cycles after it. A core reset alone freezes the
       AXI4-Lite domain.
     - ``test=resets``, ``test=reset_phases``, and the four-state
       power-on simulation
   * - 5
     - ``lite_clk`` insertion exceeds 420 ps with the divider as a balanced
       leaf: about 300 ps to the divider, 70 ps clock to output, 28 ps
       bypass and 70 ps of ``lite_clk`` tree give about 470 ps.
     - serious
     - The divider and bypass sit at the clock entry, clocked from the root
       and left out of balancing, with a ``lite_clk`` trunk of its own.
     - clock-tree report after the tree and after routing
   * - 6
     - Gating FFT stages by ``s_ant_tvalid`` strands samples: after tlast
       the last subcarriers wait between stages until the next symbol.
     - moderate
     - Each stage is enabled by the valid bit of the sample entering it.
     - ``test=gaps``: gaps between symbols and a burst that ends, latency
       checked on every sample
   * - 7
     - The latency budget was counted two ways, and 8 planned plus 2 spare
       edges would be 11 cycles at the ports.
     - moderate
     - One definition: 7 edges between captures, 8 cycles at the ports, at
       most 9 edges.
     - ``test=workload``: figure ``latency_cycles``, held to 10
   * - 8
     - SRAM input hold costs thousands of delay cells: 50 ps of hold plus 10
       ps uncertainty against about 38 ps clock to output at FF, on about
       1,600 SRAM inputs.
     - moderate
     - SRAM clock pins one buffer level ahead of the register leaves, about
       50 ps early.
     - hold-repair cell count in the clock-tree run record, sign-off hold
       at FF
   * - 9
     - At ``PORTS`` = 3 the row of seven 33.25 um stores (233 um) is wider
       than the core (about 221 um).
     - moderate
     - Macro placement is derived from ``PORTS``. At 3 the beam-power store
       and the third channel-store pair stand on the east edge.
     - a floorplan run at ``PORTS`` = 3 if synthesis points there
   * - 10
     - 16-bit linear beam powers read zero for clean weak signals. Two ports
       at 16 LSB per antenna on beam 9 give a power of 2 x 181^2 = 65,522,
       which a 16-bit field keeps as 0, so all beams tie and selection
       starts from beam 0.
     - serious
     - Powers are computed, smoothed and compared at full width, and
       stored as a monotonic 16-bit floating-point code (5-bit exponent,
       11-bit mantissa).
     - ``test=tracking``: a weak clean beam wins
   * - 11
     - A new subband size takes effect on data symbols while the index table
       still holds the old size, and after a change from 64 to 32 pilots the
       next DMRS symbol smooths with stored estimates of other frequencies.
     - serious
     - The size is copied only on the first beat of a DMRS symbol and kept
       for the data symbols that follow. A change marks the index table
       invalid and clears the history flags in order with the subbands.
       A subband that closed before the new symbol's first beat is
       smoothed with the flags as they stood, and every subband of the new
       symbol only with history written after the clear, however busy the
       update unit is.
     - ``test=config``, with its phases ``history_size`` and ``history_busy``
       (history bit pinned on both sides of the change)
   * - 12
     - The last subband of a DMRS symbol is smoothed with the next symbol's
       weight when symbols are back to back, because the shadow copies load
       before that subband reaches the snapshot.
     - serious
     - The update unit copies the weight when it accepts the first subband
       of a DMRS symbol and keeps it until the next DMRS symbol's first
       subband.
     - ``test=config``: weight written just before a DMRS symbol ends
   * - 13
     - Resetting either domain alone can issue a false restart or clear: a
       toggle cleared by ``s_axil_aresetn`` looks like a command, and after a
       core reset the cleared previous value makes the frozen toggle fire.
     - serious
     - Commands are one-lite-cycle levels followed by an idle cycle. The core
       detects a rising edge, with its previous-value register reset to 1.
     - ``test=reset_phases``: each reset alone after an odd number of
       commands
   * - 14
     - Data symbols before the first DMRS symbol after reset are sent with
       undefined beam indices from an unreset table.
     - serious
     - The beam stream stays idle for whole data symbols until a DMRS
       symbol has closed with 3,168 beats since core reset, restart or a
       change of size.
     - ``test=resets``
   * - 15
     - A subband ending 16 to 31 cycles after the previous one is accepted
       while the update unit is busy, and when the closing subband is
       dropped the report is left open.
     - serious
     - A subband of fewer than 32 beats is dropped and flagged. Every
       accepted subband is then at least 32 cycles after the last one,
       which is the update unit's time. After a drop the whole report of
       the symbol is discarded and its bank restarts at word 0.
     - ``test=early_tlast``
   * - 16
     - Logic with no function. A symbol has at most 50 subbands, so index
       table entries 50 to 63 (224 flip-flops and 14 clock gates) and
       history flags 50 to 63 (14 flip-flops) are written by no input and
       read by none, and a mutant on entry 57 survived. The update unit's
       discard arm for a drop inside an open symbol is never reached,
       because a subband that closes before its symbol has at least 64
       beats and is always accepted.
     - minor
     - The index table and the history flags have 50 entries each, sized
       from the last beat (3,167) and the smallest subband (64 beats). The
       discard arm and the two registers that only it used are removed.
     - mutant draws of the sign-off command (seeds 1 and 2), and coverage
       with no exclusion
   * - 17
     - The plan said that ``beam_load`` is decoded from the table read that
       loads the crossbar's selection, and the latency table lists the
       crossbar selection one edge after the beam register. Read that way,
       the enable of the first beat of subband 1 comes from entry 0, so
       three of four beams of that beat are stale on the stream.
     - serious, as written
     - The table is read once, with the stage-4 subband number, and that
       read loads both the selection register and the beam register on the
       stage-5 edge. The stage-6 multiplexers then pick the loaded beams.
       The specification now says so. The RTL already read it this way.
     - ``test=tracking`` and ``test=workload`` (neighbouring subbands with
       different selections, every beam word against the model), passing
       on the changed RTL in both simulators
   * - 18
     - The SRAM gate sits between the tree and the macro's clock pin, so the
       macro clock comes the gate's delay later than the tap that was once
       50 ps early, and the SRAM inputs lose the hold time that the early
       clock gave them.
     - major
     - The tree builder is asked for the SRAM lead at the macro's clock pin
       behind its gate, so the gate's delay is taken off the lead, and each
       SRAM gate is placed beside its macro's clock pin.
     - layout runs of the power record (runs/power_recovery.rst): hold
       cells ahead of SRAM inputs and the SRAM lead at SS and FF
   * - 19
     - The plan did not show that its measures reach 27 mW. Counting the
       SRAM gating alone, the block's own part would be 29.7 mW.
     - major
     - The power record gives the measured table by unit and class after
       each step, and the SRAM figures are marked as estimates from the
       typical-only view.
     - sign-off power runs W1 and W2 and the release run
   * - 20
     - The gate table gave 80 accumulators a beam, true only at ``PORTS`` =
       2. At ``PORTS`` = 3 one gate a beam would either miss port 2's comb 1
       pilots or add comb 1 products into ports 0 and 1.
     - minor
     - The accumulators and their reload and sign copies have one gate for
       each comb that a port uses, as the RTL builds them, and the table
       says so.
     - lint of the RTL at ``PORTS`` = 1 and 3 only; no bench runs at those
       sizes
   * - 21
     - "Valid bit of the stage" read literally gates stage n by its own
       valid bit, one edge late.
     - minor
     - The table names the valid bit of stage n-1 (``fft_in_valid`` for
       stage 1).
     - ``test=workload`` and ``test=subbands`` (estimates checked on every
       subband)
   * - 22
     - The FFT still loads on a data symbol that is not sent, whose beams
       nothing reads.
     - minor
     - ``fft_in_valid`` is low for the beats of a data symbol that is not
       sent, decided on the symbol's first beat as the crossbar decides.
     - ``test=gaps`` and ``test=resets`` (data symbols before the table is
       valid, streams checked idle)
   * - 23
     - The RTL freeze section recorded one change after freeze, and the
       latency table totals 7 edges where its text gives 8 cycles.
     - minor
     - The freeze section records the power change and its synthesis
       figures, and the latency table lists the receiver's capture.
     - specification
   * - 24
     - The input registers' 40 ps lead was said to be absorbed by the paths
       that they launch, but those paths lose the same time for hold, and
       some of them are short.
     - minor
     - The specification says that the launched paths lose the lead, that
       the antenna samples pass through the ingress logic, and that hold
       repair pads the short ones (the ``s_ant_tuser`` copy).
     - hold table of the release run (hold cells by endpoint and start
       point)
   * - 25
     - The shift paths are stitched again after the tree, and the modes
       differ by up to 4 ps between the clocks, yet layout times only the
       functional mode.
     - serious
     - The layout's constraints leave ``scan_en`` free, so every shift path
       is timed and repaired after the tree, and they add 5 ps of hold
       uncertainty in each direction between ``lite_clk`` and ``core_clk``.
     - sign-off of the release run, scan mode hold at SS, TT and FF
   * - 26
     - The bypass buffers were said to follow the divider between corners,
       while the tree's own delay scales differently from a flip-flop's.
     - minor
     - The specification gives the measured difference between the modes
       for three and four buffers at both corners instead of the claim.
     - arrival of the ``lite_clk`` registers in both modes after the tree
       (run record "Hold-repair recovery")
   * - 27
     - The 80 ps skew limit was not set against the leads that the plan
       takes on purpose.
     - minor
     - The specification says that the skew is measured over the register
       clock pins, so the input lead takes about 40 ps of it, that the
       SRAM pins are reported apart, and that sign-off's port skew limit of
       44.45 ps bounds the lead.
     - project clock report of the release run (routed and extracted)
   * - 28
     - The east column's report buffers could be read as stacked, which
       leaves "the west report buffer" undefined, and their orientation was
       not stated.
     - minor
     - The report buffers stand side by side with a 4 um channel, and all
       three east macros are named MX.
     - ``make check-floorplan`` and the layout picture of the release run
   * - 29
     - The test mode section still said that the chains are stitched by
       location after placement, and the shift paths were counted as
       11,189 where eight chains have 11,181.
     - minor
     - Both sections say the chains are stitched again by clock leaf, and
       the count reads 11,181.
     - specification; ``make scan-shift`` flushes every chain
   * - 30
     - The RTL freeze section gave the frozen core as 34,867.4 um2, where
       204.984 by 170.100 um is 34,867.8 um2.
     - minor
     - Corrected.
     - specification
   * - 31
     - Port 2 was said to share the pilot element of comb 0 because the
       carrier starts at point A. With the higher-layer option
       ``dmrs-Uplink-r16`` configured, CDM group 1 takes the complement of
       ``n_SCID`` in ``c_init``; at ``N_ID`` = 0, ``n_SCID`` = 0, slot 0,
       symbol 2 the two values are 393,216 and 393,217, and 32 comb 1
       pilots despread with comb 0's sequence sum to 10 - 2j against 64.
     - moderate
     - The specification gives both reasons (the same group of four
       subcarriers from point A, one ``c_init`` for both CDM groups) and
       states that the block does not support ``dmrs-Uplink-r16``; the
       integration notes repeat the restriction. A second ``c_init`` for
       comb 1 would be an RTL change and is not made in release 1.4, whose
       derivative keeps the restriction. The ECO configuration (release
       1.5 of ``meerane_bse_p3``) lifts it with a ``c_init`` of comb 1's
       own (rows E1 to E5).
     - bench runs at ``PORTS`` = 3, where port 2 is checked against the
       model on every subband; the unsupported configuration has no run in
       release 1.4. In release 1.5 ``test=comb1`` runs this case (393,216
       and 393,217) with the option set.
   * - 32
     - The derivative's east column was given as 188.4 um with two gaps of
       5.4 um, while the macros on the track grid leave gaps of 5.38 and
       5.54 um (188.52 um), each strip holds three rows and not the four
       of section Floorplan, and the report buffers were listed as R0
       where section Floorplan named all three east macros MX.
     - minor
     - The derivative's section gives the gaps, the column height and the
       three rows as placed, and section Floorplan states the R0 rule for
       the report buffers in one place. Since row 36 the column holds no
       pair and the report buffers are mirrored again.
     - ``make check-floorplan`` on the derivative (orientation and the
       distance of each SRAM clock pin to a row); floorplan of run D2
   * - 33
     - The derivative's pair channels were said to be filled to half as in
       the two-port block, whose 15.49 um channels leave 11.17 um between
       the halos and so hold no rows at all.
     - minor
     - The channel rows are stated as the derivative's own, under the
       partial blockage that the script sets over every pair channel, with
       the measured fill. Row 37 removes them.
     - placed design of run D2: each channel's 974 um2 of rows holds 348
       taps and no other cell
   * - 34
     - The derivative's drop figure could not be reproduced, since neither
       the bump pitch nor the pattern over the larger die was given.
     - minor
     - The derivative's power grid section gives the assumed map: the
       two-port pitch and phase, 20 VDD and 24 VSS bumps.
     - sign-off drop of run D2 with that map
   * - 35
     - With port 2's pair in the east column, the report buffers stood 1.37
       um above the core's south edge, mirrored as in the two-port block,
       so report buffer 1's clock pin lay 22.9 um from the nearest row and
       its gate could not stand at the pin.
     - minor
     - Where no rows lie below the east column the report buffers stay
       unmirrored, and both clock pins reach the strip of rows above them
       (2.2 and 2.8 um). The floorplan check measures every SRAM clock pin
       against the nearest row and fails at more than 5.4 um. Since row 36
       the report buffers always have rows below them, and the floorplan
       script stops where they would not.
     - ``make check-floorplan`` on runs D1 (fails) and D2 (passes); the
       two-port floorplan is unchanged
   * - 36
     - Global routing of the derivative left 187 tracks of overflow on 179
       edges at two channel mouths: port 1's, half covered by port 2's low
       store in the east column, and port 2's, which opened onto 5.4 um
       gaps above the report buffers, with its wires crossing the low store
       on M5 to M7 only.
     - moderate
     - Port 2's pair stands in a south row, centred, with its channel
       opening north into the logic, and the report buffers stand below the
       beam-power store as in the two-port block. Seven edges of one track
       each remain, at the south row's high store and above its low store's
       northwest corner, and stay open.
     - global route of run D5 (7 tracks on 7 edges) and the trials of the
       run record "Derivative closure"; ``make check-floorplan`` on D5
   * - 37
     - The derivative's 25.08 um pair channels held 974 um2 of rows each,
       which the placer left empty, while their rails crossed the channel
       mouths where the wires turn.
     - minor
     - A channel share is capped at 9 um, so no pair channel of either
       block holds rows, and the width left over goes to rows at the west
       end of the north row.
     - floorplan of run D5 (18.00 um channels, no rows); trial T2 of the
       run record, with rows, left 22 tracks at port 1's mouth
   * - 38
     - 581 of the derivative's 1,518 hold cells stood between ordinary
       ``core_clk`` registers, and 570 of the 587 ends that they served met
       the 5 ps margin at FF without them: the repair padded ends whose
       clocks share little of the tree.
     - minor
     - The derivative's repair mends only the ends under its margin, 8 ps
       in the layout stages and 10 ps in the last repair. The two-port
       block keeps the repair of its release.
     - hold table of run D5 (1,083 cells, 97 inside ``core_clk``) and
       sign-off hold of +8.9 ps at FF
   * - E1
     - The plan wrote the change into the frozen unit RTL, switched by a
       generate, so at the commit of release 1.5 synthesis gives the ECO's
       netlist and not D5's. The released database could then be rebuilt
       only from release 1.4's commit in the history, which a shallow clone
       or a source archive lacks, or through a switch in the frozen RTL.
     - serious
     - The frozen RTL, testbench and layout scripts stay as released. The
       change is a patch in eco/ that make applies to a copy, signed off by
       its own configuration (signoff/meerane_bse_p3_r16.toml) with the
       same limits, a ``[frozen]`` table and its own targets.
     - ``make signoff`` rebuilds D5's final DEF (SHA-256 beginning
       6f5c814ca44e27f1) before the ECO stage, and the ECO stage's start
       check fails on a start DEF that differs
   * - E2
     - The frozen placement item would fail on cells that the plan did not
       list. The start's free sites hold fillers, so every new cell takes
       out a start cell, and incremental repair and legalization move
       neighbours. D5 has 65,872 placed cells against 59,154 synthesized,
       so a change list from resynthesis alone would read 6,718 layout
       cells, 1,083 hold cells among them, as removed and undo D5's +8.9
       ps of hold at FF.
     - serious
     - The change is taken as the difference from release 1.4's
       synthesized netlist, cone by cone, and applied to the start netlist
       with every layout cell kept. Fill cells are taken out under new cells
       and the gaps filled again, the 19 cells that the change removes are
       listed by name with the reason, no start cell moves, and the goal for
       cells moved is 0.
     - frozen item of the ECO configuration's sign-off run, with its
       figures (cells added, removed and moved, nets rerouted) in the run
       record
   * - E3
     - The timing claim rested on a sign register that does not exist.
       ``pilot_a`` and ``pilot_b`` are XORs of the Gold registers and drive
       the despreader's select and negate logic on 512 flip-flops. With the
       option set, beat 2m needs comb 0's ``x2`` and beat 2m+1 comb 1's, so
       a selection by comb would land on that broadcast with no budget.
     - moderate
     - The selection is made ahead of the 2-bit register ``pilot_x2_q``,
       by the parity of the beat in stage 4, so the pair stays one XOR
       behind flip-flops and the broadcast gains no logic level.
     - worst path of the broadcast at SS in the ECO configuration's
       sign-off run, against release 1.4's (run D6)
   * - E4
     - The second scrambling identity was optional, while the clause needs
       it. With ``scramblingID0`` = 100, ``scramblingID1`` = 200,
       ``n_SCID`` = 0, slot 0 and symbol 2, comb 1 needs ``c_init`` =
       157,680,017 (identity 200, ``n_SCID`` complemented), while
       complementing ``n_SCID`` alone gives 79,036,617. A wrong ``c_init`` leaves port 2
       with sums such as the 10 - 2j against 64 of row 31.
     - moderate
     - Comb 1's identity is a register field of the derivative
       (``N_ID_COMB1``, ``SCRAMBLING`` bits 31:16), and ``N_ID`` keeps its
       meaning for comb 0.
     - ``test=comb1``: this case with the expected ``c_init`` typed in,
       and port 2 checked against the model on every subband
   * - E5
     - The window for comb 1's initial value was counted from the wrong
       points. Beat 0 is comb 0's pilot 0 and beat 1 is port 2's first, 0
       and 1 cycles after the first beat at the ports, while the state is
       loaded through a pipeline (shadow copy on edge 1, product on edge
       3, ``x2`` on edge 5, beat 1 despread on edge 7), so comb 1's state
       is due by edge 6.
     - minor
     - The specification gives the load schedule in edges and the rule for
       two DMRS starts less than three cycles apart. A second multiplier
       and a second 1,600-step jump load comb 1's state on edge 5, with
       comb 0's.
     - ``test=comb1``: DMRS starts one and two cycles apart.
       ``test=workload``: ``latency_cycles`` 8
   * - E6
     - The specification gave no estimate of the cells added, while the
       ECO's goal on cells added is set at twice that estimate.
     - moderate
     - The specification's section Functional ECO gives the estimate, 800
       cells, from the flip-flops added and comb 0's multiplier and jump
       cones in release 1.4's synthesized netlist.
     - goal ``cells_added`` of the ECO's sign-off run (at most 1,600)
   * - E7
     - With the option set, ``pilot_x2_q`` loaded on every edge and took
       the comb from the parity of the beat in stage 4, which alternates on
       data beats too, so the pilot pair toggled on every beat of a data
       symbol (3,169 toggles over 9,504 data beats, against 1 with the
       option clear) and drove the despreader's select and negate logic
       there, where release 1.4 holds it still.
     - minor
     - ``pilot_x2_q`` loads only while stage 4 holds a beat of a DMRS
       symbol and holds on data symbols.
     - bench runs ``test=comb1`` and ``test=comb1_resets``, the stream
       digests of the ten runs of release 1.4, and the power of the
       workload with the option set (run record of the ECO)
   * - E8
     - The interface told software to tell the releases apart by writing
       1 to ``DMRS_R16`` and reading it back, but ``DMRS_R16`` shares byte
       3 with ``N_SCID``, so that write (0x0200_0000, strobe 4'b1000)
       clears ``N_SCID`` and leaves the option set.
     - minor
     - The interface has the write carry the present ``N_SCID`` and
       ``DMRS_R16`` written back before the next DMRS symbol.
     - bench run ``test=comb1_resets`` (every byte strobe of the new
       fields)
   * - S1
     - The speed grade's RTL was to sit behind a parameter in files that
       the released blocks are built from. The derivative and its ECO are
       built from the same rtl/ files as the two-port block, and synthesis
       numbers cell names in order, so one more generate branch can rename
       every later cell and break the ECO's start check against D5's final
       DEF (SHA-256 beginning 6f5c814ca44e27f1) and the rebuild of R13's
       (d94bcd75437a4903).
     - serious
     - No file that the released blocks are built from is edited. The speed
       grade has its own top (grade/rtl/meerane_bse_1g2.sv), a file list
       that takes each file of grade/rtl in place of the released file of
       the same name, its own constraints, settings and scan tail, and is
       synthesized and laid out from copies in build/meerane_bse_1g2/source.
       Its units are files of their own and not a patch.
     - ``make grade-files`` and ``grade-files-test``. Rebuilt beside the
       speed grade's files, the final DEFs of ``meerane_bse``,
       ``meerane_bse_p3`` and ``meerane_bse_p3_r16`` equal their releases
       (d94bcd75437a4903, 6f5c814ca44e27f1, eb0116fee4b0d2b3). The release
       runs at the speed grade's release commit rebuild all three and sign
       them off with ``--release``.
   * - S2
     - The plan let the starting utilization rise above 52% in the fixed
       outline. The two-port block stands at 51.5% in a core of about
       35,000 um2, so half a point is about 175 um2, and carry-save sums at
       FFT stage 2 alone would add about 480 scan flip-flops, about 150
       um2.
     - serious
     - 52% stays a bar in the drop-in outline. Area added on critical
       paths is paid back elsewhere, never by cutting function, and each
       synthesis states the figure. The unchanged RTL at 833 ps stands at
       51.97% (row S8).
     - floorplan report of each synthesis of the speed grade, the layout
       flow's stop at the frozen outline, and ``make check-floorplan`` in
       CI
   * - S3
     - The port-register margin falls to 3.25 ps. The antenna input
       registers are built 40 ps ahead for hold at FF with a minimum input
       delay of 0 and measure 38.4 ps, the bar falls from 44.45 to 41.65 ps
       (5% of 833 ps), and one requested lead has come out over a range of
       6 ps, so a move of 1.7 ps in the mean fails sign-off.
     - serious
     - The lead is 33 ps (grade/settings.tcl), and the hold at FF on
       ``s_ant_tdata`` is paid with hold cells. The lead is checked against
       41.65 ps once the tree is built and on the routed design. In run G2
       it is 28.2 ps at SS on average (24.4 to 34.6 ps), and sign-off puts the port
       registers within 33.73 ps of their mean at SS and 20.39 ps at FF.
     - ``make grade-port-registers`` and ``grade-port-registers-test``,
       and sign-off's port-register item at SS and FF and hold at FF (+7.2
       ps in run G2)
   * - S4
     - The clock tree was counted on for time that it cannot give. On
       R19's worst path launch is at 290.1 ps and capture at 250.9 ps. Of
       the 39.2 ps of skew, 24.8 ps of reconvergence pessimism is already
       credited, and the two ends split at clock gates of different
       pipeline stages, so at most about 14 ps is left. Every path of the
       released layout with less than 56 ps of slack fails at 833 ps, the
       worst by 32.4 ps.
     - minor
     - At most about 14 ps is taken from the clock, and only where the
       capture register's next stage has the slack. The speed grade's
       tree is built by the released scripts and settings, with only the
       input lead changed, and run G2 closes setup at SS with +22.6 ps.
     - ``make grade-study``, the timing study by group at placement and on
       the final layout at 833 ps, before any RTL change and after each
   * - S5
     - The power limit was raised for a drop-in. The two-port block's
       43.30 mW is 21 mW of SRAMs and 22.30 mW of logic, and scaled by 889/833 the logic
       gives 44.80 mW, while a 49.8 mW limit adds 7.2 mW over four
       instances on a grid and bumps sized for 48 mW each.
     - minor
     - Power stays at most 48 mW at TT on the workload, the two-port
       block's budget, in the speed grade's locked limits. 3.2 mW are left
       over the estimate for added registers, faster cells and SLVT
       leakage.
     - sign-off's power goal on the sustained workload (45.51 mW in run
       G2), and runs G5 and G6
   * - S6
     - The plan aimed its adder change at the twiddle multiplier. R19's
       worst path starts at a twiddle product register and ends at a
       stage-2 sum register, through FFT stage 2's compressors and its
       ripple-carry final adder, so a faster adder inside the multiplier
       gains nothing there.
     - minor
     - A faster final adder, where one is needed, goes into FFT stage 2 on
       the upper bits that fail.
     - ``make grade-study``, and the worst paths of the speed grade's runs
       (FFT stage 1 at +22.6 ps and FFT stage 2 at +26.0 ps in run G2)
   * - S7
     - Power could be read at the released clock rate. The bench's default
       period is 889 ps, at which the logic's switching reads about 1.5 mW
       low against 833 ps.
     - minor
     - Sign-off runs the bench at the period of the first clock of the
       design description, and designs/meerane_bse_1g2.json gives
       ``core_clk`` 0.833 ns. The project's bench runs of the speed grade
       take the same period.
     - power item of the speed grade's sign-off, with the workload at 833
       ps in run G2
   * - S8
     - The RTL changes had no failing path to call for them and no area to
       spend. The unchanged RTL synthesized at 833 ps already closed setup
       at placement and on the first routed layout, and the 52% bar was
       counted to leave about 9 to 11 um2 over the synthesized 17,869.6
       um2, where faster adders on FFT stage 2's 32 outputs cost 32 to 64
       um2.
     - serious
     - Sign-off was run on the unchanged RTL's layout first (run G2). Every
       check but the record passed, with setup at SS of +22.6 ps. The
       reviewer's core of 34,380 um2 (17,705.4 / 0.515) is not the
       floorplan's. The floorplan counts the instances after scan
       replacement over a core of 34,867.8 um2, where 52% is 18,131.2 um2,
       and the unchanged RTL takes 18,120.1 um2 (51.97%), so 11.1 um2 are
       left, close to the reviewer's figure. The two changes that were
       kept each answer a path of the study and together take 30.0 um2
       away (51.88%); the faster stage-2 adder and the carry-save stage-2
       registers, which would add area, were left out (specification,
       section Speed grade).
     - run G2, ``make grade-utilization`` at every synthesis with
       ``make grade-utilization-test`` (0.5 um2 over the bar fails), in CI
   * - S9
     - The port-register check must give sign-off's figure, the distance
       of each port register's clock from the mean, per clock and corner,
       routed and extracted. The 33 ps lead moves the mean, and the lead
       and the spread of the other port registers must be reported apart.
       A script that differs from sign-off by more than 1 ps on a routed
       layout, or passes over the bar, misleads.
     - serious
     - scripts/port_registers.tcl measures every ``core_clk`` register on
       a port path against the mean arrival of all ``core_clk`` registers,
       at SS and FF, once the tree is built and on the routed design with
       its SPEF, fails over 41.65 ps, and reports the antenna input
       registers' lead apart from the worst early and late registers. Its
       largest offset at SS and sign-off's differ by 0.9 ps on run G2
       (34.6 and 33.73 ps) and by 1.0 ps on run G5 (32.7 and 31.7 ps),
       always on the pessimistic side. It is compared with sign-off by
       hand, not by a standing check.
     - ``make grade-port-registers``, ``grade-port-registers-test`` (a bar
       of 20 ps fails at SS and FF with the register named, and a missing
       SPEF fails), and sign-off's port-register item
   * - S10
     - Register boundaries moved inside a unit can fail where the locked
       bench may not look. A stage bit left on the wrong clock gate gives a
       wrong last beat when the pipeline drains after tlast, a tlast or
       tuser moved into an unreset register is X after reset, and 16
       full-scale pilots saturate 20 bits while a reload can fall in the
       same cycle.
     - serious
     - The changed units are the twiddle unit, whose registers hold a
       carry-save sum, and the pilot generator, which holds the Booth digit
       selects of ``N_ID``. Neither moves a valid, last or user bit, and the
       accumulator is not changed. Each is proved equal to the released unit
       at its ports for every input sequence after its start (one cycle of
       ``core_reset``, or two cycles with both loads asserted for the
       twiddle, which has no reset), so gaps and resets at every offset are
       covered by the proof rather than by chosen stimuli. The comparison in
       simulation that the review asked for was not written, since the
       checker decided both units.
     - ``make grade-units-proof`` (8 proofs), ``make
       grade-units-proof-test`` (an operator changed in the pilot generator
       is proved different), and the locked bench on ``meerane_bse_1g2``
       (``test=gaps``, ``test=resets``, ``test=reset_phases``,
       ``test=saturation``) in the speed grade's record run
   * - S11
     - The locked bench's pending list holds one row ``*``, so the project's
       tb/pending could list any bench item of the speed grade with a reason
       and the run would still close.
     - serious
     - tb/pending lists nothing, for the speed grade or any other
       configuration, and a bench failure is not listed as pending. The
       sign-off command allows no open item with ``--release``, so a
       pending row under which an item fails would fail the release run.
     - tb/pending as committed, and runs G5 and G6
   * - S12
     - The released configurations were protected only by their final DEFs
       at release, and some steps could fail silently: make's test of
       ``DESIGN`` at parse time, a sed on the flow copy that matches
       nothing, settings read after their use, hand-off views that change
       while the DEF does not, and DEF digests checked outside CI only.
     - serious
     - ``DESIGN`` is set before grade/grade.mk is read. The flow copy fails
       when fewer than 12 stage scripts are redirected, when a released
       stage script is left in, or when the library blocks or the bump map
       are not set. The settings and scan tail are sourced at the end of
       the copied scripts, which each stage reads at its start, and the
       tree stage prints the lead that it builds. ``make released-digests``
       checks the three released final DEFs against their releases' digests
       once they are rebuilt, and since release 1.7 also their LEF,
       Liberty, netlist, SPEF and SDC views, which rebuild byte for byte;
       it names each GDS as not compared, since its headers hold the time
       it was written. Not done is a comparison in CI, which builds the
       released configurations to placement only, so the released files are
       compared in the working tree and in the release runs.
     - making the flow copy (every build of the speed grade, CI included),
       ``make released-digests`` and ``released-digests-test`` after the
       DEF rebuilds of row S1, and the release runs
   * - S13
     - The speed grade's netlist could hold a module ``meerane_bse`` and
       units under released names, so an SoC simulation that loads both
       releases would see two definitions.
     - minor
     - The hand-off netlist is flat, one module named ``meerane_bse_1g2``.
       The one-library check reads the views of ``meerane_bse`` and
       ``meerane_bse_1g2`` together and fails on a netlist module defined
       in both. The netlists are compared by module name, and not compiled
       together in a simulator.
     - ``make check-library DESIGN=meerane_bse_1g2`` and
       ``check-library-test``, on the views of the speed grade's record run
   * - S14
     - The power and drop margins are thinner than stated. If SRAM power
       scaled with the clock, the estimate would be 46.21 mW with 1.79 mW
       of margin, and at 48 mW the current is 1.109 times the two-port
       block's, so its drop may be at most 2.71% per rail.
     - minor
     - The specification gives both estimates, marks them as estimates,
       and states the 2.71% against the two-port block's 0.69% on VDD and
       0.75% on VSS. Run G5, the record run, drew 44.93 mW with drops of
       0.78% on VDD and 0.81% on VSS.
     - sign-off's power goal and IR item (3% per rail) on the workload in
       runs G2, G5 and G6
   * - S15
     - The scan-tail fault stays in the released flow, and functional
       equivalence does not check scan.
     - minor
     - The specification records the fault as a weakness of the released
       flow, which stays as released (row S1). The speed grade cuts the
       ``scan_out`` path after its last shared net and names in the layout
       log each chain so taken (``scan_out[6]`` and ``scan_out[7]`` in run
       G2). Since release 1.7, ``make grade-scan-out`` checks that each
       ``scan_out`` is driven only through repeaters from its chain's last
       flip-flop, and ``grade-scan-out-test`` shows it failing on a netlist
       with G1's kind of fault. The fault also changes the function, which
       the equivalence of the final netlist finds, as it did in run G1.
     - sign-off's equiv and ``make equiv-final`` on the final netlist,
       ``make scan-shift`` on the speed grade's final netlist (every chain,
       6 and 7 among them), ``make grade-scan-out`` and
       ``grade-scan-out-test``, and runs G1, G2 and G7
   * - SP1
     - A new layout puts G5's closed timing at stake. G5 closes setup at
       SS with +22.5 ps, hold at FF with +7.3 ps and the port registers at
       31.7 of 41.65 ps. Slack of one RTL moves by 20 to 50 ps from one
       layout to the next, so a layout with fixed spare groups can land
       below zero, while the synthesis bar leaves about 41 um2 and the
       clock at most about 14 ps.
     - serious
     - The speed grade is laid out again, with the groups placed before
       the tree and balanced in it. Its levers are the layout's own: SLVT,
       at 6.27% of the 28% share in G5, sizing, the last repair on the
       routed database, and placement settings that the paths justify. If
       three well-founded layouts miss, the groups go into G5's routed
       database instead, by a scripted stage that moves no cell of the
       start.
     - setup at SS, hold at FF and the port-register item of sign-off in
       the record run G7 and the release run G8, and ``make
       grade-port-registers``
   * - SP2
     - No spare register could serve the ``lite_clk`` domain. A fix in the
       AXI4-Lite slave or the register file needs a ``lite_clk`` register.
       A spare on ungated ``core_clk`` captures twice in each ``lite_clk``
       cycle, so a toggle written once flips back to its old value, and
       ``lite_clk`` reaches the register block only through its own tree
       from the southwest corner.
     - serious
     - The two tiles with the most ``lite_clk`` registers, which are the
       register block's, hold two more spare flip-flops each on the
       ``lite_clk`` net at the output of its clock multiplexer. They join
       that net before the tree is built and are stitched like the other
       spares (specification, section ECO readiness).
     - ``make grade-spares`` (spares by clock, each spare flip-flop on its
       clock's tree) and ``grade-spares-test``, and sign-off's clock and
       hold items on ``lite_clk`` in runs G7 and G8
   * - SP3
     - The spare check as planned contradicted scan stitching and hold
       repair. Spares stitched by location are stitched again by clock leaf
       after the tree, so their scan nets change and a check that they are
       unchanged from insertion fails. Kept out of the second stitch, they
       would leave about 120 shift paths split above the units' clock
       gates, where the worst hold is +7.3 ps at FF on a shift path, and
       the repair of those paths needs buffers on the spares' nets.
     - serious
     - Spare gates, tie-lows and tie nets are untouchable from insertion.
       The spare flip-flops are untouchable except while the chains are
       stitched and while the tree is built and the chains are stitched
       again by clock leaf, since no pin of an untouchable cell can be
       connected. The check holds each spare's cell, place, tied inputs and
       clock tree, and leaves scan and clock nets to stitching and repair.
     - ``make grade-spares`` on the placed and the final layout and
       ``grade-spares-test``, ``make grade-scan-out`` and
       ``grade-scan-out-test``, and sign-off's hold at FF in the scan mode
       in runs G7 and G8
   * - SP4
     - A revision in ``ID`` breaks software of the two-port block. With bit
       4 moved to its tie-high, ``ID`` reads ``0x4253_0112``. The locked
       testbench expects ``0x4253_0102``, and drop-in software that takes
       ``PORTS`` as ``ID`` minus ``0x4253_0100`` reads 18 and expects 19
       report words per subband instead of 3.
     - serious
     - ``ID`` keeps its value. ``METAL_REV`` takes ``STATUS`` bits 31:28,
       which are reserved and read 0, so the base reads as release 1.6 at
       every address. A new register at a free address was not chosen,
       since it would change the answer at an address that now returns
       ``SLVERR``.
     - the locked testbench on ``meerane_bse_1g2`` in runs G7 and G8, and
       ``make grade-units-proof`` for the register unit against the
       released unit
   * - SP5
     - The revision's tie cells could be replaced before they were fixed.
       Tie-cell insertion in the floorplan replaces every tie cell that it
       may touch with one beside each load and deletes the original. Each
       revision bit would then be driven beside its read-multiplexer gate,
       away from its tie-high, and the spare stage would find no pair.
     - minor
     - The pairs and their tie-low nets are made untouchable as soon as the
       layout reads the netlist, before tie-cell insertion, and the
       floorplan and spare stages stop unless they find exactly four pairs.
       The spare stage places each pair beside the gates that it drives,
       the tie-high against its tie-low in the same row.
     - ``make grade-spares`` (four pairs fixed, each tie-high beside its
       tie-low) and ``grade-spares-test`` (a tie-high moved away fails), in
       runs G7 and G8
   * - SP6
     - A reach of about 15 um fails beside the macros. A 20 um tile whose
       north 11 um lie under the SRAM row gets no group, so a cell at the
       macro's edge is 21.5 um from the group below in a straight line and
       29 um routed. Inside full tiles the 14.1 um is a straight-line
       figure, and up to 20 um routed.
     - minor
     - A tile covered in part gets its group on its open side, at the
       legal place nearest the centroid of its free row spans. The reach is
       stated as routed (Manhattan) distance for each kind and measured on
       the final layout.
     - ``make grade-spares`` (reach by kind) and ``grade-spares-test`` (a
       bar of 1 um fails), in runs G7 and G8
   * - M1
     - An incremental route moves wiring that the change does not touch.
       The router also moves neighbouring wires and clock trunks, whatever
       their wire type or untouchable mark. The change lies in the register
       block's tiles, where the ``lite_clk`` tree ends, so a moved trunk
       shifts ``lite_clk`` against the ``core_clk`` leaves on crossing
       paths that already took 73 hold cells, with +7.3 ps of hold at FF.
       No cell may be added, so a hold miss on an unchanged path has no
       mend, and neither the kept clock tree (cells, places, sinks) nor the
       grid's layers would show it.
     - serious
     - The change's nets are routed alone in a session from the patched
       DEF, with every other net held as special wiring, and their wiring
       is spliced into the patched DEF. The final DEF is compared with the
       start net by net. A goal holds the nets rerouted to the change
       list's 44, and the frozen layers are every layer above M5.
     - the stage's net-by-net comparison in ``make m1-layout``, sign-off's
       frozen item with its goals and hold at FF in both modes in runs MR2
       and MR3, and ``make m1-mask-list``
   * - M2
     - The stage cannot reconnect untouchable cells. In release 1.7's
       database the spare gates, tie-lows, tie nets and revision pairs are
       untouchable, and no pin of an untouchable cell can be connected, so
       cutting a spare input from its tie net or moving bit 28's load to
       its tie-high is refused.
     - minor
     - The stage releases exactly the change list's cells and nets,
       reconnects them, marks them again and compares every pin of every
       other spare and revision cell with the start.
     - the stage's log in ``make m1-layout`` and ``make m1-spares``
   * - M3
     - Release 1.7's spare check fails on revision 1 by construction. It
       fails where a spare input is off its tie net, a spare output has a
       load or a revision pair is not tie-low loaded and tie-high unloaded,
       and revision 1 does all three.
     - minor
     - Revision 1 has its own check, which reads the committed change list,
       requires exactly its connections, bit 28's turned pair included,
       holds every other spare to release 1.7's rules and gives the reach
       of each kind that is left. Release 1.7's check stays as it is for
       the base.
     - ``make m1-spares`` and ``m1-spares-test``, in CI and in runs MR2 and
       MR3
   * - M4
     - A mask enabled by the clear level loads one ``lite_clk`` cycle late.
       A ``STATUS`` write taken in the cycle that ends at L2 sets the level
       from L2 to L3 and the flags clear at L3. A mask enabled by the
       level's output loads at L3, from data that the master no longer
       drives, so after ``CLEAR_STATUS`` (mask 1111) a write of 0x1 clears
       all four flags.
     - minor
     - The mask loads from the write data's bits 3:0 (all ones for
       ``CLEAR_STATUS``) on the edge that sets the clear level, under the
       same condition as its next value, and holds until the next clear
       command.
     - the patched bench's ``+test=status_clear`` (partial clears after
       ``CLEAR_STATUS``), on the RTL and on the final netlist in runs MR2
       and MR3
