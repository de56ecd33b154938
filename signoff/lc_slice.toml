include = "signoff/lc_slice.limits.toml"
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

# Port budgets of the slice
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "lnk_*"
modes = ["func"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = "fw_valid"
modes = ["func"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = "fw_addr*"
modes = ["func"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = "fw_data*"
modes = ["func"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = "imp_*"
modes = ["func"]
output_pct = [0.0, 70.0]

[[timing.port]]
name = "fw_busy"
modes = ["func"]
output_pct = [0.0, 70.0]

[[timing.port]]
name = "tap_*"
modes = ["func"]
output_pct = [0.0, 70.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0.0, 60.0]

# The top's distribution across the die brings the scan enable no earlier
# than 2% and no later than 70% of the period.
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_pct = [2.0, 70.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 70.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
