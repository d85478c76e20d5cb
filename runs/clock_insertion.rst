Clock insertion
===============

Run R3 (commit 681d897) left one of the project's own items open. The clock
report on the database after the tree gave 355 to 376 ps of core_clk
insertion at SS against the limit of 350 ps, while the routed, extracted
design gave 304 to 319 ps. The mean core_clk arrival had also risen from
262.6 ps in R1 to 311.4 ps in R3, with only the M8 and M9 strap pitch
changed between them.

The estimate
------------

The clock report was run on R3's routed tree twice, once on the placement
estimate and once on the extracted SPEF. The tree is the same, so the gap is
the estimate's wire model alone:

================================== ========= ========= =========
R3 routed tree, SS                 min (ps)  mean (ps) max (ps)
================================== ========= ========= =========
estimate, clock wires priced as M5 355.1     366.5     376.2
extracted (final.spef)             304.0     311.4     318.7
================================== ========= ========= =========

The layout setup priced clock wires as M5 (0.0193 kohm and 0.172 fF per
um). The routed clock nets of R3 are 21.4 mm long, 35% of it on M6 and M7,
and extraction gives them 0.143 fF per um of routed wire. The estimate, on
shorter Steiner trees, needs less resistance and capacitance per um to match.
Resistance and capacitance per um were fitted on R3's tree, and the layer
values of M6 and M7 from the platform were tried first:

======================================== ========== ========== ==========
Clock wire price (kohm/um, fF/um)        SS mean    SS max     FF mean
======================================== ========== ========== ==========
M5 (R3's setting) 0.0193, 0.172          366.5      376.2
M6 0.0119, 0.176                         353.8      361.2
M7 0.0125, 0.147                         335.3      341.3
0.0125, 0.143                            324.9      331.0
0.0110, 0.135                            316.3      323.7      184.3
0.0125, 0.125 (adopted)                  312.2      318.9      183.3
extracted                                311.4      318.7      186.0
======================================== ========== ========== ==========

The adopted price matches extraction within 1 ps at SS and 3 ps at FF on
that tree, and lite_clk within 1 ps at SS and 2 ps at FF. The tree builder
builds against the same price, so it no longer buffers for wires 55 ps
slower than they are. ``make check-clocks`` now judges the limits on the
routed, extracted design at SS and FF, shows the figures after the tree as
stage estimates, and fails if the estimate on the routed tree lies more than
10 ps from extraction (scripts/clock_correlation.tcl, shown failing on R3's
pair in tests/cases/clock_bad).

The lost insertion
------------------

R1's layout was rebuilt from its commit (43bbc32) and R3's synthesis, with
the same thread count. Both clock trees were read on their own routed
databases:

=================================== ============= =============
Tree                                R1            R3
=================================== ============= =============
core_clk buffers                    639           609
core_clk levels, path depth         9, 4 to 9     10, 5 to 10
lite_clk trunk buffers              4             7
clock wire, all nets                21.3 mm       21.4 mm
estimate, M5 price, SS mean         312.4 ps      366.5 ps
extracted, SS mean                  262.6 ps      311.4 ps
=================================== ============= =============

The clock wire and its layers are the same in both, so neither detours nor
the M6 and M7 via arrays explain the rise. The floorplans of R1 and R3 are
identical, but the placements differ in most cells, and on R3's placement
the tree builder built one level more, the mean insertion rose by 49 ps, and
the lite_clk trunk grew by three buffers to follow it. The grids differ only
above M7, which holds no cell or signal wire; how the placer's result came
to depend on them was not traced further.

The tree builder's result moves by tens of picoseconds with small changes.
On R4's placement, builds with four threads gave these estimates of the
core_clk mean at SS (they correlate with extraction within 10 ps):

========================================================= =========
Options added to the tree stage                            SS mean
========================================================= =========
none                                                       298.9
root buffer BUFx24                                         283.3
slew aim 60 ps                                             285.9
root buffer BUFx24 and slew aim 60 ps                      310.8
root buffer BUFx24 and slew aim 80 ps                      299.4
root buffer BUFx24, slew aim 60 ps, 120 um buffer spacing  309.6
========================================================= =========

None of them gains consistently, so none was adopted: the gain of each
single option is undone when they are combined, and picking one of these
draws would not carry over to the next placement.

Result
------

With the clock wires priced as extracted, R4 (the changed RTL, the new grid,
eight threads) builds a core_clk tree of 650 buffers with a path depth of 4
to 9, as in R1, and two lite_clk trunk buffers. ``make check-clocks``
passes:

========== ====== ========= ========= ========= =========
Clock      Corner min (ps)  mean (ps) max (ps)  skew (ps)
========== ====== ========= ========= ========= =========
core_clk   SS     279.3     285.0     291.5     12.2
core_clk   FF     171.3     178.1     183.9     12.6
lite_clk   SS     282.4     283.6     285.7     3.2
lite_clk   FF     162.5     163.6     164.8     2.4
========== ====== ========= ========= ========= =========

The estimate on R4's routed tree lies 3.7 ps above extraction at SS for the
core_clk mean and 2.8 ps below it for lite_clk. Of the 49 ps that R3 lost
against R1, 26 ps came back; R4 stands 22 ps above R1 and 65 ps inside the
limit of 350 ps. The row clock_tree_estimate was removed from
signoff/pending.
