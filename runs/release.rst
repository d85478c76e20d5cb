Sign-off of the closed design
=============================

Release 1.0 is commit eddcef6, tagged 1.0. Its release run R6 cloned that
commit into an empty folder and ran ``make signoff`` with eight threads and
``SIGNOFF_ARGS=--release``, so the sign-off command held the release bars
and compared the figures with runs/signoff.csv::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS meerane_bse: 30 passed; not applicable: frozen, antenna, levels, faults

Every project script that ``make signoff`` runs after the command passed
in R6::

    core_clk   ss         11114     279.3     285.0     291.5      12.2  PASS
    core_clk   ff         11114     171.3     178.1     183.9      12.6  PASS
    PASSED clock estimate correlation (0 failed)
    PASS ss: 1550 figures, at most 2 ps optimistic and 25 ps pessimistic at the ports, 2 ps on the clocks
    PASS ff: 1550 figures, at most 2 ps optimistic and 25 ps pessimistic at the ports, 2 ps on the clocks
    SCAN SHIFT PASS: 8 chains, 5852 shift cycles
    netlist: POWER ON PASS: 12 outputs known and idle over 73 samples
    PASS SLVT share 5.65% of standard cells (L 8578, R 43972, SL 3146), limit 28%
    netlist          build/meerane_bse/final.v
    registers found  1280 in 64 words
    closed loops     1280 of 1280 through logic alone
    ACCUMULATORS PASS
    PASSED placement checks on build/meerane_bse/placed.def (0 failed)

R6's final DEF is byte for byte that of R5 and R4, and its figures equal
R5's. The rest of this record is R5's, from which runs/signoff.csv was
recorded.

Run R5 cloned the repository at commit 80447a9 into an empty folder and ran
``make signoff`` with eight threads and ``SIGNOFF_ARGS=--record``. It rebuilt
synthesis, every layout stage, the GDS and the hand-off views, ran the
sign-off command, and then the project's own checks. runs/signoff.csv holds
its figures.

Lines from the report::

    PASS  slack        36 of 36 items passed, 182 s
    PASS  lvs          7 of 7 items passed, 252 s
    PASS  ir           2 of 2 items passed, 747 s
            note: static, with ideal supplies: VDD at the 352 points of power.sources; VSS at the 384 points of power.sources
    PASS  routing      6 of 6 items passed, 750 s
    PASS  gatesim      20 of 20 items passed, 843 s
    PASS  drc          3 of 3 items passed, 1004 s
            note: the deck ran on 76 of the die's 378 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1084 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS meerane_bse: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's checks that followed::

    core_clk   ss         11114     279.3     285.0     291.5      12.2  PASS
    core_clk   ff         11114     171.3     178.1     183.9      12.6  PASS
    lite_clk   ss            74     282.4     283.6     285.7       3.2  PASS
    lite_clk   ff            74     162.5     163.6     164.8       2.4  PASS
    core_clk   ss         281.3     285.0     287.9     291.5  PASS    (estimate against extraction)
    PASSED clock estimate correlation (0 failed)
    PASS abstract and GDS: outline, 782 signal pins and 2 supplies agree with the DEF within 1 nm, obstructions cover M1-M7
    PASS ss: 1550 figures, at most 2 ps optimistic and 25 ps pessimistic at the ports, 2 ps on the clocks
    PASS ff: 1550 figures, at most 2 ps optimistic and 25 ps pessimistic at the ports, 2 ps on the clocks
    PASS parasitics: every net with a load is annotated from the SPEF
    PASS meerane_bse.func.sdc: read without a warning, clocks core_clk, lite_clk, s_axil_aclk
    PASS meerane_bse.scan.sdc: read without a warning, clocks core_clk, s_axil_aclk
    SCAN SHIFT PASS: 8 chains, 5852 shift cycles
    netlist: POWER ON PASS: 12 outputs known and idle over 73 samples
    PASS SLVT share 5.65% of standard cells (L 8578, R 43972, SL 3146), limit 28%
    PASS outline of build/meerane_bse/placed.def is a rectangle (0 0) (209304 174420)
    ACCUMULATORS PASS      (build/meerane_bse/synth.v: 1280 of 1280 bits, closed loops 1280 of 1280)
    PASSED placement checks on build/meerane_bse/placed.def (0 failed)

In R5 ``make signoff`` ran the accumulator script on the synthesized netlist
only. It was then run on R5's final netlist outside make, with the same result
(1,280 registers in 64 words, 1,280 of 1,280 loops closed), and
``make signoff`` now runs it on the final netlist too
(``check-accumulators-final``).

Its final DEF is byte for byte that of R4, which ran the same inputs in the
working folder with the same thread count, so the layout repeats exactly.

Before and after closure
------------------------

R3 is the last whole sign-off before closure (runs/signoff_release.rst).

=================================== ======================== ========================
Figure                              R3 (681d897)             R5 (80447a9)
=================================== ======================== ========================
verdict                             SIGNOFF OPEN, ir open    SIGNOFF PASS
setup slack at SS                   +23.1 ps                 +23.3 ps
hold slack at FF                    +7.1 ps                  +7.2 ps
scan setup slack at SS              +3,615 ps                +4,198 ps
core_clk insertion at SS, routed    304.0 to 318.7 ps        279.3 to 291.5 ps
core_clk insertion after the tree   355.1 to 376.2 ps        276.0 to 287.9 ps
(estimate)
static drop, VDD                    3.40% (23.8 mV)          0.71% (4.97 mV)
static drop, VSS                    2.10%                    0.70%
synthesized cells                   49,583                   48,542
placed cells                        56,979                   55,696
power at TT                         71.3 mW                  71.4 mW
mutants, all and control            96.7% and 85%            96.7% and 80%
coverage, lines and branches        100% and 100%            100% and 100%
=================================== ======================== ========================

The power figures add 3 mW to each SRAM's own typical-only Liberty power,
as the configuration's limits do, and are estimates.

What was not run or not judged
------------------------------

- Sign-off's DRC ran on 76 of 378 windows; the other windows were not
  checked in this run.
- Sign-off's RTL check compared 1,064 of its 35,463 points (FFT sums) over
  20,000 random cycles rather than by proof. The equivalence proof of CI
  covers the placed netlist.
- The antenna, frozen, levels and faults checks had nothing to judge: the
  kit has no antenna rules, no ECO was frozen, the design is flat, and no
  fault of the project's own is listed.
