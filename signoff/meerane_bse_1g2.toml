include = ["signoff/meerane_bse_1g2.limits.toml", "signoff/meerane_bse_1g2.bumps.toml"]
design = "designs/meerane_bse_1g2.json"

[files]
synth = "build/meerane_bse_1g2/synth.v"
def = "build/meerane_bse_1g2/final.def"
gds = "build/meerane_bse_1g2/final.gds"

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
reason = "scan flops are swapped in after the floorplan, and the eight chains are stitched by location after the first global placement and stitched again by clock leaf after the clock tree"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "no register field lies above CONTROL bit 24, and the interface specification has writes to those bits ignored"

[power]
# The speed grade is a drop-in with the two-port block's outline and grid, so
# it takes the same assumed bump map (signoff/bump_map.csv):
# one VDD and one VSS bump in every 43.2 by 43.6 um cell, in five columns of
# each rail and four rows across the height. Each bump is a 16 um pad that
# lands on every M9 strap of its rail lying under it, so it feeds those
# straps over 16 um of their length, which signoff/meerane_bse.bumps.toml
# lists as feed points. A sparser map raises the drop, and the integration
# notes state this assumption.

# feed points under the bumps, written from the final layout
[[rebuilt]]
committed = "signoff/meerane_bse_1g2.bumps.toml"
built = "build/meerane_bse_1g2/bumps.toml"

# outline of the two-port block, which the speed grade keeps as a drop-in
[[goal]]
figure = "die_width_um"
min = 209.30
max = 209.31

[[goal]]
figure = "die_height_um"
min = 174.42
max = 174.43
