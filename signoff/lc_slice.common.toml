# Settings of the slice shared by the sign-off of each speed grade. Each
# configuration sets in [vars] its grade (empty for release 1.3's 1.0625
# GHz), which the constraints read as LC_GRADE.

[[mode]]
name = "func"
sdc = ["constraints/lc_slice.func.sdc"]
vars = { LC_GRADE = "$grade" }

[[mode]]
name = "shift"
sdc = ["constraints/lc_slice.shift.sdc"]
vars = { LC_GRADE = "$grade" }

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
