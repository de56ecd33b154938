include = ["signoff/lc_top.limits.toml", "signoff/lc_top.power.toml", "signoff/lc_top.common.toml"]
design = "design.json"

# The build folder; another is given with -D build=FOLDER
[vars]
build = "build"
grade = ""
slice_build = "$build"
slice_run = "$build/signoff/lc_slice"

[files]
synth = "$build/lc_top/synth/lc_top.v"
def = "$build/lc_top/final/lc_top.def"
gds = "$build/lc_top/final/lc_top.gds"
