include = ["signoff/lc_slice.limits.toml", "signoff/lc_slice.ports.toml", "signoff/lc_slice.common.toml"]
design = "designs/lc_slice.json"

# The build folder; another is given with -D build=FOLDER. Release 1.3's
# grade, at 1.0625 GHz, sets no grade.
[vars]
build = "build"
grade = ""

[files]
synth = "$build/lc_slice/synth/lc_slice.v"
def = "$build/lc_slice/final/lc_slice.def"
gds = "$build/lc_slice/final/lc_slice.gds"
