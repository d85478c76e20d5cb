# Functional ECO of the derivative for dmrs-Uplink-r16, on its released layout
include = ["signoff/meerane_bse_p3.limits.toml", "signoff/meerane_bse_p3.bumps.toml"]
design = "designs/meerane_bse_p3_r16.json"

[files]
synth = "build/meerane_bse_p3_r16/synth.v"
def = "build/meerane_bse_p3_r16/final.def"
gds = "build/meerane_bse_p3_r16/final.gds"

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
reason = "scan flops are swapped in after the floorplan and stitched by location; the ECO's new flops are scan flops stitched into the same chains"

[power]
# the derivative's assumed bump map, as in its own configuration; make
# eco-power-option runs the same workload with the option set
workload = "test=workload"

[[rebuilt]]
committed = "signoff/meerane_bse_p3.bumps.toml"
built = "build/meerane_bse_p3_r16/bumps.toml"

# The start is the released routed derivative, rebuilt and checked against
# its final DEF before the ECO stage runs.
[frozen]
start = "build/meerane_bse_p3/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_077229_", "_077835_", "_077836_", "_077837_", "_077838_", "_077839_", "_077840_", "_077841_",
  "_077842_", "_077844_", "_077845_", "_088254_", "_092135_", "_093990_", "_093991_", "_093992_", "rebuffer1521",
  "rebuffer1523", "rebuffer1527", "rebuffer1530", "rebuffer1532", "rebuffer1534", "rebuffer1536", "rebuffer1616",
  "rebuffer1618", "rebuffer3220", "rebuffer4440"]
reason = "the 27 cells removed are the 15 gates that formed the next value of read-data bits 16 to 31, which now return the new fields, and the 12 inverters that fed only those gates, 11 of them repair cells; the clock tree is not kept, because the 98 new flip-flops are new sinks on its leaves, and logic is not kept, because the function changes"

# own targets of the ECO: no start cell moves, and the cells added stay
# within twice the specification's estimate of 800
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1600

# outline, frozen with the RTL
[[goal]]
figure = "die_width_um"
min = 233.27
max = 233.29

[[goal]]
figure = "die_height_um"
min = 194.39
max = 194.41
