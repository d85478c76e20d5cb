include = ["signoff/meerane_bse_p3.limits.toml", "signoff/meerane_bse_p3.bumps.toml"]
design = "designs/meerane_bse_p3.json"

[files]
synth = "build/meerane_bse_p3/synth.v"
def = "build/meerane_bse_p3/final.def"
gds = "build/meerane_bse_p3/final.gds"

# func first: it is the main mode
[[mode]]
name = "func"
sdc = ["constraints/meerane_bse_p3.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/meerane_bse_p3.scan.sdc"]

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
# The same assumed bump map as the two-port block's, at the same pitch and
# phase, over the larger die (signoff/meerane_bse_p3.bump_map.csv): VDD bumps
# in five columns and VSS bumps in six, each in four rows. Each 16 um pad
# feeds every M9 strap of its rail that lies under it, and
# signoff/meerane_bse_p3.bumps.toml lists those lengths as feed points.

# feed points under the bumps, written from the final layout
[[rebuilt]]
committed = "signoff/meerane_bse_p3.bumps.toml"
built = "build/meerane_bse_p3/bumps.toml"

# outline, frozen with the RTL
[[goal]]
figure = "die_width_um"
min = 233.27
max = 233.29

[[goal]]
figure = "die_height_um"
min = 194.39
max = 194.41
