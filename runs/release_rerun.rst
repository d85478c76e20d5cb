Release bars again, with sign-off command 1.6d
==============================================

Release 1.0 (commit eddcef6, run R6) was signed off by an earlier version
of the sign-off command. Runs R7 and R8 held the same release bars with the
version now installed, ``signoff 1.6d``, on the commits after the release,
and the second of them also ran the equivalence proof of the final netlist
that ``make signoff`` has gained since.

Runs
----

R7 cloned commit a6d0286, the release's design with later changes to
documents only, into an empty folder and ran ``make signoff`` with eight
threads and ``SIGNOFF_ARGS=--release``. (A first attempt with
``--release --record`` together was refused by the command: "CI and
releases compare figures with the record; write it in a run of your own".)
For part of the run, a CI run of four threads and an equivalence run of two
threads shared the machine.

R8 cloned commit 47cabb6 the same way and ran the same command. There,
``make signoff`` also proves the final netlist equal to the RTL
(``make equiv-final``). A CI run of four threads and a mutant draw of four
threads shared the machine for part of the run.

Both rebuilt synthesis, every layout stage, the GDS and the hand-off views
from committed files, ran the sign-off command and then every project
script.

Lines from R8's report::

    PASS  slack        36 of 36 items passed, 536 s
    PASS  lvs          7 of 7 items passed, 566 s
    PASS  equiv        6 of 6 items passed, 610 s
    PASS  rtl          7 of 7 items passed, 1298 s
            note: not a full proof: 1064 of 35463 compare points rest on 20000 random cycles
    PASS  routing      6 of 6 items passed, 1582 s
    PASS  ir           2 of 2 items passed, 1682 s
    PASS  gatesim      20 of 20 items passed, 1746 s
    PASS  drc          3 of 3 items passed, 1949 s
            note: the deck ran on 76 of the die's 378 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2054 s
            note: survivor 17 (all): rtl/bse_fft16.sv:24: u_fft.valid_stage4 stuck at 1
            note: survivor 21 (all): ... inverted at pin clk of u_update.gen_channel_store[0].u_chan_store_lo.u_macro
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS meerane_bse: 30 passed; not applicable: frozen, antenna, levels, faults

R7's verdict line is the same. In R8 the equivalence proof of the final
netlist with the RTL came first and passed (tools/README.rst gives the
checker's verdict line), and the project's scripts that followed gave::

    core_clk   ss         11114     279.3     285.0     291.5      12.2  PASS
    core_clk   ff         11114     171.3     178.1     183.9      12.6  PASS
    PASSED clock estimate correlation (0 failed)
    PASS abstract and GDS: outline, 782 signal pins and 2 supplies agree with the DEF within 1 nm, obstructions cover M1-M7
    PASS ss: 1550 figures, at most 2 ps optimistic and 25 ps pessimistic at the ports, 2 ps on the clocks
    PASS ff: 1550 figures, at most 2 ps optimistic and 25 ps pessimistic at the ports, 2 ps on the clocks
    PASS parasitics: every net with a load is annotated from the SPEF
    SCAN SHIFT PASS: 8 chains, 5852 shift cycles
    netlist: POWER ON PASS: 12 outputs known and idle over 73 samples
    PASS SLVT share 5.65% of standard cells (L 8578, R 43972, SL 3146), limit 28%
    ACCUMULATORS PASS      (build/meerane_bse/final.v: 1280 of 1280 bits, closed loops 1280 of 1280)
    PASSED placement checks on build/meerane_bse/placed.def (0 failed)

R7 ran the same scripts but the equivalence proof, which its commit did
not yet have in ``make signoff``; that proof was run on R7's build from the
working folder at commit 47cabb6 (``make equiv-final``, two threads) and gave
the same verdict in 45 s.

Figures
-------

R7's and R8's final DEFs are the same file (SHA-256 beginning
9789898d24aba2a2), and their sign-off figures are the same:

=================================== ======================== ========================
Figure                              R6 (eddcef6, release)    R7 and R8
=================================== ======================== ========================
verdict with ``--release``          SIGNOFF PASS, 30 passed  SIGNOFF PASS, 30 passed
setup slack at SS                   +23.3 ps                 +23.3 ps
hold slack at FF                    +7.2 ps                  +7.2 ps
scan setup slack at SS              +4,198 ps                +4,198 ps
core_clk insertion at SS, routed    279.3 to 291.5 ps        279.3 to 291.5 ps
static drop, VDD                    0.71% (4.97 mV)          0.71% (4.97 mV)
placed cells                        55,696                   55,696
power at TT                         71.4 mW                  71.4 mW
mutants, all and control            96.7% and 80%            93.3% and 80%
coverage, lines and branches        100% and 100%            100% and 100%
=================================== ======================== ========================

The one difference is mutant 17 of the first draw, which the command set
aside by its rule in R5 and R6 and counted as a survivor in R7 and R8, as it
had in R4. The verification plan, section Mutants, gives its status. The
command's bar is 85%.

What was not run or not judged
------------------------------

The same as in the release run (runs/release.rst): sign-off's DRC on 76 of
378 windows, its RTL check partly by random cycles (the project's own proof
of the final netlist, run in R8, is complete), and no antenna, frozen,
levels or fault items to judge. runs/signoff.csv was not renewed, since
R7's and R8's figures equal those recorded from R5.
