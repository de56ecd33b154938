include = ["signoff/lc_slice.limits.toml", "signoff/lc_slice.ports.toml"]
design = "designs/lc_slice.json"
name = "lc_slice-eco"

# The ECO's build folder; another is given with -D eco_build=FOLDER
[vars]
eco_build = "build/eco-demo"

[files]
synth = "$eco_build/lc_slice/synth/lc_slice.v"
def = "$eco_build/lc_slice/final/lc_slice.def"
gds = "$eco_build/lc_slice/final/lc_slice.gds"

[frozen]
start = "$eco_build/lc_slice/pnr/16_fill.def"
keep = ["logic", "pins", "outline"]
reason = "the ECO stage repairs the filled layout by sizing and buffers only"

# The ECO removes no cell
[[goal]]
figure = "cells_removed"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/lc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lc_slice.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# The slice is tested where it stands, in the top's bench, which also holds
# the target memory.
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
