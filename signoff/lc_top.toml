include = "signoff/lc_top.limits.toml"
design = "design.json"

[files]
synth = "build/lc_top/synth/lc_top.v"
def = "build/lc_top/final/lc_top.def"
gds = "build/lc_top/final/lc_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/lc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lc_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "lc_slice"
lef = "build/lc_slice/pnr/views/lc_slice.lef"
lib = { slow = "build/lc_slice/pnr/views/lc_slice_SS.lib", typical = "build/lc_slice/pnr/views/lc_slice_TT.lib", fast = "build/lc_slice/pnr/views/lc_slice_FF.lib" }

# The strap is tied off at the ASIC; its arrival is budgeted at 20%.
[[timing.port]]
name = "cfg_block_id*"
modes = ["func"]
input_pct = [0.0, 20.0]

[[inserted]]
hold = { scan_en = 0, scan_en_bus = 0, scan_en_reg = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
