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

[[coverage.exclude]]
module = "bse_subband_update"
text = ["end else if (drop) begin"]
reason = "a subband that closes before its symbol holds 4 * SUBBAND_PAIRS beats, at least 64, and is always accepted, so a drop always comes with the symbol's close and the first arm takes it"
