Runs
====

Each row is one run of the flow, named by the commit it ran on and the
stage it reached. Slack is at the SS corner with 5% derates and 27 ps of
setup uncertainty. Before the clock tree the clocks are ideal, so hold
figures there mean little. Figures on SRAM paths rest on the typical-only
SRAM view and are estimates. The last column names the record of each run
that decided something. P1 ran with four threads. Runs S2 and D1 to D15
are of the three-port derivative ``meerane_bse_p3``, runs F1 to F10 of its
functional ECO ``meerane_bse_p3_r16``, runs G1 to G12 of the speed grade
``meerane_bse_1g2``, runs MR1 to MR6 of its metal revision 1
(``meerane_bse_1g2_m1``), and every other run is of the two-port block. The trial layouts T1 to T12 of the derivative, made in
the working tree, are listed in the run record "Derivative closure" and not
here.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - S1
     - 3c9773e
     - synthesis, ``PORTS`` = 2
     - +2 (estimate)
     - 0
     - not timed
     - not run
     - not run
     - 49,590
     - 17,858
     - First synthesis at PORTS = 2
   * - P1
     - 3c9773e
     - detailed placement, scan stitched
     - +28.8
     - 0
     - -13.8 (ideal clocks)
     - not run
     - not run
     - 51,741
     - 19,183 (55%)
     - First synthesis at PORTS = 2
   * - R1
     - 43bbc32
     - routed, GDS, whole sign-off (third run)
     - +18.6
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 57,176
     - 19,809 (cells and macros)
     - First routed design and sign-off
   * - R2
     - 9daea89
     - power and IR drop with bump feed points
     - as R1
     - as R1
     - as R1
     - as R1
     - as R1
     - as R1
     - as R1
     - First routed design and sign-off
   * - R3
     - 681d897
     - clean checkout to GDS, whole sign-off, ``--record``
     - +23.1
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - 56,979
     - 36,507 (die)
     - Whole sign-off from a clean checkout
   * - R1r
     - 43bbc32
     - R1's layout rebuilt to the routed database, to trace the clock
       insertion (R3's synthesis, eight threads)
     - +13.1 (layout timer)
     - 0
     - +7.3 (layout timer)
     - 0
     - 0
     - not counted
     - not counted
     - Clock insertion
   * - E1
     - f446ef8 and the new grid
     - R3's synthesis routed with R4's grid and clock wire price
     - +11.6 (layout timer)
     - 0
     - +7.3 (layout timer)
     - 0
     - 0
     - not counted
     - not counted
     - Clock insertion
   * - C1 to C6
     - c23b038 and the new grid
     - tree stage only, on R4's placement, four threads, with six sets of
       tree options
     - +14.8 to +17.9 (layout timer)
     - 0
     - +5.2 to +6.3 (layout timer)
     - not run
     - not run
     - not counted
     - not counted
     - Clock insertion
   * - R4
     - 5ad3216
     - changed RTL, new grid and clock wire price, routed, GDS, whole
       sign-off without ``--record``; every check passes but ``record``,
       whose figures it moved
     - +23.3
     - 0
     - +7.2 (FF)
     - 0 (11 edges over the adjusted capacity)
     - 0
     - 55,696
     - 36,507 (die)
     - Static VDD drop closed; Clock insertion
   * - R5
     - 80447a9
     - clean checkout to GDS and views, whole sign-off with ``--record``,
       every project script; SIGNOFF PASS
     - +23.3
     - 0
     - +7.2 (FF)
     - 0 (11 edges over the adjusted capacity)
     - 0
     - 55,696
     - 36,507 (die)
     - Sign-off of the closed design
   * - R6
     - eddcef6 (release 1.0)
     - clean checkout to GDS and views, whole sign-off with ``--release``,
       every project script; SIGNOFF PASS, figures equal to R5
     - +23.3
     - 0
     - +7.2 (FF)
     - 0 (11 edges over the adjusted capacity)
     - 0
     - 55,696
     - 36,507 (die)
     - Sign-off of the closed design
   * - R7
     - a6d0286
     - clean checkout to GDS and views, whole sign-off with ``--release``
       by sign-off command 1.6d, every project script; SIGNOFF PASS,
       figures equal to R6 but for one mutant
     - +23.3
     - 0
     - +7.2 (FF)
     - 0 (11 edges over the adjusted capacity)
     - 0
     - 55,696
     - 36,507 (die)
     - Release bars again, with sign-off command 1.6d
   * - R8
     - 47cabb6
     - as R7, and the equivalence proof of the final netlist with the RTL;
       SIGNOFF PASS, final DEF equal to R7's
     - +23.3
     - 0
     - +7.2 (FF)
     - 0 (11 edges over the adjusted capacity)
     - 0
     - 55,696
     - 36,507 (die)
     - Release bars again, with sign-off command 1.6d
   * - R9
     - 353e125
     - pins on M4 and M5 alone; clean checkout to GDS and views, whole
       sign-off with ``--record``, every project script; SIGNOFF PASS
     - +28.8
     - 0
     - +7.5 (FF)
     - 0 (13 edges over the adjusted capacity)
     - 0
     - 56,449
     - 36,507 (die)
     - Pins on the top's tracks
   * - R10
     - 9702c43 (release 1.1)
     - clean checkout to GDS and views, whole sign-off with ``--release``,
       every project script; SIGNOFF PASS, final DEF equal to R9's
     - +28.8
     - 0
     - +7.5 (FF)
     - 0 (13 edges over the adjusted capacity)
     - 0
     - 56,449
     - 36,507 (die)
     - Pins on the top's tracks
   * - R11
     - 5739078
     - power change (SRAM clocks gated, unread work held, gates placed by
       their loads); clean checkout to GDS and views, whole sign-off with
       ``--record``, every project script; SIGNOFF PASS, 44.41 mW at TT
     - +29.7
     - 0
     - +7.6 (FF)
     - 0 (23 edges over the adjusted capacity)
     - 0
     - 57,878
     - 36,507 (die)
     - Power recovery
   * - R12
     - 9d0c264 (release 1.2)
     - clean checkout to GDS and views, whole sign-off with ``--release``,
       every project script; SIGNOFF PASS, final DEF equal to R11's
     - +29.7
     - 0
     - +7.6 (FF)
     - 0 (23 edges over the adjusted capacity)
     - 0
     - 57,878
     - 36,507 (die)
     - Power recovery
   * - H1 to H7
     - 99f618a to e0b2ca4
     - layouts to fill and extraction from release 1.2's netlist, four
       threads (H7 eight from the tree on), no sign-off; power group alone
       on H1, H2, H3, H5 and H6
     - +15.0 to +24.5 (own report)
     - 0
     - +6.9 to +8.8 (FF, own report)
     - not recorded
     - 0
     - 53,803 to 55,532 instances
     - 36,507 (die)
     - Hold-repair recovery
   * - R13
     - e0b2ca4
     - hold-repair change (SRAM clock pins at rows, scan order by leaf,
       input registers ahead, test-mode bypass delay); clean checkout to
       GDS and views, whole sign-off with ``--record``, every project
       script; SIGNOFF PASS, 43.30 mW at TT, 1,317 hold cells
     - +23.6
     - 0
     - +7.0 (FF)
     - 0 (2 edges over the adjusted capacity)
     - 0
     - 53,552
     - 36,507 (die)
     - Hold-repair recovery
   * - R14
     - e0b2ca4
     - the same with ``--release``, run beside R13 and so against release
       1.2's record; SIGNOFF FAIL on the record check alone (cell area,
       power, wire length moved), final DEF equal to R13's
     - +23.6
     - 0
     - +7.0 (FF)
     - 0 (2 edges over the adjusted capacity)
     - 0
     - 53,552
     - 36,507 (die)
     - Hold-repair recovery
   * - R15
     - 84dbe8a (release 1.3)
     - clean checkout to GDS and views, whole sign-off with ``--release``,
       every project script; SIGNOFF PASS, record 16 of 16 within
       R13's figures, final DEF equal to R13's
     - +23.6
     - 0
     - +7.0 (FF)
     - 0 (2 edges over the adjusted capacity)
     - 0
     - 53,552
     - 36,507 (die)
     - Hold-repair recovery
   * - R16
     - 9d0c264 (release 1.2)
     - clean checkout to the final layout at eight threads, sign-off's
       routing group alone; final DEF equal to R12's, wire length 397,263
       um (the trace of release 1.3's wire length)
     - not timed
     - --
     - not timed
     - not recorded
     - not run
     - 57,878
     - 36,507 (die)
     - Hold-repair recovery
   * - R17
     - 39946e8, with the testbench being changed
     - the two-port block from the working tree, seven threads, whole
       ``make signoff``; SIGNOFF PASS, record 16 of 16, every project
       script, final DEF equal to R13's
     - +23.6
     - 0
     - +7.0 (FF)
     - 0 (2 edges over the adjusted capacity)
     - 0
     - 53,552
     - 36,507 (die)
     - First full pass of the three-port derivative
   * - R18
     - 0428147
     - the two-port block from a clean checkout, seven threads, whole
       ``make signoff``; SIGNOFF PASS, record 16 of 16, every project
       script, synthesized netlist equal to release 1.3's, final DEF equal
       to R13's
     - +23.6
     - 0
     - +7.0 (FF)
     - 0 (2 edges over the adjusted capacity)
     - 0
     - 53,552
     - 36,507 (die)
     - First full pass of the three-port derivative
   * - S2
     - d4b2170
     - synthesis of ``meerane_bse_p3`` (``PORTS`` = 3), floorplan
     - +0 (estimate)
     - 0
     - not timed
     - not run
     - not run
     - 59,154
     - 22,292.6 (cells and SRAMs)
     - Trial synthesis at PORTS = 3
   * - D1
     - d4b2170
     - ``meerane_bse_p3`` routed, GDS, views, whole sign-off; SIGNOFF FAIL,
       the testbench did not build (bench, mutants, gatesim, power, ir,
       goals) and no record yet
     - +31.7
     - 0
     - +7.0 (FF)
     - not recorded
     - 0
     - 65,505
     - 45,350 (die)
     - First full pass of the three-port derivative
   * - D2
     - 39946e8 (layout), 0428147 (sign-off)
     - ``meerane_bse_p3`` with the report buffers unmirrored, routed, GDS,
       views, whole sign-off with ``--record``, every project script;
       SIGNOFF PASS, 54.91 mW at TT
     - +31.3
     - 0
     - +7.0 (FF)
     - 187 tracks on 179 edges over the adjusted capacity
     - 0
     - 65,573
     - 45,350 (die)
     - First full pass of the three-port derivative
   * - D3
     - e1e1d9f
     - ``meerane_bse_p3`` from a clean checkout, seven threads, whole
       ``make signoff``; SIGNOFF PASS, record 16 of 16 within D2's figures,
       every project script, synthesized netlist and final DEF equal to D2's
     - +31.3
     - 0
     - +7.0 (FF)
     - 187 tracks on 179 edges over the adjusted capacity
     - 0
     - 65,573
     - 45,350 (die)
     - First full pass of the three-port derivative
   * - D4
     - d207491
     - ``meerane_bse_p3`` with port 2's pair in the south row and the hold
       repair at 8 ps without padding, routed, GDS, views, whole sign-off
       with ``--record``; SIGNOFF PASS, 55.19 mW at TT; stopped in the
       project scripts, its record replaced by D5's
     - +27.4
     - 0
     - +6.9 (FF)
     - 7 tracks on 7 edges over the adjusted capacity
     - 0
     - 65,804
     - 45,350 (die)
     - Derivative closure
   * - D5
     - ea828ec
     - as D4 with the last repair at a 10 ps hold margin, whole sign-off
       with ``--record``, every project script; SIGNOFF PASS, 55.18 mW at
       TT
     - +27.4
     - 0
     - +8.9 (FF)
     - 7 tracks on 7 edges over the adjusted capacity
     - 0
     - 65,872
     - 45,350 (die)
     - Derivative closure
   * - D6
     - f1d696e
     - ``meerane_bse_p3`` from a clean checkout, seven threads, whole
       ``make signoff`` with ``--release``, beside R19 in the same clone;
       SIGNOFF PASS, record 16 of 16 within D5's figures, every project
       script, synthesized netlist and final DEF equal to D5's; release 1.4
     - +27.4
     - 0
     - +8.9 (FF)
     - 7 tracks on 7 edges over the adjusted capacity
     - 0
     - 65,872
     - 45,350 (die)
     - Derivative closure
   * - R19
     - f1d696e
     - the two-port block from a clean checkout, seven threads, whole
       ``make signoff`` with ``--release``, beside D6 in the same clone;
       SIGNOFF PASS, record 16 of 16, every project script, synthesized
       netlist equal to release 1.3's, final DEF equal to R13's; release 1.4
     - +23.6
     - 0
     - +7.0 (FF)
     - 0 (2 edges over the adjusted capacity)
     - 0
     - 53,552
     - 36,507 (die)
     - Derivative closure
   * - F1
     - ed87fca
     - the ECO from D5's database, ``make eco-signoff`` with ``--record``,
       stopped: gate-level workload mismatch, rtl and equiv failures from
       start nets named by a driver whose signal the layout had inverted,
       287 nets without full parasitics, one hold miss on a new scan link
     - +27.4
     - 0
     - -0.1 (FF)
     - not read
     - not run
     - not read
     - 45,350 (die)
     - Functional ECO: dmrs-Uplink-r16
   * - F2
     - 0f9d45e
     - the ECO, whole ``make eco-signoff`` with ``--record``, eight
       threads; SIGNOFF PASS, every project script, frozen item 850 cells
       added, 19 removed, 0 moved
     - +27.4
     - 0
     - +6.9 (FF, scan)
     - 14 tracks on 14 edges, routed again from scratch (D5: 12)
     - 0
     - 66,703
     - 45,350 (die)
     - Functional ECO: dmrs-Uplink-r16
   * - R20
     - a69d1a9
     - the two-port block from a clean checkout, seven threads, whole
       ``make signoff`` with ``--release``, beside D7 in the same clone;
       SIGNOFF PASS, record 16 of 16, every project script, synthesized
       netlist equal to release 1.3's, final DEF equal to R13's; release 1.5
     - +23.6
     - 0
     - +7.0 (FF)
     - 0 (2 edges over the adjusted capacity)
     - 0
     - 53,552
     - 36,507 (die)
     - Functional ECO: dmrs-Uplink-r16
   * - D7
     - a69d1a9
     - ``meerane_bse_p3`` from the same clean checkout, seven threads, whole
       ``make signoff`` with ``--release``; SIGNOFF PASS, record 16 of 16,
       every project script, synthesized netlist and final DEF equal to
       D5's; release 1.5
     - +27.4
     - 0
     - +8.9 (FF)
     - 7 tracks on 7 edges over the adjusted capacity
     - 0
     - 65,872
     - 45,350 (die)
     - Functional ECO: dmrs-Uplink-r16
   * - F3
     - a69d1a9
     - the ECO in the same clean checkout after D7, seven threads, whole
       ``make eco-signoff`` with ``--release``; SIGNOFF PASS, record 16 of
       16, every project script, final DEF equal to F2's; release 1.5
     - +27.4
     - 0
     - +6.9 (FF, scan)
     - 14 tracks on 14 edges, routed again from scratch (D5: 12)
     - 0
     - 66,703
     - 45,350 (die)
     - Functional ECO: dmrs-Uplink-r16
   * - G1
     - 7f28c32
     - speed grade, unchanged RTL synthesized at 833 ps, routed, whole
       sign-off; SIGNOFF FAIL on equiv, rtl, gatesim, power and ir (the
       scan re-stitch moved two functional inverters)
     - +36.8 (on a netlist that differs from the RTL)
     - 0
     - +7.4 (FF)
     - 1 track on 1 edge over the adjusted capacity
     - 0
     - 55,279
     - 36,507 (die)
     - Speed grade at 1.2 GHz
   * - G2
     - 6229ae7
     - speed grade, unchanged RTL, scan tail of its own, whole sign-off
       without ``--record``; every check passed but the record
     - +22.6
     - 0
     - +7.2 (FF)
     - 1 track on 1 edge over the adjusted capacity
     - 0
     - 55,243
     - 36,507 (die)
     - Speed grade at 1.2 GHz
   * - G3
     - 5ca9935
     - speed grade with its two changed units, working tree, eight threads,
       whole sign-off with ``--record``; SIGNOFF PASS, row not kept (the
       project scripts afterwards read a rebuilt layout)
     - +35.5
     - 0
     - +8.4 (FF)
     - 5 tracks on 5 edges over the adjusted capacity
     - 0
     - 53,880
     - 36,507 (die)
     - Speed grade at 1.2 GHz
   * - G4
     - 8fe4f1e
     - the same from a clean checkout, seven threads, ``--record``; SIGNOFF
       PASS with G3's figures; row not kept, since the abstract comparison
       found the pins placed by the speed grade's own netlist
     - +35.5
     - 0
     - +8.4 (FF)
     - 5 tracks on 5 edges over the adjusted capacity
     - 0
     - 53,880
     - 36,507 (die)
     - Speed grade at 1.2 GHz
   * - G5
     - e81722d
     - pins from the two-port block's table; clean checkout, seven threads,
       whole sign-off with ``--record``; SIGNOFF PASS, the speed grade's
       rows of runs/signoff.csv; project scripts on the same final DEF in
       the working tree
     - +22.5
     - 0
     - +7.3 (FF)
     - 5 tracks on 5 edges over the adjusted capacity; none routed again
       from scratch
     - 0
     - 54,895
     - 36,507 (die)
     - Speed grade at 1.2 GHz
   * - G6
     - 7a09909 (release 1.6)
     - the speed grade from a clean checkout, seven threads, whole ``make
       signoff`` with ``--release``; SIGNOFF PASS, record 16 of 16, every
       project script and ``make grade-checks``, final DEF equal to G5's
     - +22.5
     - 0
     - +7.3 (FF)
     - none routed again from scratch; 5 tracks on 5 edges over the
       adjusted capacity at the routing stage
     - 0
     - 54,895
     - 36,507 (die)
     - Speed grade at 1.2 GHz
   * - D8
     - 7a09909 (release 1.6)
     - ``meerane_bse_p3`` from the same checkout beside G6, ``--release``;
       SIGNOFF PASS, record 16 of 16, synthesized netlist and final DEF
       equal to D5's
     - +27.4
     - 0
     - +8.9 (FF)
     - 7 tracks on 7 edges over the adjusted capacity
     - 0
     - 65,872
     - 45,350 (die)
     - Speed grade at 1.2 GHz
   * - R21
     - 7a09909 (release 1.6)
     - the two-port block from the same checkout, ``--release``; SIGNOFF
       PASS, record 16 of 16, synthesized netlist equal to release 1.3's,
       final DEF equal to R13's
     - +23.6
     - 0
     - +7.0 (FF)
     - 0 (2 edges over the adjusted capacity)
     - 0
     - 53,552
     - 36,507 (die)
     - Speed grade at 1.2 GHz
   * - F4
     - 7a09909 (release 1.6)
     - the ECO in the same checkout after D8, ``make eco-signoff`` with
       ``--release``; SIGNOFF PASS, record 16 of 16, final DEF equal to
       F2's
     - +27.4
     - 0
     - +6.9 (FF, scan)
     - 14 tracks on 14 edges, routed again from scratch (D5: 12)
     - 0
     - 66,703
     - 45,350 (die)
     - Speed grade at 1.2 GHz
   * - G7
     - 8c231bd
     - spare groups and revision field; clean checkout, seven threads,
       whole ``make signoff`` with ``--record``; SIGNOFF PASS, the speed
       grade's rows of runs/signoff.csv, every project script, and ``make
       grade-spares``, ``grade-scan-out``, ``grade-slvt-units`` and
       ``grade-port-registers`` on the same checkout
     - +23.1
     - 0
     - +7.3 (FF)
     - 1 track on 1 edge over the adjusted capacity at the routing stage; 9
       on 9 routed again from scratch
     - 0
     - 55,383
     - 36,507 (die)
     - Spare cells and revision field
   * - G8
     - 6656227 (release 1.7)
     - the speed grade from a clean checkout, seven threads, whole ``make
       signoff`` with ``--release``; SIGNOFF PASS, record 16 of 16, every
       project script, final DEF equal to G7's
     - +23.1
     - 0
     - +7.3 (FF)
     - as G7
     - 0
     - 55,383
     - 36,507 (die)
     - Spare cells and revision field
   * - D9
     - 6656227 (release 1.7)
     - ``meerane_bse_p3`` from the same checkout beside G8, ``--release``;
       SIGNOFF PASS, record 16 of 16, synthesized netlist and final DEF
       equal to D5's
     - +27.4
     - 0
     - +8.9 (FF)
     - 7 tracks on 7 edges over the adjusted capacity
     - 0
     - 65,872
     - 45,350 (die)
     - Spare cells and revision field
   * - R22
     - 6656227 (release 1.7)
     - the two-port block from the same checkout, ``--release``; SIGNOFF
       PASS, record 16 of 16, synthesized netlist equal to release 1.3's,
       final DEF equal to R13's
     - +23.6
     - 0
     - +7.0 (FF)
     - 0 (2 edges over the adjusted capacity)
     - 0
     - 53,552
     - 36,507 (die)
     - Spare cells and revision field
   * - F5
     - 6656227 (release 1.7)
     - the ECO in the same checkout after D9, ``make eco-signoff`` with
       ``--release``; SIGNOFF PASS, record 16 of 16, final DEF equal to
       F2's
     - +27.4
     - 0
     - +6.9 (FF, scan)
     - 14 tracks on 14 edges, routed again from scratch (D5: 12)
     - 0
     - 66,703
     - 45,350 (die)
     - Spare cells and revision field
   * - MR1
     - f3f6832 (working tree)
     - metal revision 1 on release 1.7's rebuilt layout, ``make
       m1-signoff``; every item passed but ``record``
     - +23.1
     - 0
     - +7.3 (FF)
     - 3 tracks on 3 edges, routed again from scratch (G7: 9)
     - 0
     - 55,383
     - 36,507 (die)
     - Metal revision 1 of the speed grade
   * - MR2
     - a6e2fc3
     - the record run of revision 1 on a clean clone, ``--record``;
       SIGNOFF PASS, final DEF 0f55d7c35062cd38 (equal to MR1's)
     - +23.1
     - 0
     - +7.3 (FF)
     - 3 tracks on 3 edges, routed again from scratch
     - 0
     - 55,383
     - 36,507 (die)
     - Metal revision 1 of the speed grade
   * - MR3
     - 37dfbd2 (release 1.8)
     - revision 1 from the release checkout after G9, ``make m1-signoff``
       with ``--release``; SIGNOFF PASS, record 16 of 16, final DEF equal
       to MR2's
     - +23.1
     - 0
     - +7.3 (FF)
     - 3 tracks on 3 edges, routed again from scratch
     - 0
     - 55,383
     - 36,507 (die)
     - Metal revision 1 of the speed grade
   * - G9
     - 37dfbd2 (release 1.8)
     - the speed grade from the same checkout, ``--release``; SIGNOFF PASS,
       record 16 of 16, final DEF equal to G7's
     - +23.1
     - 0
     - +7.3 (FF)
     - as G7
     - 0
     - 55,383
     - 36,507 (die)
     - Metal revision 1 of the speed grade
   * - D10
     - 37dfbd2 (release 1.8)
     - the derivative from the same checkout, ``--release``; SIGNOFF PASS,
       record 16 of 16, final DEF equal to D5's
     - +27.4
     - 0
     - +8.9 (FF)
     - 7 tracks on 7 edges over the adjusted capacity
     - 0
     - 65,872
     - 45,350 (die)
     - Metal revision 1 of the speed grade
   * - R23
     - 37dfbd2 (release 1.8)
     - the two-port block from the same checkout, ``--release``; its first
       sign-off was ended by the kernel for want of memory and started
       again on the same layout; SIGNOFF PASS, record 16 of 16, final DEF
       equal to R13's
     - +23.6
     - 0
     - +7.0 (FF)
     - 0 (2 edges over the adjusted capacity)
     - 0
     - 53,552
     - 36,507 (die)
     - Metal revision 1 of the speed grade
   * - F6
     - 37dfbd2 (release 1.8)
     - the ECO in the same checkout after D10, ``make eco-signoff`` with
       ``--release``; SIGNOFF PASS, record 16 of 16, final DEF equal to
       F2's
     - +27.4
     - 0
     - +6.9 (FF, scan)
     - as F5
     - 0
     - 66,703
     - 45,350 (die)
     - Metal revision 1 of the speed grade
   * - D11
     - a793f2e
     - the derivative's synthesis with the three-word queue of the first
       reader repair, in the working tree; the floorplan stage stopped, since
       the synthesis needs 706 rows of the frozen 704 at 52%
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 59,799 synthesized
     - 22,416 (synthesis report)
     - Repair of the history clear and the estimate reader
   * - G10
     - 3bcb995
     - the speed grade with the repaired RTL in the working tree, final DEF
       94e0b9ac2c96ca52; sign-off's logic, layout and timing items with an
       ``--out`` of their own: 18 checks passed, and goals failed only on
       the figures of the checks left out
     - +27.8
     - 0
     - +7.5 (FF)
     - 4 tracks on 4 edges over the adjusted capacity at the routing stage
     - 0
     - 54,894
     - 36,507 (die)
     - Repair of the history clear and the estimate reader
   * - R24
     - 3bcb995
     - the two-port block with the repaired RTL in the working tree, to the
       final layout; the pin placer moved its 121 beam-stream pins
     - +43.8 (layout stage)
     - 0
     - +7.4 (layout stage)
     - not read
     - not run
     - not counted
     - 36,507 (die)
     - Repair of the history clear and the estimate reader
   * - D12
     - 3bcb995
     - the derivative, likewise; 28 pins moved
     - +13.7 (layout stage)
     - 0
     - +9.7 (layout stage)
     - not read
     - not run
     - not counted
     - 45,350 (die)
     - Repair of the history clear and the estimate reader
   * - F7
     - 4fcf100
     - the ECO on D12, in a worktree
     - +5.5 (layout stage)
     - 0
     - +6.8 (layout stage)
     - not read
     - not run
     - not counted
     - 45,350 (die)
     - Repair of the history clear and the estimate reader
   * - MR4
     - 4fcf100
     - revision 1 on G10's layout in a worktree: the new gate list, ``make
       m1-change-list``, ``m1-layout`` and ``m1-checks``, all passed; final
       DEF cf3addfb88c1b198
     - +225.1 (paths through the change)
     - 0
     - +43.4 (paths through the change, FF)
     - 4 tracks on 4 edges routed again from scratch (base 5)
     - 0
     - 54,894
     - 36,507 (die)
     - Repair of the history clear and the estimate reader
   * - R25
     - 56dd9b9
     - the two-port block with its pins from release 1.3's table, in the
       working tree, final DEF 95e2dca0303d1fa6
     - +15.3 (layout stage)
     - 0
     - +7.4 (layout stage)
     - 4 tracks on 4 edges over the adjusted capacity at the routing stage
     - not run
     - not counted
     - 36,507 (die)
     - Repair of the history clear and the estimate reader
   * - D13
     - 56dd9b9
     - the derivative with its pins from release 1.4's table, in the working
       tree, final DEF e52cedfe898a7ecf
     - +17.2 (layout stage)
     - 0
     - +9.8 (layout stage)
     - 6 tracks on 6 edges over the adjusted capacity at the routing stage
     - not run
     - not counted
     - 45,350 (die)
     - Repair of the history clear and the estimate reader
   * - F8
     - 56dd9b9
     - the ECO on D13 in the working tree
     - +5.0 (layout stage)
     - 0
     - +6.0 (layout stage)
     - not read
     - not run
     - not counted
     - 45,350 (die)
     - Repair of the history clear and the estimate reader
   * - G11
     - 2ec3080
     - record run of the speed grade on a clean clone, seven threads, whole
       ``make signoff`` with ``--record``; SIGNOFF PASS, every project
       script; final DEF 94e0b9ac2c96ca52 (equal to G10's); a first record
       run at 2a06e59 stopped at sign-off's design item, 14 bench runs
       against at most 12
     - +27.8
     - 0
     - +7.5 (FF)
     - 4 tracks on 4 edges over the adjusted capacity at the routing stage;
       5 on 5 routed again from scratch (MR4)
     - 0
     - 54,894
     - 36,507 (die)
     - Repair of the history clear and the estimate reader
   * - MR5
     - 2ec3080
     - record run of revision 1 in the same clone after G11, ``make
       m1-signoff`` with ``--record``; SIGNOFF PASS, ``m1-checks``; final DEF
       cf3addfb88c1b198 (equal to MR4's)
     - +27.8
     - 0
     - +7.5 (FF)
     - 4 tracks on 4 edges routed again from scratch (``make m1-overflow``; the base 5)
     - 0
     - 54,894
     - 36,507 (die)
     - Repair of the history clear and the estimate reader
   * - R26
     - 56dd9b9
     - record run of the two-port block on a clean clone, ``--record``;
       SIGNOFF PASS, every project script; final DEF 95e2dca0303d1fa6 (equal
       to R25's)
     - +19.1
     - 0
     - +7.1 (FF)
     - 4 tracks on 4 edges over the adjusted capacity at the routing stage
     - 0
     - 53,637
     - 36,507 (die)
     - Repair of the history clear and the estimate reader
   * - D14
     - 56dd9b9
     - record run of the derivative in the same clone, ``--record``; SIGNOFF
       PASS, every project script; final DEF e52cedfe898a7ecf (equal to
       D13's)
     - +23.4
     - 0
     - +8.7 (FF)
     - 6 tracks on 6 edges over the adjusted capacity at the routing stage
     - 0
     - 65,880
     - 45,350 (die)
     - Repair of the history clear and the estimate reader
   * - F9
     - 56dd9b9
     - record run of the ECO in the same clone after D14, ``make
       eco-signoff`` with ``--record``; its first sign-off was ended by the
       kernel for want of memory and started again at four threads on the
       same layout; SIGNOFF PASS, every project script; final DEF
       1c36e62ec1dc37e2 (equal to F8's)
     - +13.1
     - 0
     - +5.3 (FF, func and scan)
     - not routed again
     - 0
     - 66,708
     - 45,350 (die)
     - Repair of the history clear and the estimate reader
