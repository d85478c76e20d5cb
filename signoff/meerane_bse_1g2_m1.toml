# Metal revision 1 of the speed grade: write-one-to-clear status flags, made
# with spare cells in the metal and via layers of the speed grade's layout
include = ["signoff/meerane_bse_1g2.limits.toml", "signoff/meerane_bse_1g2.bumps.toml"]
design = "designs/meerane_bse_1g2_m1.json"

[files]
synth = "build/meerane_bse_1g2_m1/synth.v"
def = "build/meerane_bse_1g2_m1/final.def"
gds = "build/meerane_bse_1g2_m1/final.gds"

# func first: it is the main mode
[[mode]]
name = "func"
sdc = ["constraints/meerane_bse_1g2.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/meerane_bse_1g2.scan.sdc"]

# the kit ships no usable model for either macro
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location, and stitched again by clock leaf after the clock tree; the four spare flip-flops that hold the clear mask keep their places in their chains"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "no register field lies above CONTROL bit 24, and the interface specification has writes to those bits ignored"

[power]
# the speed grade's assumed bump map (signoff/bump_map.csv), as in its own
# configuration; the supply layers are the speed grade's

[[rebuilt]]
committed = "signoff/meerane_bse_1g2.bumps.toml"
built = "build/meerane_bse_1g2_m1/bumps.toml"

# The start is the released routed speed grade, rebuilt and checked against
# its final DEF before the revision's stage runs. Only metal and via layers up
# to the change's highest routed layer may differ.
[frozen]
start = "build/meerane_bse_1g2/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a metal revision: spare cells are reconnected in place and only the change list's nets are routed, on M2 to M5, so no layer above M5 changes"

# own targets of the revision: no cell added, removed, moved or resized, and
# no net rerouted beyond the change list's 44
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 44

# outline of the two-port block, which the speed grade keeps as a drop-in
[[goal]]
figure = "die_width_um"
min = 209.30
max = 209.31

[[goal]]
figure = "die_height_um"
min = 174.42
max = 174.43
