# The slice of the spare-cell base: release 1.3's RTL and bench at
# 1.0625 GHz with spare cells, built with make VARIANT=sp in its own folder
include = ["signoff/lc_slice.limits.toml", "signoff/lc_slice.ports.toml", "signoff/lc_slice.common.toml"]
name = "lc_slice-sp"
design = "$build/src/lc_slice.json"

# The variant's build folder; another is given with -D build=FOLDER
[vars]
build = "build/sp"
grade = ""

[files]
synth = "$build/lc_slice/synth/lc_slice.v"
def = "$build/lc_slice/final/lc_slice.def"
gds = "$build/lc_slice/final/lc_slice.gds"
