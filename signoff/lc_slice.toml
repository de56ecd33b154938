include = ["signoff/lc_slice.limits.toml", "signoff/lc_slice.ports.toml"]
design = "designs/lc_slice.json"

# The build folder; another is given with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/lc_slice/synth/lc_slice.v"
def = "$build/lc_slice/final/lc_slice.def"
gds = "$build/lc_slice/final/lc_slice.gds"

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

# A second bench drives the slice's own ports, which the top neither drives
# nor shows: factor rows of any form, and the tap between tapped samples.
[[extra_bench]]
top = "lc_slice_tb"
files = ["tb/lc_slice_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
