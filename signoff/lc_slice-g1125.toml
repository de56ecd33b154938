# The slice at the 1.125 GHz speed grade: release 1.3's RTL and bench, built
# with make GRADE=g1125 in its own folder
include = ["signoff/lc_slice-g1125.limits.toml", "signoff/lc_slice-g1125.ports.toml", "signoff/lc_slice.common.toml"]
name = "lc_slice-g1125"
design = "$build/src/lc_slice.json"

# The grade's build folder; another is given with -D build=FOLDER
[vars]
build = "build/g1125"
grade = "g1125"

[files]
synth = "$build/lc_slice/synth/lc_slice.v"
def = "$build/lc_slice/final/lc_slice.def"
gds = "$build/lc_slice/final/lc_slice.gds"
