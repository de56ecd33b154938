# The top at the 1.125 GHz speed grade: release 1.3's RTL and bench, built
# with make GRADE=g1125 in its own folder, holding the grade's slice
include = ["signoff/lc_top-g1125.limits.toml", "signoff/lc_top.power.toml", "signoff/lc_top.common.toml"]
name = "lc_top-g1125"
design = "$build/src/lc_top.json"

# The grade's build folder; another is given with -D build=FOLDER. The slice
# is the grade's, of the same folder.
[vars]
build = "build/g1125"
grade = "g1125"
slice_build = "$build"
slice_run = "$build/signoff/lc_slice"

[files]
synth = "$build/lc_top/synth/lc_top.v"
def = "$build/lc_top/final/lc_top.def"
gds = "$build/lc_top/final/lc_top.gds"
