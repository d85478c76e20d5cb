include = "signoff/meerane_bse.limits.toml"
design = "design.json"

[files]
synth = "build/meerane_bse/synth.v"
def = "build/meerane_bse/final.def"
gds = "build/meerane_bse/final.gds"

# func first: it is the main mode
[[mode]]
name = "func"
sdc = ["constraints/meerane_bse.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/meerane_bse.scan.sdc"]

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
reason = "scan flops are swapped in and the eight chains stitched by location after the first global placement"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "no register field lies above CONTROL bit 24, and the interface specification has writes to those bits ignored"

[power]
workload = "test=workload"
# The SoC feeds each rail from flip-chip power bumps over the macro, each
# bump a 16 um pad landing on an M9 strap of its rail below it. The radio
# SoC's bump map is not part of this project, so a map is assumed: one VDD
# and one VSS bump in every 43.2 by 43.6 um cell, on every fourth pair of M9
# straps and in four rows across the height. A sparser map raises the drop,
# and the integration notes state this assumption.
sources.VDD = [["M9", 30.96, 21.8], ["M9", 30.96, 65.4], ["M9", 30.96, 109.0], ["M9", 30.96, 152.6], ["M9", 74.16, 21.8], ["M9", 74.16, 65.4], ["M9", 74.16, 109.0], ["M9", 74.16, 152.6], ["M9", 117.36, 21.8], ["M9", 117.36, 65.4], ["M9", 117.36, 109.0], ["M9", 117.36, 152.6], ["M9", 160.56, 21.8], ["M9", 160.56, 65.4], ["M9", 160.56, 109.0], ["M9", 160.56, 152.6], ["M9", 203.76, 21.8], ["M9", 203.76, 65.4], ["M9", 203.76, 109.0], ["M9", 203.76, 152.6]]
sources.VSS = [["M9", 6.16, 21.8], ["M9", 6.16, 65.4], ["M9", 6.16, 109.0], ["M9", 6.16, 152.6], ["M9", 49.36, 21.8], ["M9", 49.36, 65.4], ["M9", 49.36, 109.0], ["M9", 49.36, 152.6], ["M9", 92.56, 21.8], ["M9", 92.56, 65.4], ["M9", 92.56, 109.0], ["M9", 92.56, 152.6], ["M9", 135.76, 21.8], ["M9", 135.76, 65.4], ["M9", 135.76, 109.0], ["M9", 135.76, 152.6], ["M9", 178.96, 21.8], ["M9", 178.96, 65.4], ["M9", 178.96, 109.0], ["M9", 178.96, 152.6]]

# outline, frozen with the RTL
[[goal]]
figure = "die_width_um"
min = 209.30
max = 209.31

[[goal]]
figure = "die_height_um"
min = 174.42
max = 174.43
